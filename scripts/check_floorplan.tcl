# Floorplan and scan check

source flow/pin_side.tcl

set level $::env(CHECK_LEVEL)
set odb_file $::env(CHECK_ODB)
set wrong [expr {[info exists ::env(CHECK_WRONG)] && $::env(CHECK_WRONG)}]
set spares_on [expr {[info exists ::env(RCH_SPARES)] && $::env(RCH_SPARES)}]
set failures 0

proc check {name ok detail} {
    global failures
    puts [format "%-4s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Read a setting from the level's flow configuration
proc flow_setting {level name} {
    set stream [open flow/$level/config.mk]
    set text [read $stream]
    close $stream
    if {![regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value]} {
        return ""
    }
    return [string trim $value]
}

puts "checking $level in $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Sort the instances into cells, flops and macros
set cells {}
set macros {}
set cell_area 0.0
set plain_flops {}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match sg13g2_sdf* $name]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $name]} {
        lappend plain_flops [$inst getName]
    }
}
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Find the macros of a master pattern, in name order
proc macros_of {macros pattern} {
    set found {}
    foreach inst $macros {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Count standard cells that overlap a box grown by a margin
proc cells_within {cells box margin} {
    set grow [ord::microns_to_dbu $margin]
    set count 0
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] - $grow && [$cell xMin] < [$box xMax] + $grow &&
            [$cell yMax] > [$box yMin] - $grow && [$cell yMin] < [$box yMax] + $grow} {
            incr count
        }
    }
    return $count
}

# Give the edge that a port's pin lies on
proc port_edge {bterm die} {
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return W }
    if {[$box xMax] >= [$die xMax]} { return E }
    if {[$box yMin] <= [$die yMin]} { return S }
    if {[$box yMax] >= [$die yMax]} { return N }
    return inside
}

# Hold a group of ports to one edge
proc check_ports {block die pattern edge} {
    set wrong_ports {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr count
        if {[port_edge $bterm $die] ne $edge} {
            lappend wrong_ports [$bterm getName]
        }
    }
    check "pins $pattern on edge $edge" [expr {$count > 0 && ![llength $wrong_ports]}] \
        "$count pins, [llength $wrong_ports] elsewhere [lrange $wrong_ports 0 3]"
}

# Give the highest routing layer of a port's pins
proc pin_layers {block sig_types} {
    set layers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni $sig_types} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    return [dict keys $layers]
}

# Scan replacement: every flop is a scan flop once scan_replace has run
check "scan flops" [expr {$scan_flops > 0 && ![llength $plain_flops]}] \
    "$scan_flops scan flops, [llength $plain_flops] plain [lrange $plain_flops 0 2]"

# Spare cells: count, share and spread, as scripts/check_spares.tcl measures them
set spare_target [expr {$wrong ? 50.0 : 150.0}]
set spare_groups [dict create]
set spare_gates 0
set spare_ties 0
set level_points {}
set level_names {}
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[regexp {^spare_([^_]+)_} [$inst getName] -> group]} {
        dict lappend spare_groups $group $x $y
        if {[string match sg13g2_tie* [$master getName]]} {
            incr spare_ties
        } else {
            incr spare_gates
        }
        continue
    }
    lappend level_points $x $y
    lappend level_names [$inst getName]
}

