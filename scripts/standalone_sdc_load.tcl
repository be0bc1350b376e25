# Block views of one level at one corner

# Read a setting from the environment
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# Stop a session that can't run, after saying why
proc give_up {text} {
    puts "FAIL cannot run: $text"
    exit 1
}

set views [file normalize [setting SDC_VIEWS build/handoff]]
set level [setting SDC_LEVEL rch_top]
set mode [setting SDC_MODE func]
set corner [setting SDC_CORNER slow]
if {$level ni {rch_top rch_bank} || $mode ni {func capture shift} || $corner ni {slow typ fast}} {
    give_up "SDC_LEVEL, SDC_MODE and SDC_CORNER must be rch_top or rch_bank, func, capture or shift, and slow, typ or fast, not '$level', '$mode' and '$corner'"
}

# Name the corner's timing views
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set stdcell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set libraries [list \
    $platform_lib/sg13g2_stdcell_$stdcell_corner.lib \
    $sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib \
    $sram_lib/RM_IHPSG13_1P_256x16_c2_bm_bist_$sram_corner.lib]
if {$level eq "rch_top"} {
    lappend libraries $views/rch_conv/rch_conv_$corner.lib $views/rch_bank/rch_bank_$corner.lib
}
set netlist $views/$level/$level.v
set spef $views/$level/${level}_$corner.spef
foreach file [concat $libraries [list $netlist $spef]] {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}

# Read the views
puts "session: $level, mode $mode, corner $corner"
foreach library $libraries {
    puts "library: $library"
    read_liberty $library
}
puts "netlist: $netlist"
read_verilog $netlist
link_design $level
puts "parasitics: $spef"
read_spef $spef

# Count the drivers left without parasitics. Outputs left open have no wire
# to annotate, so they are counted apart.
set unannotated_max [setting SDC_UNANNOTATED_MAX 20]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text -> listed names partial]} {
    give_up "no driver counts in the output of report_parasitic_annotation"
}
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
puts "annotation: $unannotated unannotated drivers, $partial partially annotated, $open open outputs left out"
if {$unannotated + $partial > $unannotated_max} {
    give_up "[expr {$unannotated + $partial}] drivers lack parasitics, more than $unannotated_max"
}
