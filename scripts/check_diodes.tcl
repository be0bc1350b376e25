# Antenna diodes of a database: each input port, each gate on a port's net
# and each input pin of a placed block has an antenna cell on its net
# within its radius (flow/antenna_diodes.tcl)
#
# CHECK_ODB      the database
# CHECK_KINDS    the kinds of target to check (default: port gate block;
#                a placed database before the clock tree holds the ports'
#                and blocks' diodes only)
# CHECK_SKIP_NETS nets left out, named in the output (before the clock
#                tree: the clock's net, whose diodes come after the tree)
# CHECK_WRONG=1  radii of 0.5 um, which must fail

set odb $::env(CHECK_ODB)
if {![file readable $odb]} {
    puts "FAIL no database $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
if {[info exists ::env(CHECK_WRONG)] && $::env(CHECK_WRONG) eq "1"} {
    set ::env(RCH_DIODE_RADIUS) 0.5
    set ::env(RCH_DIODE_BLOCK_RADIUS) 0.5
    puts "check_diodes: radii of 0.5 um on purpose, which must fail"
}
source flow/antenna_diodes.tcl
set kinds [expr {[info exists ::env(CHECK_KINDS)] ? $::env(CHECK_KINDS) : {port gate block}}]
set diodes 0
foreach inst [$block getInsts] {
    if {[rch_is_diode $inst]} {
        incr diodes
    }
}
set level [$block getName]
puts "check_diodes: $level ($odb): $diodes antenna cells"
set skipped [expr {[info exists ::env(CHECK_SKIP_NETS)] ? $::env(CHECK_SKIP_NETS) : {}}]
foreach name $skipped {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "FAIL $level: no net $name to leave out"
        exit 1
    }
    # Leave the net out by taking it off the signal nets for this run
    $net setSpecial
    puts "check_diodes: net $name left out"
}
set unserved [rch_diode_report $block $level $kinds]
if {$unserved} {
    puts "FAIL $level: $unserved targets without an antenna cell within their radius"
    exit 1
}
puts "PASS $level: every target of the kinds $kinds has an antenna cell within its radius"
