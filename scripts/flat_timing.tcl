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

# Summarize setup and hold over the whole design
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
    report_checks -path_delay $side -group_path_count 20 -format end >> $report
    report_checks -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $report
}

# Time the paths across each bank boundary
note ""
note "== Bank boundaries, worst path each way"
foreach bank $banks {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $bank/*] {
        if {[get_property $pin direction] eq "output"} {
            lappend outputs $pin
        } elseif {[name_of $pin] ne "$bank/clk_core"} {
            lappend inputs $pin
        }
    }
    foreach {direction pins} [list into $inputs "out of" $outputs] {
        foreach {side check} {max setup min hold} {
            set path [worst_path -through $pins -path_delay $side]
            if {$path eq ""} {
                fail "$bank: no $check path $direction the bank"
                continue
            }
            note [format "%-7s %-6s %-5s %s" $bank $direction $check [describe $path]]
            if {[get_property $path slack] < 0} {
                fail "$bank: $check path $direction the bank has negative slack"
            }
            report_checks -through $pins -path_delay $side -format full_clock_expanded -digits 3 >> $report
        }
    }
}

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

# Count the broadcast latency from each sample store to each bank
note ""
note "== Broadcast latency"
note "Cycle 0 is the clock edge at which a sample store samples its read address. A count of n"
note "means that the bank's input register takes the sample at edge n, so n registers lie on the"
note "path from the store's A_DOUT pins to the bank's input register, that register included."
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
    note "broadcast: every bank takes each sample $broadcast_counts cycles after its read (limit $broadcast_max)"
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
