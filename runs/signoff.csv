name,figure,value
sutton_rlx,bench_ingress_to_write_cycles,8
sutton_rlx,bench_peak_updates_per_cycle,8
sutton_rlx,bench_sustained_updates_per_cycle,4.978
sutton_rlx,cell_area_um2,8632.51
sutton_rlx,core_area_um2,24488.8
sutton_rlx,die_area_um2,25859.6
sutton_rlx,excepted_endpoints,21012
sutton_rlx,exceptions,9
sutton_rlx,hold_slack_ns,0.006408
sutton_rlx,max_delays_ns,1
sutton_rlx,period_ns,1
sutton_rlx,power_mw,98.6966
sutton_rlx,setup_slack_ns,0.001368
sutton_rlx,synth_cells,59982
sutton_rlx,timed_endpoints,53863
sutton_rlx,wire_length_um,414895
sutton_rlx_1100,bench_ingress_to_write_cycles,8
sutton_rlx_1100,bench_peak_updates_per_cycle,8
sutton_rlx_1100,bench_sustained_updates_per_cycle,4.949
sutton_rlx_1100,cell_area_um2,8661.21
sutton_rlx_1100,core_area_um2,24488.8
sutton_rlx_1100,die_area_um2,25859.6
sutton_rlx_1100,excepted_endpoints,21012
sutton_rlx_1100,exceptions,9
sutton_rlx_1100,hold_slack_ns,0.005799
sutton_rlx_1100,max_delays_ns,0.909
sutton_rlx_1100,period_ns,0.909
sutton_rlx_1100,power_mw,107.69
sutton_rlx_1100,setup_slack_ns,0.002761
sutton_rlx_1100,synth_cells,59982
sutton_rlx_1100,timed_endpoints,53863
sutton_rlx_1100,wire_length_um,410519
sutton_rlx_b0,bench_ingress_to_write_cycles,8
sutton_rlx_b0,bench_peak_updates_per_cycle,8
sutton_rlx_b0,bench_sustained_updates_per_cycle,4.978
sutton_rlx_b0,cell_area_um2,8691.44
sutton_rlx_b0,core_area_um2,24488.8
sutton_rlx_b0,die_area_um2,25859.6
sutton_rlx_b0,excepted_endpoints,21012
sutton_rlx_b0,exceptions,9
sutton_rlx_b0,hold_slack_ns,0.00577
sutton_rlx_b0,max_delays_ns,1
sutton_rlx_b0,period_ns,1
sutton_rlx_b0,power_mw,98.6868
sutton_rlx_b0,setup_slack_ns,0.003813
sutton_rlx_b0,synth_cells,59979
sutton_rlx_b0,timed_endpoints,53863
sutton_rlx_b0,wire_length_um,415330
sutton_rlx_b1,bench_ingress_to_write_cycles,8
sutton_rlx_b1,bench_peak_updates_per_cycle,8
sutton_rlx_b1,bench_sustained_updates_per_cycle,4.978
sutton_rlx_b1,cell_area_um2,8691.44
sutton_rlx_b1,core_area_um2,24488.8
sutton_rlx_b1,die_area_um2,25859.6
sutton_rlx_b1,excepted_endpoints,21012
sutton_rlx_b1,exceptions,9
sutton_rlx_b1,hold_slack_ns,0.005734
sutton_rlx_b1,max_delays_ns,1
sutton_rlx_b1,period_ns,1
sutton_rlx_b1,power_mw,98.6873
sutton_rlx_b1,setup_slack_ns,0.00471
sutton_rlx_b1,synth_cells,60017
sutton_rlx_b1,timed_endpoints,53863
sutton_rlx_b1,wire_length_um,415969
sutton_rlx_lp,bench_ingress_to_write_cycles,8
sutton_rlx_lp,bench_peak_updates_per_cycle,8
sutton_rlx_lp,bench_sustained_updates_per_cycle,4.978
sutton_rlx_lp,cell_area_um2,8613.16
sutton_rlx_lp,core_area_um2,24488.8
sutton_rlx_lp,die_area_um2,25859.6
sutton_rlx_lp,excepted_endpoints,21044
sutton_rlx_lp,exceptions,9
sutton_rlx_lp,hold_slack_ns,0.006323
sutton_rlx_lp,max_delays_ns,1
sutton_rlx_lp,period_ns,1
sutton_rlx_lp,power_mw,76.6967
sutton_rlx_lp,setup_slack_ns,0.012047
sutton_rlx_lp,synth_cells,60122
sutton_rlx_lp,timed_endpoints,53911
sutton_rlx_lp,wire_length_um,409611
