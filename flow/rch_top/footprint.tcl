# Top converter and pins

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Place the converter at the centre of the south edge, 4.2 um up so that
# the router draws, and extraction sees, the analog nets from the ports at
# the die edge to the converter's pins
set converter [$block findInst u_conv]
set conv_x [expr {round(($die_width - 400.0) / 2 / 0.48) * 0.48}]
set conv_y 4.2
place_macro -macro_name u_conv -location [list $conv_x $conv_y] -orientation R0 -exact
$converter setPlacementStatus FIRM
set box [$converter getBBox]
puts [format "u_conv at %.2f %.2f, box to %.2f %.2f" $conv_x $conv_y \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]

# Keep cells 15 um away from the converter
set keep_out [ord::microns_to_dbu 15.0]
odb::dbBlockage_create $block [expr {[$box xMin] - $keep_out}] 0 \
    [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]

# Collect the converter's pin shapes by layer, each with its clearance
set holes [dict create]
foreach iterm [$converter getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [[$shape getTechLayer] getName]
            set clearance [ord::microns_to_dbu [expr {$layer eq "TopMetal2" ? 3.0 : 1.5}]]
            dict lappend holes $layer [list \
                [expr {[$box xMin] + [$shape xMin] - $clearance}] [expr {max(0, [$box yMin] + [$shape yMin] - $clearance)}] \
                [expr {[$box xMin] + [$shape xMax] + $clearance}] [expr {[$box yMin] + [$shape yMax] + $clearance}]]
        }
    }
}

# Block routing over the converter on every layer except around its own pins
set obstructions 0
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    set layer [$tech findLayer $layer_name]
    set layer_holes [expr {[dict exists $holes $layer_name] ? [dict get $holes $layer_name] : {}}]
    set column_edges [list [$box xMin] [$box xMax]]
    set row_edges [list [$box yMin] [$box yMax]]
    foreach hole $layer_holes {
        lassign $hole x0 y0 x1 y1
        lappend column_edges [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}]
        lappend row_edges [expr {max($y0, [$box yMin])}] [expr {min($y1, [$box yMax])}]
    }
    set column_edges [lsort -integer -unique $column_edges]
    set row_edges [lsort -integer -unique $row_edges]

    # Cover each cell of the grid that the holes cut, unless it lies in a hole
    for {set row 0} {$row < [llength $row_edges] - 1} {incr row} {
        set y0 [lindex $row_edges $row]
        set y1 [lindex $row_edges $row+1]
        set run_start ""
        for {set column 0} {$column < [llength $column_edges] - 1} {incr column} {
            set x0 [lindex $column_edges $column]
            set x1 [lindex $column_edges $column+1]
            set open 0
            foreach hole $layer_holes {
                lassign $hole hx0 hy0 hx1 hy1
                if {$x0 >= $hx0 && $x1 <= $hx1 && $y0 >= $hy0 && $y1 <= $hy1} {
                    set open 1
                }
            }
            if {!$open && $run_start eq ""} {
                set run_start $x0
            }
            if {$open && $run_start ne ""} {
                odb::dbObstruction_create $block $layer $run_start $y0 $x0 $y1
                incr obstructions
                set run_start ""
            }
        }
        if {$run_start ne ""} {
            odb::dbObstruction_create $block $layer $run_start $y0 [lindex $column_edges end] $y1
            incr obstructions
        }
    }
}
puts "routing blocked over u_conv by $obstructions obstructions"

# Put the analog ports at the die edge under the converter's pins
foreach {port pin} {ana_if_p if_p ana_if_n if_n ana_dac_p dac_p ana_dac_n dac_n} {
    set pin_box [[$converter findITerm $pin] getBBox]
    set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set width [ord::dbu_to_microns [expr {[$pin_box xMax] - [$pin_box xMin]}]]
    place_pin -pin_name $port -layer Metal4 -location [list $x 0.6] -pin_size [list $width 1.2]
}

# Bring the clock in on Metal4 beside the converter's west side
set clock_x [expr {round(($conv_x - 30.0) / 0.48) * 0.48}]
place_pin -pin_name clk_core -layer Metal4 -location [list $clock_x 0.0] -pin_size {0.4 1.2} -force_to_die_boundary

# Order a group of ports along one edge, four tracks apart
proc place_edge {patterns edge die_width start step layer} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            lappend group [get_name $port]
        }
        lappend names {*}[lsort -dictionary $group]
    }
    set position $start
    foreach name $names {
        set location [expr {$edge eq "west" ? [list 0.0 $position] : [list $die_width $position]}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size {1.2 0.2} -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    return [llength $names]
}

# Packets, reset and test on the west edge, telemetry on the east, in the band
set west [place_edge {rst_n pkt_in_* pkt_out_* scan_en test_mode scan_in* scan_out*} west $die_width 40.32 1.68 Metal3]
set east [place_edge {tlm_epoch tlm_phase*} east $die_width 100.8 1.68 Metal3]
puts "placed $west pins on the west edge, $east on the east edge, clk_core and 4 analog pins on the south edge"
