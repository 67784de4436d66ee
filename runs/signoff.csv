name,figure,value
rcn_slice,bench_accept_pct,100
rcn_slice,bench_cycles,4980
rcn_slice,cell_area_um2,6557.72
rcn_slice,core_area_um2,26174
rcn_slice,die_area_um2,27590.5
rcn_slice,excepted_endpoints,0
rcn_slice,exceptions,2
rcn_slice,hold_slack_ns,0.004006
rcn_slice,period_ns,1.111
rcn_slice,power_mw,52.1903
rcn_slice,setup_slack_ns,-0.072883
rcn_slice,synth_cells,35613
rcn_slice,timed_endpoints,27354
rcn_slice,wire_length_um,449270
