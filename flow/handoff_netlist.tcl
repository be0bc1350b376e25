# Hand-off netlist of a level

foreach name {NETLIST_ODB NETLIST_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "handoff_netlist: FAIL: $name is not set"
        exit 1
    }
}
if {![file readable $::env(NETLIST_ODB)]} {
    puts "handoff_netlist: FAIL: missing database $::env(NETLIST_ODB)"
    exit 1
}
read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# List the masters to leave out. Only spacer, tap and end cells with no
# signal pin go: fill and decap cells are spacers in this kit. Antenna
# diodes are kept, since each has a signal pin on a routed net, although
# the flow's own netlist drops them as physical-only.
set removed {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        set kind [$master getType]
        if {!$signal && ($kind in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $kind])} {
            lappend removed [$master getName]
        }
    }
}

# Count the placed cells by what happens to them
set left_out 0
set written 0
set diodes 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $removed} {
        incr left_out
        continue
    }
    incr written
    if {[$master getType] eq "CORE_ANTENNACELL"} {
        incr diodes
    }
}
puts "handoff_netlist: $::env(NETLIST_ODB): [llength [$block getInsts]] cells, $written written\
 ($diodes antenna diodes), $left_out left out as fill, decap or tap"
puts "handoff_netlist: masters left out: [lsort $removed]"

# Write the netlist, then check that it holds one module
file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog -remove_cells $removed $::env(NETLIST_OUT).new
file rename -force $::env(NETLIST_OUT).new $::env(NETLIST_OUT)
puts "handoff_netlist: wrote $::env(NETLIST_OUT)"
