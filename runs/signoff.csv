name,figure,value
pnc,bench_cycles_per_sample,3
pnc,bench_latency_cycles,603
pnc,cell_area_um2,946520
pnc,core_area_um2,3.68831e+06
pnc,die_area_um2,4.01355e+06
pnc,excepted_endpoints,452
pnc,exceptions,21
pnc,hold_slack_ns,0.032971
pnc,max_delays_ns,6.667
pnc,period_ns,6.667
pnc,power_mw,63.0923
pnc,setup_slack_ns,0.641645
pnc,synth_cells,46734
pnc,timed_endpoints,42825
pnc,wire_length_um,2.72012e+06
pnc_eco,bench_cycles_per_sample,3
pnc_eco,bench_latency_cycles,603
pnc_eco,cell_area_um2,929987
pnc_eco,core_area_um2,3.68831e+06
pnc_eco,die_area_um2,4.01355e+06
pnc_eco,excepted_endpoints,452
pnc_eco,exceptions,21
pnc_eco,hold_slack_ns,0.080769
pnc_eco,max_delays_ns,7.407
pnc_eco,period_ns,7.407
pnc_eco,power_mw,58.4588
pnc_eco,setup_slack_ns,0.763683
pnc_eco,synth_cells,46362
pnc_eco,timed_endpoints,42314
pnc_eco,wire_length_um,2.7339e+06
