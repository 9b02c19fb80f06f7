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
