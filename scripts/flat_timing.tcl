# Flat timing across the hierarchy

set session flat
source scripts/flat_session.tcl
set broadcast_max [setting FLAT_BROADCAST_MAX 4]
set epoch_max [setting FLAT_EPOCH_MAX 6]

# Take the worst path of a search, or an empty string if none is found
proc worst_path {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Name a path by its slack and its ends
proc describe {path} {
    return [format "slack %8.3f ns  %s -> %s" [get_property $path slack] \
        [name_of [get_property $path startpoint]] [name_of [get_property $path endpoint]]]
}

# Start a section of the report that the excerpts copy
proc section {title} {
    set channel [open $::report a]
    puts $channel "\n=== $title"
    close $channel
}

# Summarize setup and hold over the whole design
set worst_count [setting FLAT_WORST_COUNT 5]
note ""
note "== Setup and hold, $mode, $corner"
foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1.0} {
        give_up "no constrained $check endpoint"
    }
    set total [sta::total_negative_slack_cmd $side]
    set count [sta::endpoint_violation_count $side]
    note [format "%-5s worst slack %8s ns, TNS %10s ns, %d failing endpoints" $check [ns $worst] [ns $total] $count]
    if {$worst < 0} {
        fail "$check slack [ns $worst] ns, $count failing endpoints"
    }
    set paths [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} \
        [find_timing_paths -path_delay $side -group_path_count $worst_count -endpoint_path_count 1]]
    foreach path [lrange $paths 0 [expr {$worst_count - 1}]] {
        note [format "%-5s path  %s" $check [describe $path]]
    }
    report_checks -path_delay $side -group_path_count 20 -format end >> $report
    report_checks -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $report
    section "Worst $check path"
    report_checks -path_delay $side -sort_by_slack -format full -digits 3 >> $report
}

