name,figure,value
facc,bench_updates_per_bank_cycle,0.7369
facc,bench_window_end_ns,1813.3
facc,bench_window_start_ns,395.3
facc,cell_area_um2,20820.3
facc,core_area_um2,37256
facc,die_area_um2,39045.2
facc,excepted_endpoints,138168
facc,exceptions,14
facc,hold_slack_ns,0.010201
facc,max_delays_ns,12.709
facc,multicycles,3
facc,period_ns,0.709
facc,power_mw,176.278
facc,setup_slack_ns,0.011209
facc,synth_cells,89676
facc,timed_endpoints,296025
facc,wire_length_um,1.13661e+06
facc_eco1,bench_updates_per_bank_cycle,0.7369
facc_eco1,bench_window_end_ns,1813.3
facc_eco1,bench_window_start_ns,395.3
facc_eco1,cell_area_um2,20622.7
facc_eco1,core_area_um2,37256
facc_eco1,die_area_um2,39045.2
facc_eco1,excepted_endpoints,138112
facc_eco1,exceptions,14
facc_eco1,hold_slack_ns,0.00579
facc_eco1,max_delays_ns,12.709
facc_eco1,multicycles,3
facc_eco1,period_ns,0.709
facc_eco1,power_mw,175.26
facc_eco1,setup_slack_ns,0.001926
facc_eco1,synth_cells,89485
facc_eco1,timed_endpoints,295989
facc_eco1,wire_length_um,1.15385e+06
facc_eco2,bench_updates_per_bank_cycle,0.7369
facc_eco2,bench_window_end_ns,1813.3
facc_eco2,bench_window_start_ns,395.3
facc_eco2,cell_area_um2,20818.1
facc_eco2,core_area_um2,37256
facc_eco2,die_area_um2,39045.2
facc_eco2,excepted_endpoints,138112
facc_eco2,exceptions,14
facc_eco2,hold_slack_ns,0.0057
facc_eco2,max_delays_ns,12.709
facc_eco2,multicycles,3
facc_eco2,period_ns,0.709
facc_eco2,power_mw,175.274
facc_eco2,setup_slack_ns,0.002217
facc_eco2,synth_cells,89485
facc_eco2,timed_endpoints,295989
facc_eco2,wire_length_um,1.15536e+06
