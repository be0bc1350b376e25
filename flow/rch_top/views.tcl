# Routed block views for hand-off

# Read one corner only, since with several loaded the fast view takes the
# slow corner's delays
set corner $::env(VIEWS_CORNER)
set design $::env(DESIGN_NAME)
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "lef lib spef"}]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    puts "reading [file tail $lib]"
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Take the parasitics of the final report, with the corner's capacitance
# factor as sign-off applies it. The flat timing sessions write their corner
# parasitics from the same file, so the two agree byte for byte.
source flow/corner_spef.tcl
set spef_file [expr {"spef" in $views ? "$::env(RESULTS_DIR)/${design}_$corner.spef" : "$::env(OBJECTS_DIR)/${design}_views_$corner.spef"}]
puts "writing [file tail $spef_file] from 6_final.spef at the $corner corner's capacitance"
write_corner_spef $::env(RESULTS_DIR)/6_final.spef $corner $spef_file
read_spef $spef_file

# Time the block on its built tree
if {"lib" in $views} {
    set ::clock_tree_built 1
    read_sdc $::env(RCH_SDC)
    puts "writing ${design}_$corner.lib"
    write_timing_model -library_name ${design}_$corner $::env(RESULTS_DIR)/${design}_$corner.lib
}

# Write the abstract once, with every layer that the block uses obstructed
if {"lef" in $views && $corner eq "slow"} {
    puts "writing $design.lef"
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
}
