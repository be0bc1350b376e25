# Clock insertion delay and boundary skew

set session clock
source scripts/flat_session.tcl
set top_max [setting CLOCK_TOP_MAX 3.0]
set bank_max [setting CLOCK_BANK_MAX 5.1]
set skew_limit [setting CLOCK_SKEW_LIMIT 0.5]
set skew_corners [setting CLOCK_SKEW_CORNERS slow]

# Take out the OCV derate, because the limits are figures of the tree itself
unset_timing_derate
note "arrivals: rising edge at each clock pin from the clk_core port, without the OCV derate"

# Record the clock arrival at every register and memory clock pin
set arrival {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        incr unclocked
        continue
    }
    set name [name_of $pin]
    dict set arrival [string range $name 0 [expr {[string last / $name] - 1}]] [list $early $late]
}
if {![dict size $arrival]} {
    give_up "no clock arrival at any register"
}
note "clock pins: [dict size $arrival] with an arrival, $unclocked without"

# Sort the clock pins into the top's registers, each bank's registers and the macros
set macros {}
foreach instance [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
    lappend macros [name_of $instance]
}
lappend macros u_conv
set groups {}
dict for {name times} $arrival {
    set level [lindex [split $name /] 0]
    if {$name in $macros} {
        continue
    }
    dict lappend groups [expr {$level in $banks ? $level : "top"}] $name
}

# Give the earliest, latest and mean arrival over a group of clock pins, and the latest pin
proc spread {names} {
    global arrival
    set early {}
    set late {}
    set middle 0.0
    set last ""
    foreach name $names {
        lassign [dict get $arrival $name] low high
        lappend early $low
        lappend late $high
        set middle [expr {$middle + ($low + $high) / 2.0}]
        if {$last eq "" || $high > [lindex [dict get $arrival $last] 1]} {
            set last $name
        }
    }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [expr {$middle / [llength $names]}] $last]
}

# Take the midpoint of the early and late arrival at one clock pin
proc middle {name} {
    global arrival
    lassign [dict get $arrival $name] low high
    return [expr {($low + $high) / 2.0}]
}

# Name the registers that a set of pins feeds, or that feed them
proc owners {pins direction} {
    global arrival
    if {$direction eq "fanout"} {
        set found [sta::find_fanout_pins $pins 1 1 0 0 0 0]
    } else {
        set found [sta::find_fanin_pins $pins 1 1 0 0 0 0]
    }
    set names {}
    foreach pin $found {
        set name [name_of $pin]
        set owner [string range $name 0 [expr {[string last / $name] - 1}]]
        if {[dict exists $arrival $owner]} {
            dict set names $owner {}
        }
    }
    return [dict keys $names]
}

# Check the insertion delay at the top and in each bank
note ""
note "== Insertion delay"
set bank_mean {}
foreach group [concat top $banks] {
    if {![dict exists $groups $group]} {
        fail "$group: no register with a clock arrival"
        continue
    }
    set names [dict get $groups $group]
    lassign [spread $names] early late mean last
    set limit [expr {$group eq "top" ? $top_max : $bank_max}]
    note [format "%-8s %6d registers: earliest %6.3f ns, latest %6.3f ns, mean %6.3f ns, limit %.1f ns" \
        $group [llength $names] $early $late $mean $limit]
    note "         latest at $last"
    if {$late > $limit} {
        fail "$group: latest clock arrival [format %.3f $late] ns at $last is above $limit ns"
    }
    dict set bank_mean $group $mean
}

# Show where the top's tree delivers each bank's clock pin
note ""
note "== Bank clock pins, at the first cells inside each bank"
foreach bank $banks {
    set loads [lmap pin [get_pins -quiet -of_objects [get_nets -quiet $bank/clk_core]] {
        expr {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input" ? [continue] : $pin}
    }]
    if {![llength $loads]} {
        fail "$bank: no cell on the net of its clock pin"
        continue
    }
    set times [lmap pin $loads {expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}}]
    set pin_time [tcl::mathfunc::min {*}$times]
    set line [format "%-8s clock pin %6.3f ns (%d cells on its net)" $bank $pin_time [llength $loads]]
    if {[dict exists $bank_mean $bank]} {
        append line [format ", register mean %6.3f ns, bank tree %6.3f ns" \
            [dict get $bank_mean $bank] [expr {[dict get $bank_mean $bank] - $pin_time}]]
    }
    note $line
}

# Check that each memory's clock comes no later than its capture registers'
note ""
note "== Memory clocks against the registers that capture their read data"
foreach instance [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
    set name [name_of $instance]
    if {![dict exists $arrival $name]} {
        fail "$name: no clock arrival at its clock pin"
        continue
    }
    set read_pins [lmap pin [get_pins -of_objects $instance] {
        if {![string match */A_DOUT* [name_of $pin]]} continue
        set pin
    }]
    set capture [owners $read_pins fanout]
    if {![llength $capture]} {
        fail "$name: no register captures its read data"
        continue
    }
    set clock_late [lindex [dict get $arrival $name] 1]
    lassign [spread $capture] early late
    set lead [expr {$early - $clock_late}]
    note [format "%-28s clock %6.3f ns, %3d capture registers from %6.3f to %6.3f ns, lead %6.3f ns" \
        $name $clock_late [llength $capture] $early $late $lead]
    if {$lead < 0} {
        fail "$name: its clock arrives [format %.3f [expr {-$lead}]] ns after its earliest capture register's"
    }
}

