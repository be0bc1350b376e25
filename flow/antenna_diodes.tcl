# Antenna diodes beside the inputs of hardened blocks
#
# The flow's antenna repair judges a net from the gate and metal areas that
# the abstract views give, and sees neither the metal nor the gates inside a
# hardened block. On the finished layout the kit's ratio counts them, and a
# driver or diode protects a gate only from the metal that joins it at the
# layer being judged. So each level puts a diode, whatever the router then
# does:
#   - beside each input port of the level, and beside each gate that the
#     port's net drives, since the level is itself a hardened block to the
#     one that places it;
#   - beside each input pin of a block that it places: memories, banks and
#     the converter. A memory's own wire takes part of the ratio that its
#     view does not state.
# A target counts as served by any antenna cell on its net whose pin lies
# within the target's radius: RCH_DIODE_RADIUS (16 um, four rows) for gates,
# the same beyond the nearest open row for ports,
# and RCH_DIODE_BLOCK_RADIUS (40 um) for block pins, whose keep-outs hold
# cells 20 um off the pin edge. The flow's own repair adds its diodes
# on top of these.
#
# rch_diode_targets lists the targets. rch_diode_place_fixed, run after
# the tap cells, gives each port and block pin its diode on the free site
# nearest to the pin and fixes it there, before any other cell is placed;
# the clock's source nets and a block's clock pins wait for the clock tree.
# rch_diode_rehome moves a diode that a repair took off its pin's net back
# onto it. rch_diode_place, after the clock tree and in the ECO stage, fixes
# a diode on the site nearest to each target that no diode serves: after
# the tree the caller's detailed_placement moves other cells off it, and in
# the ECO stage only a free site is taken.
# rch_diode_report counts the targets and the distance to the nearest diode
# of each.

set ::rch_diode_master sg13g2_antennanp

proc rch_diode_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc rch_is_diode {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc rch_box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Whether a net carries a signal that a diode may join: not a supply, and
# not held untouched, as the converter's analog nets are from their ports
# to its pins
proc rch_signal_net {net} {
    return [expr {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}}]
}

# Manhattan distance from a point to the nearest stretch of row that no
# block or placement blockage covers, which does not change after the
# floorplan and is found once a session
proc rch_row_distance {block x y} {
    if {![info exists ::rch_open_rows]} {
        set covers {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                lappend covers [$inst getBBox]
            }
        }
        foreach blockage [$block getBlockages] {
            lappend covers [$blockage getBBox]
        }
        set ::rch_open_rows {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            set spans [list [list [$box xMin] [$box xMax]]]
            foreach cover $covers {
                if {[$cover yMin] >= [$box yMax] || [$cover yMax] <= [$box yMin]} {
                    continue
                }
                set kept {}
                foreach span $spans {
                    lassign $span x0 x1
                    if {[$cover xMax] <= $x0 || [$cover xMin] >= $x1} {
                        lappend kept $span
                        continue
                    }
                    if {[$cover xMin] > $x0} {
                        lappend kept [list $x0 [$cover xMin]]
                    }
                    if {[$cover xMax] < $x1} {
                        lappend kept [list [$cover xMax] $x1]
                    }
                }
                set spans $kept
            }
            foreach span $spans {
                lappend ::rch_open_rows [list {*}$span [$box yMin] [$box yMax]]
            }
        }
    }
    set best -1
    foreach open $::rch_open_rows {
        lassign $open x0 x1 y0 y1
        set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return [expr {max($best, 0)}]
}

# Targets as {kind name net x y radius}, in database units
proc rch_diode_targets {block} {
    set radius [ord::microns_to_dbu [rch_diode_setting RCH_DIODE_RADIUS 16.0]]
    set block_radius [ord::microns_to_dbu [rch_diode_setting RCH_DIODE_BLOCK_RADIUS 40.0]]
    set targets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$bterm getNet]
        if {![rch_signal_net $net]} {
            continue
        }
        # A port's radius starts at the nearest row that no block or
        # blockage covers, a core margin off the pin, or farther where the
        # blocks' keep-outs reach the die edge
        lassign [rch_box_centre [$bterm getBBox]] x y
        set margin [rch_row_distance $block $x $y]
        lappend targets [list port [$bterm getName] $net $x $y [expr {$margin + $radius}]]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[rch_is_diode $inst] || [[$inst getMaster] isBlock] || ![$iterm isInputSignal]} {
                continue
            }
            lassign [rch_box_centre [$iterm getBBox]] x y
            lappend targets [list gate "[$inst getName]/[[$iterm getMTerm] getName]" $net $x $y $radius]
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {![rch_signal_net $net]} {
                continue
            }
            lassign [rch_box_centre [$iterm getBBox]] x y
            lappend targets [list block "[$inst getName]/[[$iterm getMTerm] getName]" $net $x $y $block_radius]
        }
    }
    return $targets
}

