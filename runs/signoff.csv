name,figure,value
lielupe_ce,bench_latency_cycles,242
lielupe_ce,bench_rb_cycles,48
lielupe_ce,cell_area_um2,13624.8
lielupe_ce,core_area_um2,45692.3
lielupe_ce,die_area_um2,47562
lielupe_ce,excepted_endpoints,8
lielupe_ce,exceptions,10
lielupe_ce,hold_slack_ns,0.011752
lielupe_ce,max_delays_ns,13.051
lielupe_ce,period_ns,1.017
lielupe_ce,power_mw,49.4487
lielupe_ce,setup_slack_ns,0.030167
lielupe_ce,synth_cells,72294
lielupe_ce,timed_endpoints,76018
lielupe_ce,wire_length_um,720026
lielupe_ce-eco,bench_latency_cycles,242
lielupe_ce-eco,bench_rb_cycles,48
lielupe_ce-eco,cell_area_um2,13624.8
lielupe_ce-eco,core_area_um2,45692.3
lielupe_ce-eco,die_area_um2,47562
lielupe_ce-eco,excepted_endpoints,16
lielupe_ce-eco,exceptions,10
lielupe_ce-eco,hold_slack_ns,0.011752
lielupe_ce-eco,max_delays_ns,13.051
lielupe_ce-eco,period_ns,1.017
lielupe_ce-eco,power_mw,49.4487
lielupe_ce-eco,setup_slack_ns,0.030167
lielupe_ce-eco,synth_cells,71868
lielupe_ce-eco,timed_endpoints,76018
lielupe_ce-eco,wire_length_um,720126
lielupe_ce-wide,bench_latency_cycles,242
lielupe_ce-wide,bench_rb_cycles,48
lielupe_ce-wide,cell_area_um2,13599.9
lielupe_ce-wide,core_area_um2,44988.5
lielupe_ce-wide,die_area_um2,46854.5
lielupe_ce-wide,excepted_endpoints,8
lielupe_ce-wide,exceptions,10
lielupe_ce-wide,hold_slack_ns,0.012909
lielupe_ce-wide,max_delays_ns,13.051
lielupe_ce-wide,period_ns,1.017
lielupe_ce-wide,power_mw,49.5815
lielupe_ce-wide,setup_slack_ns,0.029738
lielupe_ce-wide,synth_cells,72294
lielupe_ce-wide,timed_endpoints,76018
lielupe_ce-wide,wire_length_um,734175
lielupe_ce-wide-eco,bench_latency_cycles,242
lielupe_ce-wide-eco,bench_rb_cycles,48
lielupe_ce-wide-eco,cell_area_um2,13599.9
lielupe_ce-wide-eco,core_area_um2,44988.5
lielupe_ce-wide-eco,die_area_um2,46854.5
lielupe_ce-wide-eco,excepted_endpoints,16
lielupe_ce-wide-eco,exceptions,10
lielupe_ce-wide-eco,hold_slack_ns,0.012674
lielupe_ce-wide-eco,max_delays_ns,13.051
lielupe_ce-wide-eco,period_ns,1.017
lielupe_ce-wide-eco,power_mw,49.5812
lielupe_ce-wide-eco,setup_slack_ns,0.029738
lielupe_ce-wide-eco,synth_cells,71868
lielupe_ce-wide-eco,timed_endpoints,76018
lielupe_ce-wide-eco,wire_length_um,734265
