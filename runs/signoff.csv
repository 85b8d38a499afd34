name,figure,value
rri_stop-func,bench_egress_replies_per_kcycle,7935
rri_stop-func,bench_overflow_drain_cycles,111
rri_stop-func,cell_area_um2,9971.61
rri_stop-func,core_area_um2,30793
rri_stop-func,die_area_um2,32360.6
rri_stop-func,excepted_endpoints,172
rri_stop-func,exceptions,10
rri_stop-func,hold_slack_ns,0.011545
rri_stop-func,max_delays_ns,5.909
rri_stop-func,period_ns,0.909
rri_stop-func,power_mw,69.4439
rri_stop-func,setup_slack_ns,0.004476
rri_stop-func,synth_cells,43948
rri_stop-func,timed_endpoints,139869
rri_stop-func,wire_length_um,1.05781e+06
rri_stop-shift,power_mw,8.67316
rri_top-func,bench_egress_replies_per_kcycle,7935
rri_top-func,bench_overflow_drain_cycles,111
rri_top-func,cell_area_um2,5919.89
rri_top-func,core_area_um2,219959
rri_top-func,die_area_um2,232016
rri_top-func,excepted_endpoints,206
rri_top-func,exceptions,12
rri_top-func,hold_slack_ns,0.002999
rri_top-func,max_delays_ns,0.909
rri_top-func,period_ns,0.909
rri_top-func,power_mw,326.361
rri_top-func,setup_slack_ns,0.025654
rri_top-func,synth_cells,21616
rri_top-func,timed_endpoints,113309
rri_top-func,wire_length_um,1.3831e+06
rri_top-shift,power_mw,49.6908