# Manhattan distance from a point to the nearest diode pin on a net, or -1
proc rch_diode_distance {net x y} {
    set best -1
    foreach iterm [$net getITerms] {
        if {![rch_is_diode [$iterm getInst]]} {
            continue
        }
        lassign [rch_box_centre [$iterm getBBox]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# First free index for a diode name, since the ECO stage meets the diodes
# that the base flow added
proc rch_diode_index {block index} {
    while {[$block findInst rch_diode_$index] ne "NULL"} {
        incr index
    }
    return $index
}

# The nets one buffer stage up and down from a net: through the driver when
# it has a single signal input, and through each load with a single signal
# output
proc rch_buffer_neighbours {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[rch_is_diode $inst] || [[$inst getMaster] isBlock]} {
            continue
        }
        set inputs {}
        set outputs {}
        foreach pin [$inst getITerms] {
            set other [$pin getNet]
            if {$other eq "NULL" || ![rch_signal_net $other]} {
                continue
            }
            if {[$pin isOutputSignal]} {
                lappend outputs $other
            } elseif {[$pin isInputSignal]} {
                lappend inputs $other
            }
        }
        if {[llength $inputs] != 1 || [llength $outputs] != 1} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend found [lindex $inputs 0]
        } elseif {[$iterm isInputSignal]} {
            lappend found [lindex $outputs 0]
        }
    }
    return $found
}

