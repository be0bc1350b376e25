# Spare cell groups

set block [ord::get_db_block]
set spare_start [clock milliseconds]
set distance_target [expr {[info exists ::env(RCH_SPARE_DISTANCE)] ? double($::env(RCH_SPARE_DISTANCE)) : 150.0}]
set share_aim 0.015
set share_high 0.02
set ::spare_dbu [$block getDbUnitsPerMicron]

proc spare_microns {value} {
    return [expr {$value / double($::spare_dbu)}]
}

# Group contents, in layout order
set spare_kinds {
    flop0 sg13g2_sdfrbpq_1
    flop1 sg13g2_sdfrbpq_1
    inv   sg13g2_inv_2
    buf   sg13g2_buf_2
    nand2 sg13g2_nand2_1
    nor2  sg13g2_nor2_1
    aoi21 sg13g2_a21oi_1
    oai21 sg13g2_o21ai_1
    xor2  sg13g2_xor2_1
    mux2  sg13g2_mux2_1
}
set tie_low sg13g2_tielo
set tie_high sg13g2_tiehi

# Keep each tie net within the cells' fanout limit of 8
set tie_loads 8

proc spare_inputs {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            lappend names [$mterm getName]
        }
    }
    return $names
}

proc spare_output {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            return [$mterm getName]
        }
    }
    error "spare_cells: [$master getName] has no output"
}

proc spare_is_flop {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Check every kind against the kit's LEF and Liberty and the flow's dont-use list
if {![info exists ::env(DONT_USE_CELLS)]} {
    error "spare_cells: DONT_USE_CELLS is not set"
}
set spare_masters [dict create]
foreach name [lsort -unique [concat [dict values $spare_kinds] $tie_low $tie_high]] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare_cells: $name is not in the loaded LEF"
    }
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
        error "spare_cells: $name is not in the loaded Liberty"
    }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            error "spare_cells: $name is in DONT_USE_CELLS ($pattern)"
        }
    }
    dict set spare_masters $name $master
}

# Share each tie cell among whole spares, first fit
set tie_groups {}
set tie_counts {}
foreach {kind name} $spare_kinds {
    set count [llength [spare_inputs [dict get $spare_masters $name]]]
    set placed 0
    for {set index 0} {$index < [llength $tie_groups]} {incr index} {
        if {[lindex $tie_counts $index] + $count <= $tie_loads} {
            lset tie_groups $index [concat [lindex $tie_groups $index] $kind]
            lset tie_counts $index [expr {[lindex $tie_counts $index] + $count}]
            set placed 1
            break
        }
    }
    if {!$placed} {
        lappend tie_groups [list $kind]
        lappend tie_counts $count
    }
}
set gates_per_group [expr {[llength $spare_kinds] / 2}]
set ties_per_group [expr {[llength $tie_groups] + 1}]
puts "spare_cells: group of $gates_per_group spares and $ties_per_group tie cells"
foreach {kind name} $spare_kinds {
    puts [format "spare_cells:   %-6s %s" $kind $name]
}
for {set index 0} {$index < [llength $tie_groups]} {incr index} {
    puts [format "spare_cells:   tielo%d %s, %d inputs: %s" $index $tie_low [lindex $tie_counts $index] [lindex $tie_groups $index]]
}
puts [format "spare_cells:   tiehi  %s, output open" $tie_high]

# Find the boxes that no standard cell may take
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        set x0 [expr {$x0 - [$halo xMin]}]
        set y0 [expr {$y0 - [$halo yMin]}]
        set x1 [expr {$x1 + [$halo xMax]}]
        set y1 [expr {$y1 + [$halo yMax]}]
    }
    lappend blocked [list $x0 $y0 $x1 $y1]
}

