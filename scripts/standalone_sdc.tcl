# Stand-alone SDC of one level, mode and corner

source [file join [file dirname [info script]] standalone_sdc_load.tcl]
set flow_sdc constraints/${level}_$mode.sdc
set output [setting SDC_OUTPUT build/standalone-sdc/${level}_${mode}_$corner.sdc]
set run [setting SDC_RUN ""]
if {![file readable $flow_sdc]} {
    give_up "$flow_sdc not found: run from the repository root"
}

# Constrain the mode on the built clock tree, as sign-off does
set ::clock_tree_built 1
read_sdc $flow_sdc
if {![info exists ::outside] || [llength $::outside] != 4 || [lrange $::outside 0 2] ne {-clock clk_core -reference_pin}} {
    give_up "$flow_sdc gave no reference pin for the port budgets"
}

# Measure the early and late clock arrival at every register and macro
# clock pin, leaving out pins that no clock reaches
set count 0
set unclocked 0
set early_sum 0.0
set late_sum 0.0
foreach pin [all_registers -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
        incr unclocked
        continue
    }
    incr count
    set early_sum [expr {$early_sum + $early}]
    set late_sum [expr {$late_sum + $late}]
}
if {$count == 0} {
    give_up "no register clock pin has a clock arrival"
}
set mean_early [expr {$early_sum / $count}]
set mean_late [expr {$late_sum / $count}]
set figure [format %.4f [expr {($mean_early + $mean_late) / 2.0}]]
puts [format "registers: %d clock pins, %d without a clock left out, mean arrival %.4f ns early and %.4f ns late" \
    $count $unclocked $mean_early $mean_late]

# Compare the flow's reference pin with the means
set reference_pin [lindex $::outside 3]
set reference [string map {\\ ""} [get_full_name $reference_pin]]
set pin_early [get_property $reference_pin arrival_min_rise]
set pin_late [get_property $reference_pin arrival_max_rise]
set offset_early [expr {($pin_early - $mean_early) * 1000.0}]
set offset_late [expr {($pin_late - $mean_late) * 1000.0}]
puts [format "flow reference: %s at %.4f ns early and %.4f ns late, %+.3f ps and %+.3f ps from the means" \
    $reference $pin_early $pin_late $offset_early $offset_late]

# Write every sourced constraint file in place
proc inline {file} {
    set stream [open $file]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    set text ""
    foreach line $lines {
        if {[regexp {^source (constraints/\S+\.sdc)$} $line -> included]} {
            append text \n [inline $included] \n
        } else {
            append text $line \n
        }
    }
    return $text
}

set body [regsub -all {\n{3,}} [string trim [inline $flow_sdc]] "\n\n"]
set title [lindex [split $body \n] 0]
set body [string trimleft [join [lrange [split $body \n] 1 end] \n] \n]

# Replace a block of the flow's text, which must be there exactly once
proc replace_once {pattern replacement what} {
    set found [regsub -all $pattern $::body $replacement ::body]
    if {$found != 1} {
        give_up "$what: found $found times in $::flow_sdc and the files that it sources, not once"
    }
}

# Take the derates of the clock path
foreach side {early late} {
    set factors {}
    foreach kind {cell_delay net_delay} {
        if {[regexp "\nset_timing_derate -$side (\[0-9.\]+) -$kind\n" $body -> factor]} {
            lappend factors $factor
        }
    }
    if {[llength $factors] != 2 || [lindex $factors 0] != [lindex $factors 1]} {
        give_up "no single $side derate on cells and nets in $flow_sdc: '$factors'"
    }
    set derate($side) [lindex $factors 0]
}

# Check that the registers' early and late means are the one figure derated
foreach side {early late} {
    set mean [set mean_$side]
    set error [expr {abs($mean - $derate($side) * $figure) * 1000.0}]
    if {$error > 0.1} {
        give_up [format "the %s mean %.4f ns is %.3f ps from %s times the figure %s ns" $side $mean $error $derate($side) $figure]
    }
}

# Propagate the clock unconditionally, since the figure is measured on the built tree
replace_once {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n    ([^\n]*)\n\}} {\1} \
    "the clock_tree_built condition"

