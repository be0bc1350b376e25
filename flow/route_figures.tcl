# Bank bus detours and neck crossings at global route

# Run after global_route in the same session, since the route lengths come
# from the router's own state. Writes route_figures.txt into RCH_FIGURES_DIR.
set figures_block [ord::get_db_block]
set figures_dir [expr {[info exists ::env(RCH_FIGURES_DIR)] ? $::env(RCH_FIGURES_DIR) : $::env(REPORTS_DIR)}]
file mkdir $figures_dir
set figures_file [file join $figures_dir route_figures.txt]

# Collect the signal nets that touch a bank pin, with their pins' extent
set bank_nets {}
foreach net [$figures_block getNets] {
    if {[$net getSigType] ni {SIGNAL}} {
        continue
    }
    set on_bank 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "rch_bank"} {
            set on_bank 1
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {$on_bank && [llength $xs] > 1} {
        set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        dict set bank_nets [$net getName] [ord::dbu_to_microns $hpwl]
    }
}

# Read the routed lengths of those nets from the router. A net whose name
# holds escaped brackets is found only without the escapes.
set lengths [dict create]
foreach attempt {raw plain} {
    set names {}
    set originals [dict create]
    dict for {name hpwl} $bank_nets {
        if {[dict exists $lengths $name]} {
            continue
        }
        set query [expr {$attempt eq "raw" ? $name : [string map {\\ {}} $name]}]
        lappend names $query
        dict set originals [string map {\\ {}} $name] $name
    }
    if {![llength $names]} {
        break
    }
    set length_file [file join $figures_dir route_lengths_$attempt.csv]
    report_wire_length -net $names -global_route -file $length_file
    set stream [open $length_file]
    foreach line [split [read $stream] "\n"] {
        if {![regexp {^grt: (\S+) ([0-9.]+) } $line -> name length]} {
            continue
        }
        set key [string map {\\ {}} $name]
        if {[dict exists $originals $key]} {
            dict set lengths [dict get $originals $key] $length
        }
    }
    close $stream
}
set rows {}
dict for {name length} $lengths {
    set hpwl [dict get $bank_nets $name]
    set ratio [expr {$hpwl > 0 ? $length / $hpwl : 1.0}]
    lappend rows [list $name $hpwl $length $ratio]
}

# Take a net that the router left to the detailed router inside a few
# gcells at its pins' extent, and fail on any other net without a route
set routed [lmap row $rows {lindex $row 0}]
set local 0
dict for {name hpwl} $bank_nets {
    if {$name in $routed} {
        continue
    }
    if {$hpwl > 50.0} {
        error "route_figures: bank net $name has no global route over [format %.1f $hpwl] um"
    }
    lappend rows [list $name $hpwl $hpwl 1.0]
    incr local
}
set rows [lsort -real -decreasing -index 3 $rows]
# Count the detours, also among nets of 50 um and more, since the router's
# 7.2 um gcells alone can double a short net's length
set over 0
set long 0
set long_over 0
foreach row $rows {
    set is_over [expr {[lindex $row 3] > 1.3}]
    incr over $is_over
    if {[lindex $row 1] >= 50.0} {
        incr long
        incr long_over $is_over
    }
}

# Count the nets with pins on both sides of the converter, and the tracks
# that the neck over it offers on Metal3 and Metal5
set converter [$figures_block findInst u_conv]
set conv_box [$converter getBBox]
set band_top [[$figures_block getDieArea] yMax]
foreach inst [$figures_block getInsts] {
    if {[[$inst getMaster] getName] eq "rch_bank"} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
    }
}
set band [ord::dbu_to_microns $band_top]
set crossing 0
foreach net [$figures_block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set west 0
    set east 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $converter} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found && $x < [$conv_box xMin]} { set west 1 }
        if {$found && $x > [$conv_box xMax]} { set east 1 }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found && $x < [$conv_box xMin]} { set west 1 }
        if {$found && $x > [$conv_box xMax]} { set east 1 }
    }
    if {$west && $east} {
        incr crossing
    }
}
set neck [expr {$band - [ord::dbu_to_microns [$conv_box yMax]]}]
set tracks [expr {2 * int($neck / 0.42)}]

# Write the figures
set stream [open $figures_file w]
puts $stream [format "bank nets: %d (%d local), routed within 1.3 times their pins' Manhattan distance: %d, over: %d" \
    [llength $rows] $local [expr {[llength $rows] - $over}] $over]
puts $stream [format "bank nets of 50 um and more: %d, over 1.3 times: %d" $long $long_over]
puts $stream "worst ten, routed length against the pins' half perimeter:"
foreach row [lrange $rows 0 9] {
    lassign $row name hpwl length ratio
    puts $stream [format "  %-40s %9.1f um %9.1f um  %5.2f" $name $hpwl $length $ratio]
}
puts $stream [format "neck over the converter: %.1f um, %d Metal3 and Metal5 tracks" $neck $tracks]
puts $stream [format "nets with pins west and east of the converter: %d, %.0f%% of the neck's tracks" \
    $crossing [expr {$tracks > 0 ? 100.0 * $crossing / $tracks : 0.0}]]
close $stream
puts [exec cat $figures_file]
