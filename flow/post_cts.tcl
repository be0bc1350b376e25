# Timing repair after the clock tree

# Clock every memory earlier than the registers that capture its read data.
# The tree builder balances the memories' own branch against the registers,
# and left each memory 0.01 to 0.33 ns later than its capture registers, so
# each memory's clock pin moves up two buffers toward the root. A buffer
# left without loads is removed.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm A_CLK]
    for {set level 0} {$level < 2} {incr level} {
        set net [$clock_pin getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set buffer [$driver getInst]
        set upper [[$buffer findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $upper
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
    }
    puts "post_cts: [$inst getName] clocked from [[$clock_pin getNet] getName]"
}

# Move each leaf buffer of the tree to the middle of its registers. The
# tree builder left the leaf buffers of the correlators' gated branches
# beside their clock gates, up to 646 um from the registers that they
# drive, and those leaf nets broke the clock slew limit (run R11). The
# bank's tree needs no such move, and its level leaves it out.
set moved 0
foreach net [expr {[info exists ::env(RCH_LEAF_TO_SINKS)] ? [$block getNets] : {}}] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver NULL
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[string match sg13g2_buf_* $master] || [[$inst getMaster] isBlock]} {
            set xs {}
            break
        } elseif {![string match sg13g2_antenna* $master]} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {$driver eq "NULL" || ![llength $xs] || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        continue
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [$driver getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > [ord::microns_to_dbu 50]} {
        $driver setLocation $x $y
        incr moved
    }
}
if {$moved} {
    puts "post_cts: $moved leaf buffers moved to their registers"
    detailed_placement
}

# Time the built tree with propagated clocks, since the flow's own repair
# in this stage would still see the ideal clock
set ::clock_tree_built 1
read_sdc $::env(RCH_SDC)
estimate_parasitics -placement
repair_timing_helper

# Put a delay cell ahead of each endpoint that hold repair leaves within
# 0.15 ns of a miss, round by round, where setup has 1 ns to spare.
# repair_timing stopped at -0.75 ns on the bank's chain inputs (RSZ-0064),
# whose ports take 2.1 ns of hold debt, and the routed bank read up to
# 0.17 ns worse at sign-off than the estimate here.
set delay_cell [lindex [get_lib_cells */sg13g2_dlygate4sd3_1] 0]
set inserted 0
for {set round 0} {$round < 8} {incr round} {
    with_output_to_variable report {
        report_checks -path_delay min -group_path_count 200 -slack_max 0.15 -format end
    }
    set endpoints {}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+-?[0-9.]+ \((VIOLATED|MET)\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] && [get_property $pin slack_max] > 1.0} {
            lappend endpoints [get_full_name $pin]
        }
    }
    set endpoints [lsort -unique $endpoints]
    if {![llength $endpoints]} {
        break
    }
    foreach pin $endpoints {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [string map {[ \\[ ] \\]} $pin]] \
            -buffer_name hold_eco_$inserted -net_name hold_eco_net_$inserted
        incr inserted
    }
    estimate_parasitics -placement
}
puts "post_cts: $inserted delay cells ahead of hold endpoints"
detailed_placement
check_placement -verbose

# Report the tree for the run record
report_clock_min_period
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
