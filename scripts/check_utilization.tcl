# Standard-cell utilization check

# Standard cells are every instance of a CORE master except the spacers
# (sg13g2_fill_* and sg13g2_decap_*, LEF class CORE SPACER) and any well tap
# or end cap. The kit has no tap cells, so only the spacers drop out. The
# free row area is the area of the rows less every part of a row that a
# macro or a hard placement blockage covers. Soft and partial blockages
# leave their rows free.

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc fail {message} {
    puts "FAIL utilization: $message"
    exit 1
}

foreach name {CHECK_ODB CHECK_LEVEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set odb_file $::env(CHECK_ODB)
set level $::env(CHECK_LEVEL)
set limit [expr {[info exists ::env(UTIL_MAX)] ? $::env(UTIL_MAX) : 0.70}]
if {![string is double -strict $limit] || $limit <= 0.0 || $limit > 1.0} {
    fail "UTIL_MAX $limit is not a fraction"
}
set wrong [expr {[info exists ::env(CHECK_WRONG)] && $::env(CHECK_WRONG)}]
if {![file readable $odb_file]} {
    fail "no database $odb_file"
}

puts "utilization: reading $odb_file"
if {[catch {read_db $odb_file} message]} {
    fail "read_db: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    fail "database holds [expr {$block eq "NULL" ? "no block" : [$block getName]}], not $level"
}

# Sort the instances into counted cells, spacers and macros
set cell_area 0.0
set cell_count 0
set spacer_count 0
set macros {}
set macro_area 0.0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {$type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        incr spacer_count
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    } else {
        lappend unknown "[$inst getName] ($type)"
    }
}
if {[llength $unknown]} {
    fail "[llength $unknown] instances are neither cells nor macros: [lrange $unknown 0 3]"
}
if {$cell_count == 0} {
    fail "no standard cells"
}
puts [format "utilization: %d cells of %.0f um2 counted, %d spacers left out, %d macros of %.0f um2" \
    $cell_count $cell_area $spacer_count [llength $macros] $macro_area]

# Collect what takes row area away: macros and hard blockages
set obstacles {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set hard_blockages 0
set other_blockages 0
foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {[$blockage isSoft] || ($density > 0.0 && $density < 100.0)} {
        incr other_blockages
        continue
    }
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr hard_blockages
}

# Add a hard blockage over the west half of the core, which must push the
# figure over the limit
if {$wrong} {
    set core [$block getCoreArea]
    lappend obstacles [list [$core xMin] [$core yMin] [expr {([$core xMin] + [$core xMax]) / 2}] [$core yMax]]
    puts "utilization: CHECK_WRONG adds a blockage over the west half of the core"
}
puts "utilization: $hard_blockages hard blockages subtracted, $other_blockages soft or partial left in"

# Subtract from each row the merged spans that obstacles cover
set rows [$block getRows]
if {![llength $rows]} {
    fail "no rows"
}
set row_area 0.0
set free_area 0.0
foreach row $rows {
    set box [$row getBBox]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set spans {}
    foreach obstacle $obstacles {
        lassign $obstacle x0 y0 x1 y1
        if {$y1 > [$box yMin] && $y0 < [$box yMax] && $x1 > $row_x0 && $x0 < $row_x1} {
            lappend spans [list [expr {max($x0, $row_x0)}] [expr {min($x1, $row_x1)}]]
        }
    }
    set covered 0
    set reach $row_x0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        set x0 [expr {max($x0, $reach)}]
        if {$x1 > $x0} {
            incr covered [expr {$x1 - $x0}]
            set reach $x1
        }
    }
    set height [microns [$box dy]]
    set row_area [expr {$row_area + [microns [$box dx]] * $height}]
    set free_area [expr {$free_area + [microns [expr {$row_x1 - $row_x0 - $covered}]] * $height}]
}
if {$free_area <= 0.0} {
    fail "no free row area"
}
puts [format "utilization: %d rows of %.0f um2, %.0f um2 free of macros and blockages" \
    [llength $rows] $row_area $free_area]

# Give the planned figure too, cells and macros over the core, for comparison
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "utilization: cells and macros over the core %.1f%% (the definition of the starting figure)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Compare the cell figure with the bound
set utilization [expr {$cell_area / $free_area}]
set verdict [expr {$utilization <= $limit ? "PASS" : "FAIL"}]
puts [format "%s utilization: %s cells over free rows %.1f%%, limit %.1f%%" \
    $verdict $level [expr {100.0 * $utilization}] [expr {100.0 * $limit}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
