name,figure,value
sutton_rlx,bench_ingress_to_write_cycles,8
sutton_rlx,bench_peak_updates_per_cycle,8
sutton_rlx,bench_sustained_updates_per_cycle,4.978
sutton_rlx,cell_area_um2,9220.84
sutton_rlx,core_area_um2,24488.8
sutton_rlx,die_area_um2,25859.6
sutton_rlx,excepted_endpoints,22200
sutton_rlx,exceptions,9
sutton_rlx,hold_slack_ns,0.004942
sutton_rlx,max_delays_ns,1
sutton_rlx,period_ns,1
sutton_rlx,power_mw,100.051
sutton_rlx,setup_slack_ns,0.007413
sutton_rlx,synth_cells,64917
sutton_rlx,timed_endpoints,56833
sutton_rlx,wire_length_um,439958
