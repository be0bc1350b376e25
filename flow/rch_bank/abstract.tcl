# Bank abstract and timing view

# Read one corner only, since with several loaded every view takes the slow
# corner's clock-to-output and hides hold misses at the top
set corner $::env(ABSTRACT_CORNER)
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "3_place"}]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    puts "reading $lib for the $corner corner alone"
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the block without the clock port's driver, on extracted parasitics
# once it is routed and on placement estimates before
if {$stage eq "6_final"} {
    set ::clock_tree_built 1
    read_sdc $::env(RCH_SDC)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)

    # Read the extracted wiring back at the corner's capacitance, since
    # extraction alone leaves the timer's nets unannotated. Views written on
    # nominal wires at every corner gave the top a fast-corner clock-to-output
    # up to 0.056 ns later, and slow-corner setup times up to 0.18 ns shorter,
    # than the bank has at sign-off.
    source flow/corner_spef.tcl
    set spef_file $::env(OBJECTS_DIR)/rch_bank_abstract.spef
    write_spef $spef_file
    write_corner_spef $spef_file $corner $::env(OBJECTS_DIR)/rch_bank_abstract_$corner.spef
    read_spef $::env(OBJECTS_DIR)/rch_bank_abstract_$corner.spef
} else {
    read_sdc $::env(RCH_SDC)
    estimate_parasitics -placement
}

# Write the timing view first, since the timing queries below change what
# write_timing_model gives (res_busy's clock-to-output came out 0.25 ns
# later at the slow corner), and keep it aside until the checks pass
puts "writing rch_bank_$corner.lib from $stage"
set lib_file $::env(RESULTS_DIR)/rch_bank_$corner.lib
set partial_lib $lib_file.partial
write_timing_model -library_name rch_bank_$corner $partial_lib

# Find the registers at the signal ports. The view's arcs at a port are
# timed to the clock pin of the register there, so they carry that
# register's own latency, which can differ from the bank's mean once a gate
# sits at the root of the bank's tree with the port registers outside it.
set port_registers {in {} out {}}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
}
foreach port [get_ports {bcast_* rep_* ctl_* res_*}] {
    set pin [sta::get_port_pin $port]
    if {[get_property $port direction] eq "input"} {
        set direction in
        set ends [sta::find_fanout_pins $pin 1 1 0 0 0 0]
    } else {
        set direction out
        set ends [sta::find_fanin_pins $pin 1 1 0 0 0 0]
    }
    foreach end $ends {
        set instance [get_full_name [$end instance]]
        if {[dict exists $clock_pins $instance]} {
            dict set port_registers $direction $instance [get_full_name $port]
        }
    }
}

