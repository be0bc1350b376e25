# Top bank and store placement

source flow/pin_side.tcl

set block [ord::get_db_block]
set band $::env(RCH_BAND)
set channel_x $::env(RCH_CHANNEL)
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

# Place the banks R0 in one row along the north side of the band, pins on
# their south edges facing the band, with channels that carry only straps
set banks [find_macros $block rch_bank]
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
set die [$block getDieArea]
set index 0
foreach bank $banks {
    set x [expr {$margin_x + $index * ($bank_width + $channel_x)}]
    place_macro -macro_name [$bank getName] -location [list $x $band] -orientation R0 -exact
    $bank setPlacementStatus FIRM
    puts [format "%s at %.2f %.2f, R0, pins facing %s" [$bank getName] $x $band [pin_side $bank]]

    # Keep cells out of the channel east of the bank
    if {$index < [llength $banks] - 1} {
        set box [$bank getBBox]
        odb::dbBlockage_create $block [$box xMax] [$box yMin] \
            [expr {[$box xMax] + [ord::microns_to_dbu $channel_x]}] [$die yMax]
    }
    incr index
}

# Keep the top's signal wiring in the band. The channels and margins beside
# and above the banks carry only straps; left open, the router took bank
# buses up a channel, across the north margin and down another (5.1 mm for
# pins 650 um apart).
set tech [[ord::get_db] getTech]
set band_dbu [ord::microns_to_dbu $band]
set strip_top [expr {$band_dbu + [ord::microns_to_dbu 2.0]}]
set notches {}
foreach bank $banks {
    set x0 [$die xMax]
    set x1 0
    foreach iterm [$bank getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
    }
    lappend notches [list [expr {$x0 - [ord::microns_to_dbu 2.0]}] [expr {$x1 + [ord::microns_to_dbu 2.0]}]]
}
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $layer_name]
    odb::dbObstruction_create $block $layer 0 $strip_top [$die xMax] [$die yMax]
    set x 0
    foreach notch $notches {
        lassign $notch x0 x1
        odb::dbObstruction_create $block $layer $x $band_dbu $x0 $strip_top
        set x $x1
    }
    odb::dbObstruction_create $block $layer $x $band_dbu [$die xMax] $strip_top
}
puts "routing blocked above the band, except at the banks' pins"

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