# Put back each diode of this file's that a repair took off its pin's net.
# A buffer that repair puts ahead of a port's loads takes the port's diode
# onto its output net, and one put ahead of a block pin leaves the pin's
# diode behind on its input net; either way the diode then serves no
# target. Such a diode goes to the nearest net, up to eight buffer stages up
# or down, that holds a target without a diode within its radius of the
# diode. Returns the count.
proc rch_diode_rehome {block} {
    set targets [rch_diode_targets $block]
    set serving [dict create]
    set unserved [dict create]
    foreach target $targets {
        lassign $target kind name net x y radius
        set served 0
        foreach iterm [$net getITerms] {
            if {![rch_is_diode [$iterm getInst]]} {
                continue
            }
            lassign [rch_box_centre [$iterm getBBox]] dx dy
            if {abs($dx - $x) + abs($dy - $y) <= $radius} {
                dict set serving [[$iterm getInst] getName] 1
                set served 1
            }
        }
        if {!$served} {
            dict lappend unserved [$net getName] $target
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {![dict size $unserved]} {
            break
        }
        if {![string match rch_diode_* [$inst getName]] || [dict exists $serving [$inst getName]]} {
            continue
        }
        set pin [$inst findITerm A]
        set start [$pin getNet]
        if {$start eq "NULL"} {
            continue
        }
        lassign [rch_box_centre [$pin getBBox]] dx dy
        set seen [dict create [$start getName] 1]
        set level [list $start]
        set home ""
        for {set depth 0} {$depth < 8 && $home eq "" && [llength $level]} {incr depth} {
            set next {}
            foreach net $level {
                foreach other [rch_buffer_neighbours $net] {
                    set name [$other getName]
                    if {[dict exists $seen $name]} {
                        continue
                    }
                    dict set seen $name 1
                    lappend next $other
                    if {$home ne "" || ![dict exists $unserved $name]} {
                        continue
                    }
                    foreach target [dict get $unserved $name] {
                        lassign $target kind tname tnet x y radius
                        if {abs($dx - $x) + abs($dy - $y) <= $radius} {
                            set home $other
                        }
                    }
                }
            }
            set level $next
        }
        if {$home eq ""} {
            continue
        }
        $pin disconnect
        $pin connect $home
        incr moved
        # Drop the targets of that net that the diode now serves
        set left {}
        foreach target [dict get $unserved [$home getName]] {
            lassign $target kind tname tnet x y radius
            if {abs($dx - $x) + abs($dy - $y) > $radius} {
                lappend left $target
            }
        }
        if {[llength $left]} {
            dict set unserved [$home getName] $left
        } else {
            dict unset unserved [$home getName]
        }
    }
    return $moved
}

# The cells whose gates are targets that no diode serves
proc rch_diode_unserved_gates {block} {
    set cells {}
    foreach target [rch_diode_targets $block] {
        lassign $target kind name net x y radius
        if {$kind ne "gate"} {
            continue
        }
        set distance [rch_diode_distance $net $x $y]
        if {$distance < 0 || $distance > $radius} {
            lappend cells [$block findInst [file dirname $name]]
        }
    }
    return $cells
}

# Count the targets by kind, those served within their radius, and the
# farthest; print each target beyond its radius. Returns the number of
# targets not served.
proc rch_diode_report {block label {kinds {port gate block}}} {
    set counts [dict create port 0 gate 0 block 0]
    set farthest [dict create port 0 gate 0 block 0]
    set unserved 0
    foreach target [rch_diode_targets $block] {
        lassign $target kind name net x y radius
        if {$kind ni $kinds} {
            continue
        }
        dict incr counts $kind
        set distance [rch_diode_distance $net $x $y]
        if {$distance < 0 || $distance > $radius} {
            incr unserved
            puts [format "%s: %s %s on net %s: %s" $label $kind $name [$net getName] \
                [expr {$distance < 0 ? "no diode" : [format "nearest diode %.2f um away, radius %.2f um" \
                [ord::dbu_to_microns $distance] [ord::dbu_to_microns $radius]]}]]
        } elseif {$distance > [dict get $farthest $kind]} {
            dict set farthest $kind $distance
        }
    }
    foreach kind $kinds {
        puts [format "%s: %d %s targets, farthest served diode %.2f um" $label [dict get $counts $kind] $kind \
            [ord::dbu_to_microns [dict get $farthest $kind]]]
    }
    puts "$label: $unserved targets without a diode within their radius"
    return $unserved
}

# Free sites of each row, after the blocks, the placement blockages and the
# cells already placed (with fixed_only, the fixed ones alone): a dict from
# row to a list of flags, 1 where free.
# Rows are found by their height, so that each obstacle marks only the rows
# that it spans.
proc rch_row_free {block {fixed_only 0}} {
    set free [dict create]
    set by_y [dict create]
    foreach row [$block getRows] {
        dict set free $row [lrepeat [$row getSiteCount] 1]
        dict lappend by_y [[$row getBBox] yMin] $row
    }
    set levels [lsort -integer [dict keys $by_y]]
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {NONE UNPLACED} && (!$fixed_only || [$inst isFixed])} {
            lappend obstacles [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend obstacles [$blockage getBBox]
    }
    foreach obstacle $obstacles {
        set start [expr {max(0, [lsearch -sorted -integer -bisect $levels [$obstacle yMin]])}]
        foreach level [lrange $levels $start end] {
            if {$level >= [$obstacle yMax]} {
                break
            }
            foreach row [dict get $by_y $level] {
                set box [$row getBBox]
                if {[$box yMax] <= [$obstacle yMin] || [$obstacle xMin] >= [$box xMax] || [$obstacle xMax] <= [$box xMin]} {
                    continue
                }
                set site_width [[$row getSite] getWidth]
                set count [$row getSiteCount]
                set first [expr {max(0, ([$obstacle xMin] - [$box xMin]) / $site_width)}]
                set last [expr {min($count - 1, ([$obstacle xMax] - [$box xMin] - 1) / $site_width)}]
                set flags [dict get $free $row]
                for {set site $first} {$site <= $last} {incr site} {
                    lset flags $site 0
                }
                dict set free $row $flags
            }
        }
    }
    return $free
}

# The free site for a diode nearest to a point, by the distance from the
# point to the middle of the site's row and along it, no farther than
# limit: {cost row site}, or {} where none is
proc rch_free_site {free master x y limit} {
    set rows {}
    dict for {row flags} $free {
        set box [$row getBBox]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$dy <= $limit} {
            lappend rows [list $dy $row]
        }
    }
    set best {}
    foreach entry [lsort -integer -index 0 $rows] {
        lassign $entry dy row
        if {[llength $best] && $dy >= [lindex $best 0]} {
            break
        }
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set sites [expr {[$master getWidth] / $site_width}]
        set flags [dict get $free $row]
        set count [llength $flags]
        set centre [expr {($x - [$box xMin] - [$master getWidth] / 2) / $site_width}]
        for {set step 0} {$step < $count} {incr step} {
            set cost [expr {$dy + $step * $site_width}]
            if {$cost > $limit || ([llength $best] && $cost >= [lindex $best 0])} {
                break
            }
            set found -1
            foreach site [list [expr {$centre - $step}] [expr {$centre + $step}]] {
                if {$site >= 0 && $site + $sites <= $count &&
                    [lsearch -exact [lrange $flags $site [expr {$site + $sites - 1}]] 0] < 0} {
                    set found $site
                    break
                }
            }
            if {$found >= 0} {
                set best [list $cost $row $found]
                break
            }
        }
    }
    return $best
}

