name,figure,value
pnc,bench_cycles_per_sample,3
pnc,bench_latency_cycles,1148
pnc,bench_stream_end_ns,105809
pnc,bench_stream_start_ns,56539.5
pnc,cell_area_um2,1.09951e+06
pnc,core_area_um2,4.00304e+06
pnc,die_area_um2,4.34157e+06
pnc,excepted_endpoints,460
pnc,exceptions,23
pnc,hold_slack_ns,0.099456
pnc,max_delays_ns,6.667
pnc,period_ns,6.667
pnc,power_mw,93.191
pnc,setup_slack_ns,0.208752
pnc,synth_cells,51244
pnc,timed_endpoints,50794
pnc,wire_length_um,3.3424e+06
pnc_135,bench_cycles_per_sample,3
pnc_135,bench_latency_cycles,1148
pnc_135,bench_stream_end_ns,111746
pnc_135,bench_stream_start_ns,57008
pnc_135,cell_area_um2,1.09951e+06
pnc_135,core_area_um2,4.00304e+06
pnc_135,die_area_um2,4.34157e+06
pnc_135,excepted_endpoints,460
pnc_135,exceptions,23
pnc_135,hold_slack_ns,0.099456
pnc_135,max_delays_ns,7.407
pnc_135,period_ns,7.407
pnc_135,power_mw,83.9085
pnc_135,setup_slack_ns,0.773164
pnc_135,synth_cells,51244
pnc_135,timed_endpoints,50794
pnc_135,wire_length_um,3.3424e+06
pnc_eco,bench_cycles_per_sample,3
pnc_eco,bench_latency_cycles,1148
pnc_eco,bench_stream_end_ns,105829
pnc_eco,bench_stream_start_ns,56559.5
pnc_eco,cell_area_um2,1.06676e+06
pnc_eco,core_area_um2,3.93611e+06
pnc_eco,die_area_um2,4.27188e+06
pnc_eco,excepted_endpoints,452
pnc_eco,exceptions,21
pnc_eco,hold_slack_ns,0.117949
pnc_eco,max_delays_ns,6.667
pnc_eco,period_ns,6.667
pnc_eco,power_mw,123.55
pnc_eco,setup_slack_ns,0.567105
pnc_eco,synth_cells,48906
pnc_eco,timed_endpoints,49687
pnc_eco,wire_length_um,3.07758e+06
pnc_eco_135,bench_cycles_per_sample,3
pnc_eco_135,bench_latency_cycles,1148
pnc_eco_135,bench_stream_end_ns,111768
pnc_eco_135,bench_stream_start_ns,57030.2
pnc_eco_135,cell_area_um2,1.06676e+06
pnc_eco_135,core_area_um2,3.93611e+06
pnc_eco_135,die_area_um2,4.27188e+06
pnc_eco_135,excepted_endpoints,452
pnc_eco_135,exceptions,21
pnc_eco_135,hold_slack_ns,0.117949
pnc_eco_135,max_delays_ns,7.407
pnc_eco_135,period_ns,7.407
pnc_eco_135,power_mw,111.24
pnc_eco_135,setup_slack_ns,1.2849
pnc_eco_135,synth_cells,48906
pnc_eco_135,timed_endpoints,49687
pnc_eco_135,wire_length_um,3.07758e+06
