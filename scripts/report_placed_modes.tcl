# Placed slack of one mode at the slow corner
# Usage: LEVEL=rch_bank MODE=func ODB=... LIBS="..." openroad -no_init -exit scripts/report_placed_modes.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Time the mode on its own constraints
read_sdc constraints/${level}_${mode}.sdc
estimate_parasitics -placement
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "placed %s %s slow: setup WNS %.3f ns, TNS %.3f ns" $level $mode $wns $tns]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -digits 3
