# Bank pins on the south edge

# Order the pins west to east, grouped by interface, with the clock in the
# middle of the group so that the bank's tree starts at the centre
set groups {scan_in* scan_out* scan_en test_mode res_* clk_core rst_n ctl_* bcast_* rep_*}
set ordered {}
foreach pattern $groups {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_name $port]
    }
    lappend ordered {*}[lsort -dictionary $names]
}

# Centre the group on the edge, one pin every four Metal2 tracks, taking
# Metal2 and Metal4 in turn so that each layer's pins lie eight tracks apart
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set track 0.48
set pin_step [expr {4 * $track}]
set group_width [expr {([llength $ordered] - 1) * $pin_step}]
set first_x [expr {round(($die_width - $group_width) / 2.0 / $track) * $track}]
set index 0
foreach name $ordered {
    set x [expr {$first_x + $index * $pin_step}]
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $name -layer $layer -location [list $x 0.0] -pin_size {0.2 1.2} -force_to_die_boundary
    incr index
}
puts [format "placed %d pins on the south edge from x = %.2f to %.2f um" \
    $index $first_x [expr {$first_x + ($index - 1) * $pin_step}]]
