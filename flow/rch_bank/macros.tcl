# Bank memory placement

source flow/pin_side.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# Find the two stores by their masters
proc find_macro {block pattern} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "no instance of $pattern"
}
set energy [find_macro $block RM_IHPSG13_1P_512x32_*]
set replica [find_macro $block RM_IHPSG13_1P_256x16_*]

# Put both stores along the north core edge, energy store west and replica
# store east, with their pin edges facing south toward the dump and the
# replica shift register, and the input registers behind the south pins
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set halo 10.0
set pin_halo 20.0
foreach inst [list $energy $replica] side {W E} {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set x [expr {$side eq "W" ? $core_x : floor(($core_x1 - $width) / 0.48) * 0.48}]
    set y [expr {floor(($core_y1 - $height - $core_y) / 3.78) * 3.78 + $core_y}]
    foreach orient {R0 MX} {
        $inst setOrient $orient
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        if {[pin_side $inst] eq "S"} {
            break
        }
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%s (%s) at %.2f %.2f, %s, pins facing %s" [$inst getName] [[$inst getMaster] getName] \
        $x $y [$inst getOrient] [pin_side $inst]]

    # Keep cells off the store, with room for its pin wiring on the south
    odb::dbBlockage_create $block [expr {[$box xMin] - [ord::microns_to_dbu $halo]}] \
        [expr {[$box yMin] - [ord::microns_to_dbu $pin_halo]}] \
        [expr {[$box xMax] + [ord::microns_to_dbu $halo]}] [$box yMax]
}
