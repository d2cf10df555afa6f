name,figure,value
nsq_tile,bench_cycles,800
nsq_tile,bench_power_from_ns,297.304
nsq_tile,bench_power_to_ns,700.818
nsq_tile,bench_rail_gsps,15
nsq_tile,cell_area_um2,2855.43
nsq_tile,core_area_um2,4476.18
nsq_tile,die_area_um2,4740.25
nsq_tile,excepted_endpoints,0
nsq_tile,exceptions,1
nsq_tile,hold_slack_ns,0.003513
nsq_tile,period_ns,0.8888
nsq_tile,power_mw,8.98345
nsq_tile,setup_slack_ns,0.011334
nsq_tile,synth_cells,19127
nsq_tile,timed_endpoints,10274
nsq_tile,wire_length_um,89898.1
