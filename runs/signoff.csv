name,figure,value
ecs,bench_credits_per_kcycle,681
ecs,cell_area_um2,10603.3
ecs,core_area_um2,38854.6
ecs,die_area_um2,40583.7
ecs,excepted_endpoints,336
ecs,exceptions,20
ecs,hold_slack_ns,0.006383
ecs,max_delays_ns,11.176
ecs,period_ns,1.176
ecs,power_mw,106.624
ecs,setup_slack_ns,0.011464
ecs,synth_cells,67241
ecs,timed_endpoints,44040
ecs,wire_length_um,610016
