# Search bank flow settings

export DESIGN_NAME = rch_bank
export DESIGN_NICKNAME = rch_bank
include flow/common.mk

# The bank's own sources, so that an edit elsewhere leaves its results standing
BANK_SOURCES = pkg reset_sync clock_gate sram_512x32 sram_256x16 bank_replica bank_lanes bank_dump bank_best bank
export VERILOG_FILES ?= $(foreach name,$(BANK_SOURCES),rtl/rch_$(name).sv)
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

# Clock tree from small buffers. The stock tree built every stage, leaves
# included, from sg13g2_buf_16, and its 676 buffers took 5.07 of the bank's
# 9.79 mW in release 1.3 (run R21), though a leaf drives at most eight
# flops. Leaves of sg13g2_buf_2 and a trunk of sg13g2_buf_8 spaced 200 um
# apart, with no dummy loads, gave 1.95 mW of clock power at the same skew
# and 0.17 ns less insertion delay in a trial on R21's placement.
export CTS_BUF_DISTANCE = 200
export CTS_EXTRA_ARGS = -sink_clustering_buffer sg13g2_buf_2 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_8 -dont_use_dummy_load

# Clock each memory three buffers up its branch (flow/post_cts.tcl). With
# the smaller buffers and the dump gate's own tree, two left the energy
# store 0.004 ns after its earliest capture register at the fast corner in
# run R23's clock report.
export RCH_MEMORY_CLOCK_LEVELS = 3

# Four chains from scan_in to scan_out
export RCH_SCAN_LEVEL = bank
export RCH_SCAN_CHAINS = 4
