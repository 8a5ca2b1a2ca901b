name,figure,value
rsc,bench_cycles,52600
rsc,bench_frame_gap_cycles,773
rsc,bench_line_overhead_cycles,4
rsc,cell_area_um2,470490
rsc,core_area_um2,4.68183e+06
rsc,die_area_um2,4.89733e+06
rsc,excepted_endpoints,7086
rsc,exceptions,8
rsc,hold_slack_ns,0.094123
rsc,max_delays_ns,51
rsc,period_ns,11
rsc,power_mw,103.789
rsc,setup_slack_ns,1.65928
rsc,synth_cells,29253
rsc,timed_endpoints,40282
rsc,wire_length_um,2.0335e+06
rsc_compact,bench_cycles,52600
rsc_compact,bench_frame_gap_cycles,773
rsc_compact,bench_line_overhead_cycles,4
rsc_compact,cell_area_um2,456851
rsc_compact,core_area_um2,3.27241e+06
rsc_compact,die_area_um2,3.45311e+06
rsc_compact,excepted_endpoints,7086
rsc_compact,exceptions,8
rsc_compact,hold_slack_ns,0.084598
rsc_compact,max_delays_ns,51
rsc_compact,period_ns,11
rsc_compact,power_mw,102.419
rsc_compact,setup_slack_ns,1.34554
rsc_compact,synth_cells,29253
rsc_compact,timed_endpoints,40282
rsc_compact,wire_length_um,1.96785e+06
rsc_compact_eco,bench_cycles,52600
rsc_compact_eco,bench_frame_gap_cycles,773
rsc_compact_eco,bench_line_overhead_cycles,4
rsc_compact_eco,cell_area_um2,456851
rsc_compact_eco,core_area_um2,3.27241e+06
rsc_compact_eco,die_area_um2,3.45311e+06
rsc_compact_eco,excepted_endpoints,7086
rsc_compact_eco,exceptions,8
rsc_compact_eco,hold_slack_ns,0.084598
rsc_compact_eco,max_delays_ns,51
rsc_compact_eco,period_ns,11
rsc_compact_eco,power_mw,102.422
rsc_compact_eco,setup_slack_ns,1.34535
rsc_compact_eco,synth_cells,29196
rsc_compact_eco,timed_endpoints,40282
rsc_compact_eco,wire_length_um,1.96891e+06
rsc_fast,bench_cycles,52981
rsc_fast,bench_frame_gap_cycles,843
rsc_fast,bench_line_overhead_cycles,4
rsc_fast,cell_area_um2,456787
rsc_fast,core_area_um2,4.68183e+06
rsc_fast,die_area_um2,4.89733e+06
rsc_fast,excepted_endpoints,7086
rsc_fast,exceptions,8
rsc_fast,hold_slack_ns,0.095469
rsc_fast,max_delays_ns,50
rsc_fast,period_ns,10
rsc_fast,power_mw,95.4414
rsc_fast,setup_slack_ns,1.20718
rsc_fast,synth_cells,29682
rsc_fast,timed_endpoints,38040
rsc_fast,wire_length_um,2.20428e+06
rsc_lp,bench_cycles,52600
rsc_lp,bench_frame_gap_cycles,773
rsc_lp,bench_line_overhead_cycles,4
rsc_lp,cell_area_um2,462800
rsc_lp,core_area_um2,4.68183e+06
rsc_lp,die_area_um2,4.89733e+06
rsc_lp,excepted_endpoints,7086
rsc_lp,exceptions,8
rsc_lp,hold_slack_ns,0.084923
rsc_lp,max_delays_ns,51
rsc_lp,period_ns,11
rsc_lp,power_mw,92.1487
rsc_lp,setup_slack_ns,1.87733
rsc_lp,synth_cells,29353
rsc_lp,timed_endpoints,38040
rsc_lp,wire_length_um,2.08493e+06
rsc_lp_compact,bench_cycles,52600
rsc_lp_compact,bench_frame_gap_cycles,773
rsc_lp_compact,bench_line_overhead_cycles,4
rsc_lp_compact,cell_area_um2,460509
rsc_lp_compact,core_area_um2,3.27241e+06
rsc_lp_compact,die_area_um2,3.45311e+06
rsc_lp_compact,excepted_endpoints,7086
rsc_lp_compact,exceptions,8
rsc_lp_compact,hold_slack_ns,0.081305
rsc_lp_compact,max_delays_ns,51
rsc_lp_compact,period_ns,11
rsc_lp_compact,power_mw,90.4633
rsc_lp_compact,setup_slack_ns,1.5334
rsc_lp_compact,synth_cells,29353
rsc_lp_compact,timed_endpoints,38040
rsc_lp_compact,wire_length_um,1.96588e+06
rsc_narrow,bench_cycles,47728
rsc_narrow,bench_frame_gap_cycles,773
rsc_narrow,bench_line_overhead_cycles,4
rsc_narrow,cell_area_um2,447379
rsc_narrow,core_area_um2,3.34371e+06
rsc_narrow,die_area_um2,3.5072e+06
rsc_narrow,excepted_endpoints,7080
rsc_narrow,exceptions,8
rsc_narrow,hold_slack_ns,0.065403
rsc_narrow,max_delays_ns,51
rsc_narrow,period_ns,11
rsc_narrow,power_mw,86.6841
rsc_narrow,setup_slack_ns,1.64464
rsc_narrow,synth_cells,29189
rsc_narrow,timed_endpoints,37980
rsc_narrow,wire_length_um,1.92546e+06
