name,figure,value
pnc,bench_cycles_per_sample,3
pnc,bench_latency_cycles,603
pnc,cell_area_um2,897845
pnc,core_area_um2,3.68831e+06
pnc,die_area_um2,4.01355e+06
pnc,excepted_endpoints,452
pnc,exceptions,21
pnc,hold_slack_ns,0.07143
pnc,max_delays_ns,7.407
pnc,period_ns,7.407
pnc,power_mw,58.3138
pnc,setup_slack_ns,0.406773
pnc,synth_cells,46536
pnc,timed_endpoints,42307
pnc,wire_length_um,2.73474e+06
