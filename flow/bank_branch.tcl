# Bank pins of widely spread nets on a branch of their own
#
# The scan enable reaches the four banks' scan_en pins and the top's 22
# clock gates from one port buffer, and the test mode reaches the banks'
# test_mode pins and the reset synchronizers' bypass cells. The fanout
# repair after global placement splits such a net into clusters by
# location. In run R25 it put u_bank0/scan_en, on the banks' row at the
# band's north edge, into one net with seven clock gates 170 to 300 um south
# of it: nine pins, routed 1.35 times their half perimeter, over the bound
# of 1.3 that scripts/check_bank_buses.py holds every net at a bank pin to,
# and u_bank1/scan_en likewise at 1.29 times.
#
# Here each net that reaches bank input pins and 8 or more other loads (the
# library's fanout limit; no bus net of the top has more than 5) gets one
# buffer that drives its bank pins alone, placed at the middle of those pins,
# just south of the banks' row. The fanout repair then sees one load there,
# and the net at the bank pins runs along the row as the buses do, with the
# repeaters that the length repair gives it. The buffers carry the name
# prefix bank_branch_. Sourced from flow/post_global_place.tcl after the scan
# stitching and before the spare cells, where RCH_BANK_BRANCH=1 (the top).

set bank_branch_side_loads 8
set bank_branch_cell sg13g2_buf_4
# Distance south of the bank pins, left to the legalizer of the next stage
set bank_branch_offset_um 10.0

set bank_branch_block [ord::get_db_block]
set bank_branch_dbu [$bank_branch_block getDbUnitsPerMicron]
set bank_branch_nets {}
foreach net [$bank_branch_block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set bank_pins {}
    set side 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] getName] eq "rch_bank"} {
            lappend bank_pins $iterm
        } else {
            incr side
        }
    }
    if {[llength $bank_pins] && $side >= $bank_branch_side_loads} {
        lappend bank_branch_nets [list $net $bank_pins $side]
    }
}

if {![llength $bank_branch_nets]} {
    error "bank branch: no net reaches bank pins and $bank_branch_side_loads or more other loads"
}

set bank_branch_lib_cell [lindex [get_lib_cells */$bank_branch_cell] 0]
if {$bank_branch_lib_cell eq ""} {
    error "bank branch: no library cell $bank_branch_cell"
}

# The resizer's insert_buffer wants parasitics that match the placement
estimate_parasitics -placement

set bank_branch_index 0
foreach entry $bank_branch_nets {
    lassign $entry net bank_pins side
    set names {}
    set sum_x 0
    set min_y {}
    foreach iterm $bank_pins {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "bank branch: pin [lindex $names end] has no location"
        }
        set sum_x [expr {$sum_x + $x}]
        if {$min_y eq "" || $y < $min_y} {
            set min_y $y
        }
    }
    set net_name [$net getName]
    set load_pins {}
    foreach name $names {
        lappend load_pins [get_pins [string map {[ \\[ ] \\]} $name]]
    }
    insert_buffer -buffer_cell $bank_branch_lib_cell -load_pins $load_pins \
        -buffer_name bank_branch_$bank_branch_index -net_name bank_branch_net_$bank_branch_index
    # The resizer may append a number to the names, so find the buffer as
    # the new driver of the first bank pin
    set branch_net [[lindex $bank_pins 0] getNet]
    set driver [$branch_net getFirstOutput]
    if {$driver eq "NULL" || $branch_net eq $net} {
        error "bank branch: no buffer was inserted on $net_name"
    }
    set buffer [$driver getInst]
    if {[[$buffer getMaster] getName] ne $bank_branch_cell} {
        error "bank branch: the bank pins of $net_name are driven by [$buffer getName], not a new $bank_branch_cell"
    }
    set x [expr {int($sum_x / [llength $bank_pins])}]
    set y [expr {int($min_y - $bank_branch_offset_um * $bank_branch_dbu)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "bank branch: %s, %d bank pins and %d other loads, buffer %s at %.1f %.1f um" \
        $net_name [llength $bank_pins] $side [$buffer getName] \
        [expr {double($x) / $bank_branch_dbu}] [expr {double($y) / $bank_branch_dbu}]]
    incr bank_branch_index
}
puts "bank branch: $bank_branch_index nets given a branch to their bank pins"
