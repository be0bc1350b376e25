# Flat session of the top and its banks

# Read a setting from the environment
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set no_spef [expr {[setting FLAT_NO_SPEF 0] eq "1"}]
set results build/flow/results/ihp-sg13g2
set bank_netlist [setting FLAT_BANK_NETLIST $results/rch_bank/base/6_final.v]
set top_netlist [setting FLAT_TOP_NETLIST $results/rch_top/base/6_final.v]
set bank_spef [setting FLAT_BANK_SPEF $results/rch_bank/base/6_final.spef]
set top_spef [setting FLAT_TOP_SPEF $results/rch_top/base/6_final.spef]
set unannotated_max [setting FLAT_UNANNOTATED_MAX 20]
set report_dir [setting FLAT_REPORT_DIR build/flat-timing]
set report $report_dir/${session}_${mode}_$corner.rpt
set failures {}

# Print a line and keep it in the report
proc note {text} {
    puts $text
    set channel [open $::report a]
    puts $channel $text
    close $channel
}

proc fail {text} {
    lappend ::failures $text
    note "FAIL $text"
}

# Stop a session that can't run, after saying why
proc give_up {text} {
    note "FAIL cannot run: $text"
    exit 1
}

proc ns {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}

# Name an instance or pin as the netlist does, with no escapes
proc name_of {object} {
    return [string map {\\ ""} [get_full_name $object]]
}

file mkdir $report_dir
set channel [open $report w]
close $channel

if {$mode ni {func capture shift} || $corner ni {slow fast}} {
    give_up "FLAT_MODE must be func, capture or shift and FLAT_CORNER slow or fast, not '$mode' and '$corner'"
}
if {![file exists constraints/rch_top_$mode.sdc]} {
    give_up "constraints/rch_top_$mode.sdc not found: run from the repository root"
}

note "session: rch_top flat, mode $mode, corner $corner"
note "bank netlist: $bank_netlist"
note "top netlist: $top_netlist"
set inputs [list $bank_netlist $top_netlist]
if {$no_spef} {
    note "parasitics: NOT ANNOTATED (FLAT_NO_SPEF=1), wires have no delay, so no figure here can pass"
} else {
    note "bank parasitics: $bank_spef"
    note "top parasitics: $top_spef"
    lappend inputs $bank_spef $top_spef
}
foreach file $inputs {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}

# Write both levels' parasitics at the corner's capacitance, as sign-off reads them
if {!$no_spef} {
    source flow/corner_spef.tcl
    file mkdir $report_dir/parasitics
    foreach level {bank top} {
        set nominal [set ${level}_spef]
        set ${level}_spef $report_dir/parasitics/rch_${level}_$corner.spef
        if {[catch {write_corner_spef $nominal $corner [set ${level}_spef]} message]} {
            give_up $message
        }
        note "$level corner parasitics: [set ${level}_spef], capacitance times [dict get $::corner_cap_factor $corner]"
    }
}

# Fingerprint what the session reads
set fingerprinted [list "bank netlist" $bank_netlist "top netlist" $top_netlist]
if {!$no_spef} {
    lappend fingerprinted "bank parasitics" $bank_spef "top parasitics" $top_spef
}
foreach {role file} $fingerprinted {
    note "sha256: [lindex [exec sha256sum $file] 0] $role"
}

# Read the corner's timing views
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
if {$corner eq "slow"} {
    set stdcell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
} else {
    set stdcell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
}
set libraries [list \
    $platform_lib/sg13g2_stdcell_$stdcell_corner.lib \
    $sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib \
    $sram_lib/RM_IHPSG13_1P_256x16_c2_bm_bist_$sram_corner.lib \
    views/rch_conv_$corner.lib]
foreach library $libraries {
    if {![file readable $library]} {
        give_up "$library is missing"
    }
    note "library: $library"
    read_liberty $library
}

# Link the top with its four banks
read_verilog $bank_netlist
read_verilog $top_netlist
link_design rch_top

# Check that every leaf instance found its cell
set banks {}
set unlinked {}
foreach instance [get_cells -hierarchical *] {
    set cell [get_property $instance ref_name]
    if {$cell eq "rch_bank"} {
        if {[get_property $instance is_hierarchical]} {
            lappend banks [name_of $instance]
        } else {
            lappend unlinked "[name_of $instance] (rch_bank)"
        }
    } elseif {![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] in {"" NULL}} {
        lappend unlinked "[name_of $instance] ($cell)"
    }
}
set banks [lsort $banks]
if {[llength $unlinked]} {
    give_up "[llength $unlinked] instances have no cell, first [lrange $unlinked 0 9]"
}
if {$banks ne {u_bank0 u_bank1 u_bank2 u_bank3}} {
    give_up "expected u_bank0 to u_bank3 as rch_bank, found '$banks'"
}
set converter [get_cells -hierarchical -filter "ref_name == rch_conv" *]
if {[llength $converter] != 1 || [name_of $converter] ne "u_conv"} {
    give_up "expected one rch_conv instance u_conv"
}
note "linked: rch_top with [join $banks {, }] and u_conv"

