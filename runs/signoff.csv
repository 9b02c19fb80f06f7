name,figure,value
chiloe_fmx,bench_cycles,41172
chiloe_fmx,bench_frame_cycles,2400
chiloe_fmx,bench_hop_latency_cycles,310
chiloe_fmx,cell_area_um2,1.11108e+06
chiloe_fmx,core_area_um2,5.31655e+06
chiloe_fmx,die_area_um2,5.39737e+06
chiloe_fmx,excepted_endpoints,8298
chiloe_fmx,exceptions,14
chiloe_fmx,hold_slack_ns,0.093281
chiloe_fmx,max_delays_ns,48.68
chiloe_fmx,period_ns,8.68
chiloe_fmx,power_mw,73.2783
chiloe_fmx,setup_slack_ns,0.202943
chiloe_fmx,synth_cells,44065
chiloe_fmx,timed_endpoints,46089
chiloe_fmx,wire_length_um,4.81493e+06
chiloe_fmx_eco1,bench_cycles,41172
chiloe_fmx_eco1,bench_frame_cycles,2400
chiloe_fmx_eco1,bench_hop_latency_cycles,310
chiloe_fmx_eco1,cell_area_um2,1.11108e+06
chiloe_fmx_eco1,core_area_um2,5.31655e+06
chiloe_fmx_eco1,die_area_um2,5.39737e+06
chiloe_fmx_eco1,eco_cells,0
chiloe_fmx_eco1,excepted_endpoints,8298
chiloe_fmx_eco1,exceptions,14
chiloe_fmx_eco1,hold_slack_ns,0.093429
chiloe_fmx_eco1,max_delays_ns,48.68
chiloe_fmx_eco1,period_ns,8.68
chiloe_fmx_eco1,power_mw,73.2665
chiloe_fmx_eco1,setup_slack_ns,0.202943
chiloe_fmx_eco1,synth_cells,44001
chiloe_fmx_eco1,timed_endpoints,46089
chiloe_fmx_eco1,wire_length_um,4.82482e+06
chiloe_fmx_eco2,bench_cycles,41128
chiloe_fmx_eco2,bench_frame_cycles,2400
chiloe_fmx_eco2,bench_hop_latency_cycles,310
chiloe_fmx_eco2,cell_area_um2,1.11108e+06
chiloe_fmx_eco2,core_area_um2,5.31655e+06
chiloe_fmx_eco2,die_area_um2,5.39737e+06
chiloe_fmx_eco2,eco_cells,0
chiloe_fmx_eco2,excepted_endpoints,8302
chiloe_fmx_eco2,exceptions,14
chiloe_fmx_eco2,hold_slack_ns,0.094281
chiloe_fmx_eco2,max_delays_ns,48.68
chiloe_fmx_eco2,period_ns,8.68
chiloe_fmx_eco2,power_mw,73.283
chiloe_fmx_eco2,setup_slack_ns,0.202937
chiloe_fmx_eco2,synth_cells,44100
chiloe_fmx_eco2,timed_endpoints,46101
chiloe_fmx_eco2,wire_length_um,4.83474e+06
chiloe_fmx_eco3,bench_cycles,41128
chiloe_fmx_eco3,bench_frame_cycles,2400
chiloe_fmx_eco3,bench_hop_latency_cycles,310
chiloe_fmx_eco3,cell_area_um2,1.11108e+06
chiloe_fmx_eco3,core_area_um2,5.31655e+06
chiloe_fmx_eco3,die_area_um2,5.39737e+06
chiloe_fmx_eco3,eco_cells,0
chiloe_fmx_eco3,excepted_endpoints,8302
chiloe_fmx_eco3,exceptions,14
chiloe_fmx_eco3,hold_slack_ns,0.09542
chiloe_fmx_eco3,max_delays_ns,48.68
chiloe_fmx_eco3,period_ns,8.68
chiloe_fmx_eco3,power_mw,73.2699
chiloe_fmx_eco3,setup_slack_ns,0.202935
chiloe_fmx_eco3,synth_cells,44183
chiloe_fmx_eco3,timed_endpoints,46101
chiloe_fmx_eco3,wire_length_um,4.83677e+06
