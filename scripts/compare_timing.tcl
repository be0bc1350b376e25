# Hierarchical and flat timing of the same paths

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set view [setting COMPARE_VIEW hier]
set side [setting COMPARE_SIDE max]
set count [setting COMPARE_COUNT 20]
set report_dir [setting FLAT_REPORT_DIR build/compare-timing]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set paths_file $report_dir/paths_${mode}_${corner}_$side.tsv
if {$view ni {hier flat} || $side ni {max min}} {
    puts "FAIL cannot run: COMPARE_VIEW must be hier or flat and COMPARE_SIDE max or min, not '$view' and '$side'"
    exit 1
}

# Load the top with the banks as cells, or the whole chip flat
if {$view eq "flat"} {
    set session compare_flat_$side
    source scripts/flat_session.tcl
} else {
    set session compare_hier_$side
    set report $report_dir/${session}_${mode}_$corner.rpt
    file mkdir $report_dir
    close [open $report w]
    proc note {text} {
        puts $text
        set channel [open $::report a]
        puts $channel $text
        close $channel
    }
    proc give_up {text} {
        note "FAIL cannot run: $text"
        exit 1
    }
    proc name_of {object} {
        return [string map {\\ ""} [get_full_name $object]]
    }
    set results build/flow/results/ihp-sg13g2
    set top_netlist [setting FLAT_TOP_NETLIST $results/rch_top/eco/6_final.v]
    set top_spef [setting FLAT_TOP_SPEF $results/rch_top/eco/6_final.spef]
    set bank_view [setting COMPARE_BANK_VIEW [file dirname [setting FLAT_BANK_NETLIST $results/rch_bank/eco/6_final.v]]/rch_bank_$corner.lib]
    note "session: rch_top with the banks as cells, mode $mode, corner $corner"
    note "top netlist: $top_netlist"
    note "top parasitics: $top_spef"
    note "bank view: $bank_view"
    set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
    set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    set stdcell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
    set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
    foreach library [list $platform_lib/sg13g2_stdcell_$stdcell_corner.lib \
        $sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib \
        $sram_lib/RM_IHPSG13_1P_256x16_c2_bm_bist_$sram_corner.lib \
        views/rch_conv_$corner.lib $bank_view $top_netlist $top_spef] {
        if {![file readable $library]} {
            give_up "$library is missing"
        }
    }
    foreach library [list $platform_lib/sg13g2_stdcell_$stdcell_corner.lib \
        $sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib \
        $sram_lib/RM_IHPSG13_1P_256x16_c2_bm_bist_$sram_corner.lib \
        views/rch_conv_$corner.lib $bank_view] {
        read_liberty $library
    }
    read_verilog $top_netlist
    link_design rch_top

    # Read the top's parasitics at the corner's capacitance
    source flow/corner_spef.tcl
    file mkdir $report_dir/parasitics
    set corner_spef $report_dir/parasitics/rch_top_$corner.spef
    write_corner_spef $top_spef $corner $corner_spef
    read_spef $corner_spef
    note "top corner parasitics: $corner_spef, capacitance times [dict get $::corner_cap_factor $corner]"
    set ::clock_tree_built 1
    read_sdc constraints/rch_top_$mode.sdc
}

# Pick the worst endpoints in the hierarchical view, and time the same paths flat
set json $report_dir/${session}_${mode}_$corner.json
close [open $json w]
if {$view eq "hier"} {
    set paths [find_timing_paths -path_delay $side -group_path_count [expr {$count * 10}] -endpoint_path_count 1 -sort_by_slack]
    set listed [open $paths_file w]
    set taken 0
    foreach path $paths {
        if {$taken >= $count} {
            break
        }
        set start [name_of [get_property $path startpoint]]
        set end [name_of [get_property $path endpoint]]
        puts $listed "$start\t$end\t[format %.4f [get_property $path slack]]\tworst"
        incr taken
    }

    # Add the worst path at each converter pin
    set converter 0
    foreach {direction pattern} {through u_conv/adc_data* to u_conv/dac_data*} {
        foreach pin [lsort -dictionary [lmap pin [get_pins $pattern] {name_of $pin}]] {
            set found [find_timing_paths -path_delay $side -$direction [get_pins $pin]]
            if {![llength $found]} {
                give_up "no $side path $direction $pin"
            }
            set path [lindex $found 0]
            puts $listed "[name_of [get_property $path startpoint]]\t[name_of [get_property $path endpoint]]\t[format %.4f [get_property $path slack]]\tconverter"
            incr converter
        }
    }
    close $listed
    note "paths: $taken worst $side endpoints and $converter converter pins listed in $paths_file"
} elseif {![file readable $paths_file]} {
    give_up "$paths_file is missing: run the hierarchical session first"
}

# Find a port or pin by its reported name, escaping the brackets of a register's name
proc find_object {name} {
    set object [get_ports -quiet $name]
    if {![llength $object]} {
        set object [get_pins -quiet $name]
    }
    if {![llength $object]} {
        set object [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {![llength $object]} {
        give_up "no port or pin $name"
    }
    return $object
}

# Report each path as JSON, one search a path. Flat, a path that ends at a
# bank pin goes on to the register inside, and one that starts at a bank
# pin comes from inside.
set stream [open $paths_file]
set lines [split [string trim [read $stream]] \n]
close $stream
foreach line $lines {
    lassign [split $line \t] start end slack set
    set start_object [find_object $start]
    set end_object [find_object $end]
    if {[get_ports -quiet $start] ne ""} {
        set search [list -from $start_object]
    } elseif {[regexp {^u_bank\d/} $start]} {
        set search [list -through $start_object]
    } else {
        set search [list -from [get_cells -of_objects $start_object] -through $start_object]
    }
    lappend search [expr {$view eq "flat" && [regexp {^u_bank\d/} $end] ? "-through" : "-to"}] $end_object
    set found [find_timing_paths -path_delay $side {*}$search]
    if {![llength $found]} {
        note "path: $start -> $end, no timed path"
        continue
    }
    note [format "path: %s -> %s, slack %.4f ns" $start $end [get_property [lindex $found 0] slack]]
    set channel [open $json a]
    puts $channel "== $start\t$end\t$set"
    close $channel
    report_checks -path_delay $side {*}$search -format json >> $json
}
note "PASS compare $view $side $mode $corner, paths in $json"
