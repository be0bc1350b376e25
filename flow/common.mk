# Shared flow settings

export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 8
export LOAD_ADDITIONAL_FILES = 0

# Kit memories, outside the platform folder
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners: map and repair at the slow corner, hold at the fast one
export CORNERS = slow fast
export LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# Synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695

# Tracks on the cells' grid and routing headroom
export MAKE_TRACKS = flow/make_tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl

# Antenna diodes beside the ports and the blocks' input pins, fixed after
# the tap cells (flow/place_diodes.tcl); the gates on the ports' nets and
# the blocks' clock pins get theirs after the clock tree (flow/post_cts.tcl)
export POST_TAPCELL_TCL = flow/place_diodes.tcl

# Placement
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN ?= 0.05
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_PLACE_TCL = flow/repair_placed.tcl

# Scan chains, stitched by location after global placement, then the spare
# cells, which stay off the chains. RCH_SPARES=0 leaves the spares out, as
# release 1.2 was built, and the hook then stitches the chains alone.
export RCH_SPARES ?= 1
export POST_GLOBAL_PLACE_TCL = flow/post_global_place.tcl

# Clock tree: the fanout limit of 8 binds the leaves, and the repair after
# the tree runs in the hook on propagated clocks
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE ?= 100

# Balance the gated branches against the free ones by level. The stock tree
# of the bank spread its registers' clock from 0.81 to 2.22 ns. A level
# may add its own flags in CTS_EXTRA_ARGS.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $(CTS_BUF_DISTANCE) -balance_levels $(CTS_EXTRA_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl

# Fill without decap cells, which break Metal1 spacing beside some cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
