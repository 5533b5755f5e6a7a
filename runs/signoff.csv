name,figure,value
dps_tile,bench_nodes,8
dps_tile,bench_steady_end_ns,12670
dps_tile,bench_steady_start_ns,11826
dps_tile,bench_step_cycles,108
dps_tile,cell_area_um2,4055.95
dps_tile,core_area_um2,6657.58
dps_tile,die_area_um2,7014.73
dps_tile,excepted_endpoints,0
dps_tile,exceptions,1
dps_tile,hold_slack_ns,0.006401
dps_tile,period_ns,0.943
dps_tile,power_mw,8.79344
dps_tile,setup_slack_ns,0.001148
dps_tile,synth_cells,25257
dps_tile,timed_endpoints,17746
dps_tile,wire_length_um,217540
saola_dps,bench_nodes,8
saola_dps,bench_steady_end_ns,12670
saola_dps,bench_steady_start_ns,11826
saola_dps,bench_step_cycles,108
saola_dps,cell_area_um2,6933.15
saola_dps,core_area_um2,147769
saola_dps,die_area_um2,148516
saola_dps,excepted_endpoints,516
saola_dps,exceptions,5
saola_dps,hold_slack_ns,0.009638
saola_dps,max_delays_ns,10.943
saola_dps,period_ns,0.943
saola_dps,power_mw,129.7
saola_dps,setup_slack_ns,0.029206
saola_dps,step_cycle_margin,20
saola_dps,subsystem_nodes,8
saola_dps,synth_cells,30541
saola_dps,timed_endpoints,45516
saola_dps,wire_length_um,522138
saola_dps_sat,bench_nodes,8
saola_dps_sat,bench_steady_end_ns,12670
saola_dps_sat,bench_steady_start_ns,11826
saola_dps_sat,bench_step_cycles,108
saola_dps_sat,cell_area_um2,6916.78
saola_dps_sat,core_area_um2,147769
saola_dps_sat,die_area_um2,148516
saola_dps_sat,excepted_endpoints,516
saola_dps_sat,exceptions,5
saola_dps_sat,hold_slack_ns,0.003753
saola_dps_sat,max_delays_ns,10.943
saola_dps_sat,period_ns,0.943
saola_dps_sat,power_mw,129.511
saola_dps_sat,setup_slack_ns,0.021896
saola_dps_sat,step_cycle_margin,20
saola_dps_sat,subsystem_nodes,8
saola_dps_sat,synth_cells,30478
saola_dps_sat,timed_endpoints,45444
saola_dps_sat,wire_length_um,522304
