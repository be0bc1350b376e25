# Timing repair after the clock tree

# Clock every memory earlier than the registers that capture its read data.
# The tree builder balances the memories' own branch against the registers,
# and left each memory 0.01 to 0.33 ns later than its capture registers, so
# each memory's clock pin moves up RCH_MEMORY_CLOCK_LEVELS buffers (two
# unless the level sets it) toward the root. A buffer left without loads is
# removed. At the top, two levels left a sample store 0.066 ns after its
# earliest capture register in run R12's clock report.
set block [ord::get_db_block]
set memory_levels [expr {[info exists ::env(RCH_MEMORY_CLOCK_LEVELS)] ? $::env(RCH_MEMORY_CLOCK_LEVELS) : 2}]
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm A_CLK]
    for {set level 0} {$level < $memory_levels} {incr level} {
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

# Take RCH_TREE_ADVANCE delay stages out of every branch that leads to the
# top's own sinks, and none out of the branches to the banks' clock pins.
# The tree builder balances each bank's pin by the bank's own insertion
# delay, and reaches the top's registers through chains of delaybuf_*
# cells; in run R12 the top's registers came to 2.710 to 3.062 ns at the
# slow corner (limit 3.0 ns) with the banks' registers at 2.634 to
# 2.913 ns on average, so the top's side can start earlier. On each path
# from the root, the first chain of delay buffers whose sinks hold no bank
# pin loses its first stages, so that every top sink moves by the same
# number of stages. Nothing changes unless every top sink lies behind such
# a chain, long enough.
proc tree_is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_*lgcp* $master]}]
}
proc tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
# Whether a clock net reaches a bank's clock pin, and whether it reaches
# any other sink
proc tree_reach {net} {
    global tree_reach_memo
    set name [$net getName]
    if {[info exists tree_reach_memo($name)]} {
        return $tree_reach_memo($name)
    }
    set bank 0
    set other 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "rch_bank"} {
            set bank 1
        } elseif {[tree_is_buffer $inst]} {
            set out [tree_output $inst]
            if {$out ne "NULL"} {
                lassign [tree_reach $out] b o
                set bank [expr {$bank || $b}]
                set other [expr {$other || $o}]
            }
        } elseif {![string match sg13g2_antenna* [[$inst getMaster] getName]]} {
            set other 1
        }
    }
    set tree_reach_memo($name) [list $bank $other]
    return [list $bank $other]
}
proc tree_is_delay {inst} {
    return [expr {[string match delaybuf_* [lindex [split [$inst getName] /] end]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}
# Length of the chain of single-load delay buffers that starts at inst
proc tree_chain_length {inst} {
    set length 0
    while {$inst ne "NULL" && [tree_is_delay $inst]} {
        incr length
        set out [tree_output $inst]
        set loads [lsearch -all -inline -not [lmap iterm [$out getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
    }
    return $length
}
# Collect the chain heads to shorten, or give the reason why not
proc tree_collect {net stages} {
    set heads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "rch_bank" || [string match sg13g2_antenna* [[$inst getMaster] getName]]} {
            continue
        }
        if {![tree_is_buffer $inst]} {
            return [list error "sink [$inst getName] lies behind no delay chain"]
        }
        set out [tree_output $inst]
        lassign [tree_reach $out] bank other
        if {!$other} {
            continue
        }
        if {!$bank && [tree_is_delay $inst]} {
            if {[tree_chain_length $inst] <= $stages} {
                return [list error "the chain at [$inst getName] has [tree_chain_length $inst] stages"]
            }
            lappend heads $inst
            continue
        }
        if {!$bank} {
            return [list error "[$inst getName] leads to top sinks behind no delay chain"]
        }
        lassign [tree_collect $out $stages] status found
        if {$status ne "ok"} {
            return [list $status $found]
        }
        lappend heads {*}$found
    }
    return [list ok $heads]
}
set advance [expr {[info exists ::env(RCH_TREE_ADVANCE)] ? $::env(RCH_TREE_ADVANCE) : 0}]
if {$advance > 0} {
    set root_port [$block findBTerm [expr {[info exists ::env(RCH_CLOCK_PORT)] ? $::env(RCH_CLOCK_PORT) : "clk_core"}]]
    if {$root_port eq "NULL"} {
        error "post_cts: no clock port for the tree advance"
    }
    set root_net [$root_port getNet]
    lassign [tree_collect $root_net $advance] status heads
    if {$status ne "ok"} {
        puts "post_cts: tree advance of $advance stages not made: $heads"
    } else {
        set removed 0
        foreach head $heads {
            for {set stage 0} {$stage < $advance} {incr stage} {
                set input [[$head findITerm A] getNet]
                set out [tree_output $head]
                set next [lindex [lsearch -all -inline -not [lmap iterm [$out getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""] 0]
                set next_inst [$next getInst]
                $next disconnect
                $next connect $input
                odb::dbInst_destroy $head
                odb::dbNet_destroy $out
                incr removed
                set head $next_inst
            }
        }
        puts "post_cts: tree advanced by $advance delay stages on [llength $heads] branches, $removed delay buffers removed"
    }
}

# Split each clock net that drives more than eight pins, the fanout limit,
# into groups of at most eight along the row, each behind a buffer of the
# driver's kind at the group's middle. In release 1.4's run R23 the tree
# builder left the root of a gated tree of 85 registers driving 16 buffers,
# because that tree's branch points lie closer than the buffer distance.
proc db_load_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] != 1} {
        error "post_cts: no single timing pin for $name"
    }
    return $pin
}
set split 0
estimate_parasitics -placement
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set buffer_cell [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0]
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set group [lrange $loads $first [expr {$first + 7}]]
        set pins [lmap item $group {db_load_pin [lindex $item 2]}]
        insert_buffer -buffer_cell $buffer_cell -load_pins $pins -buffer_name clock_split_$split -net_name clock_split_net_$split
        set xs [lmap item $group {lindex $item 0}]
        set ys [lmap item $group {lindex $item 1}]
        set new_net [[lindex $group 0 2] getNet]
        [[$new_net getFirstOutput] getInst] setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
            [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        $new_net setSigType CLOCK
        incr split
    }
    puts "post_cts: [$net getName] split into [expr {([llength $loads] + 7) / 8}] groups"
}
if {$split} {
    detailed_placement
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
# 0.15 ns of a miss, round by round, where setup has 1 ns to spare. The
# routed bank read up to 0.17 ns worse at sign-off than the estimate here,
# and repair_timing stopped at -0.75 ns on the bank's chain inputs
# (RSZ-0064) while their budgets took 2.1 ns of hold debt; they take
# 0.7 ns now.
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

# Antenna diodes beside the level's input ports, the gates that they drive
# and the inputs of the blocks that it places (flow/antenna_diodes.tcl),
# placed with the delay cells. The placement moves a gate now and then off
# its new diode, so later rounds serve what the first left, with those
# gates held where they stand.
source flow/antenna_diodes.tcl
puts "post_cts: [rch_diode_rehome $block] antenna diodes put back on the nets of their pins"
for {set round 1} {$round <= 4} {incr round} {
    set held {}
    if {$round > 1} {
        foreach cell [lsort -unique [rch_diode_unserved_gates $block]] {
            if {$cell ne "NULL" && [$cell getPlacementStatus] eq "PLACED"} {
                $cell setPlacementStatus LOCKED
                lappend held $cell
            }
        }
    }
    puts "post_cts: round $round, [rch_diode_place $block] antenna diodes added, [llength $held] gates held"
    detailed_placement
    foreach cell $held {
        $cell setPlacementStatus PLACED
    }
    if {![rch_diode_report $block "post_cts round $round"]} {
        break
    }
}
check_placement -verbose

# Report the tree for the run record
report_clock_min_period
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
