# Placed design summary

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Report area, cells and slack at each corner
report_design_area
set block [ord::get_db_block]
set counts [dict create cells 0 buffers 0 flops 0 scan_flops 0 macros 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    if {[$master isFiller] || [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
        continue
    }
    dict incr counts cells
    if {[string match sg13g2_buf_* $name]} {
        dict incr counts buffers
    }
    if {[string match sg13g2_*df* $name]} {
        dict incr counts flops
        if {[string match sg13g2_sdf* $name]} {
            dict incr counts scan_flops
        }
    }
}
puts "cell counts: $counts"
foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts [format "corner %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $name \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 > $::env(REPORTS_DIR)/placed_setup_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/placed_electrical.rpt
