# Top level port drivers and loads

set digital_inputs [get_ports {rst_n pkt_in_valid pkt_in_data* pkt_out_ready scan_en test_mode scan_in*}]
set digital_outputs [get_ports {pkt_in_ready pkt_out_valid pkt_out_data* tlm_phase* tlm_epoch scan_out*}]

# Drive and load every digital port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $digital_inputs
set_load 0.015 $digital_outputs

# Drive the clock port too, except when a timing view is written
if {![info exists ::env(RCH_TIMING_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_core]
}

# Bring in the mean-arrival reference
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
