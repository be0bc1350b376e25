# Clock arrivals along the tree, for the power table

# Inputs from scripts/power_table.py
foreach name {POWER_LIBS POWER_ODB POWER_SPEF POWER_SDC POWER_CELLS} {
    if {![info exists ::env($name)]} {
        puts "CLOCK DELAY FAIL: $name is not set"
        exit 1
    }
}

# Read the design at the corner
if {[catch {
    foreach lib [split $::env(POWER_LIBS) ","] {
        read_liberty $lib
    }
    read_db $::env(POWER_ODB)
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
    read_spef $::env(POWER_SPEF)
    sta::set_path_divider /
    read_sdc $::env(POWER_SDC)
} message]} {
    puts "CLOCK DELAY FAIL: $message"
    exit 1
}

# Take out the OCV derate, since the figures are the tree's own
unset_timing_derate
set_propagated_clock [all_clocks]
sta::find_timing 1

# Read the pins that are wanted, one "instance<tab>pin" a line
set wanted [dict create]
set channel [open $::env(POWER_CELLS)]
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name pin
    dict lappend wanted $name $pin
}
close $channel

# Print the latest and earliest rising arrival at each of them
set found 0
foreach instance [get_cells *] {
    set name [string map {\\ ""} [get_full_name $instance]]
    if {![dict exists $wanted $name]} {
        continue
    }
    set pins [dict get $wanted $name]
    foreach pin [get_pins -of_objects $instance] {
        set pin_name [get_property $pin lib_pin_name]
        if {$pin_name ni $pins || [$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr found
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        puts "ARRIVAL $name $pin_name $late $early"
    }
}
puts "PINS $found"
puts "CLOCK DELAY DONE"
