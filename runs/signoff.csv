name,figure,value
phmm_tile,cell_area_um2,5314
phmm_tile,core_area_um2,8084.55
phmm_tile,die_area_um2,8084.55
phmm_tile,excepted_endpoints,0
phmm_tile,exceptions,2
phmm_tile,hold_slack_ns,0.00791
phmm_tile,period_ns,1.0667
phmm_tile,power_mw,10.2199
phmm_tile,setup_slack_ns,0.062539
phmm_tile,synth_cells,27556
phmm_tile,timed_endpoints,34490
phmm_tile,wire_length_um,224393
phmm_top,bench_full_load_end_ns,7685.9
phmm_top,bench_full_load_start_ns,1682.1
phmm_top,bench_stall_end_ns,11370
phmm_top,bench_stall_start_ns,9558.8
phmm_top,bench_window_cycles,256
phmm_top,cell_area_um2,9327.77
phmm_top,core_area_um2,73577.7
phmm_top,die_area_um2,216331
phmm_top,excepted_endpoints,2770
phmm_top,exceptions,14
phmm_top,hold_slack_ns,0.000763
phmm_top,max_delays_ns,6.0667
phmm_top,period_ns,1.0667
phmm_top,power_mw,222.953
phmm_top,setup_slack_ns,0.086929
phmm_top,synth_cells,35482
phmm_top,timed_endpoints,62304
phmm_top,wire_length_um,1.66766e+06