# Time the top's own ports, whose budgets count from the top's mean clock arrival
note ""
note "== Top ports, worst path of each group"
foreach {group direction patterns} {
    pkt_in   input  {pkt_in_valid pkt_in_data* pkt_out_ready}
    rst_n    input  {rst_n}
    scan_in  input  {scan_in*}
    pkt_out  output {pkt_in_ready pkt_out_valid pkt_out_data*}
    tlm      output {tlm_phase* tlm_epoch}
    scan_out output {scan_out*}
} {
    set ports [get_ports $patterns]
    set ends [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {side check} {max setup min hold} {
        set path [worst_path $ends $ports -path_delay $side]
        if {$path eq ""} {
            note [format "top port %-8s %-5s no timed path" $group $check]
        } else {
            note [format "top port %-8s %-5s %s" $group $check [describe $path]]
        }
    }
}

# Give the delay of a path's part outside the bank, from its launch to the first cell inside,
# or from the bank's output driver to its capture
proc outside_delay {path bank direction} {
    set names {}
    set times {}
    foreach point [get_property $path points] {
        lappend names [name_of [get_property $point pin]]
        lappend times [get_property $point arrival]
    }
    set inside [lsearch -all -glob $names $bank/*]
    if {![llength $inside]} {
        return ""
    }
    if {$direction eq "into"} {
        return [expr {[lindex $times [lindex $inside 0]] - [lindex $times 0]}]
    }
    return [expr {[lindex $times end] - [lindex $times [lindex $inside end]]}]
}

# Give the time that a path spends outside the bank, counted as its port budget is, from the
# bank's mean clock arrival: the arrival at the first cell inside for an input; for an output,
# what the top's side leaves of the period (setup) or of the hold window (hold), counted from
# the bank's output driver. The wire inside the bank from its pin to that cell counts as outside.
proc outside_time {path bank direction side bank_mean} {
    set names {}
    set times {}
    foreach point [get_property $path points] {
        lappend names [name_of [get_property $point pin]]
        lappend times [get_property $point arrival]
    }
    set inside [lsearch -all -glob $names $bank/*]
    if {![llength $inside]} {
        return ""
    }
    if {$direction eq "into"} {
        return [expr {[lindex $times [lindex $inside 0]] - $bank_mean}]
    }
    set after [expr {[lindex $times end] - [lindex $times [lindex $inside end]]}]
    if {$side eq "max"} {
        set required [expr {[lindex $times end] + [get_property $path slack]}]
        return [expr {$::clock_period + $bank_mean - ($required - $after)}]
    }
    set required [expr {[lindex $times end] - [get_property $path slack]}]
    return [expr {$bank_mean - ($required - $after)}]
}

# Take the mean clock arrival over a bank's registers, midway between early
# and late. Pins without a finite arrival are left out and counted: the spare
# flip-flops have their clocks tied low.
proc bank_mean_arrival {bank} {
    set sum 0.0
    set count 0
    set unclocked 0
    foreach pin [all_registers -clock_pins] {
        if {![string match $bank/* [name_of $pin]]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
            incr unclocked
            continue
        }
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
    }
    if {!$count} {
        give_up "$bank has no register clock pin with a clock arrival ($unclocked without)"
    }
    return [list [expr {$sum / $count}] $count $unclocked]
}
set clock_period [get_property [get_clocks clk_core] period]

# Time the paths across each bank boundary, one row for each group of ports
note ""
note "== Bank boundaries, by port group"
note "Wire is the delay from the launching register's output (or the top's port) to the first"
note "cell inside the bank, or from the bank's output driver to the top's capture register,"
note "as the longest over the setup paths and the shortest over the hold paths."
set port_groups [setting FLAT_PORT_GROUPS {bcast_ bcast_* rep_ rep_* ctl_ ctl_* res_ res_* rst_n rst_n scan {scan_* test_mode}}]
set boundary $report_dir/${session}_${mode}_${corner}_boundary.tsv
set table [open $boundary w]
puts $table [join {mode corner bank group direction pins endpoints setup_ns setup_path wire_max_ns outside_max_ns hold_ns hold_path wire_min_ns outside_min_ns} \t]
foreach bank $banks {
    set sides {}
    lassign [bank_mean_arrival $bank] bank_mean clocked unclocked
    note [format "%-7s mean clock arrival %.3f ns over its registers (%d clock pins, %d unclocked left out)" \
        $bank $bank_mean $clocked $unclocked]
    set grouped 0
    foreach {group patterns} $port_groups {
        set pins {}
        foreach pattern $patterns {
            foreach pin [get_pins -quiet $bank/$pattern] {
                set direction [expr {[get_property $pin direction] eq "output" ? "out of" : "into"}]
                dict lappend pins $direction $pin
                incr grouped
            }
        }
        if {![dict size $pins]} {
            fail "$bank: no port matches the group $group"
            continue
        }
        dict for {direction members} $pins {
            set row [list $mode $corner $bank $group [dict get {into in "out of" out} $direction] [llength $members]]
            set endpoints 0
            foreach {side check} {max setup min hold} {
                set paths [find_timing_paths -through $members -path_delay $side -group_path_count 5000 -endpoint_path_count 1]
                set endpoints [expr {max($endpoints, [llength $paths])}]
                set worst ""
                set wires {}
                set outside {}
                foreach path $paths {
                    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                        set worst $path
                    }
                    set wire [outside_delay $path $bank $direction]
                    if {$wire ne ""} {
                        lappend wires $wire
                        lappend outside [outside_time $path $bank $direction $side $bank_mean]
                    }
                }
                if {$worst eq ""} {
                    lappend cells($check) none - - -
                    continue
                }
                set slack [get_property $worst slack]
                set ends "[name_of [get_property $worst startpoint]] -> [name_of [get_property $worst endpoint]]"
                dict lappend sides "$direction $check" [list $slack [describe $worst]]
                if {![llength $wires]} {
                    set wire -
                    set spent -
                } elseif {$side eq "max"} {
                    set wire [format %.3f [tcl::mathfunc::max {*}$wires]]
                    set spent [format %.3f [tcl::mathfunc::max {*}$outside]]
                } else {
                    set wire [format %.3f [tcl::mathfunc::min {*}$wires]]
                    set spent [format %.3f [tcl::mathfunc::min {*}$outside]]
                }
                lappend cells($check) [format %.3f $slack] $ends $wire $spent
            }
            puts $table [join [concat [linsert $row end $endpoints] $cells(setup) $cells(hold)] \t]
            note [format "%-7s %-6s %-6s %3d pins, setup %8s ns, wire %6s ns, outside %6s ns, hold %8s ns, wire %6s ns, outside %6s ns" \
                $bank $direction $group [llength $members] [lindex $cells(setup) 0] [lindex $cells(setup) 2] \
                [lindex $cells(setup) 3] [lindex $cells(hold) 0] [lindex $cells(hold) 2] [lindex $cells(hold) 3]]
            unset cells
        }
    }

    set ports [llength [get_pins $bank/*]]
    if {$grouped != $ports - 1} {
        fail "$bank: the port groups hold $grouped pins, not its [expr {$ports - 1}] signal ports"
    }

    # Give the worst path each way and check its slack
    foreach direction {into "out of"} {
        foreach check {setup hold} {
            if {![dict exists $sides "$direction $check"]} {
                fail "$bank: no $check path $direction the bank"
                continue
            }
            lassign [lindex [lsort -real -index 0 [dict get $sides "$direction $check"]] 0] slack text
            note [format "%-7s %-6s %-5s %s" $bank $direction $check $text]
            if {$slack < 0} {
                fail "$bank: $check path $direction the bank has negative slack"
            }
        }
    }
    set inputs [lmap pin [get_pins -filter "direction == input" $bank/*] {
        expr {[name_of $pin] eq "$bank/clk_core" ? [continue] : $pin}
    }]
    set outputs [get_pins -filter "direction == output" $bank/*]
    report_checks -through $inputs -path_delay min_max -format full_clock_expanded -digits 3 >> $report
    report_checks -through $outputs -path_delay min_max -format full_clock_expanded -digits 3 >> $report
}
close $table
note "boundary table: $boundary"

# Time the converter interface at each pin
note ""
note "== Converter interface, each pin of u_conv"
set adc_pins [lsort -dictionary [lmap pin [get_pins u_conv/adc_data*] {name_of $pin}]]
set dac_pins [lsort -dictionary [lmap pin [get_pins u_conv/dac_data*] {name_of $pin}]]
if {[llength $adc_pins] != 8 || [llength $dac_pins] != 10} {
    give_up "u_conv shows [llength $adc_pins] adc_data and [llength $dac_pins] dac_data pins, not 8 and 10"
}
set summary {}
foreach {bus pins} [list adc_data $adc_pins dac_data $dac_pins] {
    foreach name $pins {
        set pin [get_pins $name]
        foreach {side check} {max setup min hold} {
            if {$bus eq "adc_data"} {
                set path [worst_path -through $pin -path_delay $side]
            } else {
                set path [worst_path -to $pin -path_delay $side]
            }
            if {$path eq ""} {
                fail "$name: no $check path"
                continue
            }
            note [format "%-20s %-5s %s" $name $check [describe $path]]
            set slack [get_property $path slack]
            dict lappend summary "$bus $check" $slack
        }
    }
}
dict for {key slacks} $summary {
    lassign $key bus check
    set worst [tcl::mathfunc::min {*}$slacks]
    set negative [llength [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]]
    note [format "u_conv %-8s %-5s worst slack %8.3f ns over %d pins" $bus $check $worst [llength $slacks]]
    if {$worst < 0} {
        fail "u_conv $bus: $check slack is negative on $negative of [llength $slacks] pins, worst [format %.3f $worst] ns"
    }
}
report_checks -through [get_pins u_conv/adc_data*] -path_delay min_max -format full_clock_expanded -digits 3 >> $report
report_checks -to [get_pins u_conv/dac_data*] -path_delay min_max -format full_clock_expanded -digits 3 >> $report
section "Converter adc_data paths"
report_checks -through [get_pins u_conv/adc_data*] -path_delay min_max -format full -digits 3 >> $report
section "Converter dac_data paths"
report_checks -to [get_pins u_conv/dac_data*] -path_delay min_max -format full -digits 3 >> $report

# Collect the registers, which are the stages of the latency count
set registers {}
foreach instance [all_registers -cells] {
    set cell [get_property $instance ref_name]
    if {![string match RM_IHPSG13_* $cell] && $cell ne "rch_conv"} {
        dict set registers [name_of $instance] $instance
    }
}
set fanout_memo {}

# List the timing endpoints that a register or a set of pins drives through logic alone
proc endpoints_of {key pins} {
    global fanout_memo
    if {![dict exists $fanout_memo $key]} {
        set names {}
        foreach pin [sta::find_fanout_pins $pins 1 1 0 0 0 0] {
            lappend names [name_of $pin]
        }
        dict set fanout_memo $key $names
    }
    return [dict get $fanout_memo $key]
}

# Count register stages from the start pins to each target, along register D pins outside
# the stop list. A register that feeds its own D pin (a hold loop) is not counted as a
# new stage. A register target counts itself, a pin target the register before it.
proc register_stages {start start_pins register_targets pin_targets stops limit} {
    global registers
    set found {}
    set level [dict create $start $start_pins]
    for {set step 1} {$step <= $limit && [dict size $level]} {incr step} {
        set next {}
        dict for {from pins} $level {
            if {$from eq $start} {
                set ends [endpoints_of $start $pins]
            } else {
                set ends [endpoints_of $from [get_pins -of_objects [dict get $registers $from] -filter "direction == output"]]
            }
            foreach end $ends {
                set owner [string range $end 0 [expr {[string last / $end] - 1}]]
                if {[dict exists $pin_targets $end]} {
                    dict set found [dict get $pin_targets $end] [expr {$step - 1}] 1
                } elseif {[string match */D $end] && [dict exists $register_targets $owner]} {
                    dict set found [dict get $register_targets $owner] $step 1
                } elseif {[string match */D $end] && [dict exists $registers $owner]
                          && $owner ne $from && $owner ni $stops} {
                    dict set next $owner {}
                }
            }
        }
        set level $next
    }
    set counts {}
    dict for {label steps} $found {
        dict set counts $label [lsort -integer [dict keys $steps]]
    }
    return $counts
}

