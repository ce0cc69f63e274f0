name,figure,value
hrt_bank,bench_learn_rate,0.682
hrt_bank,bench_learn_rate_upper_off,0.701
hrt_bank,bench_lookup_latency,10
hrt_bank,bench_lookup_rate,1
hrt_bank,cell_area_um2,4955.45
hrt_bank,core_area_um2,29096.8
hrt_bank,die_area_um2,29471.7
hrt_bank,excepted_endpoints,0
hrt_bank,exceptions,2
hrt_bank,hold_slack_ns,0.004657
hrt_bank,period_ns,0.909
hrt_bank,power_mw,64.7755
hrt_bank,setup_slack_ns,0.009231
hrt_bank,synth_cells,29937
hrt_bank,timed_endpoints,38685
hrt_bank,wire_length_um,453878
hrt_top,bench_learn_rate,0.676
hrt_top,bench_learn_rate_upper_off,0.7
hrt_top,bench_lookup_latency,10
hrt_top,bench_lookup_rate,1
hrt_top,cell_area_um2,6238.74
hrt_top,core_area_um2,362766
hrt_top,die_area_um2,366456
hrt_top,excepted_endpoints,500
hrt_top,exceptions,12
hrt_top,hold_slack_ns,-0.039622
hrt_top,max_delays_ns,0.9
hrt_top,period_ns,0.909
hrt_top,power_mw,553.813
hrt_top,setup_slack_ns,-0.247765
hrt_top,synth_cells,23502
hrt_top,timed_endpoints,58144
hrt_top,wire_length_um,1.88949e+06
