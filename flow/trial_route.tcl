# Trial global route of a placed database

read_db $::env(TRIAL_ODB)
source flow/fastroute.tcl
if {[[ord::get_db_block] findInst u_conv] ne "NULL"} {
    source flow/rch_top/fastroute.tcl
}
set_thread_count $::env(NUM_CORES)

# Route with overflow allowed, so that the report shows where it lies
global_route -allow_congestion -congestion_report_file $::env(TRIAL_OUT)/congestion.rpt -verbose
write_db $::env(TRIAL_OUT)/trial_route.odb

# Report the bank buses' detours and the nets across the converter's neck
if {[[ord::get_db_block] findInst u_conv] ne "NULL"} {
    set ::env(RCH_FIGURES_DIR) $::env(TRIAL_OUT)
    source flow/route_figures.tcl
}
