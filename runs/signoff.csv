name,figure,value
rcn_slice,bench_accept_pct,100
rcn_slice,bench_cycles,4764
rcn_slice,bench_one_set_accept_pct,100
rcn_slice,cell_area_um2,6137.12
rcn_slice,core_area_um2,26174
rcn_slice,die_area_um2,27590.5
rcn_slice,excepted_endpoints,0
rcn_slice,exceptions,2
rcn_slice,hold_slack_ns,0.006843
rcn_slice,period_ns,1.111
rcn_slice,power_mw,52.7093
rcn_slice,setup_slack_ns,0.001005
rcn_slice,synth_cells,35321
rcn_slice,timed_endpoints,27494
rcn_slice,wire_length_um,441074
rcn_top,bench_accept_pct,100
rcn_top,bench_cycles,4764
rcn_top,bench_one_set_accept_pct,100
rcn_top,cell_area_um2,9085.88
rcn_top,core_area_um2,336315
rcn_top,die_area_um2,341454
rcn_top,excepted_endpoints,246
rcn_top,exceptions,20
rcn_top,hold_slack_ns,0.00536
rcn_top,max_delays_ns,7.222
rcn_top,period_ns,1.111
rcn_top,power_mw,446.85
rcn_top,setup_slack_ns,-0.017671
rcn_top,synth_cells,34575
rcn_top,timed_endpoints,40066
rcn_top,wire_length_um,1.67572e+06