# Give each target of the given kinds that no diode serves a diode on the
# free site nearest to its pin, fixed; returns the count. With push, only
# fixed cells, blocks and blockages take sites, and the caller's
# detailed_placement moves the placed cells off the new diodes; without it,
# every placed cell takes its sites, unless the nearest free site lies
# beyond the target's radius: then the diode takes the nearest site clear
# of fixed cells, and rch_diode_pushed lists it, so that the caller can
# leave the cells under it free to move. A target with no site within
# three times its radius gets its diode at the pin, placed, for the
# caller's detailed_placement to move, if its net has none; if its net has
# one farther off, it is named and keeps that one. skip_clocks leaves out
# the clock's source nets and the blocks' clock pins, which the clock tree
# moves onto nets of its own and cannot trace through a diode.
proc rch_diode_add {block kinds push skip_clocks} {
    set master [[ord::get_db] findMaster $::rch_diode_master]
    if {$master eq "NULL"} {
        error "antenna diodes: no master $::rch_diode_master"
    }
    set free [rch_row_free $block $push]
    set free_fixed [expr {$push ? $free : [rch_row_free $block 1]}]
    set ::rch_diode_pushed {}
    set clock_nets {}
    if {$skip_clocks} {
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                set source_net [$block findNet [get_full_name $source]]
                if {$source_net ne "NULL"} {
                    lappend clock_nets [$source_net getName]
                }
            }
        }
    }
    set core [$block getCoreArea]
    set added 0
    set index 0
    foreach target [rch_diode_targets $block] {
        lassign $target kind name net x y radius
        if {$kind ni $kinds || [$net getName] in $clock_nets} {
            continue
        }
        if {$skip_clocks && $kind eq "block"} {
            set pin [get_pins -quiet $name]
            if {[llength $pin] && [llength [get_property $pin clocks]]} {
                continue
            }
        }
        set distance [rch_diode_distance $net $x $y]
        if {$distance >= 0 && $distance <= $radius} {
            continue
        }
        set best [rch_free_site $free $master $x $y [expr {3 * $radius}]]
        # Without push, a free site that lies beyond the radius (less 2 um
        # for the pin's place in the cell) gives way to the nearest site
        # clear of fixed cells, whose placed cells the caller must free to
        # move
        set pushed 0
        if {!$push && (![llength $best] || [lindex $best 0] > $radius - [ord::microns_to_dbu 2.0])} {
            set near [rch_free_site $free_fixed $master $x $y [expr {$radius - [ord::microns_to_dbu 2.0]}]]
            if {[llength $near]} {
                set best $near
                set pushed 1
            }
        }
        if {![llength $best] && $distance >= 0} {
            puts [format "antenna diodes: no site for %s %s within %.2f um; it keeps its diode %.2f um away" $kind $name \
                [ord::dbu_to_microns [expr {3 * $radius}]] [ord::dbu_to_microns $distance]]
            continue
        }
        set index [rch_diode_index $block $index]
        set inst [odb::dbInst_create $block $master rch_diode_$index]
        if {[llength $best]} {
            lassign $best cost row site
            set box [$row getBBox]
            set site_width [[$row getSite] getWidth]
            set sites [expr {[$master getWidth] / $site_width}]
            foreach map {free free_fixed} {
                set flags [dict get [set $map] $row]
                for {set i $site} {$i < $site + $sites} {incr i} {
                    lset flags $i 0
                }
                dict set $map $row $flags
            }
            if {$pushed} {
                lappend ::rch_diode_pushed $inst
            }
            $inst setOrient [$row getOrient]
            $inst setLocation [expr {[$box xMin] + $site * $site_width}] [$box yMin]
            $inst setPlacementStatus FIRM
        } else {
            set width [$master getWidth]
            set height [$master getHeight]
            $inst setLocation [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}] \
                [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
            $inst setPlacementStatus PLACED
        }
        [$inst findITerm A] connect $net
        incr added
    }
    global_connect
    return $added
}

# After the tap cells: each port and block pin but the clocks'
proc rch_diode_place_fixed {block} {
    return [rch_diode_add $block {port block} 1 1]
}

# After the clock tree, every target, pushing placed cells aside (push 1);
# in the ECO stage, whose other cells stay where they are, on free sites
# alone (push 0)
proc rch_diode_place {block {push 1}} {
    return [rch_diode_add $block {port gate block} $push 0]
}
