# Bank pins on the east edge

# Order the pins from the south corner up, grouped by interface
set groups {clk_core rst_n bcast_* ctl_* rep_* res_* scan_en test_mode scan_in* scan_out*}
set ordered {}
foreach pattern $groups {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_name $port]
    }
    lappend ordered {*}[lsort -dictionary $names]
}

# Place them on Metal3 tracks, four tracks apart, from 20 um above the core
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set east_x [ord::dbu_to_microns [$die xMax]]
set track 0.42
set pin_step [expr {4 * $track}]
set first_y [expr {ceil(([ord::dbu_to_microns [$core yMin]] + 20.0) / $track) * $track}]
set index 0
foreach name $ordered {
    set y [expr {$first_y + $index * $pin_step}]
    place_pin -pin_name $name -layer Metal3 -location [list $east_x $y] -pin_size {1.2 0.2} -force_to_die_boundary
    incr index
}
puts [format "placed %d pins on the east edge from y = %.2f to %.2f um" \
    $index $first_y [expr {$first_y + ($index - 1) * $pin_step}]]
