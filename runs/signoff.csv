name,figure,value
phmm_tile,cell_area_um2,5568.19
phmm_tile,core_area_um2,8084.55
phmm_tile,die_area_um2,8084.55
phmm_tile,excepted_endpoints,0
phmm_tile,exceptions,2
phmm_tile,hold_slack_ns,0.007731
phmm_tile,period_ns,1.0667
phmm_tile,power_mw,9.99926
phmm_tile,setup_slack_ns,0.055237
phmm_tile,synth_cells,27638
phmm_tile,timed_endpoints,34874
phmm_tile,wire_length_um,203307
