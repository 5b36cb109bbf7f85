name,figure,value
a2a_bucket,bench_bist_cycles,5172
a2a_bucket,bench_cycles,8035
a2a_bucket,bench_egress_flits_per_cycle,3.988
a2a_bucket,cell_area_um2,1636.17
a2a_bucket,core_area_um2,12920.8
a2a_bucket,die_area_um2,13945.6
a2a_bucket,excepted_endpoints,0
a2a_bucket,exceptions,6
a2a_bucket,hold_slack_ns,0.009199
a2a_bucket,period_ns,0.943
a2a_bucket,power_mw,39.228
a2a_bucket,setup_slack_ns,0.068097
a2a_bucket,synth_cells,7798
a2a_bucket,timed_endpoints,15549
a2a_bucket,wire_length_um,99546.5
a2a_switch,bench_bist_cycles,5172
a2a_switch,bench_cycles,8035
a2a_switch,bench_egress_flits_per_cycle,3.988
a2a_switch,cell_area_um2,4577.57
a2a_switch,core_area_um2,8446.95
a2a_switch,die_area_um2,9600.06
a2a_switch,excepted_endpoints,0
a2a_switch,exceptions,4
a2a_switch,hold_slack_ns,0.005198
a2a_switch,period_ns,0.943
a2a_switch,power_mw,7.27969
a2a_switch,setup_slack_ns,0.021654
a2a_switch,synth_cells,22093
a2a_switch,timed_endpoints,39123
a2a_switch,wire_length_um,348506
dobelet_a2a,bench_bist_cycles,5172
dobelet_a2a,bench_cycles,8035
dobelet_a2a,bench_egress_flits_per_cycle,3.988
dobelet_a2a,cell_area_um2,2629.98
dobelet_a2a,core_area_um2,89221.2
dobelet_a2a,die_area_um2,91863.8
dobelet_a2a,excepted_endpoints,1180
dobelet_a2a,exceptions,8
dobelet_a2a,hold_slack_ns,0.014271
dobelet_a2a,max_delays_ns,10.943
dobelet_a2a,multicycles,3
dobelet_a2a,period_ns,0.943
dobelet_a2a,power_mw,172.042
dobelet_a2a,setup_slack_ns,0.014362
dobelet_a2a,synth_cells,19160
dobelet_a2a,timed_endpoints,26798
dobelet_a2a,wire_length_um,186988
