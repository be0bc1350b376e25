# Top global routing layers

source flow/fastroute.tcl

# Give the nets across the neck over the converter every Metal3 and Metal5
# track there. At 0.15 the neck overflowed by 115 at its west mouth.
set converter [[ord::get_db_block] findInst u_conv]
if {$converter ne "NULL" && [$converter isPlaced]} {
    set box [$converter getBBox]
    set neck_top [[[ord::get_db_block] getDieArea] yMax]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "rch_bank"} {
            set neck_top [expr {min($neck_top, [[$inst getBBox] yMin])}]
        }
    }
    set neck [list [ord::dbu_to_microns [expr {[$box xMin] - [ord::microns_to_dbu 60.0]}]] [ord::dbu_to_microns [$box yMax]] \
                   [ord::dbu_to_microns [expr {[$box xMax] + [ord::microns_to_dbu 60.0]}]] [ord::dbu_to_microns $neck_top]]
    foreach layer {Metal3 Metal5} {
        set_global_routing_region_adjustment $neck -layer $layer -adjustment 0.0
    }
}
