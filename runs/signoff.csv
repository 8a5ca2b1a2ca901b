name,figure,value
rsc,bench_cycles,52583
rsc,bench_frame_gap_cycles,773
rsc,bench_line_overhead_cycles,4
rsc,cell_area_um2,458904
rsc,core_area_um2,4.68183e+06
rsc,die_area_um2,4.89733e+06
rsc,excepted_endpoints,7086
rsc,exceptions,8
rsc,hold_slack_ns,0.098674
rsc,max_delays_ns,51.111
rsc,period_ns,13
rsc,power_mw,95.8732
rsc,setup_slack_ns,1.72763
rsc,synth_cells,28606
rsc,timed_endpoints,40282
rsc,wire_length_um,2.08739e+06
