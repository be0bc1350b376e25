# Bank copy with early port registers

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc give_up {text} {
    puts "clock-bad-copy: FAIL $text"
    exit 1
}

# Name an instance, pin or net as the netlist does, with no escapes
proc name_of {object} {
    return [string map {\\ ""} [get_full_name $object]]
}

proc middle {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# Write a name as Verilog does, escaped where it is not a plain identifier
proc verilog_name {name} {
    return [expr {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] ? $name : "\\$name "}]
}

set netlist [setting CLOCK_BAD_NETLIST ""]
set spef [setting CLOCK_BAD_SPEF ""]
set folder [setting CLOCK_BAD_DIR build/clock-bad]
set shift [setting CLOCK_BAD_SHIFT 0.65]
set port_patterns {bcast_* rep_* ctl_* res_*}
foreach file [list $netlist $spef] {
    if {![file readable $file]} {
        give_up "'$file' is missing (set CLOCK_BAD_NETLIST and CLOCK_BAD_SPEF)"
    }
}
file mkdir $folder
puts "clock-bad-copy: bank netlist $netlist, parasitics $spef"

# Read the bank at the slow corner
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach library [list $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                     $sram_lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib] {
    read_liberty $library
}
read_verilog $netlist
link_design rch_bank
read_spef $spef

# Propagate the clock from the bank's pin in func mode
create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]
set_case_analysis 0 [get_ports {test_mode scan_en}]
sta::worst_slack_cmd max

# Find the registers at the signal ports
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [name_of [$pin instance]] $pin
}
set registers {}
foreach port [get_ports $port_patterns] {
    set pin [sta::get_port_pin $port]
    set input [expr {[get_property $port direction] eq "input"}]
    set found [expr {$input ? [sta::find_fanout_pins $pin 1 1 0 0 0 0] : [sta::find_fanin_pins $pin 1 1 0 0 0 0]}]
    foreach end $found {
        set instance [name_of [$end instance]]
        if {[dict exists $clock_pins $instance]} {
            dict set registers $instance {}
        }
    }
}
if {![dict size $registers]} {
    give_up "no register at the ports '$port_patterns'"
}
puts "clock-bad-copy: [dict size $registers] registers at the ports '$port_patterns'"

# Walk up the tree from each register to the nearest net that arrives
# at least the shift earlier. Only buffers are passed, so that the clock
# keeps its sense.
set moves {}
foreach instance [dict keys $registers] {
    set clock_pin [dict get $clock_pins $instance]
    set arrival [middle $clock_pin]
    set net [get_nets -of_objects $clock_pin]
    set target ""
    while {$target eq ""} {
        set driver ""
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "output"} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            break
        }
        set cell [get_property [$driver instance] ref_name]
        if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_dlygate* $cell]} {
            break
        }
        set net [get_nets -of_objects [get_pins [name_of [$driver instance]]/A]]
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "output" && $arrival - [middle $pin] >= $shift} {
                set target [list [name_of $net] [name_of $pin] [middle $pin]]
            }
        }
    }
    if {$target eq ""} {
        give_up "$instance: no net of the tree arrives $shift ns before its clock pin ([format %.3f $arrival] ns)"
    }
    lassign $target new_net driver_pin new_arrival
    dict set moves $instance [list [get_property [$clock_pin instance] ref_name] [name_of [get_nets -of_objects $clock_pin]] \
        $new_net $driver_pin $arrival $new_arrival]
}

# List the moves
set channel [open $folder/moved.tsv w]
puts $channel "register\tcell\tclock_net\tnew_net\tarrival_ns\tnew_net_arrival_ns"
set targets {}
dict for {instance move} $moves {
    lassign $move cell old_net new_net driver_pin arrival new_arrival
    puts $channel [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $instance $cell $old_net $new_net $arrival $new_arrival]
    dict incr targets $new_net
}
close $channel
dict for {net count} $targets {
    puts "clock-bad-copy: $count registers to $net"
}

# Move each clock pin in a copy of the netlist
set stream [open $netlist]
set lines [split [read $stream] \n]
close $stream
set edited {}
set moved 0
set current ""
foreach line $lines {
    if {[regexp {^\s*sg13g2_\w+\s+(\\\S+|\S+)\s*\(} $line -> name]} {
        set current [string map {\\ ""} $name]
    }
    if {[dict exists $moves $current]} {
        lassign [dict get $moves $current] cell old_net new_net
        set from ".CLK([verilog_name $old_net])"
        if {[string first $from $line] >= 0} {
            set line [string map [list $from ".CLK([verilog_name $new_net])"] $line]
            incr moved
        }
    }
    lappend edited $line
}
if {$moved != [dict size $moves]} {
    give_up "moved $moved clock pins in the netlist, not [dict size $moves]"
}
set stream [open $folder/rch_bank_bad.v w]
puts -nonewline $stream [join $edited \n]
close $stream
puts "clock-bad-copy: wrote $folder/rch_bank_bad.v"

# Move the same pins in a copy of the parasitics. Each pin's node on its old
# net becomes an inner node there, so that the old wire stays whole, and the
# pin joins its new net's driver through 50 ohm.
set stream [open $spef]
set lines [split [read $stream] \n]
close $stream
set index {}
foreach line $lines {
    if {[regexp {^\*(\d+) (\S+)$} $line -> number name]} {
        dict set index [string map {\\ ""} $name] $number
    } elseif {[string match "\*PORTS*" $line] || [string match "\*D_NET*" $line]} {
        break
    }
}
set pins {}
set joins {}
set node 900000
dict for {instance move} $moves {
    lassign $move cell old_net new_net
    foreach name [list $instance $old_net $new_net] {
        if {![dict exists $index $name]} {
            give_up "$name is not in the name map of $spef"
        }
    }
    dict set pins "*[dict get $index $instance]:CLK" "*[dict get $index $old_net]:[incr node]"
    dict lappend joins "*[dict get $index $new_net]" [list "*[dict get $index $instance]:CLK" $cell]
}
set edited {}
set net ""
set driver ""
set section ""
set added 0
foreach line $lines {
    if {[regexp {^\*D_NET (\S+) } $line -> net]} {
        set driver ""
    }
    if {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
        lappend edited $line
        if {[dict exists $joins $net]} {
            foreach join [dict get $joins $net] {
                lassign $join pin cell
                switch $section {
                    CONN {lappend edited "*I $pin I *D $cell"}
                    CAP {lappend edited "[incr node] $pin 0"}
                    RES {lappend edited "[incr node] $driver $pin 50"; incr added}
                }
            }
        }
        continue
    }
    if {$section eq "CONN" && [regexp {^\*I (\S+) O } $line -> pin]} {
        set driver $pin
    }
    if {[string first :CLK $line] >= 0} {
        set words [split $line " "]
        if {$section eq "CONN" && [dict exists $pins [lindex $words 1]]} {
            continue
        }
        set line [join [lmap word $words {if {[dict exists $pins $word]} {dict get $pins $word} else {set word}}] " "]
    }
    lappend edited $line
}
if {$added != [dict size $moves]} {
    give_up "joined $added clock pins in the parasitics, not [dict size $moves]"
}
set stream [open $folder/rch_bank_bad.spef w]
puts -nonewline $stream [join $edited \n]
close $stream
puts "clock-bad-copy: wrote $folder/rch_bank_bad.spef"
puts "clock-bad-copy: moved [dict size $moves] clock pins at least $shift ns up the tree, list in $folder/moved.tsv"
