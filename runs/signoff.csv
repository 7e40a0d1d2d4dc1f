name,figure,value
rqp_part,bench_lanes,16
rqp_part,bench_power_from_ns,1275.6
rqp_part,bench_power_to_ns,21609.4
rqp_part,bench_token_cycles,4096
rqp_part,cell_area_um2,4185.16
rqp_part,core_area_um2,13392.1
rqp_part,die_area_um2,13392.1
rqp_part,excepted_endpoints,0
rqp_part,exceptions,2
rqp_part,hold_slack_ns,0.013201
rqp_part,period_ns,0.8333
rqp_part,power_mw,42.3911
rqp_part,setup_slack_ns,0.019178
rqp_part,synth_cells,19754
rqp_part,timed_endpoints,22468
rqp_part,wire_length_um,154596
rqp_top,bench_lanes,16
rqp_top,bench_power_from_ns,1275.6
rqp_top,bench_power_to_ns,21609.4
rqp_top,bench_token_cycles,4096
rqp_top,cell_area_um2,1989.86
rqp_top,core_area_um2,66968.3
rqp_top,die_area_um2,67133.2
rqp_top,excepted_endpoints,152
rqp_top,exceptions,10
rqp_top,hold_slack_ns,0.010282
rqp_top,max_delays_ns,0.8333
rqp_top,period_ns,0.8333
rqp_top,power_mw,181.286
rqp_top,setup_slack_ns,0.014758
rqp_top,synth_cells,7435
rqp_top,timed_endpoints,12776
rqp_top,token_cycles_ratio,1
rqp_top,wire_length_um,204412
rqp_top-rev02,bench_lanes,16
rqp_top-rev02,bench_power_from_ns,1331.6
rqp_top-rev02,bench_power_to_ns,22981.9
rqp_top-rev02,bench_token_cycles,4096
rqp_top-rev02,cell_area_um2,1943.24
rqp_top-rev02,core_area_um2,66968.3
rqp_top-rev02,die_area_um2,67133.2
rqp_top-rev02,excepted_endpoints,200
rqp_top-rev02,exceptions,12
rqp_top-rev02,hold_slack_ns,0.009629
rqp_top-rev02,max_delays_ns,0.8888
rqp_top-rev02,period_ns,0.8888
rqp_top-rev02,power_mw,175.553
rqp_top-rev02,setup_slack_ns,0.025061
rqp_top-rev02,synth_cells,7274
rqp_top-rev02,timed_endpoints,12758
rqp_top-rev02,token_cycles_ratio,1
rqp_top-rev02,wire_length_um,202498
rqp_top-rev03,bench_lanes,16
rqp_top-rev03,bench_power_from_ns,1331.6
rqp_top-rev03,bench_power_to_ns,22981.9
rqp_top-rev03,bench_token_cycles,4096
rqp_top-rev03,cell_area_um2,1943.24
rqp_top-rev03,core_area_um2,66968.3
rqp_top-rev03,die_area_um2,67133.2
rqp_top-rev03,excepted_endpoints,200
rqp_top-rev03,exceptions,12
rqp_top-rev03,hold_slack_ns,0.009629
rqp_top-rev03,max_delays_ns,0.8888
rqp_top-rev03,period_ns,0.8888
rqp_top-rev03,power_mw,175.553
rqp_top-rev03,setup_slack_ns,0.025022
rqp_top-rev03,synth_cells,7426
rqp_top-rev03,timed_endpoints,12758
rqp_top-rev03,token_cycles_ratio,1
rqp_top-rev03,wire_length_um,202826
