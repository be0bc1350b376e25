# Top floorplan hook

# Swap every flop for its scan twin before the grid is built, since
# scan_replace fails on a database that has one
set flops_before [llength [all_registers -edge_triggered]]
scan_replace
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts "scan_replace: $scan_flops scan flops of $flops_before registers"

# Keep cells out of the strap margins beside and above the banks
set block [ord::get_db_block]
set die [$block getDieArea]
set band [ord::microns_to_dbu $::env(RCH_BAND)]
lassign $::env(RCH_MARGIN) margin_x margin_north
set margin_x [ord::microns_to_dbu $margin_x]
set margin_north [ord::microns_to_dbu $margin_north]
odb::dbBlockage_create $block 0 $band $margin_x [$die yMax]
odb::dbBlockage_create $block [expr {[$die xMax] - $margin_x}] $band [$die xMax] [$die yMax]
odb::dbBlockage_create $block 0 [expr {[$die yMax] - $margin_north}] [$die xMax] [$die yMax]

# Leave the analog ports unbuffered, since they join the converter's pins
# directly at the die edge
set_dont_touch [get_nets {ana_if_p ana_if_n ana_dac_p ana_dac_n}]
