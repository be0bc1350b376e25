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

# Stack both on the west core edge, energy store at the south, with their
# pin edges turned east toward the lanes
set halo 10.0
set pin_halo 20.0
set y $core_y
foreach inst [list $energy $replica] {
    $inst setOrient R90
    $inst setLocation [ord::microns_to_dbu $core_x] [ord::microns_to_dbu $y]
    if {[pin_side $inst] ne "E"} {
        $inst setOrient R270
        $inst setLocation [ord::microns_to_dbu $core_x] [ord::microns_to_dbu $y]
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%s (%s) at %.2f %.2f, %s, pins facing %s" [$inst getName] [[$inst getMaster] getName] \
        $core_x $y [$inst getOrient] [pin_side $inst]]

    # Keep cells off the store, with room for its pin wiring on the east
    odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - [ord::microns_to_dbu $halo]}] \
        [expr {[$box xMax] + [ord::microns_to_dbu $pin_halo]}] [expr {[$box yMax] + [ord::microns_to_dbu $halo]}]
    set y [expr {[ord::dbu_to_microns [$box yMax]] + 2 * $halo}]
}
