name,figure,value
rch_bank,bench_dwell_cycles,21715
rch_bank,cell_area_um2,351457
rch_bank,core_area_um2,774105
rch_bank,die_area_um2,840875
rch_bank,excepted_endpoints,0
rch_bank,exceptions,5
rch_bank,hold_slack_ns,0.016884
rch_bank,period_ns,8.695
rch_bank,power_mw,5.79172
rch_bank,setup_slack_ns,0.106324
rch_bank,synth_cells,21702
rch_bank,timed_endpoints,21613
rch_bank,wire_length_um,830548
rch_top,bench_dwell_cycles,21715
rch_top,cell_area_um2,362864
rch_top,core_area_um2,4.87439e+06
rch_top,die_area_um2,4.8904e+06
rch_top,excepted_endpoints,8
rch_top,exceptions,7
rch_top,hold_slack_ns,0.051226
rch_top,max_delays_ns,2
rch_top,period_ns,8.695
rch_top,power_mw,53.8657
rch_top,setup_slack_ns,0.286405
rch_top,synth_cells,16448
rch_top,timed_endpoints,25714
rch_top,wire_length_um,1.64425e+06
rch_top_meco_trial,bench_dwell_cycles,21715
rch_top_meco_trial,cell_area_um2,357346
rch_top_meco_trial,core_area_um2,4.87439e+06
rch_top_meco_trial,die_area_um2,4.8904e+06
rch_top_meco_trial,excepted_endpoints,6
rch_top_meco_trial,exceptions,8
rch_top_meco_trial,hold_slack_ns,0.060998
rch_top_meco_trial,max_delays_ns,2
rch_top_meco_trial,period_ns,8.695
rch_top_meco_trial,power_mw,54.0064
rch_top_meco_trial,setup_slack_ns,0.059397
rch_top_meco_trial,synth_cells,16430
rch_top_meco_trial,timed_endpoints,23119
rch_top_meco_trial,wire_length_um,1.61851e+06