# Show the converter's clock against its interface registers
note ""
note "== Converter clock against the interface registers"
if {![dict exists $arrival u_conv]} {
    give_up "no clock arrival at u_conv/clk"
}
set converter_clock [middle u_conv]
note [format "u_conv/clk %6.3f ns" $converter_clock]
foreach {label registers} [list "ADC capture" [owners [get_pins u_conv/adc_data*] fanout] \
                                "DAC launch" [owners [get_pins u_conv/dac_data*] fanin]] {
    if {![llength $registers]} {
        fail "u_conv: no $label registers"
        continue
    }
    lassign [spread $registers] early late
    note [format "%-12s %3d registers from %6.3f to %6.3f ns, offset from u_conv/clk %6.3f to %6.3f ns" \
        $label [llength $registers] $early $late [expr {$early - $converter_clock}] [expr {$late - $converter_clock}]]
}
note "The converter interface slack in flat timing judges these offsets, so no limit applies here."

# Check the skew across each bank boundary
set judged [expr {$corner in $skew_corners}]
note ""
note "== Boundary skew"
note "Each pair is a top register and a bank register that meet at one bank port: the top"
note "register that launches an input or captures an output, and the bank register at that port."
note "The skew of a pair is the bank register's clock arrival less the top register's. Every"
note "pair must lie within $skew_limit ns either way at the $skew_corners corner, and is reported at"
note "the others. The mean-based skew (the mean over all the bank's registers less each of"
note "those top registers) is given for information only, since a bank whose port registers"
note "and core are clocked apart can pass on its mean while a port register does not."
foreach bank $banks {
    if {![dict exists $bank_mean $bank]} {
        continue
    }
    set mean [dict get $bank_mean $bank]
    set bank_ports {}
    set unpaired {}
    foreach direction {into "out of"} {
        set top_registers {}
        set pairs {}
        foreach pin [get_pins $bank/*] {
            set output [expr {[get_property $pin direction] eq "output"}]
            set port [string range [name_of $pin] [string length $bank/] end]
            if {$port eq "clk_core" || $output != ($direction eq "out of")} {
                continue
            }
            set outside [owners $pin [expr {$output ? "fanout" : "fanin"}]]
            set inside [owners $pin [expr {$output ? "fanin" : "fanout"}]]
            set outside [lmap name $outside {expr {[lindex [split $name /] 0] ni $banks ? $name : [continue]}}]
            set inside [lmap name $inside {expr {[string match $bank/* $name] ? $name : [continue]}}]
            if {![llength $outside] || ![llength $inside]} {
                lappend unpaired $port
                continue
            }
            lappend top_registers {*}$outside
            foreach inner $inside {
                dict set bank_ports $inner {}
                foreach outer $outside {
                    set skew [expr {[middle $inner] - [middle $outer]}]
                    lappend pairs [list [expr {abs($skew)}] $skew $outer $inner $port]
                }
            }
        }
        if {![llength $pairs]} {
            fail "$bank: no register pair across the boundary $direction the bank"
            continue
        }

        # Judge the pairs, worst first
        set pairs [lsort -real -decreasing -index 0 $pairs]
        set skews [lmap pair $pairs {lindex $pair 1}]
        set low [tcl::mathfunc::min {*}$skews]
        set high [tcl::mathfunc::max {*}$skews]
        lassign [lindex $pairs 0] size worst outer inner port
        set over [llength [lmap skew $skews {expr {abs($skew) > $skew_limit ? 1 : [continue]}}]]
        set top_registers [lsort -unique $top_registers]
        note [format "%-7s %-6s %4d top registers, %d pairs: skew %6.3f to %6.3f ns, worst %6.3f ns at %s (%s to %s), %s" \
            $bank $direction [llength $top_registers] [llength $pairs] $low $high $worst $port $outer $inner \
            [expr {$judged ? "limit $skew_limit ns, $over over" : "not judged at $corner"}]]
        if {$judged && $over} {
            fail [format "%s: skew %s the bank spans %.3f to %.3f ns over %d register pairs, beyond %s ns either way; %d pairs over, worst %.3f ns at %s (%s to %s)" \
                $bank $direction $low $high [llength $pairs] $skew_limit $over $worst $port $outer $inner]
        }

        # Give the mean-based figure beside it
        set skews [lmap name $top_registers {expr {$mean - [middle $name]}}]
        set skew_low [tcl::mathfunc::min {*}$skews]
        set skew_high [tcl::mathfunc::max {*}$skews]
        note [format "%-7s %-6s %4d top registers, mean-based: skew %6.3f to %6.3f ns, %s %s ns, for information" \
            $bank $direction [llength $top_registers] $skew_low $skew_high \
            [expr {max(-$skew_low, $skew_high) > $skew_limit ? "beyond" : "within"}] $skew_limit]
    }

    # Show how far the bank's registers at its ports lie from its mean
    if {[dict size $bank_ports]} {
        lassign [spread [dict keys $bank_ports]] early late port_mean
        note [format "%-7s %4d registers at its ports: %6.3f to %6.3f ns, mean %6.3f ns, %+.3f ns from the bank's mean" \
            $bank [dict size $bank_ports] $early $late $port_mean [expr {$port_mean - $mean}]]
    }
    note "        ports without a register on both sides: [join [lsort -dictionary $unpaired] {, }]"
}

# Give the verdict
note ""
if {[llength $failures]} {
    note "FAIL clock report $corner: [llength $failures] failed checks, report in $report"
    exit 1
}
if {$no_spef} {
    note "NO PASS clock report $corner: the parasitics are not annotated, report in $report"
    exit 2
}
note "PASS clock report $corner, report in $report"
