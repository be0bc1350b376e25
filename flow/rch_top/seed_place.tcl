# Top global placement from a seed

# Start each unit in its part of the band, and place from there. The flow's
# own global placement starts every cell at the die centre, which spread the
# west units along the whole band, so it is left without iterations and this
# hook places the design again from the seed. Every net between the band's west
# and east parts must cross the neck over the converter, so the units that
# talk to each other most share a side: packets, codes and tracking west,
# the sample path in the neck, telemetry and the registers that face banks
# 2 and 3 east.
set block [ord::get_db_block]
set band $::env(RCH_BAND)
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set margin_x [lindex $::env(RCH_MARGIN) 0]
set conv_box [[$block findInst u_conv] getBBox]
set conv_west [ord::dbu_to_microns [$conv_box xMin]]
set conv_east [ord::dbu_to_microns [$conv_box xMax]]
set conv_top [ord::dbu_to_microns [$conv_box yMax]]
set parts [dict create \
    west [list [expr {$margin_x + 10.0}] [expr {$conv_west - 60.0}] 10.0 [expr {$band - 10.0}]] \
    neck [list $conv_west [expr {$conv_east + 40.0}] [expr {$conv_top + 20.0}] [expr {$band - 10.0}]] \
    east [list [expr {$conv_east + 60.0}] [expr {$die_width - $margin_x - 10.0}] 10.0 [expr {$band - 10.0}]]]

# Seed the registers that face one bank under that bank's pins
set bank_width [ord::dbu_to_microns [[[ord::get_db] findMaster rch_bank] getWidth]]
set channel_x $::env(RCH_CHANNEL)
for {set bank 0} {$bank < 4} {incr bank} {
    set centre [expr {$margin_x + $bank * ($bank_width + $channel_x) + $bank_width / 2.0}]
    dict set parts bank$bank [list [expr {$centre - 80.0}] [expr {$centre + 80.0}] [expr {$band - 40.0}] [expr {$band - 5.0}]]
}
set units {
    *tlm_* east
    u_reset_sync/* west
    u_packet/* west
    u_codegen/* west
    u_tracking/* west
    u_bank_reset0/* bank0
    u_bank_reset1/* bank1
    u_bank_reset2/* bank2
    u_bank_reset3/* bank3
    * neck
}

# Seed each cell that a single bank's pin drives or loads under that pin
set bank_cells [dict create]
for {set bank 0} {$bank < 4} {incr bank} {
    foreach iterm [[$block findInst u_bank$bank] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} {
            continue
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            dict lappend bank_cells [$inst getName] $bank
        }
    }
}
proc seed_bank {bank_cells name} {
    if {![dict exists $bank_cells $name]} {
        return ""
    }
    set banks [lsort -unique [dict get $bank_cells $name]]
    return [expr {[llength $banks] == 1 ? "bank$banks" : ""}]
}

# Scatter each cell over its part, with a fixed seed so that runs repeat
expr {srand(20261223)}
set counts [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
    }
    set name [$inst getName]

    # Put a port buffer on its port
    set port_location ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} {
            lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
            if {$found} {
                set port_location [list $x $y]
            }
        }
    }
    if {$port_location ne "" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        $inst setLocation {*}$port_location
        $inst setPlacementStatus PLACED
        dict incr counts ports
        continue
    }

    set part [seed_bank $bank_cells $name]
    if {$part eq ""} {
        foreach {pattern part} $units {
            if {[string match $pattern $name]} {
                break
            }
        }
    }
    lassign [dict get $parts $part] x0 x1 y0 y1
    set x [expr {$x0 + rand() * ($x1 - $x0)}]
    set y [expr {$y0 + rand() * ($y1 - $y0)}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    dict incr counts $part
}
dict for {part count} $counts {
    puts [format "seed_place: %5d cells in %s" $count $part]
}

# Place the west of the band first, then the rest, each behind a blockage
# over the other side. Placed all at once, the units drifted across the
# converter, and about 520 nets crossed the neck, which gives about 560
# tracks. The side that waits is held on a grid of free row sites, since
# held cells that overlap each other stop the placer.
set split_x [expr {$conv_west - 15.0}]
set split [ord::microns_to_dbu $split_x]
set die [$block getDieArea]
set west_cells {}
set east_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
    }
    if {[lindex [$inst getLocation] 0] < $split} {
        lappend west_cells $inst
    } else {
        lappend east_cells $inst
    }
}
puts [format "seed_place: %d cells west of x = %.2f um, %d east" [llength $west_cells] $split_x [llength $east_cells]]

# Collect free sites east of the split, two rows and 12 um apart, clear of
# the blocks and of the fixed cells, the antenna diodes beside the pins
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        lappend obstacles [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
}
set sites {}
set step [ord::microns_to_dbu 12.0]
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [ord::microns_to_dbu $band] || ([$row_box yMin] / [ord::microns_to_dbu 3.78]) % 2} {
        continue
    }
    for {set x [expr {max($split, [$row_box xMin]) + $step}]} {$x < [$row_box xMax] - $step} {incr x $step} {
        set free 1
        foreach box $obstacles {
            if {$x + $step > [$box xMin] && $x - $step < [$box xMax] && [$row_box yMax] > [$box yMin] && [$row_box yMin] < [$box yMax]} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend sites [list $x [$row_box yMin]]
        }
    }
}
if {[llength $sites] < [llength $east_cells]} {
    error "seed_place: [llength $sites] free sites for [llength $east_cells] cells"
}
set ordered [lsort -integer -index 1 [lmap inst $east_cells {list $inst [lindex [$inst getLocation] 0]}]]
set sites [lsort -integer -index 0 $sites]
foreach entry $ordered site [lrange $sites 0 [expr {[llength $ordered] - 1}]] {
    [lindex $entry 0] setLocation {*}$site
}

# Place each side in turn
source $::env(FASTROUTE_TCL)
foreach {placed held x0 x1} [list $west_cells $east_cells $split [$die xMax] $east_cells $west_cells 0 $split] {
    foreach inst $held {
        $inst setPlacementStatus FIRM
    }
    set blockage [odb::dbBlockage_create $block $x0 0 $x1 [ord::microns_to_dbu $band]]
    global_placement -skip_initial_place -routability_driven -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
    odb::dbBlockage_destroy $blockage
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # Legalize, so that the side held next overlaps nothing
    detailed_placement
}
estimate_parasitics -placement

# Stitch the scan chains on the placed cells, then add the spare cells if
# RCH_SPARES is set
source flow/post_global_place.tcl
