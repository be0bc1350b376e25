name,figure,value
rch_bank,bench_dwell_cycles,21714
rch_bank,cell_area_um2,357860
rch_bank,core_area_um2,778006
rch_bank,die_area_um2,845726
rch_bank,excepted_endpoints,0
rch_bank,exceptions,6
rch_bank,hold_slack_ns,-0.1669
rch_bank,period_ns,8.695
rch_bank,power_mw,8.56909
rch_bank,setup_slack_ns,0.049692
rch_bank,synth_cells,21723
rch_bank,timed_endpoints,19335
rch_bank,wire_length_um,843700
rch_top,bench_dwell_cycles,21714
rch_top,cell_area_um2,366424
rch_top,core_area_um2,4.6468e+06
rch_top,die_area_um2,4.65455e+06
rch_top,excepted_endpoints,6
rch_top,exceptions,8
rch_top,hold_slack_ns,0.050359
rch_top,max_delays_ns,2
rch_top,period_ns,8.695
rch_top,power_mw,71.6147
rch_top,setup_slack_ns,-0.811996
rch_top,synth_cells,16944
rch_top,timed_endpoints,23248
rch_top,wire_length_um,1.55158e+06