# Skip the spare targets only in a build that inserts none
if {![dict size $spare_groups] && !$spares_on} {
    puts "spare cells: none, insertion off (RCH_SPARES=0)"
} else {
    set spare_share [expr {[llength $level_names] ? 100.0 * $spare_gates / [llength $level_names] : 0.0}]
    check "spare cells 1% to 2%" [expr {$spare_share >= 1.0 && $spare_share <= 2.0}] \
        [format "%d spares and %d tie cells in %d groups, %.2f%% of %d cells" \
            $spare_gates $spare_ties [dict size $spare_groups] $spare_share [llength $level_names]]
    set centres {}
    dict for {group points} $spare_groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach {x y} $points {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [expr {[llength $points] / 2}]
        lappend centres [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
    set farthest -1.0
    set farthest_name ""
    foreach {x y} $level_points name $level_names {
        set nearest Inf
        foreach {centre_x centre_y} $centres {
            set nearest [expr {min($nearest, hypot($x - $centre_x, $y - $centre_y))}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_name $name
        }
    }
    set farthest [expr {$farthest / [$block getDbUnitsPerMicron]}]
    check "spare group within [format %.0f $spare_target] um" [expr {[llength $centres] && $farthest <= $spare_target}] \
        [expr {[llength $centres] ? [format "farthest cell %.1f um from a group (%s)" $farthest $farthest_name] : "no spare group"}]
}

if {$level eq "rch_bank"} {
    # Utilization and outline, long side north-south
    set target [expr {$wrong ? 80.0 : 53.0}]
    check "utilization near $target%" [expr {abs($utilization - $target) <= 7.0}] \
        [format "%.1f%% of a %.0f x %.0f um core" $utilization [microns [$core dx]] [microns [$core dy]]]
    set aspect [expr {double([$core dy]) / [$core dx]}]
    check "outline about 1:1.5, tall" [expr {$aspect > 1.4 && $aspect < 1.6}] [format "1:%.2f" $aspect]

    # Pins on the south edge, in the middle, on Metal2 and Metal4
    set edge [expr {$wrong ? "W" : "S"}]
    check_ports $block $die * $edge
    set west [$die xMax]
    set east [$die xMin]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            set west [expr {min($west, [[$bterm getBBox] xMin])}]
            set east [expr {max($east, [[$bterm getBBox] xMax])}]
        }
    }
    set offset [expr {abs(($west + $east) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
    check "pins in the middle of the edge" [expr {$offset < [$die dx] / 10.0}] \
        [format "from %.1f to %.1f um, centre %.1f um off" [microns $west] [microns $east] [microns [expr {int($offset)}]]]
    set signal_layers [lsort [pin_layers $block {SIGNAL CLOCK}]]
    check "signal pins on Metal2 and Metal4" [expr {$signal_layers eq {Metal2 Metal4}}] $signal_layers

    # Stores along the north core edge, pins facing the lanes, with their halo
    foreach inst $macros {
        set box [$inst getBBox]
        check "[$inst getName] pins face S" [expr {[pin_side $inst] eq "S"}] \
            "[$inst getOrient], pins on [pin_side $inst]"
        check "[$inst getName] at the north edge" [expr {[$core yMax] - [$box yMax] < [ord::microns_to_dbu 4.0]}] \
            [format "top %.2f, core %.2f" [microns [$box yMax]] [microns [$core yMax]]]
        set intruders [cells_within $cells $box 5.0]
        check "[$inst getName] halo clear" [expr {$intruders == 0}] "$intruders cells within 5 um"
    }

    # Layers: signals to Metal4, supplies on TopMetal1
    set max_layer [flow_setting rch_bank MAX_ROUTING_LAYER]
    check "MAX_ROUTING_LAYER Metal4" [expr {$max_layer eq "Metal4"}] $max_layer
    set supply_layers [pin_layers $block {POWER GROUND}]
    check "supply pins on TopMetal1" [expr {$supply_layers eq "TopMetal1"}] $supply_layers
} else {
    # Die from the bank outlines, with the band, margins and channels that
    # the outline step wrote beside the database
    set stream [open [file join [file dirname $odb_file] outline.mk]]
    set outline [read $stream]
    close $stream
    regexp -line {^export RCH_BAND = (.*)$} $outline -> band
    regexp -line {^export RCH_MARGIN = (\S+) (\S+)$} $outline -> margin_x margin_north
    regexp -line {^export RCH_CHANNEL = (\S+)$} $outline -> channel_x
    set banks [macros_of $macros rch_bank]
    set bank_master [[lindex $banks 0] getMaster]
    set expected_width [expr {4 * [microns [$bank_master getWidth]] + 2 * $margin_x + 3 * $channel_x}]
    set expected_height [expr {$band + [microns [$bank_master getHeight]] + $margin_north}]
    check "die from the bank outlines" [expr {abs([microns [$die dx]] - $expected_width) < 0.01 &&
        abs([microns [$die dy]] - $expected_height) < 0.01}] \
        [format "%.2f x %.2f um" [microns [$die dx]] [microns [$die dy]]]
    set die_area [expr {[microns [$die dx]] * [microns [$die dy]] * 1e-6}]
    set area_goal [expr {$wrong ? 4.5 : 4.9}]
    check "die at most $area_goal mm2" [expr {$die_area <= $area_goal}] [format "%.3f mm2" $die_area]
    check "utilization" [expr {$utilization < 100.0}] [format "%.1f%% with the banks" $utilization]

    # Banks R0 in one row on the band, pins facing it, channels of at most 40 um
    set previous ""
    foreach bank $banks {
        set orient [expr {$wrong && $bank eq [lindex $banks 0] ? "MY" : "R0"}]
        set bank_box [$bank getBBox]
        check "[$bank getName] $orient on the band, pins S" \
            [expr {[$bank getOrient] eq $orient && [pin_side $bank] eq "S" &&
                   abs([microns [$bank_box yMin]] - $band) < 0.01}] \
            [format "%s at %.2f %.2f, pins on %s" [$bank getOrient] [microns [$bank_box xMin]] \
                [microns [$bank_box yMin]] [pin_side $bank]]
        if {$previous ne ""} {
            set gap [microns [expr {[$bank_box xMin] - [[$previous getBBox] xMax]}]]
            check "channel west of [$bank getName]" [expr {$gap > 0 && $gap <= 40.0}] [format "%.2f um" $gap]
        }
        set previous $bank
    }

    # Converter at the south edge centre, with its keep-out and blockages
    set converter [$block findInst u_conv]
    set box [$converter getBBox]
    set centre_offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
    check "u_conv R0 on the south edge" [expr {[$converter getOrient] eq "R0" &&
        [$box yMin] - [$die yMin] <= [ord::microns_to_dbu 5.0] &&
        $centre_offset < [ord::microns_to_dbu 1.0]}] \
        [format "%s at %.2f %.2f" [$converter getOrient] [microns [$box xMin]] [microns [$box yMin]]]
    set intruders [cells_within $cells $box 15.0]
    check "u_conv 15 um keep-out" [expr {$intruders == 0}] "$intruders cells within 15 um"
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set obstruction_box [$obstruction getBBox]
        if {[$obstruction_box xMin] >= [$box xMin] && [$obstruction_box xMax] <= [$box xMax] &&
            [$obstruction_box yMin] >= [$box yMin] && [$obstruction_box yMax] <= [$box yMax]} {
            dict set blocked [[$obstruction_box getTechLayer] getName] 1
        }
    }
    check "u_conv routing blocked" [expr {[dict size $blocked] == 7}] "[dict size $blocked] layers: [dict keys $blocked]"

    # Stores on the south edge either side of the converter, pins facing the band
    foreach store [macros_of $macros RM_IHPSG13_1P_512x32_*] {
        set store_box [$store getBBox]
        set beside [expr {[$store_box xMax] <= [$box xMin] || [$store_box xMin] >= [$box xMax]}]
        check "[$store getName] beside the converter, pins face N" [expr {$beside && [pin_side $store] eq "N"}] \
            "[$store getOrient], pins on [pin_side $store]"
        set intruders [cells_within $cells $store_box 5.0]
        check "[$store getName] halo clear" [expr {$intruders == 0}] "$intruders cells within 5 um"
    }

    # Neck over the converter, and a placeable gap for the clock's root
    # buffers between its keep-out and the nearer store
    set neck [expr {$band - [microns [$box yMax]]}]
    check "neck over the converter" [expr {$neck >= 80.0}] [format "%.1f um" $neck]
    set gaps {}
    foreach store [macros_of $macros RM_IHPSG13_1P_512x32_*] {
        set store_box [$store getBBox]
        if {[$store_box xMax] <= [$box xMin]} {
            lappend gaps [expr {[microns [$box xMin]] - 15.0 - [microns [$store_box xMax]] - 10.0}]
        } else {
            lappend gaps [expr {[microns [$store_box xMin]] - 10.0 - [microns [$box xMax]] - 15.0}]
        }
    }
    check "root buffer gap beside the keep-out" [expr {[tcl::mathfunc::max {*}$gaps] >= 10.0}] \
        "[lmap gap $gaps {format %.2f $gap}] um, keep-out and store halo aside"

    # Pin sides
    check_ports $block $die pkt_* [expr {$wrong ? "E" : "W"}]
    check_ports $block $die tlm_* E
    check_ports $block $die clk_core S
    check_ports $block $die ana_* S

    # Layers: signals to Metal5, converter supplies on TopMetal2
    set max_layer [flow_setting rch_top MAX_ROUTING_LAYER]
    check "MAX_ROUTING_LAYER Metal5" [expr {$max_layer eq "Metal5"}] $max_layer
    set signal_layers [pin_layers $block {SIGNAL CLOCK ANALOG}]
    check "signal pins at or below Metal5" [expr {[llength [lsearch -all -inline -regexp $signal_layers {TopMetal}]] == 0}] $signal_layers
    foreach net_name {VDDA VSSA} {
        set net [$block findNet $net_name]
        set layers {}
        if {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                foreach bpin [$bterm getBPins] {
                    foreach pin_box [$bpin getBoxes] {
                        lappend layers [[$pin_box getTechLayer] getName]
                    }
                }
            }
        }
        check "$net_name fed on TopMetal2" [expr {[lsort -unique $layers] eq "TopMetal2"}] $layers
    }
}

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: pass"
exit 0
