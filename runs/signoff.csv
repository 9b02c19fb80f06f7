name,figure,value
chiloe_fmx,bench_cycles,41098
chiloe_fmx,bench_frame_cycles,2400
chiloe_fmx,bench_hop_latency_cycles,310
chiloe_fmx,cell_area_um2,945027
chiloe_fmx,core_area_um2,5.31655e+06
chiloe_fmx,die_area_um2,5.39737e+06
chiloe_fmx,excepted_endpoints,8156
chiloe_fmx,exceptions,14
chiloe_fmx,hold_slack_ns,0.053152
chiloe_fmx,max_delays_ns,48.68
chiloe_fmx,period_ns,8.68
chiloe_fmx,power_mw,94.7008
chiloe_fmx,setup_slack_ns,1.18464
chiloe_fmx,synth_cells,38512
chiloe_fmx,timed_endpoints,41252
chiloe_fmx,wire_length_um,4.32766e+06
chiloe_fmx_eco1,bench_cycles,41098
chiloe_fmx_eco1,bench_frame_cycles,2400
chiloe_fmx_eco1,bench_hop_latency_cycles,310
chiloe_fmx_eco1,cell_area_um2,945244
chiloe_fmx_eco1,core_area_um2,5.31655e+06
chiloe_fmx_eco1,die_area_um2,5.39737e+06
chiloe_fmx_eco1,eco_cells,28
chiloe_fmx_eco1,excepted_endpoints,8156
chiloe_fmx_eco1,exceptions,14
chiloe_fmx_eco1,hold_slack_ns,0.052986
chiloe_fmx_eco1,max_delays_ns,48.68
chiloe_fmx_eco1,period_ns,8.68
chiloe_fmx_eco1,power_mw,94.7016
chiloe_fmx_eco1,setup_slack_ns,1.18505
chiloe_fmx_eco1,synth_cells,38558
chiloe_fmx_eco1,timed_endpoints,41252
chiloe_fmx_eco1,wire_length_um,4.32934e+06
chiloe_fmx_eco2,bench_cycles,41151
chiloe_fmx_eco2,bench_frame_cycles,2400
chiloe_fmx_eco2,bench_hop_latency_cycles,310
chiloe_fmx_eco2,cell_area_um2,945576
chiloe_fmx_eco2,core_area_um2,5.31655e+06
chiloe_fmx_eco2,die_area_um2,5.39737e+06
chiloe_fmx_eco2,eco_cells,76
chiloe_fmx_eco2,excepted_endpoints,8160
chiloe_fmx_eco2,exceptions,14
chiloe_fmx_eco2,hold_slack_ns,0.052899
chiloe_fmx_eco2,max_delays_ns,48.68
chiloe_fmx_eco2,period_ns,8.68
chiloe_fmx_eco2,power_mw,94.7391
chiloe_fmx_eco2,setup_slack_ns,1.18483
chiloe_fmx_eco2,synth_cells,38570
chiloe_fmx_eco2,timed_endpoints,41264
chiloe_fmx_eco2,wire_length_um,4.33945e+06
