# Bank floorplan hook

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
