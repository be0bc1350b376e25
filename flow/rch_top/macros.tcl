# Top bank and store placement

source flow/pin_side.tcl

set block [ord::get_db_block]
set band $::env(RCH_BAND)
lassign $::env(RCH_CHANNEL) channel_x channel_y
set margin_x [lindex $::env(RCH_MARGIN) 0]

# Find the instances of a master by pattern, in name order
proc find_macros {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Place the banks in a 2 by 2 array over the band, west column R0 and east
# column MY, so that every bank's pins face the central channel
set banks [find_macros $block rch_bank]
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
set index 0
foreach bank $banks {
    set column [expr {$index % 2}]
    set row [expr {$index / 2}]
    set x [expr {$margin_x + $column * ($bank_width + $channel_x)}]
    set y [expr {$band + $row * ($bank_height + $channel_y)}]
    set orient [expr {$column == 0 ? "R0" : "MY"}]
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient -exact
    $bank setPlacementStatus FIRM
    puts [format "%s at %.2f %.2f, %s, pins facing %s" [$bank getName] $x $y $orient [pin_side $bank]]
    incr index
}

# Place the sample stores along the south edge on either side of the
# converter, pins facing north into the band. Turned with their pins toward
# the converter, they walled off the band's height on Metal1 to Metal4, and
# their pin wiring crowded the 60 um gap beside the converter.
set converter [$block findInst u_conv]
set conv_box [$converter getBBox]
set conv_west [ord::dbu_to_microns [$conv_box xMin]]
set conv_east [ord::dbu_to_microns [$conv_box xMax]]
set stores [find_macros $block RM_IHPSG13_1P_512x32_*]
set store_y 10.0
set store_gap 39.0
set halo 10.0
set pin_halo 20.0
foreach store $stores side {W E} {
    set store_width [ord::dbu_to_microns [[$store getMaster] getWidth]]
    set x [expr {$side eq "W" ? $conv_west - $store_gap - $store_width : $conv_east + $store_gap}]
    set x [expr {round($x / 0.48) * 0.48}]
    foreach orient {R0 MX} {
        $store setOrient $orient
        $store setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $store_y]
        if {[pin_side $store] eq "N"} {
            break
        }
    }
    $store setPlacementStatus FIRM
    puts [format "%s at %.2f %.2f, %s, pins facing %s" [$store getName] $x $store_y [$store getOrient] [pin_side $store]]

    # Keep cells off the store, with room for its pin wiring on the pin side
    set box [$store getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - [ord::microns_to_dbu $halo]}] 0 \
        [expr {[$box xMax] + [ord::microns_to_dbu $halo]}] [expr {[$box yMax] + [ord::microns_to_dbu $pin_halo]}]
}

# Keep cells out of the channel between the bank rows. Registers placed
# there, near the north banks' pins, hung on clock leaves with up to 0.97 ns
# of slew, since the tree reaches the channel only through the central one.
set die [$block getDieArea]
set channel_y0 [ord::microns_to_dbu [expr {$band + $bank_height}]]
set channel_y1 [ord::microns_to_dbu [expr {$band + $bank_height + $channel_y}]]
odb::dbBlockage_create $block 0 $channel_y0 [$die xMax] $channel_y1
