name,figure,value
rch_bank,bench_dwell_cycles,21715
rch_bank,cell_area_um2,364700
rch_bank,core_area_um2,774105
rch_bank,die_area_um2,840875
rch_bank,excepted_endpoints,0
rch_bank,exceptions,6
rch_bank,hold_slack_ns,0.05258
rch_bank,period_ns,8.695
rch_bank,power_mw,9.77472
rch_bank,setup_slack_ns,0.080884
rch_bank,synth_cells,21723
rch_bank,timed_endpoints,19335
rch_bank,wire_length_um,847028
rch_top,bench_dwell_cycles,21715
rch_top,cell_area_um2,359282
rch_top,core_area_um2,4.87439e+06
rch_top,die_area_um2,4.8904e+06
rch_top,excepted_endpoints,6
rch_top,exceptions,8
rch_top,hold_slack_ns,0.050663
rch_top,max_delays_ns,2
rch_top,period_ns,8.695
rch_top,power_mw,75.7774
rch_top,setup_slack_ns,0.272924
rch_top,synth_cells,16920
rch_top,timed_endpoints,23068
rch_top,wire_length_um,1.78686e+06