# Count the register depth from each sample store to each bank
note ""
note "== Broadcast latency"
note "Cycle 0 is the clock edge at which a sample store samples its read address. A count of n"
note "is the register depth, the number of registers on the path from the store's A_DOUT pins to"
note "the bank's input register, that register included. A sample that nothing holds on the way"
note "reaches the bank at edge n. A sample held for more cycles, as by a reader that reads a word"
note "once for its four samples, arrives later than this count shows. The age of every sample"
note "from the store read that supplies it is counted in the RTL simulation by the latency"
note "monitor (make latency-sim), not here."
set stores {}
foreach instance [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist" *] {
    if {[lindex [split [name_of $instance] /] 0] ni $banks} {
        dict set stores [name_of $instance] $instance
    }
}
if {[dict size $stores] != 2} {
    give_up "expected two 512x32 sample stores in the top, found '[dict keys $stores]'"
}
set bank_registers {}
dict for {name instance} $registers {
    set bank [lindex [split $name /] 0]
    if {$bank in $banks} {
        dict set bank_registers $name $bank
    }
}
set broadcast_counts {}
foreach store [lsort [dict keys $stores]] {
    set read_pins [lmap pin [get_pins -of_objects [dict get $stores $store]] {
        if {![string match */A_DOUT* [name_of $pin]]} continue
        set pin
    }]
    if {[llength $read_pins] != 32} {
        give_up "$store shows [llength $read_pins] A_DOUT pins, not 32"
    }
    set counts [register_stages "read $store" $read_pins $bank_registers {} {} [expr {$broadcast_max + 2}]]
    foreach bank $banks {
        if {![dict exists $counts $bank]} {
            fail "broadcast: no register path from $store to $bank within [expr {$broadcast_max + 2}] stages"
            continue
        }
        set stages [dict get $counts $bank]
        note [format "%-28s -> %-7s %s register stages" $store $bank [join $stages " or "]]
        lappend broadcast_counts {*}$stages
    }
}
set broadcast_counts [lsort -unique -integer $broadcast_counts]
if {[llength $broadcast_counts] > 1} {
    fail "broadcast: the banks take a sample after different counts ([join $broadcast_counts {, }])"
} elseif {[llength $broadcast_counts] == 1 && $broadcast_counts > $broadcast_max} {
    fail "broadcast: $broadcast_counts cycles after the read, more than $broadcast_max"
} elseif {[llength $broadcast_counts] == 1} {
    note "broadcast: register depth $broadcast_counts from each store to every bank, within $broadcast_max (make latency-sim counts each sample's age)"
}