# Drive the clock port as sign-off does
replace_once {, except when a timing view is written\nif \{!\[info exists ::env\(RCH_TIMING_VIEW\)\]\} \{\n    ([^\n]*)\n\}} "\n\\1" \
    "the RCH_TIMING_VIEW condition"

# Put the measured figure in place of the reference procedure
set reference_block [join [list \
    "# Count the port budgets from the mean clock arrival at the block's registers." \
    "# The timer derates a clock arrival as it does the clock path, so a maximum" \
    "# delay counts from the late arrival and a minimum delay from the early one." \
    "set clk_core_arrival $figure" \
    "set clk_core_early \[expr {$derate(early) * \$clk_core_arrival}\]" \
    "set clk_core_late \[expr {$derate(late) * \$clk_core_arrival}\]"] \n]
replace_once {(# [^\n]*\n)?source /opt/signoff/sdc\.tcl\nset outside \[at_mean_arrival clk_core\]} $reference_block \
    "the at_mean_arrival reference"

# Count every budget from the figure: inputs add it, outputs take it off
set lines {}
set budgets 0
foreach line [split $body \n] {
    if {[regexp {^set_(input|output)_delay \{\*\}\$outside -(max|min) (-?[0-9.]+) (.*)$} $line -> direction side delay ports]} {
        set sign [dict get {input + output -} $direction]
        set arrival [dict get {max late min early} $side]
        set line "set_${direction}_delay -clock clk_core -$side \[expr {$delay $sign \$clk_core_$arrival}\] $ports"
        incr budgets
    }
    lappend lines $line
}
set body [join $lines \n]
if {$budgets == 0} {
    give_up "no port budget in $flow_sdc"
}

# Refuse anything that still reaches outside the file
foreach {pattern what} {
    {(^|[\s\[;\{])source\s} "a source command"
    {/opt/} "a path under /opt"
    {\$outside|at_mean_arrival|mean_clock_arrival} "the reference procedure"
    {::env|clock_tree_built} "a flow setting"
} {
    foreach line [split $body \n] {
        if {![string match #* [string trimleft $line]] && [regexp $pattern $line]} {
            give_up "$what is left in the stand-alone text: '$line'"
        }
    }
}
if {[string first /opt $body] >= 0} {
    give_up "the stand-alone text names /opt"
}

# Fingerprint the views that the figure is measured on
set fingerprints {}
set read_views [list $netlist $spef]
if {$level eq "rch_top"} {
    lappend read_views $views/rch_bank/rch_bank_$corner.lib $views/rch_conv/rch_conv_$corner.lib
}
foreach file $read_views {
    set relative [string range $file [expr {[string length $views] + 1}] end]
    lappend fingerprints "#   sha256 [lindex [exec sha256sum $file] 0] $relative"
}
set source_of_views [expr {$run eq "" ? "these views" : "these views of run $run"}]

# Write the file
set mode_name [dict get {func functional capture capture shift "scan shift"} $mode]
set head [list \
    "$title, $corner corner, stand-alone" \
    "" \
    "# Generated by scripts/standalone_sdc.tcl from $flow_sdc" \
    "# and the files that it sources, each written in place, on $source_of_views:" \
    {*}$fingerprints \
    "#" \
    "# Mean clock arrival of ${level}'s registers at the $corner corner: $figure ns" \
    "# over the clock pins of its $count registers and macros, which is" \
    [format "# %.4f ns early and %.4f ns late with the derates below. The port" \
        [expr {$derate(early) * $figure}] [expr {$derate(late) * $figure}]] \
    "# budgets count from it, as in the flow's $mode_name mode constraints."]
file mkdir [file dirname $output]
set stream [open $output.new w]
puts $stream [join $head \n]
puts $stream ""
puts $stream $body
close $stream
file rename -force $output.new $output
puts "wrote $output with $budgets port budgets"
puts [format "figure: %s %s %s %s %d %.4f %.4f %s %.3f %.3f" $level $mode $corner $figure $count \
    $mean_early $mean_late $reference $offset_early $offset_late]
