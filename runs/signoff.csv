name,figure,value
odawara_pdcch,bench_cycles_per_re,3
odawara_pdcch,cell_area_um2,14443.6
odawara_pdcch,core_area_um2,31884.7
odawara_pdcch,die_area_um2,33480.3
odawara_pdcch,excepted_endpoints,1352
odawara_pdcch,exceptions,16
odawara_pdcch,hold_slack_ns,0.006535
odawara_pdcch,max_delays_ns,10.741
odawara_pdcch,period_ns,0.741
odawara_pdcch,power_mw,79.6632
odawara_pdcch,setup_slack_ns,0.011624
odawara_pdcch,synth_cells,76344
odawara_pdcch,timed_endpoints,77502
odawara_pdcch,wire_length_um,618187
odawara_pdcch_1500,bench_cycles_per_re,3
odawara_pdcch_1500,cell_area_um2,14390.4
odawara_pdcch_1500,core_area_um2,31884.7
odawara_pdcch_1500,die_area_um2,33480.3
odawara_pdcch_1500,excepted_endpoints,1352
odawara_pdcch_1500,exceptions,16
odawara_pdcch_1500,hold_slack_ns,0.005919
odawara_pdcch_1500,max_delays_ns,10.6667
odawara_pdcch_1500,period_ns,0.6667
odawara_pdcch_1500,power_mw,87.3821
odawara_pdcch_1500,setup_slack_ns,0.01143
odawara_pdcch_1500,synth_cells,74746
odawara_pdcch_1500,timed_endpoints,77482
odawara_pdcch_1500,wire_length_um,624438
odawara_pdcch_compact,bench_cycles_per_re,3
odawara_pdcch_compact,cell_area_um2,14364.1
odawara_pdcch_compact,core_area_um2,28964
odawara_pdcch_compact,die_area_um2,30485
odawara_pdcch_compact,excepted_endpoints,1352
odawara_pdcch_compact,exceptions,16
odawara_pdcch_compact,hold_slack_ns,0.007247
odawara_pdcch_compact,max_delays_ns,10.741
odawara_pdcch_compact,period_ns,0.741
odawara_pdcch_compact,power_mw,78.9592
odawara_pdcch_compact,setup_slack_ns,0.00634
odawara_pdcch_compact,synth_cells,76344
odawara_pdcch_compact,timed_endpoints,77498
odawara_pdcch_compact,wire_length_um,574367
odawara_pdcch_wide,bench_cycles_per_re,3
odawara_pdcch_wide,cell_area_um2,14629.8
odawara_pdcch_wide,core_area_um2,31884.7
odawara_pdcch_wide,die_area_um2,33480.3
odawara_pdcch_wide,excepted_endpoints,1352
odawara_pdcch_wide,exceptions,16
odawara_pdcch_wide,hold_slack_ns,0.002476
odawara_pdcch_wide,max_delays_ns,10.741
odawara_pdcch_wide,period_ns,0.741
odawara_pdcch_wide,power_mw,78.3352
odawara_pdcch_wide,setup_slack_ns,0.004857
odawara_pdcch_wide,synth_cells,76513
odawara_pdcch_wide,timed_endpoints,78180
odawara_pdcch_wide,wire_length_um,593400
