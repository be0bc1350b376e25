# Metal-only ECO on the routed base
#
# Wires the patch of scripts/meco_patch.py into the base's final database:
# each patch gate takes the nearest free spare cell of its kind, constants
# take the spare groups' tie cells, each changed register input moves to
# the patch's output, and every gate that the change leaves without a load
# is disconnected and its inputs tied, in place. No cell is added, moved,
# resized or removed, and fill stays, so only metal and vias change. The
# detailed router also moves neighbours of the changed nets, and the
# summary counts every net whose wiring differs from the base's. The stage
# cannot repair timing, slew or antennas, since each of those needs new
# cells; it stops when the routed result has an antenna or routing
# violation, and reports its slack before and after for sign-off to judge.

package require json
set start_time [clock seconds]
source $::env(SCRIPTS_DIR)/util.tcl

proc progress {message} {
    puts "meco [format %5d [expr {[clock seconds] - $::start_time}]] s: $message"
}

# Worst slack per corner from the annotated parasitics
proc slack_figures {} {
    set figures [dict create]
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        dict set figures "setup WNS $name (ns)" [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
        dict set figures "hold WNS $name (ns)" [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    dict set figures "setup endpoints" [sta::endpoint_violation_count max]
    dict set figures "hold endpoints" [sta::endpoint_violation_count min]
    return $figures
}

source flow/corner_spef.tcl
source flow/routed_nets.tcl

# Find an instance by its netlist name, whose brackets the database escapes
proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc signal_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

# Check the inputs
set base_odb $::env(ECO_BASE)/6_final.odb
set base_spef $::env(ECO_BASE)/6_final.spef
set patch_file $::env(MECO_PATCH)
foreach file [list $base_odb $base_spef $patch_file $::env(RCH_SDC)] {
    if {![file readable $file]} {
        error "meco: missing input $file"
    }
}
file mkdir $::env(RESULTS_DIR) $::env(LOG_DIR) $::env(REPORTS_DIR) $::env(OBJECTS_DIR)
file delete -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.sdc $::env(LOG_DIR)/meco_summary.txt \
    $::env(REPORTS_DIR)/meco_route_drc.rpt $::env(RESULTS_DIR)/meco_nets.txt
set stream [open $patch_file]
set patch [json::json2dict [read $stream]]
close $stream
progress "patch $patch_file: [llength [dict get $patch gates]] gates, [llength [dict get $patch inputs]] inputs, [llength [dict get $patch endpoints]] endpoints"

# Read both corners, as the flow sets them up
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $base_odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(RCH_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
file copy -force $base_spef $::env(OBJECTS_DIR)/meco_base.spef
read_corner_spefs $::env(OBJECTS_DIR)/meco_base.spef
set before [slack_figures]
set base_wiring [net_wiring $block]
progress "read $base_odb and its parasitics, [dict size $base_wiring] nets"

# Find the spare cells by kind, and the tie sources with their loads
set free_spares [dict create]
set tie_sources {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([^_]+)_(.+)$} $name -> group kind]} {
        continue
    }
    if {[regexp {^(tielo\d+|tiehi)$} $kind]} {
        set iterm [$inst findITerm [expr {[string match tiehi $kind] ? "L_HI" : "L_LO"}]]
        if {$iterm eq "NULL"} {
            error "meco: $name has no tie output"
        }
        lappend tie_sources [list $inst $iterm [string match tiehi $kind]]
        continue
    }
    dict lappend free_spares $kind $inst
}
set spare_total 0
dict for {kind insts} $free_spares {
    incr spare_total [llength $insts]
}
if {!$spare_total} {
    error "meco: the base holds no spare_* cells"
}
progress "$spare_total spare cells in [dict size $free_spares] kinds, [llength $tie_sources] tie cells"

# Tie net of a tie source, made when its output is open
proc tie_net {source} {
    lassign $source inst iterm high
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_net]
        $iterm connect $net
        lappend ::changed_nets $net
    }
    return $net
}

# Nearest tie source of a level, within the cells' fanout limit of 8
proc nearest_tie {x y level} {
    set best Inf
    set chosen ""
    foreach source $::tie_sources {
        lassign $source inst iterm high
        if {$level ne "any" && $high != $level} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [signal_loads $net] >= 8} {
            continue
        }
        lassign [centre $inst] tx ty
        set distance [expr {hypot($tx - $x, $ty - $y)}]
        if {$distance < $best} {
            set best $distance
            set chosen $source
        }
    }
    if {$chosen eq ""} {
        error "meco: no tie cell with a free load left"
    }
    lappend ::used_ties [[lindex $chosen 0] getName]
    return [tie_net $chosen]
}