# Find the free stretches of every row
set row_free [dict create]
set row_orient [dict create]
set row_area 0.0
set free_area 0.0
set site_width 0
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_height [$box dy]
    set y [$box yMin]
    set row_area [expr {$row_area + double([$box dx]) * $row_height}]
    set stretches [list [list [$box xMin] [$box xMax]]]
    foreach box_blocked $blocked {
        lassign $box_blocked x0 y0 x1 y1
        if {$y0 >= [$box yMax] || $y1 <= $y} {
            continue
        }
        set kept {}
        foreach stretch $stretches {
            lassign $stretch a b
            if {$x1 <= $a || $x0 >= $b} {
                lappend kept $stretch
                continue
            }
            if {$x0 > $a} {
                lappend kept [list $a $x0]
            }
            if {$x1 < $b} {
                lappend kept [list $x1 $b]
            }
        }
        set stretches $kept
    }
    foreach stretch $stretches {
        lassign $stretch a b
        set free_area [expr {$free_area + double($b - $a) * $row_height}]
        dict lappend row_free $y $stretch
    }
    dict set row_orient $y [$row getOrient]
}
if {[dict size $row_free] == 0} {
    error "spare_cells: no free row area (rows [llength [$block getRows]], blocked boxes [llength $blocked])"
}
set row_levels [lsort -integer [dict keys $row_free]]
set ::spare_row_free $row_free
set ::spare_row_levels $row_levels
set ::spare_row_height $row_height
set area_x0 Inf
set area_x1 -Inf
foreach y $row_levels {
    foreach stretch [dict get $row_free $y] {
        lassign $stretch a b
        set area_x0 [expr {min($area_x0, $a)}]
        set area_x1 [expr {max($area_x1, $b)}]
    }
}
set area_y0 [lindex $row_levels 0]
set area_y1 [expr {[lindex $row_levels end] + $row_height}]
set square_mm [expr {(1000.0 * $::spare_dbu) ** 2}]
puts [format "spare_cells: standard-cell area: %d rows, %.4f mm2, %.4f mm2 free of %d macro and blockage boxes, within %.2f x %.2f um from (%.2f, %.2f)" \
    [llength [$block getRows]] [expr {$row_area / $square_mm}] [expr {$free_area / $square_mm}] [llength $blocked] \
    [spare_microns [expr {$area_x1 - $area_x0}]] [spare_microns [expr {$area_y1 - $area_y0}]] \
    [spare_microns $area_x0] [spare_microns $area_y0]]

# Collect the level's standard cells at their current places
set ::spare_points {}
set spare_cell_names {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        error "spare_cells: [$inst getName] is already in the design"
    }
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        continue
    }
    set box [$inst getBBox]
    lappend ::spare_points [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lappend spare_cell_names [$inst getName]
}
set cell_count [llength $spare_cell_names]
if {$cell_count == 0} {
    error "spare_cells: no placed standard cells"
}
puts "spare_cells: $cell_count placed standard cells"

# Nearest point of a free row stretch, at the row's middle
proc spare_free_point {x y} {
    set best Inf
    foreach level $::spare_row_levels {
        set row_y [expr {$level + $::spare_row_height / 2.0}]
        set dy [expr {abs($row_y - $y)}]
        if {$dy >= $best} {
            continue
        }
        foreach stretch [dict get $::spare_row_free $level] {
            lassign $stretch a b
            set free_x [expr {min(max($x, $a), $b)}]
            set distance [expr {hypot($free_x - $x, $dy)}]
            if {$distance < $best} {
                set best $distance
                set point [list $free_x $row_y]
            }
        }
    }
    return $point
}

# Centre of a tile's cells, where the group follows their density
proc spare_tile_point {indices} {
    set sum_x 0.0
    set sum_y 0.0
    foreach index $indices {
        set sum_x [expr {$sum_x + [lindex $::spare_points [expr {2 * $index}]]}]
        set sum_y [expr {$sum_y + [lindex $::spare_points [expr {2 * $index + 1}]]}]
    }
    return [spare_free_point [expr {$sum_x / [llength $indices]}] [expr {$sum_y / [llength $indices]}]]
}

# Split a tile across its longer side at the median cell
proc spare_split {tile} {
    lassign $tile x0 y0 x1 y1 indices
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    set keyed [lsort -real -index 1 [lmap index $indices {
        list $index [lindex $::spare_points [expr {2 * $index + $axis}]]
    }]]
    set half [expr {[llength $keyed] / 2}]
    set cut [lindex $keyed $half 1]
    set low [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 0}]
    set high [lmap entry [lrange $keyed $half end] {lindex $entry 0}]
    if {$axis == 0} {
        return [list [list $x0 $y0 $cut $y1 $low] [list $cut $y0 $x1 $y1 $high]]
    }
    return [list [list $x0 $y0 $x1 $cut $low] [list $x0 $cut $x1 $y1 $high]]
}

