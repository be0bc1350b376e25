# Spare cell check

set odb_file $::env(CHECK_ODB)
set wrong [expr {[info exists ::env(CHECK_WRONG)] && $::env(CHECK_WRONG)}]
set spares_on [expr {[info exists ::env(RCH_SPARES)] && $::env(RCH_SPARES)}]
set distance_target [expr {$wrong ? 50.0 : 150.0}]
set share_low 1.0
set share_high 2.0
set tie_loads 8
set failures 0

proc check {name ok detail} {
    global failures
    puts [format "%-4s %-36s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

proc is_tie {master} {
    return [string match sg13g2_tie* [$master getName]]
}

proc is_flop {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc signal_iterms {inst io_type} {
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq $io_type && [$mterm getSigType] in {SIGNAL CLOCK}} {
            lappend found $iterm
        }
    }
    return $found
}

# Spare and tie cells that a metal-only change wired, which are checked as
# wired instead of as tied
set wired {}
if {[info exists ::env(SPARES_WIRED)] && $::env(SPARES_WIRED) ne ""} {
    if {![file readable $::env(SPARES_WIRED)]} {
        puts "FAIL list of wired spares $::env(SPARES_WIRED) is missing"
        exit 1
    }
    set stream [open $::env(SPARES_WIRED)]
    foreach line [split [read $stream] "\n"] {
        if {[string trim $line] ne "" && ![string match "#*" $line]} {
            lappend wired [string trim $line]
        }
    }
    close $stream
}

puts "checking spare cells in $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the instances into spares by group, and the level's own cells
set groups [dict create]
set spares {}
set cell_points {}
set cell_names {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^spare_([^_]+)_(.+)$} $name -> group label]} {
        dict lappend groups $group $inst
        lappend spares $inst
        continue
    }
    set box [$inst getBBox]
    lappend cell_points [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lappend cell_names $name
}
set cell_count [llength $cell_names]
puts "level [$block getName]: $cell_count standard cells besides the spares, [llength $spares] spare_* cells in [dict size $groups] groups"

# Stop here in a build that inserts no spares; with RCH_SPARES=1 a level
# without them fails
if {![llength $spares] && !$spares_on} {
    puts "spare cells: none, insertion off (RCH_SPARES=0)"
    puts "spare check: not applicable"
    exit 0
}
check "spare cells present" [expr {[llength $spares] > 0 && $cell_count > 0}] \
    "[llength $spares] spare_* cells, RCH_SPARES=[expr {$spares_on ? 1 : 0}]"

# Count the spares by kind
set kinds [dict create]
set gate_count 0
set tie_count 0
foreach inst $spares {
    set master [$inst getMaster]
    dict incr kinds [$master getName]
    if {[is_tie $master]} {
        incr tie_count
    } else {
        incr gate_count
    }
}
dict for {kind count} [lsort -stride 2 -index 0 $kinds] {
    puts [format "     %-20s %5d" $kind $count]
}

# Hold every group to the same contents, with each kind that a fix needs
set contents [dict create]
dict for {group insts} $groups {
    set masters [lsort [lmap inst $insts {[$inst getMaster] getName}]]
    dict lappend contents $masters $group
}
set first_contents [lindex [dict keys $contents] 0]
check "groups alike" [expr {[dict size $contents] == 1}] \
    "[dict size $contents] different group contents, [llength $first_contents] cells in the first"
set missing {}
foreach {family patterns} {
    "flop with reset" {sg13g2_dfr* sg13g2_sdfr*}
    inverter sg13g2_inv_*
    buffer sg13g2_buf_*
    nand2 sg13g2_nand2_*
    nor2 sg13g2_nor2_*
    "aoi21 or oai21" {sg13g2_a21oi_* sg13g2_o21ai_*}
    xor2 {sg13g2_xor2_* sg13g2_xnor2_*}
    mux2 sg13g2_mux2_*
    "tie low" sg13g2_tielo
} {
    set found 0
    foreach pattern $patterns {
        if {[lsearch -glob $first_contents $pattern] >= 0} {
            set found 1
        }
    }
    if {!$found} {
        lappend missing $family
    }
}
check "kinds in a group" [expr {$first_contents ne {} && ![llength $missing]}] \
    [expr {[llength $missing] ? "missing: [join $missing {, }]" : "every kind"}]