# Resolve the patch's inputs to nets of the base
set ::changed_nets {}
set ::used_ties {}
set net_of [dict create]
set point_of [dict create]
foreach input [dict get $patch inputs] {
    set found 0
    foreach pin [dict get $input pins] {
        lassign $pin inst_name pin_name
        if {$inst_name eq "const"} {
            dict set net_of [dict get $input id] const$pin_name
            set found 1
            break
        }
        set inst [find_inst $block $inst_name]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        dict set net_of [dict get $input id] [$iterm getNet]
        dict set point_of [dict get $input id] [centre $inst]
        set found 1
        break
    }
    if {!$found} {
        error "meco: no pin of the base carries [dict get $input base_net] (tried [dict get $input pins])"
    }
}
set endpoint_insts {}
foreach endpoint [dict get $patch endpoints] {
    set inst [find_inst $block [dict get $endpoint instance]]
    if {$inst eq "NULL" || [$inst findITerm [dict get $endpoint pin]] eq "NULL"} {
        error "meco: endpoint [dict get $endpoint instance]/[dict get $endpoint pin] is not in the base"
    }
    lappend endpoint_insts $inst
}
progress "resolved [dict size $net_of] inputs and [llength $endpoint_insts] endpoints"

# Order the gates from the inputs, and note where each patch net is read
set gates [dict get $patch gates]
set driver_of [dict create]
foreach gate $gates {
    dict set driver_of [dict get $gate output] [dict get $gate id]
}
set ordered {}
set placed_ids {}
while {[llength $ordered] < [llength $gates]} {
    set progress_made 0
    foreach gate $gates {
        set id [dict get $gate id]
        if {$id in $placed_ids} {
            continue
        }
        set ready 1
        dict for {pin net} [dict get $gate inputs] {
            if {[dict exists $driver_of $net] && [dict get $driver_of $net] ni $placed_ids} {
                set ready 0
            }
        }
        if {$ready} {
            lappend ordered $gate
            lappend placed_ids $id
            set progress_made 1
        }
    }
    if {!$progress_made} {
        error "meco: the patch has a loop"
    }
}
set endpoint_points [dict create]
foreach endpoint [dict get $patch endpoints] inst $endpoint_insts {
    dict lappend endpoint_points [dict get $endpoint net] [centre $inst]
}

# Take the nearest free spare of each gate's kind, from the inputs onwards
global_route -start_incremental
set used {}
set used_lines {}
foreach gate $ordered {
    set kind [dict get $gate kind]
    set points {}
    dict for {pin net} [dict get $gate inputs] {
        if {[dict exists $point_of $net]} {
            lappend points [dict get $point_of $net]
        }
    }
    if {[dict exists $endpoint_points [dict get $gate output]]} {
        lappend points {*}[dict get $endpoint_points [dict get $gate output]]
    }
    if {![llength $points]} {
        set points [dict values $point_of]
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set target_x [expr {$sum_x / [llength $points]}]
    set target_y [expr {$sum_y / [llength $points]}]
    if {![dict exists $free_spares $kind] || ![llength [dict get $free_spares $kind]]} {
        error "meco: no free spare of kind $kind left for [dict get $gate id]"
    }
    set best Inf
    set chosen ""
    foreach inst [dict get $free_spares $kind] {
        lassign [centre $inst] x y
        set distance [expr {hypot($x - $target_x, $y - $target_y)}]
        if {$distance < $best} {
            set best $distance
            set chosen $inst
        }
    }
    dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $chosen]
    dict set point_of [dict get $gate output] [centre $chosen]
    lappend used [list $gate $chosen]
    set dbu [$block getDbUnitsPerMicron]
    lappend used_lines [format "%-6s %-5s %-24s %8.1f um from its target" [dict get $gate id] $kind [$chosen getName] \
        [expr {$best / $dbu}]]
}
progress "chose [llength $used] spare cells"

# Make the patch's own nets
proc patch_net {name x y} {
    global net_of block
    set value [expr {[dict exists $net_of $name] ? [dict get $net_of $name] : $name}]
    if {[string match const* $value]} {
        return [nearest_tie $x $y [string index $value end]]
    }
    if {![dict exists $net_of $name]} {
        dict set net_of $name [odb::dbNet_create $block meco_net_$name]
    }
    return [dict get $net_of $name]
}

