# Placed database checks
# Usage: ODB=path/3_place.odb openroad -no_init -exit scripts/check_placed.tcl

set failures 0
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
puts "check_placed: [$block getName] from $::env(ODB)"

# Check cell legality
if {[catch {check_placement -verbose} message]} {
    puts "check_placed: FAIL cell placement: $message"
    incr failures
} else {
    puts "check_placed: pass cell placement"
}

# Collect the macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
puts "check_placed: [llength $macros] macros"

# Check that each macro is fixed and inside the die
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "PLACED"} {
        puts "check_placed: FAIL macro [$inst getName] is [$inst getPlacementStatus]"
        incr failures
    } elseif {!$inside} {
        puts "check_placed: FAIL macro [$inst getName] lies outside the die"
        incr failures
    }
}

# Check that no two macros overlap
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "check_placed: FAIL macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
            incr failures
        }
    }
}

# Check that every supply pin is on a supply net
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$loose < 10} {
                puts "check_placed: FAIL [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
            }
            incr loose
        }
    }
}
if {$loose > 0} {
    puts "check_placed: FAIL $loose supply pins unconnected"
    incr failures
} else {
    puts "check_placed: pass supply pins"
}

# Check that each supply net's shapes form one grid
foreach net [$block getNets] {
    if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
        continue
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
        puts "check_placed: FAIL grid [$net getName]: $message"
        incr failures
    } else {
        puts "check_placed: pass grid [$net getName]"
    }
}

if {$failures > 0} {
    puts "check_placed: $failures failures"
    exit 1
}
puts "check_placed: all checks passed"
