# Top channel width check

# A plain channel is a gap between two facing macro edges, or between a
# macro and the die edge, in which no free row lies: the rows there were
# cut out, or hard placement blockages cover them, so the gap holds wires
# and straps but no cells. A gap that free rows reach is placement area
# (the band, or the row of repeaters between the two bank rows) and has no
# width limit. Gaps are measured between placed boxes, without halos, and
# only where no third macro stands in between.

set limit_microns 40.0

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc fail {message} {
    puts "FAIL channels: $message"
    exit 1
}

if {![info exists ::env(CHECK_ODB)] || $::env(CHECK_ODB) eq ""} {
    fail "CHECK_ODB is not set"
}
set odb_file $::env(CHECK_ODB)
set wrong [expr {[info exists ::env(CHECK_WRONG)] && $::env(CHECK_WRONG)}]
if {![file readable $odb_file]} {
    fail "no database $odb_file"
}

puts "channels: reading $odb_file"
if {[catch {read_db $odb_file} message]} {
    fail "read_db: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "rch_top"} {
    fail "database does not hold rch_top"
}
set die [$block getDieArea]
set limit [ord::microns_to_dbu $limit_microns]

# Find the banks and the converter
foreach index {0 1 2 3} {
    set bank [$block findInst u_bank$index]
    if {$bank eq "NULL" || [[$bank getMaster] getName] ne "rch_bank"} {
        fail "no bank instance u_bank$index of rch_bank"
    }
    if {![$bank isPlaced]} {
        fail "u_bank$index is not placed"
    }
}
if {[$block findInst u_conv] eq "NULL"} {
    fail "no converter instance u_conv"
}

# Move u_bank1 20 um east, which widens the central channel past the limit
if {$wrong} {
    set bank [$block findInst u_bank1]
    $bank setPlacementStatus PLACED
    lassign [$bank getLocation] x y
    $bank setLocation [expr {$x + [ord::microns_to_dbu 20.0]}] $y
    puts "channels: CHECK_WRONG moves u_bank1 20 um east"
}

# Collect the macros, and the die edges as blocks outside the die
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![$inst isPlaced]} {
            fail "[$inst getName] is not placed"
        }
        set box [$inst getBBox]
        lappend blocks [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set macro_count [llength $blocks]
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]
lappend blocks [list "west edge" [expr {$x0 - 1}] $y0 $x0 $y1] [list "east edge" $x1 $y0 [expr {$x1 + 1}] $y1]
lappend blocks [list "south edge" $x0 [expr {$y0 - 1}] $x1 $y0] [list "north edge" $x0 $y1 $x1 [expr {$y1 + 1}]]
puts "channels: $macro_count macros"

# Cut the rows into free pieces, without macros and hard blockages
set obstacles [lmap entry [lrange $blocks 0 [expr {$macro_count - 1}]] {lrange $entry 1 4}]
foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {![$blockage isSoft] && ($density == 0.0 || $density >= 100.0)} {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set free_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$oy1 > [$box yMin] && $oy0 < [$box yMax] && $ox1 > [$box xMin] && $ox0 < [$box xMax]} {
            lappend spans [list $ox0 $ox1]
        }
    }
    set reach [$box xMin]
    foreach span [concat [lsort -integer -index 0 $spans] [list [list [$box xMax] [$box xMax]]]] {
        lassign $span ox0 ox1
        if {$ox0 > $reach} {
            lappend free_rows [list $reach [$box yMin] [expr {min($ox0, [$box xMax])}] [$box yMax]]
        }
        set reach [expr {max($reach, $ox1)}]
    }
}
if {![llength $free_rows]} {
    fail "no free rows"
}
puts "channels: [llength $free_rows] free row pieces"

# Return the area that boxes in a list cover inside a window
proc overlap_area {boxes gx0 gy0 gx1 gy1} {
    set area 0.0
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set dx [expr {min($bx1, $gx1) - max($bx0, $gx0)}]
        set dy [expr {min($by1, $gy1) - max($by0, $gy0)}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area + double($dx) * $dy}]
        }
    }
    return $area
}

# Measure the gap between every pair of facing blocks
set failures 0
set plain 0
set count [llength $blocks]
for {set i 0} {$i < $count} {incr i} {
    for {set j 0} {$j < $count} {incr j} {
        if {$i == $j || ($i >= $macro_count && $j >= $macro_count)} {
            continue
        }
        lassign [lindex $blocks $i] name_a ax0 ay0 ax1 ay1
        lassign [lindex $blocks $j] name_b bx0 by0 bx1 by1

        # Take B east of A or north of A, so that each gap is seen once
        if {$bx0 >= $ax1 && min($ay1, $by1) > max($ay0, $by0)} {
            set gap [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
            set width [expr {$bx0 - $ax1}]
            set side "east"
        } elseif {$by0 >= $ay1 && min($ax1, $bx1) > max($ax0, $bx0)} {
            set gap [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
            set width [expr {$by0 - $ay1}]
            set side "north"
        } else {
            continue
        }
        if {$width == 0} {
            continue
        }

        # Skip the pair when a third macro stands in the gap
        lassign $gap gx0 gy0 gx1 gy1
        set between 0
        for {set k 0} {$k < $macro_count} {incr k} {
            if {$k != $i && $k != $j && [overlap_area [list [lrange [lindex $blocks $k] 1 4]] $gx0 $gy0 $gx1 $gy1] > 0} {
                set between 1
                break
            }
        }
        if {$between} {
            continue
        }

        # Hold plain gaps to the limit, and report the others
        set covered [expr {[overlap_area $free_rows $gx0 $gy0 $gx1 $gy1] / (double($gx1 - $gx0) * ($gy1 - $gy0))}]
        set pair "$name_a to $name_b ($side)"
        set extent [format "%.2f um long" [microns [expr {$side eq "east" ? $gy1 - $gy0 : $gx1 - $gx0}]]]
        if {$covered > 0.0} {
            puts [format "info channels: %-46s %8.2f um, %s, %.0f%% free rows, placement area" \
                $pair [microns $width] $extent [expr {100.0 * $covered}]]
            continue
        }
        incr plain
        set verdict [expr {$width <= $limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        puts [format "%s channels: %-46s %8.2f um, %s, plain, limit %.2f um" \
            $verdict $pair [microns $width] $extent $limit_microns]
    }
}

# Expect at least the central channel between the bank columns
if {$plain == 0} {
    fail "no plain channel found, so the floorplan was not read as expected"
}
if {$failures} {
    puts "FAIL channels: $failures of $plain plain channels wider than $limit_microns um"
    exit 1
}
puts "PASS channels: $plain plain channels at most $limit_microns um"
exit 0