# Annotate the top's parasitics and each bank's by instance
if {!$no_spef} {
    read_spef $top_spef
    set spef_banks [setting FLAT_SPEF_BANKS $banks]
    foreach bank $spef_banks {
        read_spef -path $bank $bank_spef
        note "parasitics: $bank from $bank_spef"
    }
    set annotation $report_dir/${session}_${mode}_${corner}_annotation.txt
    report_parasitic_annotation -report_unannotated > $annotation
    set text [read [set channel [open $annotation]]]
    close $channel
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text -> listed names partial]} {
        give_up "no driver counts in the output of report_parasitic_annotation ($annotation)"
    }

    # Leave out drivers whose output is left open, since they have no wire to annotate.
    # A few partially annotated drivers are expected: 6_final.v leaves out the antenna
    # diodes that its SPEF keeps, which cuts the RC tree where a diode sits mid-wire.
    set unannotated 0
    set open 0
    foreach name [split [string trim $names] \n] {
        set pin [get_pins -quiet [string trim $name]]
        if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
            incr open
        } else {
            incr unannotated
        }
    }
    if {$unannotated + $open != $listed} {
        give_up "report_parasitic_annotation counts $listed unannotated drivers but lists [expr {$unannotated + $open}]"
    }
    note "annotation: $unannotated unannotated drivers, $partial partially annotated, limit $unannotated_max in all, $open open outputs left out (list in $annotation)"
    if {$unannotated + $partial > $unannotated_max} {
        give_up "[expr {$unannotated + $partial}] drivers lack parasitics, more than $unannotated_max"
    }
}

# Sort the clock pins into the top's own registers and those of the banks and macros
set top_pins {}
set held {}
foreach pin [all_registers -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[lindex [split [name_of $pin] /] 0] in $banks || [string match RM_IHPSG13_* $cell] || $cell eq "rch_conv"} {
        lappend held $pin
    } else {
        lappend top_pins $pin
    }
}

# Hold the clock off the banks and macros while the SDC picks its port reference. Sign-off
# times the top with the banks and macros as cells, so its port budgets count from the mean
# over the top's own registers. FLAT_PORT_REFERENCE=chip holds nothing and =banks holds the
# top's registers instead, as wrong inputs that must fail.
set reference_scope [setting FLAT_PORT_REFERENCE top]
if {$reference_scope ni {top chip banks}} {
    give_up "FLAT_PORT_REFERENCE must be top, chip or banks, not '$reference_scope'"
}
set scope_held [dict get [list top $held chip {} banks $top_pins] $reference_scope]
if {[llength $scope_held]} {
    set_case_analysis 0 $scope_held
}

# Constrain the mode on the built clock tree
set ::clock_tree_built 1
read_sdc constraints/rch_top_$mode.sdc
set clock [get_clocks clk_core]
if {![get_property $clock is_propagated]} {
    give_up "clk_core is not propagated after constraints/rch_top_$mode.sdc"
}
note [format "clock: clk_core, period %.3f ns, propagated through the tree" [get_property $clock period]]

# Measure the top's mean and the chip's, then release the held pins
if {$reference_scope ne "top"} {
    if {[llength $scope_held]} {
        unset_case_analysis $scope_held
    }
    set_case_analysis 0 $held
}
set top_mean [mean_clock_arrival clk_core]
unset_case_analysis $held
set chip_mean [mean_clock_arrival clk_core]

# Check that the port budgets count from a top register near the top's mean
set reference_window [setting FLAT_REFERENCE_WINDOW 0.3]
if {![info exists ::outside] || [llength $::outside] != 4 || [lindex $::outside 2] ne "-reference_pin"} {
    give_up "constraints/rch_top_$mode.sdc gave no reference pin for the port budgets"
}
set reference_pin [lindex $::outside 3]
set reference [name_of $reference_pin]
set reference_time [expr {([get_property $reference_pin arrival_min_rise] + [get_property $reference_pin arrival_max_rise]) / 2.0}]
note [format "port reference: %s at %.3f ns, the top's mean %.3f ns over its own registers, the chip's %.3f ns" \
    $reference $reference_time $top_mean $chip_mean]
set reference_cell [get_property [$reference_pin instance] ref_name]
if {[lindex [split $reference /] 0] in $banks || [string match RM_IHPSG13_* $reference_cell] || $reference_cell eq "rch_conv"} {
    fail "port reference: $reference lies in a bank or a macro, not among the top's registers"
}
if {abs($reference_time - $top_mean) > $reference_window} {
    fail [format "port reference: %s is %.3f ns from the top's mean, more than %.1f ns" \
        $reference [expr {$reference_time - $top_mean}] $reference_window]
}
