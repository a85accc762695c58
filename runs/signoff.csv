name,figure,value
lielupe_ce,bench_latency_cycles,242
lielupe_ce,bench_rb_cycles,48
lielupe_ce,cell_area_um2,13498.7
lielupe_ce,core_area_um2,45692.3
lielupe_ce,die_area_um2,47562
lielupe_ce,excepted_endpoints,8
lielupe_ce,exceptions,10
lielupe_ce,hold_slack_ns,0.007863
lielupe_ce,max_delays_ns,13.051
lielupe_ce,period_ns,1.017
lielupe_ce,power_mw,48.9799
lielupe_ce,setup_slack_ns,0.020956
lielupe_ce,synth_cells,72277
lielupe_ce,timed_endpoints,76126
lielupe_ce,wire_length_um,712010
