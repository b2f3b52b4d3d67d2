name,figure,value
ecs,bench_credits_per_kcycle,681
ecs,cell_area_um2,10603.1
ecs,core_area_um2,38854.6
ecs,die_area_um2,40583.7
ecs,excepted_endpoints,336
ecs,exceptions,20
ecs,hold_slack_ns,0.007315
ecs,max_delays_ns,11.176
ecs,period_ns,1.176
ecs,power_mw,106.625
ecs,setup_slack_ns,0.010696
ecs,synth_cells,67241
ecs,timed_endpoints,44040
ecs,wire_length_um,610001
