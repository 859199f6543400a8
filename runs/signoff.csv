name,figure,value
kabru_me,bench_block_cycles,64
kabru_me,bench_bracket_end_ns,5048
kabru_me,bench_bracket_start_ns,328
kabru_me,bench_cycles,4720
kabru_me,bench_vector_latency,78
kabru_me,bench_vector_latency_spread,0
kabru_me,cell_area_um2,5762
kabru_me,core_area_um2,158510
kabru_me,die_area_um2,160380
kabru_me,excepted_endpoints,1126
kabru_me,exceptions,7
kabru_me,hold_slack_ns,0.000367
kabru_me,max_delays_ns,11
kabru_me,period_ns,1
kabru_me,power_mw,198.141
kabru_me,setup_slack_ns,0.020455
kabru_me,synth_cells,29485
kabru_me,timed_endpoints,31838
kabru_me,wire_length_um,1.31712e+06
kabru_me_ports,bench_block_cycles,64
kabru_me_ports,bench_bracket_end_ns,5048
kabru_me_ports,bench_bracket_start_ns,328
kabru_me_ports,bench_cycles,4720
kabru_me_ports,bench_vector_latency,78
kabru_me_ports,bench_vector_latency_spread,0
kabru_me_ports,cell_area_um2,5778.04
kabru_me_ports,core_area_um2,158510
kabru_me_ports,die_area_um2,160380
kabru_me_ports,excepted_endpoints,1126
kabru_me_ports,exceptions,7
kabru_me_ports,hold_slack_ns,0.000367
kabru_me_ports,max_delays_ns,11
kabru_me_ports,period_ns,1
kabru_me_ports,power_mw,198.146
kabru_me_ports,setup_slack_ns,0.020455
kabru_me_ports,synth_cells,29485
kabru_me_ports,timed_endpoints,31838
kabru_me_ports,wire_length_um,1.31728e+06
kabru_tile,bench_block_cycles,64
kabru_tile,bench_bracket_end_ns,5048
kabru_tile,bench_bracket_start_ns,328
kabru_tile,bench_cycles,4720
kabru_tile,bench_vector_latency,78
kabru_tile,bench_vector_latency_spread,0
kabru_tile,cell_area_um2,3502.54
kabru_tile,core_area_um2,6067.03
kabru_tile,die_area_um2,6429.78
kabru_tile,excepted_endpoints,0
kabru_tile,exceptions,1
kabru_tile,hold_slack_ns,0.015213
kabru_tile,period_ns,1
kabru_tile,power_mw,10.1166
kabru_tile,setup_slack_ns,0.020122
kabru_tile,synth_cells,26805
kabru_tile,timed_endpoints,7314
kabru_tile,wire_length_um,146152
