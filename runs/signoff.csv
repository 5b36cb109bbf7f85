name,figure,value
a2a_bucket,bench_bist_cycles,5172
a2a_bucket,bench_cycles,7999
a2a_bucket,bench_egress_flits_per_cycle,3.988
a2a_bucket,cell_area_um2,1519.66
a2a_bucket,core_area_um2,12920.8
a2a_bucket,die_area_um2,13945.6
a2a_bucket,excepted_endpoints,0
a2a_bucket,exceptions,6
a2a_bucket,hold_slack_ns,0.008583
a2a_bucket,period_ns,0.943
a2a_bucket,power_mw,39.1728
a2a_bucket,setup_slack_ns,0.041407
a2a_bucket,synth_cells,7798
a2a_bucket,timed_endpoints,15549
a2a_bucket,wire_length_um,94269.3
