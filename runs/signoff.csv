name,figure,value
efp_chip,bench_full_rate_from_ns,83999.5
efp_chip,bench_full_rate_to_ns,120055
efp_chip,bench_mbist_cycles,20663
efp_chip,bench_rmw_per_cycle,9.9417
efp_chip,bench_samples_per_cycle,2
efp_chip,cell_area_um2,632407
efp_chip,core_area_um2,5.80356e+06
efp_chip,die_area_um2,1.06985e+07
efp_chip,excepted_endpoints,1098
efp_chip,exceptions,53
efp_chip,hold_slack_ns,0.064702
efp_chip,max_delays_ns,63.708
efp_chip,period_ns,9.708
efp_chip,power_mw,119.5
efp_chip,setup_slack_ns,0.207208
efp_chip,synth_cells,19576
efp_chip,timed_endpoints,45125
efp_chip,wire_length_um,2.63788e+06
