name,figure,value
chiloe_fmx,bench_cycles,41098
chiloe_fmx,bench_frame_cycles,2400
chiloe_fmx,bench_hop_latency_cycles,310
chiloe_fmx,cell_area_um2,939308
chiloe_fmx,core_area_um2,5.31655e+06
chiloe_fmx,die_area_um2,5.39737e+06
chiloe_fmx,excepted_endpoints,8156
chiloe_fmx,exceptions,14
chiloe_fmx,hold_slack_ns,0.034023
chiloe_fmx,max_delays_ns,48.68
chiloe_fmx,period_ns,8.68
chiloe_fmx,power_mw,95.0383
chiloe_fmx,setup_slack_ns,0.910627
chiloe_fmx,synth_cells,38584
chiloe_fmx,timed_endpoints,41252
chiloe_fmx,wire_length_um,4.32154e+06
chiloe_fmx_eco1,bench_cycles,41098
chiloe_fmx_eco1,bench_frame_cycles,2400
chiloe_fmx_eco1,bench_hop_latency_cycles,310
chiloe_fmx_eco1,cell_area_um2,939480
chiloe_fmx_eco1,core_area_um2,5.31655e+06
chiloe_fmx_eco1,die_area_um2,5.39737e+06
chiloe_fmx_eco1,eco_cells,23
chiloe_fmx_eco1,excepted_endpoints,8156
chiloe_fmx_eco1,exceptions,14
chiloe_fmx_eco1,hold_slack_ns,0.034023
chiloe_fmx_eco1,max_delays_ns,48.68
chiloe_fmx_eco1,period_ns,8.68
chiloe_fmx_eco1,power_mw,95.0372
chiloe_fmx_eco1,setup_slack_ns,0.910577
chiloe_fmx_eco1,synth_cells,38757
chiloe_fmx_eco1,timed_endpoints,41252
chiloe_fmx_eco1,wire_length_um,4.32306e+06
chiloe_fmx_eco2,bench_cycles,41151
chiloe_fmx_eco2,bench_frame_cycles,2400
chiloe_fmx_eco2,bench_hop_latency_cycles,310
chiloe_fmx_eco2,cell_area_um2,939876
chiloe_fmx_eco2,core_area_um2,5.31655e+06
chiloe_fmx_eco2,die_area_um2,5.39737e+06
chiloe_fmx_eco2,eco_cells,78
chiloe_fmx_eco2,excepted_endpoints,8160
chiloe_fmx_eco2,exceptions,14
chiloe_fmx_eco2,hold_slack_ns,0.03403
chiloe_fmx_eco2,max_delays_ns,48.68
chiloe_fmx_eco2,period_ns,8.68
chiloe_fmx_eco2,power_mw,95.0873
chiloe_fmx_eco2,setup_slack_ns,0.911745
chiloe_fmx_eco2,synth_cells,38735
chiloe_fmx_eco2,timed_endpoints,41264
chiloe_fmx_eco2,wire_length_um,4.33566e+06
