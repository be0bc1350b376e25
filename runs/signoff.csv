name,figure,value
rch_bank,bench_dwell_cycles,21715
rch_bank,cell_area_um2,374790
rch_bank,core_area_um2,774105
rch_bank,die_area_um2,840875
rch_bank,excepted_endpoints,0
rch_bank,exceptions,6
rch_bank,hold_slack_ns,0.048799
rch_bank,period_ns,8.695
rch_bank,power_mw,9.79261
rch_bank,setup_slack_ns,0.028078
rch_bank,synth_cells,21723
rch_bank,timed_endpoints,19335
rch_bank,wire_length_um,853340
rch_top,bench_dwell_cycles,21715
rch_top,cell_area_um2,367728
rch_top,core_area_um2,4.87439e+06
rch_top,die_area_um2,4.8904e+06
rch_top,excepted_endpoints,6
rch_top,exceptions,8
rch_top,hold_slack_ns,0.028863
rch_top,max_delays_ns,2
rch_top,period_ns,8.695
rch_top,power_mw,75.7182
rch_top,setup_slack_ns,0.047818
rch_top,synth_cells,16919
rch_top,timed_endpoints,23068
rch_top,wire_length_um,1.80968e+06
rch_top_base,bench_dwell_cycles,21715
rch_top_base,cell_area_um2,367728
rch_top_base,core_area_um2,4.87439e+06
rch_top_base,die_area_um2,4.8904e+06
rch_top_base,excepted_endpoints,6
rch_top_base,exceptions,8
rch_top_base,hold_slack_ns,0.029236
rch_top_base,max_delays_ns,2
rch_top_base,period_ns,8.695
rch_top_base,power_mw,75.7178
rch_top_base,setup_slack_ns,0.047556
rch_top_base,synth_cells,16920
rch_top_base,timed_endpoints,23068
rch_top_base,wire_length_um,1.8094e+06