# Hold every input to a tie cell and every spare output open, except on
# the cells that a metal-only change wired, whose outputs must drive a load
set loose_inputs {}
set driven_outputs {}
set bad_ties {}
set touch_errors {}
set idle_wired {}
foreach name $wired {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
        lappend idle_wired "$name is no spare cell of the level"
        continue
    }
    set loads 0
    foreach iterm [signal_iterms $inst OUTPUT] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {!$loads} {
        lappend idle_wired "$name drives nothing"
    }
}
if {[llength $wired]} {
    check "spares wired by the change" [expr {![llength $idle_wired]}] \
        "[llength $wired] listed in $::env(SPARES_WIRED)[expr {[llength $idle_wired] ? ", [lrange $idle_wired 0 4]" : ""}]"
}
foreach inst $spares {
    set master [$inst getMaster]
    set name [$inst getName]
    if {$name in $wired} {
        continue
    }
    if {[is_tie $master]} {
        foreach iterm [signal_iterms $inst OUTPUT] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set loads 0
            foreach other [$net getITerms] {
                if {$other eq $iterm} {
                    continue
                }
                incr loads
                if {![string match spare_* [[$other getInst] getName]] || [[$other getMTerm] getIoType] ne "INPUT"} {
                    lappend bad_ties "$name drives [[$other getInst] getName]"
                }
            }
            if {$loads > $tie_loads || [llength [$net getBTerms]]} {
                lappend bad_ties "$name has $loads loads"
            }
        }
        continue
    }
    foreach iterm [signal_iterms $inst INPUT] {
        set net [$iterm getNet]
        set pin "$name/[[$iterm getMTerm] getName]"
        if {$net eq "NULL"} {
            lappend loose_inputs "$pin open"
            continue
        }
        set drivers {}
        foreach other [$net getITerms] {
            if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
                lappend drivers [$other getInst]
            }
        }
        if {[llength $drivers] != 1 || ![is_tie [[lindex $drivers 0] getMaster]] || [llength [$net getBTerms]]} {
            lappend loose_inputs "$pin on [$net getName]"
        }
    }
    foreach iterm [signal_iterms $inst OUTPUT] {
        if {[$iterm getNet] ne "NULL"} {
            lappend driven_outputs "$name/[[$iterm getMTerm] getName]"
        }
    }

    # Combinational spares dont_touch, flops free for the tree builder
    if {[$inst isDoNotTouch] == [is_flop $master]} {
        lappend touch_errors "$name dont_touch [$inst isDoNotTouch]"
    }
}
check "inputs tied to tie cells" [expr {![llength $loose_inputs]}] \
    "[llength $loose_inputs] loose [lrange $loose_inputs 0 4]"
check "outputs open" [expr {![llength $driven_outputs]}] \
    "[llength $driven_outputs] connected [lrange $driven_outputs 0 4]"
check "tie nets within spares, at most $tie_loads" [expr {![llength $bad_ties]}] \
    "[llength $bad_ties] [lrange $bad_ties 0 4]"
check "dont_touch on gates, flops free" [expr {![llength $touch_errors]}] \
    "[llength $touch_errors] [lrange $touch_errors 0 4]"

# Check that every spare is placed
set unplaced 0
foreach inst $spares {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        incr unplaced
    }
}
check "spares placed" [expr {$unplaced == 0}] "$unplaced unplaced"

# Check the share of the level's cells
set share [expr {$cell_count ? 100.0 * $gate_count / $cell_count : 0.0}]
check "share ${share_low}% to ${share_high}%" [expr {$share >= $share_low && $share <= $share_high}] \
    [format "%d spares, %.2f%% of %d cells (%.2f%% with %d tie cells)" $gate_count $share $cell_count \
        [expr {$cell_count ? 100.0 * ($gate_count + $tie_count) / $cell_count : 0.0}] $tie_count]

# Find the centre of each group's cells
set group_points {}
dict for {group insts} [lsort -stride 2 -index 0 $groups] {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$sum_x / [llength $insts]}]
    set y [expr {$sum_y / [llength $insts]}]
    lappend group_points $x $y
    puts [format "     group %-6s %3d cells at (%8.2f, %8.2f) um" $group [llength $insts] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Largest distance from a cell to its nearest group, straight and Manhattan
set worst -1.0
set worst_name ""
set worst_manhattan 0.0
set index 0
foreach {x y} $cell_points {
    set nearest Inf
    set nearest_manhattan Inf
    foreach {group_x group_y} $group_points {
        set dx [expr {$x - $group_x}]
        set dy [expr {$y - $group_y}]
        set distance [expr {$dx * $dx + $dy * $dy}]
        if {$distance < $nearest} {
            set nearest $distance
        }
        set manhattan [expr {abs($dx) + abs($dy)}]
        if {$manhattan < $nearest_manhattan} {
            set nearest_manhattan $manhattan
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_name [lindex $cell_names $index]
        set worst_point [list $x $y]
    }
    set worst_manhattan [expr {max($worst_manhattan, $nearest_manhattan)}]
    incr index
}
if {$worst < 0 || ![llength $group_points]} {
    check "distance to a group" 0 "no cell or no group to measure"
} else {
    set distance [expr {sqrt($worst) / $dbu}]
    check "distance to a group at most [format %.0f $distance_target] um" [expr {$distance <= $distance_target}] \
        [format "%.1f um from %s at (%.2f, %.2f) um; %.1f um Manhattan" $distance $worst_name \
            [expr {[lindex $worst_point 0] / $dbu}] [expr {[lindex $worst_point 1] / $dbu}] [expr {$worst_manhattan / $dbu}]]
}

if {$failures} {
    puts "spare check: $failures failures"
    exit 1
}
puts "spare check: pass"
exit 0