# Largest distance from a sample to its nearest point, that sample and its
# index
proc spare_farthest_sample {samples points} {
    set worst -1.0
    set worst_point {}
    set worst_index -1
    set index 0
    foreach {x y} $samples {
        set nearest Inf
        foreach {point_x point_y} $points {
            set distance [expr {($x - $point_x) * ($x - $point_x) + ($y - $point_y) * ($y - $point_y)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_point [list $x $y]
            set worst_index $index
        }
        incr index
    }
    return [list [spare_microns [expr {sqrt($worst)}]] $worst_point $worst_index]
}

# Largest distance from a cell to its nearest point, and that cell
proc spare_farthest {points} {
    lassign [spare_farthest_sample $::spare_points $points] distance point index
    return [list $distance $index]
}

# Split each group into three short lines, each tie cell ahead of its loads
set layout {}
for {set index 0} {$index < [llength $tie_groups]} {incr index} {
    lappend layout [list tielo$index $tie_low]
    foreach kind [lindex $tie_groups $index] {
        lappend layout [list $kind [dict get $spare_kinds $kind]]
    }
}
lappend layout [list tiehi $tie_high]
set group_width 0
foreach entry $layout {
    incr group_width [[dict get $spare_masters [lindex $entry 1]] getWidth]
}
set line_limit [expr {int(ceil(double($group_width) / 3 / $site_width)) * $site_width}]
set lines {}
set line {}
set line_width 0
foreach entry $layout {
    set width [[dict get $spare_masters [lindex $entry 1]] getWidth]
    if {$line ne {} && $line_width + $width > $line_limit} {
        lappend lines [list $line_width $line]
        set line {}
        set line_width 0
    }
    lappend line $entry
    incr line_width $width
}
lappend lines [list $line_width $line]

# Cover the area with the fewest tiles whose half diagonal is within the
# planned distance, which leaves 10 um for legalization and the repairs
set plan_distance [expr {max(0.5 * $distance_target, $distance_target - 10.0)}]
set radius [expr {$plan_distance * $::spare_dbu}]
set area_width [expr {double($area_x1 - $area_x0)}]
set area_height [expr {double($area_y1 - $area_y0)}]
set tile_count Inf
for {set count_y 1} {$count_y < $tile_count} {incr count_y} {
    set half_height [expr {$area_height / $count_y / 2.0}]
    if {$half_height >= $radius} {
        continue
    }
    set count_x [expr {int(ceil($area_width / (2.0 * sqrt($radius ** 2 - $half_height ** 2))))}]
    if {$count_x * $count_y < $tile_count} {
        set tile_count [expr {$count_x * $count_y}]
        set columns $count_x
        set tile_rows $count_y
    }
}
set tile_width [expr {$area_width / $columns}]
set tile_height [expr {$area_height / $tile_rows}]
set members [dict create]
set index 0
foreach {x y} $::spare_points {
    set column [expr {min($columns - 1, max(0, int(($x - $area_x0) / $tile_width)))}]
    set tile_row [expr {min($tile_rows - 1, max(0, int(($y - $area_y0) / $tile_height)))}]
    dict lappend members [list $column $tile_row] $index
    incr index
}
set tiles {}
dict for {key indices} $members {
    lassign $key column tile_row
    lappend tiles [list [expr {$area_x0 + $column * $tile_width}] [expr {$area_y0 + $tile_row * $tile_height}] \
        [expr {$area_x0 + ($column + 1) * $tile_width}] [expr {$area_y0 + ($tile_row + 1) * $tile_height}] $indices]
}
puts [format "spare_cells: %d x %d tiles of %.2f x %.2f um for %.0f um, %d of them with cells" \
    $columns $tile_rows [spare_microns $tile_width] [spare_microns $tile_height] $plan_distance [llength $tiles]]

# Split the most crowded tile until the spares reach their share, so that
# the groups follow the cell density. A group whose tile holds less than
# half the cells that a group serves on average stands there for distance
# alone, and does not count toward the share. The upper bound of the share
# may count RCH_SPARE_GROWTH times the placed cells, since the tree, the
# hold cells and the repairs come later and the spare check judges the
# share on the final cells.
set group_aim [expr {max(1, int(round($share_aim * $cell_count / $gates_per_group)))}]
set growth [expr {[info exists ::env(RCH_SPARE_GROWTH)] ? double($::env(RCH_SPARE_GROWTH)) : 1.0}]
set group_limit [expr {max(1, int(floor($share_high * $cell_count * $growth / $gates_per_group)))}]
set sparse [expr {$cell_count / $group_aim / 2}]
set points {}
foreach tile $tiles {
    lappend points {*}[spare_tile_point [lindex $tile 4]]
}
while {[llength $tiles] < $group_limit} {
    set crowded -1
    set most 1
    set counted 0
    for {set index 0} {$index < [llength $tiles]} {incr index} {
        set count [llength [lindex $tiles $index 4]]
        if {$count >= $sparse} {
            incr counted
        }
        if {$count > $most} {
            set most $count
            set crowded $index
        }
    }
    if {$counted >= $group_aim || $crowded < 0} {
        break
    }
    set halves [spare_split [lindex $tiles $crowded]]
    set tiles [lreplace $tiles $crowded $crowded {*}$halves]
    set points [lreplace $points [expr {2 * $crowded}] [expr {2 * $crowded + 1}] \
        {*}[spare_tile_point [lindex $halves 0 4]] {*}[spare_tile_point [lindex $halves 1 4]]]
}
set counted 0
foreach tile $tiles {
    if {[llength [lindex $tile 4]] >= $sparse} {
        incr counted
    }
}
puts [format "spare_cells: %d groups after splitting the most crowded tiles, %d of them in tiles of %d cells or more (aim %d, %.1f%% of the cells)" \
    [llength $tiles] $counted $sparse $group_aim [expr {100.0 * $share_aim}]]

# Split the tile of the farthest cell while it lies beyond the target,
# within the share's upper bound
set added 0
while {1} {
    lassign [spare_farthest $points] distance worst_index
    if {$distance <= $plan_distance || [llength $tiles] >= $group_limit} {
        break
    }
    for {set index 0} {$index < [llength $tiles]} {incr index} {
        if {[lsearch -exact -integer [lindex $tiles $index 4] $worst_index] >= 0} {
            break
        }
    }
    set halves [spare_split [lindex $tiles $index]]
    set tiles [lreplace $tiles $index $index {*}$halves]
    set points [lreplace $points [expr {2 * $index}] [expr {2 * $index + 1}] \
        {*}[spare_tile_point [lindex $halves 0 4]] {*}[spare_tile_point [lindex $halves 1 4]]]
    incr added
}
puts [format "spare_cells: groups added for distance: %d, largest planned distance %.1f um" $added $distance]

# Sample the free rows every 20 um, so that the cells that the tree and the
# repairs add later lie near a group as well. A stretch too short for one
# line of a group is a pocket, and takes no group.
set line_need 0
foreach line $lines {
    set line_need [expr {max($line_need, [lindex $line 0])}]
}
set sample_step [expr {int(20 * $::spare_dbu)}]
set area_samples {}
set pockets {}
foreach y $row_levels {
    set row_y [expr {$y + $row_height / 2.0}]
    foreach stretch [dict get $row_free $y] {
        lassign $stretch a b
        set samples {}
        for {set x $a} {$x < $b} {incr x $sample_step} {
            lappend samples $x $row_y
        }
        lappend samples $b $row_y
        if {$b - $a < $line_need} {
            lappend pockets [list $y $a $b $samples]
        } else {
            lappend area_samples {*}$samples
        }
    }
}

# Add a group on the farthest sample while it lies beyond the plan, within
# the share's upper bound
set area_added 0
while {1} {
    lassign [spare_farthest_sample $area_samples $points] area_distance area_point
    if {$area_distance <= $plan_distance || [llength $tiles] >= $group_limit} {
        break
    }
    lassign $area_point x y
    lappend tiles [list $x $y $x $y {}]
    lappend points $x $y
    incr area_added
}
puts [format "spare_cells: groups added for the free rows: %d, largest planned distance from a free row %.1f um, %d pockets under %.2f um" \
    $area_added $area_distance [llength $pockets] [spare_microns $line_need]]

# Block every stretch of free row that lies beyond the plan from every
# group, pockets included, so that no cell is placed where no group can
# follow. The tree and the repairs add their cells after this point.
set half_step [expr {$sample_step / 2}]
set blocked_area 0.0
set blocked_boxes 0
set displaced 0
foreach y $row_levels {
    set row_y [expr {$y + $row_height / 2.0}]
    foreach stretch [dict get $row_free $y] {
        lassign $stretch a b
        set far {}
        for {set x $a} {$x <= $b} {incr x $sample_step} {
            lassign [spare_farthest_sample [list $x $row_y] $points] sample_distance
            if {$sample_distance > $plan_distance} {
                lappend far [expr {max($a, $x - $half_step)}] [expr {min($b, $x + $half_step)}]
            }
        }
        if {$b - $a < $line_need && [llength $far]} {
            set far [list $a $b]
        }
        set merged {}
        foreach {x0 x1} $far {
            if {[llength $merged] && [lindex $merged end] >= $x0} {
                lset merged end $x1
            } else {
                lappend merged $x0 $x1
            }
        }
        foreach {x0 x1} $merged {
            odb::dbBlockage_create $block $x0 $y $x1 [expr {$y + $row_height}]
            set blocked_area [expr {$blocked_area + double($x1 - $x0) * $row_height}]
            incr blocked_boxes
            foreach {cell_x cell_y} $::spare_points {
                if {$cell_x >= $x0 && $cell_x < $x1 && $cell_y >= $y && $cell_y < $y + $row_height} {
                    incr displaced
                }
            }
        }
    }
}
puts [format "spare_cells: free rows beyond %.0f um blocked: %d boxes, %.1f um2 (%.2f%% of the free area), %d placed cells to move out" \
    $plan_distance $blocked_boxes [expr {$blocked_area / $::spare_dbu / $::spare_dbu}] \
    [expr {100.0 * $blocked_area / $free_area}] $displaced]

# Place each group's lines on free row stretches near its point. Detailed
# placement legalizes them with the rest.
set digits [expr {max(2, [string length [expr {[llength $tiles] - 1}]])}]
set off_row 0
set tie_count 0
set spare_count 0
set spare_insts {}
set group_points {}
for {set group 0} {$group < [llength $tiles]} {incr group} {
    set group_name [format "g%0${digits}d" $group]
    lassign [lrange $points [expr {2 * $group}] [expr {2 * $group + 1}]] point_x point_y

    # Find the rows nearest the point
    set nearest_level 0
    set best Inf
    for {set level 0} {$level < [llength $row_levels]} {incr level} {
        set gap [expr {abs([lindex $row_levels $level] + $row_height / 2.0 - $point_y)}]
        if {$gap < $best} {
            set best $gap
            set nearest_level $level
        }
    }
    set candidates [list $nearest_level]
    for {set step 1} {$step <= 10} {incr step} {
        lappend candidates [expr {$nearest_level + $step}] [expr {$nearest_level - $step}]
    }

    # Create the group's cells
    set insts [dict create]
    foreach entry $layout {
        lassign $entry kind name
        set inst [odb::dbInst_create $block [dict get $spare_masters $name] spare_${group_name}_$kind]
        dict set insts $kind $inst
    }

    # Tie every input low, with one tie cell for each share
    for {set index 0} {$index < [llength $tie_groups]} {incr index} {
        set tie [dict get $insts tielo$index]
        set net [odb::dbNet_create $block spare_${group_name}_low$index]
        [$tie findITerm [spare_output [$tie getMaster]]] connect $net
        foreach kind [lindex $tie_groups $index] {
            set inst [dict get $insts $kind]
            foreach pin [spare_inputs [$inst getMaster]] {
                [$inst findITerm $pin] connect $net
            }
        }
        incr tie_count
    }
    incr tie_count

    foreach {kind name} $spare_kinds {
        lappend spare_insts [dict get $insts $kind]
        incr spare_count
    }

    # Place each line on the free stretch nearest the point, one row each
    set used {}
    set sum_x 0.0
    set sum_y 0.0
    foreach line $lines {
        lassign $line width entries
        set start [expr {$point_x - $width / 2.0}]
        set chosen ""
        set best Inf
        foreach level $candidates {
            if {$level < 0 || $level >= [llength $row_levels] || $level in $used} {
                continue
            }
            set y [lindex $row_levels $level]
            foreach stretch [dict get $row_free $y] {
                lassign $stretch a b
                if {$b - $a < $width} {
                    continue
                }
                set x [expr {min(max($start, $a), $b - $width)}]
                set cost [expr {abs($x - $start) + abs($y + $row_height / 2.0 - $point_y)}]
                if {$cost < $best} {
                    set best $cost
                    set chosen [list $level $x $a $b]
                }
            }
        }
        if {$chosen eq ""} {
            incr off_row
            set chosen [list $nearest_level $start $area_x0 $area_x1]
        }
        lassign $chosen level x low high
        lappend used $level
        set y [lindex $row_levels $level]
        set x [expr {$low + int(round(($x - $low) / double($site_width))) * $site_width}]
        if {$x + $width > $high} {
            incr x -$site_width
        }
        foreach entry $entries {
            set inst [dict get $insts [lindex $entry 0]]
            $inst setOrient [dict get $row_orient $y]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set cell_width [[$inst getMaster] getWidth]
            set sum_x [expr {$sum_x + $x + $cell_width / 2.0}]
            set sum_y [expr {$sum_y + $y + $row_height / 2.0}]
            incr x $cell_width
        }
    }
    lappend group_points [expr {$sum_x / [llength $layout]}] [expr {$sum_y / [llength $layout]}]
    puts [format "spare_cells: group %s at (%.2f, %.2f) um, %d cells in its tile" $group_name \
        [spare_microns [lindex $group_points end-1]] [spare_microns [lindex $group_points end]] \
        [llength [lindex $tiles $group 4]]]
}
if {$off_row} {
    puts "spare_cells: warning: $off_row lines found no free row stretch and wait for detailed placement"
}

# Join the supplies before setting dont_touch, since global_connect skips
# dont_touch cells
global_connect

# Keep the combinational spares from the repairs, and leave the flops
# free: a dont_touch flop stops the tree builder (ODB-0370)
foreach inst $spare_insts {
    if {![spare_is_flop [$inst getMaster]]} {
        $inst setDoNotTouch 1
    }
}

# Report the share and the largest distance to a placed group
lassign [spare_farthest $group_points] distance worst_index
set group_count [llength $tiles]
puts [format "spare_cells: %d groups, mean spacing %.1f um, %d cells a group (%d spares, %d tie cells)" \
    $group_count [spare_microns [expr {sqrt($free_area / $group_count)}]] \
    [expr {$gates_per_group + $ties_per_group}] $gates_per_group $ties_per_group]
puts [format "spare_cells: %d spares, %.2f%% of the level's %d cells (%d with the %d tie cells, %.2f%%)" \
    $spare_count [expr {100.0 * $spare_count / $cell_count}] $cell_count \
    [expr {$spare_count + $tie_count}] $tie_count [expr {100.0 * ($spare_count + $tie_count) / $cell_count}]]
puts [format "spare_cells: largest distance from a cell to the nearest group %.1f um (%s), target %.0f um" \
    $distance [lindex $spare_cell_names $worst_index] $distance_target]
if {$spare_count > $share_high * $cell_count} {
    puts [format "spare_cells: warning: spares above %.0f%% of the cells" [expr {100.0 * $share_high}]]
}
puts [format "spare_cells: done in %.1f s" [expr {([clock milliseconds] - $spare_start) / 1000.0}]]
if {$distance > $distance_target} {
    error [format "spare_cells: a cell lies %.1f um from the nearest group, over the %.0f um target" $distance $distance_target]
}
