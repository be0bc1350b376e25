# Scan chains and spare cells after global placement

# Stitch the chains before the spares exist, because stitching takes every
# sg13g2_sdf* flip-flop of the level, and the spare flip-flops stay off the chains
source flow/scan_stitch.tcl

# Give the bank pins of widely spread nets a buffer of their own (the top)
if {[info exists ::env(RCH_BANK_BRANCH)] && $::env(RCH_BANK_BRANCH)} {
    source flow/bank_branch.tcl
}

# Add the spare cells when the build asks for them
if {$::env(RCH_SPARES)} {
    source flow/spare_cells.tcl
} else {
    puts "spare cells: none, insertion off (RCH_SPARES=0)"
}
