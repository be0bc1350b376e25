# Port slacks of one level, mode and corner under one SDC

source [file join [file dirname [info script]] standalone_sdc_load.tcl]
set sdc [setting SDC_FILE constraints/${level}_$mode.sdc]
set slacks_file [setting SDC_SLACKS ${level}_${mode}_$corner.tsv]
set against [setting SDC_AGAINST ""]
set standalone [expr {[setting SDC_STANDALONE 0] eq "1"}]
set tolerance_ps [setting SDC_TOLERANCE_PS 1.0]
if {![file readable $sdc]} {
    give_up "$sdc is missing"
}

# Refuse a stand-alone file that reaches outside itself, and take the
# source command away, so that nothing but the file's own text is read
if {$standalone} {
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    if {[string first /opt $text] >= 0} {
        give_up "$sdc names /opt"
    }
    if {[regexp -line {(^|[\s\[;\{])source\s.*$} $text line]} {
        give_up "$sdc sources a file: '[string trim $line]'"
    }
    set folder [pwd]
    set contents [lsort [glob -nocomplain -directory $folder -tails * */*]]
    set others [lsearch -all -inline -not -regexp $contents {^constraints(/[^/]+\.sdc)?$}]
    if {[llength $others]} {
        give_up "the working folder $folder holds more than the hand-off constraints: $others"
    }
    rename source builtin_source
    proc source {args} {
        error "source $args: a stand-alone SDC sources nothing"
    }
    puts "stand-alone: $sdc names no /opt path and sources nothing"
    puts "stand-alone: working folder $folder holds only [join $contents {, }]"
    puts "stand-alone: source is disabled in this session"
} else {
    set ::clock_tree_built 1
}

# Constrain the mode
puts "constraints: $sdc"
read_sdc $sdc
if {$standalone} {
    set procedures [concat [info commands at_mean_arrival] [info commands mean_clock_arrival] [info commands ::*::at_mean_arrival]]
    if {[llength $procedures]} {
        give_up "the session knows [join $procedures {, }] after reading $sdc"
    }
    puts "stand-alone: no at_mean_arrival or mean_clock_arrival in the session after read_sdc"
}
if {![get_property [get_clocks clk_core] is_propagated]} {
    give_up "clk_core is not propagated after $sdc"
}

# Give a slack in ns, or "none" when no timed path is found
proc slack_text {value} {
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
        return none
    }
    return [format %.6f $value]
}

# Take the worst slack over every path group of a search
proc worst_slack {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [slack_text $worst]
}

# Take the worst setup and hold slack of the paths from each input and to
# each output, and of the whole design
set clock_ports [get_full_name [get_property [get_clocks clk_core] sources]]
set rows {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set ends [dict get {input -from output -to} [get_property $port direction]]
    lappend rows [list $name [worst_slack $ends $port -path_delay max] [worst_slack $ends $port -path_delay min]]
}
set rows [lsort -index 0 $rows]
lappend rows [list (design) [slack_text [sta::time_sta_ui [sta::worst_slack_cmd max]]] [slack_text [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
set stream [open $slacks_file w]
puts $stream [join {port setup_ns hold_ns} \t]
foreach row $rows {
    puts $stream [join $row \t]
}
close $stream
puts "slacks: [llength $rows] rows in $slacks_file"
if {$against eq ""} {
    exit 0
}

# Compare with the slacks of the flow's SDC
if {![file readable $against]} {
    give_up "$against is missing"
}
set stream [open $against]
set reference_rows [lrange [split [string trim [read $stream]] \n] 1 end]
close $stream
foreach line $reference_rows {
    set fields [split $line \t]
    set reference([lindex $fields 0]) [lrange $fields 1 2]
}
set name "$level $mode $corner"
set failed 0
set compared 0
set timed {setup 0 hold 0}
set largest 0.0
set largest_at "none"
foreach row $rows {
    lassign $row port setup hold
    if {![info exists reference($port)]} {
        puts "compare: $name $port not in $against FAIL"
        incr failed
        continue
    }
    set line [format "compare: %s %-18s" $name $port]
    set verdict ""
    foreach side {setup hold} value [list $setup $hold] flow_value $reference($port) {
        incr compared
        if {$value eq "none" || $flow_value eq "none"} {
            append line [format "  %s %10s %10s" $side $flow_value $value]
            if {$value ne $flow_value} {
                set verdict " FAIL"
            }
            continue
        }
        dict incr timed $side
        set difference [expr {($value - $flow_value) * 1000.0}]
        append line [format "  %s %10.4f %10.4f %+7.3f ps" $side $flow_value $value $difference]
        if {abs($difference) > abs($largest)} {
            set largest $difference
            set largest_at "$port $side"
        }
        if {abs($difference) > $tolerance_ps} {
            set verdict " FAIL"
        }
    }
    if {$verdict ne ""} {
        incr failed
    }
    puts $line$verdict
    unset reference($port)
}
foreach port [array names reference] {
    puts "compare: $name $port only under the flow's SDC FAIL"
    incr failed
}
set summary [format "summary: %s: %d rows, %d slacks compared (%d setup and %d hold timed), largest difference %+.3f ps (%s)" \
    $name [llength $rows] $compared [dict get $timed setup] [dict get $timed hold] $largest $largest_at]
if {$failed} {
    puts "$summary, $failed rows differ by more than $tolerance_ps ps: FAIL"
    exit 1
}
puts "$summary, within $tolerance_ps ps: PASS"
