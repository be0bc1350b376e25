# Search bank flow settings

export DESIGN_NAME = rch_bank
export DESIGN_NICKNAME = rch_bank
include flow/common.mk

export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv)) views/rch_conv.v
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/rch_bank_flow.sdc
export RCH_SDC = $(SDC_FILE)

# Outline, derived from the synthesized area by flow/rch_bank/outline.tcl
-include $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/outline.mk

# Signals on Metal1 to Metal4, grid on Metal5 and TopMetal1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# Floorplan hooks
export FOOTPRINT_TCL = flow/rch_bank/pins.tcl
export POST_FLOORPLAN_TCL = flow/rch_bank/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/rch_bank/macros.tcl
export PDN_TCL = flow/rch_bank/pdn.tcl

export PLACE_DENSITY = 0.60
