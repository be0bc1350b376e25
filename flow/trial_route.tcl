# Trial global route of a placed database

read_db $::env(TRIAL_ODB)
source flow/fastroute.tcl
set_thread_count $::env(NUM_CORES)

# Route with overflow allowed, so that the report shows where it lies
global_route -allow_congestion -congestion_report_file $::env(TRIAL_OUT)/congestion.rpt -verbose
write_db $::env(TRIAL_OUT)/trial_route.odb
