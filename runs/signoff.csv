name,figure,value
facc,bench_updates_per_bank_cycle,0.7369
facc,bench_window_end_ns,1813.3
facc,bench_window_start_ns,395.3
facc,cell_area_um2,20617.5
facc,core_area_um2,37256
facc,die_area_um2,39045.2
facc,excepted_endpoints,138112
facc,exceptions,14
facc,hold_slack_ns,0.004567
facc,max_delays_ns,12.709
facc,multicycles,3
facc,period_ns,0.709
facc,power_mw,175.259
facc,setup_slack_ns,0.002001
facc,synth_cells,89361
facc,timed_endpoints,295989
facc,wire_length_um,1.15333e+06
