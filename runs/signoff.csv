name,figure,value
pea,bench_load_cycles,960
pea,bench_search_cycles,5315
pea,bench_virus_end_ns,5429
pea,bench_virus_start_ns,3232
pea,cell_area_um2,25426.3
pea,core_area_um2,60372
pea,die_area_um2,61460
pea,excepted_endpoints,1123
pea,exceptions,20
pea,hold_slack_ns,-0.04828
pea,max_delays_ns,11.111
pea,period_ns,1.111
pea,power_mw,97.0821
pea,setup_slack_ns,0.002955
pea,synth_cells,140689
pea,timed_endpoints,102953
pea,wire_length_um,1.29535e+06