# Count the code epoch's stages from the code NCO to the DAC pins
note ""
note "== Code epoch latency"
note "Cycle 0 is the clock edge at which the code NCO enters chip 0: its count, phase, code"
note "generators and epoch register all load at that edge. A count of n means that the DAC"
note "pins of u_conv show the resulting sample after edge n, with n registers after the NCO."
set nco_groups {}
dict for {name instance} $registers {
    if {[regexp {^u_tracking/u_nco/([A-Za-z0-9_]+)} $name -> group]} {
        dict lappend nco_groups $group $instance
    }
}
if {![dict exists $nco_groups epoch]} {
    give_up "no epoch register under u_tracking/u_nco"
}
set nco_registers [dict keys [dict filter $registers key u_tracking/u_nco/*]]
set dac_targets {}
foreach name $dac_pins {
    dict set dac_targets $name dac
}
dict set dac_targets tlm_epoch tlm_epoch
set dac_counts {}
dict for {group instances} $nco_groups {
    set start [get_pins -of_objects $instances -filter "direction == output"]
    set counts [register_stages "nco $group" $start {} $dac_targets $nco_registers [expr {$epoch_max + 2}]]
    set line [format "u_nco %-10s (%3d registers):" $group [llength $instances]]
    if {[dict exists $counts dac]} {
        append line " DAC pins after [join [dict get $counts dac] { or }] stages"
        lappend dac_counts {*}[dict get $counts dac]
    } else {
        append line " no path to the DAC pins"
    }
    if {[dict exists $counts tlm_epoch]} {
        append line ", tlm_epoch after [join [dict get $counts tlm_epoch] { or }] stages"
    }
    note $line
    if {$group eq "epoch"} {
        set epoch_strobe [expr {[dict exists $counts tlm_epoch] ? [dict get $counts tlm_epoch] : {}}]
    }
}
set dac_counts [lsort -unique -integer $dac_counts]
if {![llength $dac_counts]} {
    fail "code epoch: no register path from u_tracking/u_nco to the DAC pins"
} elseif {[llength $dac_counts] > 1} {
    fail "code epoch: the DAC pins follow the NCO after different counts ([join $dac_counts {, }])"
} elseif {$dac_counts > $epoch_max} {
    fail "code epoch: $dac_counts cycles to the DAC pins, more than $epoch_max"
} elseif {$epoch_strobe ne $dac_counts} {
    fail "code epoch: tlm_epoch follows the epoch register after '$epoch_strobe' stages, the DAC pins after $dac_counts"
} else {
    note "code epoch: the DAC pins show the epoch $dac_counts cycles after the NCO, on every path, as tlm_epoch does (limit $epoch_max)"
}

# Give the verdict
note ""
if {[llength $failures]} {
    note "FAIL flat timing $mode $corner: [llength $failures] failed checks, report in $report"
    exit 1
}
if {$no_spef} {
    note "NO PASS flat timing $mode $corner: the parasitics are not annotated, report in $report"
    exit 2
}
note "PASS flat timing $mode $corner, report in $report"
