name,figure,value
pea,bench_load_cycles,960
pea,bench_search_cycles,5315
pea,bench_virus_end_ns,5429
pea,bench_virus_start_ns,3232
pea,cell_area_um2,22802.1
pea,core_area_um2,60372
pea,die_area_um2,61460
pea,excepted_endpoints,1177
pea,exceptions,20
pea,hold_slack_ns,0.009498
pea,max_delays_ns,11.111
pea,period_ns,1.111
pea,power_mw,85.9803
pea,setup_slack_ns,0.022778
pea,synth_cells,143118
pea,timed_endpoints,103679
pea,wire_length_um,1.25636e+06