# Wire each spare: its inputs leave their tie nets for the patch's nets
foreach entry $used {
    lassign $entry gate inst
    lassign [centre $inst] x y
    $inst setDoNotTouch 0
    dict for {pin name} [dict get $gate inputs] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "meco: [$inst getName] has no pin $pin"
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            lappend ::changed_nets $old
        }
        set net [patch_net $name $x $y]
        $iterm connect $net
        lappend ::changed_nets $net
    }
    set iterm [$inst findITerm [dict get $gate output_pin]]
    set net [patch_net [dict get $gate output] $x $y]
    $iterm connect $net
    lappend ::changed_nets $net
    $inst setDoNotTouch 1
}

# Move each changed register input to the patch's output
set loose_nets {}
foreach endpoint [dict get $patch endpoints] inst $endpoint_insts {
    set iterm [$inst findITerm [dict get $endpoint pin]]
    set old [$iterm getNet]
    lassign [centre $inst] x y
    $iterm disconnect
    $iterm connect [patch_net [dict get $endpoint net] $x $y]
    lappend ::changed_nets $old [$iterm getNet]
    lappend loose_nets $old
}
progress "rewired [llength $endpoint_insts] endpoints"

# Disconnect the gates left without a load, and tie their inputs, in place
set dead {}
while {[llength $loose_nets]} {
    set net [lindex $loose_nets 0]
    set loose_nets [lrange $loose_nets 1 end]
    if {[signal_loads $net] > 0} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] || [$inst isDoNotTouch]} {
        continue
    }
    set sequential 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            set sequential 1
        }
    }
    if {$sequential} {
        continue
    }
    lassign [centre $inst] x y
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set input_net [$iterm getNet]
        $iterm disconnect
        lappend loose_nets $input_net
        lappend ::changed_nets $input_net
        set tie [nearest_tie $x $y any]
        $iterm connect $tie
        lappend ::changed_nets $tie
    }
    $driver disconnect
    lappend ::changed_nets $net
    lappend dead [$inst getName]
}
progress "[llength $dead] gates left without a load, disconnected and tied in place"

# Reroute every changed net, and drop the nets left with no pin
set rerouted 0
set emptied 0
set reroute_names [dict create]
foreach net $::changed_nets {
    set name [$net getName]
    if {[dict exists $reroute_names $name]} {
        continue
    }
    dict set reroute_names $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset reroute_names $name
        incr emptied
        continue
    }
    incr rerouted
}
progress "$rerouted nets to reroute, $emptied emptied nets removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/meco_congestion.rpt

# Copy a net's wiring into a special wire, for the router to see as fixed
proc hold_net {net} {
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
    }
}

# Route the changed nets, and count the routing and antenna violations
proc route_changed {drc_report} {
    file delete -force $drc_report
    detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/meco_maze.log \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    set drc_count 0
    if {[file exists $drc_report]} {
        set stream [open $drc_report]
        set drc_count [regexp -all -line {^\s*violation type:} [read $stream]]
        close $stream
    }
    return $drc_count
}

# Hold every other net while the router runs. The router otherwise rips up
# and reroutes neighbours of the changed nets, and did so on 40 nets in
# release 1.3's run R21; it keeps special wiring as it is, and leaves a
# special net's own wire alone. Its guides are set aside meanwhile, since
# the router stops on a guide of a special net. This limited route is tried
# only with MECO_ROUTE_LIMITED=1: on release 1.3's base it left 6 shorts and
# spacing faults at the moved pins after 33 iterations, and the router then
# crashed writing its pin access points back.
set drc_report $::env(REPORTS_DIR)/meco_route_drc.rpt
set route_mode full
set route_start [clock seconds]
if {[info exists ::env(MECO_ROUTE_LIMITED)] && $::env(MECO_ROUTE_LIMITED)} {
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $reroute_names [$net getName]]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            hold_net $net
        }
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
                [$guide isJumper] [$guide isConnectedToTerm]]
        }
        $net clearGuides
        $net setSpecial
        lappend held [list $net $guides]
    }
    progress "held [llength $held] nets as special wiring, routing the $rerouted changed nets alone"
    set failed [catch {route_changed $drc_report} drc_count]

    # Release the held nets with their guides
    foreach entry $held {
        lassign $entry net guides
        $net destroySWires
        $net clearSpecial
        foreach guide $guides {
            lassign $guide layer via_layer box congested jumper to_term
            set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $copy setIsJumper $jumper
            $copy setIsConnectedToTerm $to_term
        }
    }
    set route_mode limited
    if {$failed} {
        progress "limited route stopped: $drc_count"
    } elseif {![design_is_routed]} {
        progress "limited route left unrouted nets"
        set failed 1
    } elseif {$drc_count} {
        progress "limited route left $drc_count routing violations"
        set failed 1
    } else {
        set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/meco_antennas_limited.log]
        if {$antenna_count} {
            progress "limited route left $antenna_count antenna violations"
            set failed 1
        }
    }
    progress "limited route done in [expr {[clock seconds] - $route_start}] s"

    # Fall back to the full route, from the changed nets unrouted again
    if {$failed} {
        progress "falling back to the full route, which may move neighbours of the changed nets"
        dict for {name flag} $reroute_names {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        set route_mode "full, after the limited route failed"
        set route_start [clock seconds]
    }
}
if {$route_mode ne "limited"} {
    set drc_count [route_changed $drc_report]
}
set route_time [expr {[clock seconds] - $route_start}]
progress "detailed route done ($route_mode) in $route_time s"

