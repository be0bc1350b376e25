# Timing repair after the clock tree

# Time the built tree with propagated clocks, since the flow's own repair
# in this stage would still see the ideal clock
set ::clock_tree_built 1
read_sdc $::env(RCH_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the tree for the run record
report_clock_min_period
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
