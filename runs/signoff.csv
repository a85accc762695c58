name,figure,value
lielupe_ce,bench_latency_cycles,242
lielupe_ce,bench_rb_cycles,48
lielupe_ce,cell_area_um2,13559.5
lielupe_ce,core_area_um2,45692.3
lielupe_ce,die_area_um2,47562
lielupe_ce,excepted_endpoints,8
lielupe_ce,exceptions,10
lielupe_ce,hold_slack_ns,0.005806
lielupe_ce,max_delays_ns,13.051
lielupe_ce,period_ns,1.017
lielupe_ce,power_mw,48.9098
lielupe_ce,setup_slack_ns,0.013138
lielupe_ce,synth_cells,72277
lielupe_ce,timed_endpoints,76126
lielupe_ce,wire_length_um,718048
lielupe_ce-eco,bench_latency_cycles,242
lielupe_ce-eco,bench_rb_cycles,48
lielupe_ce-eco,cell_area_um2,13559.5
lielupe_ce-eco,core_area_um2,45692.3
lielupe_ce-eco,die_area_um2,47562
lielupe_ce-eco,excepted_endpoints,8
lielupe_ce-eco,exceptions,10
lielupe_ce-eco,hold_slack_ns,0.005806
lielupe_ce-eco,max_delays_ns,13.051
lielupe_ce-eco,period_ns,1.017
lielupe_ce-eco,power_mw,48.9098
lielupe_ce-eco,setup_slack_ns,0.013138
lielupe_ce-eco,synth_cells,72277
lielupe_ce-eco,timed_endpoints,76130
lielupe_ce-eco,wire_length_um,718058