# Stop on what only new cells could mend
if {![design_is_routed]} {
    error "meco: the design has unrouted nets"
}
set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/meco_antennas.log]
progress "$drc_count routing violations, $antenna_count antenna violations"
if {$drc_count || $antenna_count} {
    error "meco: $drc_count routing and $antenna_count antenna violations, which a metal-only change cannot mend with diodes"
}

# Compare the wiring with the base's
set moved [wiring_differences $base_wiring [net_wiring $block]]
set beside {}
foreach name $moved {
    if {![dict exists $reroute_names $name]} {
        lappend beside $name
    }
}
progress "[llength $moved] nets differ from the base, [llength $beside] of them beside the changed nets"
set stream [open $::env(RESULTS_DIR)/meco_nets.txt w]
puts $stream "# Generated by flow/meco.tcl: nets that the metal-only change rerouted"
puts $stream [join [lsort [dict keys $reroute_names]] "\n"]
close $stream
check_placement

# List the spare and tie cells that the change wired, for the spare check
set stream [open $::env(RESULTS_DIR)/meco_spares.txt w]
puts $stream "# Generated by flow/meco.tcl: spare cells wired by the metal-only change"
foreach entry $used {
    puts $stream [[lindex $entry 1] getName]
}
foreach name [lsort -unique $::used_ties] {
    puts $stream $name
}
close $stream

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
progress "wrote $::env(RESULTS_DIR)/6_1_fill.odb"

# Time the result on freshly extracted parasitics
extract_corner_parasitics $::env(OBJECTS_DIR)/meco_route.spef
set after [slack_figures]

# Write the summary
set kinds [dict create]
foreach entry $used {
    dict incr kinds [dict get [lindex $entry 0] kind]
}
set lines [list "# Generated by flow/meco.tcl" "design $::env(DESIGN_NAME), base $base_odb, patch $patch_file"]
lappend lines [format "%-24s %10s %10s" figure base eco]
dict for {name value} $before {
    lappend lines [format "%-24s %10s %10s" $name $value [dict get $after $name]]
}
lappend lines [format "%-24s %10d" "spare cells wired" [llength $used]]
dict for {kind count} $kinds {
    lappend lines [format "  %-22s %10d" $kind $count]
}
lappend lines [format "%-24s %10d" "endpoints rewired" [llength $endpoint_insts]]
lappend lines [format "%-24s %10d" "gates left dead" [llength $dead]]
lappend lines [format "%-24s %10d" "nets changed" $rerouted]
lappend lines [format "%-24s %10d" "nets removed" $emptied]
lappend lines [format "%-24s %10d" "nets differing" [llength $moved]]
lappend lines [format "%-24s %10d" "  beside the changed" [llength $beside]]
lappend lines [format "%-24s %10s" "detailed route" $route_mode]
lappend lines [format "%-24s %10d" "routing violations" $drc_count]
lappend lines [format "%-24s %10d" "antenna violations" $antenna_count]
lappend lines [format "%-24s %10d" "route time (s)" $route_time]
lappend lines [format "%-24s %10d" "run time (s)" [expr {[clock seconds] - $::start_time}]]
lappend lines "" "spare cells:" {*}$used_lines
if {[llength $dead]} {
    lappend lines "" "gates left dead:" {*}$dead
}
if {[llength $beside]} {
    lappend lines "" "nets moved beside the changed:" {*}$beside
}
set stream [open $::env(LOG_DIR)/meco_summary.txt w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
