name,figure,value
pea,bench_load_cycles,960
pea,bench_search_cycles,5315
pea,bench_virus_end_ns,5645
pea,bench_virus_start_ns,3447
pea,cell_area_um2,22740.8
pea,core_area_um2,60372
pea,die_area_um2,61460
pea,excepted_endpoints,1076
pea,exceptions,20
pea,hold_slack_ns,0.006152
pea,max_delays_ns,11.111
pea,period_ns,1.111
pea,power_mw,86.292
pea,setup_slack_ns,0.009574
pea,synth_cells,140663
pea,timed_endpoints,103714
pea,wire_length_um,1.26784e+06
