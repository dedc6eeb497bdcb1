name,figure,value
occ,bench_busy_end_ns,51365.4
occ,bench_busy_start_ns,6566.5
occ,bench_cycles_per_100_blocks,200
occ,bench_first_label_latency_ns,193.126
occ,bench_first_label_vclk_edges,4
occ,bench_idle_end_ns,57880.5
occ,bench_idle_start_ns,55380.5
occ,cell_area_um2,435737
occ,core_area_um2,5.34332e+06
occ,die_area_um2,5.44437e+06
occ,excepted_endpoints,1760
occ,exceptions,30
occ,hold_slack_ns,0.061203
occ,max_delays_ns,89.333
occ,period_ns,13.333
occ,power_mw,118.471
occ,setup_slack_ns,0.306605
occ,synth_cells,34871
occ,timed_endpoints,17720
occ,wire_length_um,2.62753e+06
