# Bank port drivers and loads

set bank_inputs [get_ports {rst_n bcast_* rep_* ctl_* res_sel* scan_en test_mode scan_in*}]
set bank_outputs [get_ports {res_busy res_data* scan_out*}]

# Drive every input as the top's repeaters do, and load every output with
# the wire to the top's capture registers under the bank's pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $bank_inputs
set_load 0.05 $bank_outputs

# Drive the clock port too, except when a timing view is written
if {![info exists ::env(RCH_TIMING_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_core]
}

# Bring in the mean-arrival reference
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