# Measure their latency against the bank's mean, midway between the early
# and late arrival as the mean is
set bank_mean [mean_clock_arrival clk_core]
set side_file $::env(RESULTS_DIR)/rch_bank_${corner}_port_registers.tsv
set stream [open $side_file w]
puts $stream "# Port registers' clock latency, written by flow/rch_bank/abstract.tcl from $stage at the $corner corner"
puts $stream "# The bank's mean clock latency over all its registers is [format %.4f $bank_mean] ns"
puts $stream "direction\tport\tregister\tlatency_ns"
set summary {}
foreach direction {in out} {
    set latencies {}
    dict for {instance port} [dict get $port_registers $direction] {
        set clock_pin [dict get $clock_pins $instance]
        set latency [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2.0}]
        lappend latencies $latency
        puts $stream [format "%s\t%s\t%s\t%.4f" $direction $port $instance $latency]
    }
    if {![llength $latencies]} {
        error "no register at the bank's [expr {$direction eq "in" ? "input" : "output"}] ports"
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    dict set port_offset $direction [expr {$mean - $bank_mean}]
    lappend summary [format "%s %d registers, %.3f to %.3f ns, mean %.3f ns (%+.3f ns from the bank's mean)" \
        [expr {$direction eq "in" ? "inputs" : "outputs"}] [llength $latencies] \
        [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $mean [dict get $port_offset $direction]]
}
close $stream
set summary "port registers' clock latency at the $corner corner: [join $summary {; }]; bank mean [format %.3f $bank_mean] ns"
puts $summary
if {[string match 3_* $stage]} {
    puts "port budgets not checked: $stage has no clock tree"
}

# Check the port budgets against the port registers' latency. The budgets
# count from the bank's mean arrival, as sign-off times them, and are derived
# from the port registers' own edge (floorplan description, bank port
# budgets): an input's 3.0 ns and -0.7 ns move with the input registers'
# offset from the mean, an output's 4.3 ns and -0.7 ns against the output
# registers' offset. The slow corner decides, as for the boundary skew. A
# placed bank has no clock tree, so its views are written unchecked.
if {$corner eq "slow" && ![string match 3_* $stage]} {

    # Read the budgets of a sample port of each direction
    set budgets {}
    set sdc_files [list $::env(RCH_SDC)]
    while {[llength $sdc_files]} {
        set sdc_files [lassign $sdc_files sdc_file]
        set stream [open $sdc_file]
        foreach line [split [read $stream] \n] {
            if {[regexp {^source (constraints/\S+)$} $line -> included]} {
                lappend sdc_files $included
            } elseif {[regexp {^set_(input|output)_delay \{\*\}\$outside -(max|min) (-?[0-9.]+) \[get_ports \{?([^]\}]*)\}?\]} $line -> kind side value patterns]} {
                set direction [expr {$kind eq "input" ? "in" : "out"}]
                set sample [dict get {in bcast_first out res_data[0]} $direction]
                foreach pattern $patterns {
                    if {[string match $pattern $sample]} {
                        dict set budgets $direction $side $value
                    }
                }
            }
        }
        close $stream
    }

    # Take the port registers 0.3 ns later than measured with
    # ABSTRACT_WRONG=1, which must fail
    if {[info exists ::env(ABSTRACT_WRONG)] && $::env(ABSTRACT_WRONG) eq "1"} {
        puts "ABSTRACT_WRONG=1: the port registers are taken 0.3 ns later than measured"
        dict for {direction offset} $port_offset {
            dict set port_offset $direction [expr {$offset + 0.3}]
        }
    }

    # Derive them from the port registers' own edge and compare
    set derived [dict create \
        in [dict create max [expr {3.0 + [dict get $port_offset in]}] min [expr {-0.7 + [dict get $port_offset in]}]] \
        out [dict create max [expr {4.3 - [dict get $port_offset out]}] min [expr {-0.7 - [dict get $port_offset out]}]]]
    set mismatched {}
    foreach direction {in out} {
        foreach side {min max} {
            if {![dict exists $budgets $direction $side]} {
                error "no $side [expr {$direction eq "in" ? "input" : "output"}] budget for the port registers in $::env(RCH_SDC)"
            }
            set given [dict get $budgets $direction $side]
            set wanted [dict get $derived $direction $side]
            set line [format "port budget %-3s %s: %5.2f ns in the constraints, %5.2f ns from the port registers' latency" \
                $direction $side $given $wanted]
            puts $line
            if {abs($given - $wanted) > 0.05} {
                lappend mismatched $line
            }
        }
    }
    if {[llength $mismatched]} {
        file delete $partial_lib
        error "the bank's port budgets do not follow its port registers' latency, derive them again: [join $mismatched {; }]"
    }
}

# Put the port registers' latency in the view's header, and write the
# abstract once
set stream [open $partial_lib]
set text [read $stream]
close $stream
if {![regsub {\n  comment +: "";\n} $text "\n  comment                        : \"[string map {\" '} $summary]\";\n" text]} {
    error "no empty comment in $lib_file"
}
set stream [open $lib_file w]
puts -nonewline $stream $text
close $stream
file delete $partial_lib
if {$corner ne "slow"} {
    exit
}
puts "writing rch_bank.lef from $stage"
set lef_file $::env(RESULTS_DIR)/rch_bank.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# Open Metal5 to the top's routing except over the bank's own straps and
# via pads, its only Metal5 shapes, since its signals stop at Metal4
set block [ord::get_db_block]
set clearance [ord::microns_to_dbu 0.5]
set strap_rects {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set x 0
            set y 0
            set boxes [list $wire]
            if {[$wire isVia]} {
                lassign [$wire getViaXY] x y
                set via [$wire getBlockVia]
                set boxes [expr {$via ne "NULL" ? [$via getBoxes] : [[$wire getTechVia] getBoxes]}]
            }
            foreach box $boxes {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal5"} {
                    continue
                }
                lappend strap_rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                    [ord::dbu_to_microns [expr {$x + [$box xMin] - $clearance}]] [ord::dbu_to_microns [expr {$y + [$box yMin] - $clearance}]] \
                    [ord::dbu_to_microns [expr {$x + [$box xMax] + $clearance}]] [ord::dbu_to_microns [expr {$y + [$box yMax] + $clearance}]]]
            }
        }
    }
}
set stream [open $lef_file]
set lef [read $stream]
close $stream
if {![regsub {(\n    LAYER Metal5 ;\n)(     RECT [^\n]*\n)+} $lef "\\1[join $strap_rects \n]\n" lef]} {
    error "no Metal5 obstruction in $lef_file"
}

# Obstruct the whole outline on Metal1 to Metal4 and TopMetal1, so that no
# top wire enters the bank's margins
set die [$block getDieArea]
set outline [format "     RECT  0 0 %.3f %.3f ;" [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
foreach layer {Metal1 Metal2 Metal3 Metal4 TopMetal1} {
    if {![regsub "(\n    LAYER $layer ;\n)(     RECT \[^\n\]*\n)+" $lef "\\1$outline\n" lef]} {
        error "no $layer obstruction in $lef_file"
    }
}
set stream [open $lef_file w]
puts -nonewline $stream $lef
close $stream
puts "Metal5 obstruction reduced to [llength $strap_rects] strap and via shapes, the rest over the whole outline"
