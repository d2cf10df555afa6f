name,figure,value
nsq_tile,bench_cycles,800
nsq_tile,bench_power_from_ns,297.304
nsq_tile,bench_power_to_ns,700.818
nsq_tile,bench_rail_gsps,15
nsq_tile,cell_area_um2,2737.15
nsq_tile,core_area_um2,4732.32
nsq_tile,die_area_um2,5003.86
nsq_tile,excepted_endpoints,0
nsq_tile,exceptions,1
nsq_tile,hold_slack_ns,0.00517
nsq_tile,period_ns,0.8888
nsq_tile,power_mw,6.76702
nsq_tile,setup_slack_ns,0.011229
nsq_tile,synth_cells,19152
nsq_tile,timed_endpoints,10290
nsq_tile,wire_length_um,92474.7
nsq_top,bench_cycles,800
nsq_top,bench_power_from_ns,297.304
nsq_top,bench_power_to_ns,700.818
nsq_top,bench_rail_gsps,15
nsq_top,cell_area_um2,5323.26
nsq_top,core_area_um2,106334
nsq_top,die_area_um2,107834
nsq_top,excepted_endpoints,332
nsq_top,exceptions,14
nsq_top,hold_slack_ns,0.004316
nsq_top,max_delays_ns,0.8888
nsq_top,period_ns,0.8888
nsq_top,power_mw,159.886
nsq_top,setup_slack_ns,0.018128
nsq_top,synth_cells,28137
nsq_top,timed_endpoints,34542
nsq_top,wire_length_um,513871
