# Top level flow settings

export DESIGN_NAME = rch_top
export DESIGN_NICKNAME = rch_top
# Balance each bank's clock pin by the latency inside the bank, which the
# tree builder reads from the bank's Liberty view, so that the pin is fed
# early and the bank's registers are clocked with the top's
#
# Leaves of sg13g2_buf_8 in place of sg13g2_buf_16, and no dummy loads.
# The trunk stays at sg13g2_buf_16 across the band: leaves of sg13g2_buf_2
# or sg13g2_buf_4 put the top's registers 0.2 to 0.8 ns later in trials on
# R21's placement, beyond the 3.0 ns limit. The stock tree's 722
# sg13g2_buf_16 took 10.5 mW, and this one 7.9 mW, at the same insertion.
export CTS_EXTRA_ARGS = -sink_clustering_buffer sg13g2_buf_8 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 -dont_use_dummy_load
# Space the root's buffers 200 um apart. At 100 um the trunk from the south
# edge to the east end of the band took 16 buffers, and the latest top
# register came at 3.52 ns.
export CTS_BUF_DISTANCE = 200

# Repair setup without inserting buffers. The buffer move strung up to 50
# sg13g2_buf_1 cells on a side branch of correlator paths, 5.5 ns of delay
# at the slow corner once routed (run R10).
export SETUP_MOVE_SEQUENCE = unbuffer,sizeup,swap,clone,split

# Repair setup and loads with margin at the tree stage, whose placement
# estimates read 0.4 to 0.5 ns better than the routed top's extraction on
# long paths (run R11: 8 endpoints left after the tree, 141 at sign-off),
# and 66.08 fF on a memory output with a 64 fF limit where the flow saw none
export SETUP_SLACK_MARGIN = 0.4
export CAP_MARGIN = 20

# Place the leaf buffers of the tree at their registers
export RCH_LEAF_TO_SINKS = 1

# Start the top's side of the tree two delay stages earlier, and clock each
# memory four buffers up its branch (flow/post_cts.tcl): in run R12 the top's
# latest register came at 3.062 ns (limit 3.0 ns) and a sample store's clock
# 0.066 ns after its earliest capture register
export RCH_TREE_ADVANCE = 2
export RCH_MEMORY_CLOCK_LEVELS = 4

# Count 15% more cells than placed in the spares' upper share of 2%. The
# top grew from 16,288 placed cells to 19,957 final ones in run R23 (22.5%),
# and in run R24 the share's bound on the placed cells stopped the groups at
# 32 with a port buffer 152 um from the nearest one (target 150 um).
export RCH_SPARE_GROWTH = 1.15

# Buffer memory outputs at their pins from 80% of their load limit in the
# ECO stage: in the release run R14 a read data net estimated under the
# limit was 73.5 fF (limit 64 fF) once routed
export RCH_ECO_MEMORY_CAP_MARGIN = 20

# Buffer combinational drivers of over 60 fF on failing paths in the ECO
# stage (flow/eco.tcl), which repair_timing leaves where the cell has no
# stronger size
export RCH_ECO_DRIVE_CAP = 60
include flow/common.mk

# Pin the top's thread count, at which its runs repeat exactly, so that it
# can route beside another run on this machine's 15 cores
export NUM_CORES = 7
export FASTROUTE_TCL = flow/rch_top/fastroute.tcl

# The bank comes in through its views, so its own module is left out
export VERILOG_FILES ?= $(filter-out rtl/rch_bank.sv,$(sort $(wildcard rtl/*.sv))) views/rch_conv.v
export SYNTH_HDL_FRONTEND = slang

# Build release 1.6's layout at layout revision 6, which the ID register
# reads back. The metal-only stage resynthesises at its own revision.
export RCH_LAYOUT_REVISION ?= 6
export VERILOG_DEFINES += -D RCH_LAYOUT_REVISION=$(RCH_LAYOUT_REVISION)
export SYNTH_CANONICALIZE_TCL = flow/rch_top/canonicalize.tcl
export SDC_FILE = constraints/rch_top_flow.sdc
export RCH_SDC = $(SDC_FILE)

# Hardened banks and the converter, read through their views
BANK_VIEWS = $(WORK_HOME)/results/$(PLATFORM)/rch_bank/$(FLOW_VARIANT)
export SYNTH_BLACKBOXES = rch_bank
export ADDITIONAL_LEFS += $(BANK_VIEWS)/rch_bank.lef views/rch_conv.lef
export ADDITIONAL_SLOW_LIBS += $(BANK_VIEWS)/rch_bank_slow.lib views/rch_conv_slow.lib
export ADDITIONAL_TYP_LIBS += $(BANK_VIEWS)/rch_bank_typ.lib views/rch_conv_typ.lib
export ADDITIONAL_FAST_LIBS += $(BANK_VIEWS)/rch_bank_fast.lib views/rch_conv_fast.lib

# Outline, derived from the bank outline by flow/rch_top/outline.tcl
-include $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/outline.mk

# Signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Floorplan hooks
export FOOTPRINT_TCL = flow/rch_top/footprint.tcl
export POST_FLOORPLAN_TCL = flow/rch_top/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/rch_top/macros.tcl
export TAPCELL_TCL = flow/rch_top/tapcell.tcl
export PDN_TCL = flow/rch_top/pdn.tcl

export PLACE_DENSITY = 0.60

# Skip the optimizer after legalization, which leaves cells off their sites
# on this floorplan (DPL-0006, DPL-0033)
export ENABLE_DPO = 0

# Sixteen chains, each through the top's registers into one bank chain
export RCH_SCAN_LEVEL = top
export RCH_SCAN_CHAINS = 16

# Global placement from a seed by unit, in the hook after the flow's own
# placement, which is left without iterations
export GLOBAL_PLACEMENT_ARGS = -skip_initial_place -skip_nesterov_place
export POST_GLOBAL_PLACE_TCL = flow/rch_top/seed_place.tcl

# Stream the routed bank into the GDS, and leave the converter, whose layout
# comes from its own team, as an empty cell
export ADDITIONAL_GDS += $(BANK_VIEWS)/6_final.gds
override GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)|rch_conv
export GDS_ALLOW_EMPTY

# Repeaters on the long nets across the band and up the central channel
export RCH_MAX_WIRE_LENGTH = 800

# Drive the bank pins of the scan enable and the test mode from a buffer
# of their own on the banks' row (flow/bank_branch.tcl): the fanout repair
# grouped u_bank0/scan_en with seven clock gates up to 300 um south of it in
# run R25, 1.35 times the pins' half perimeter once routed
export RCH_BANK_BRANCH = 1

# Report the bank buses' detours and the nets across the neck at global route
export POST_GLOBAL_ROUTE_TCL = flow/route_figures.tcl

# Leave the last few overflows of global route to the detailed router
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -allow_congestion -verbose
# Skip the repair at global route, whose incremental reroute of the
# congested neck ran for over 15 minutes; the ECO stage repairs on the
# routed database instead
export SKIP_INCREMENTAL_REPAIR = 1
