name,figure,value
odawara_pdcch,bench_cycles_per_re,2.926
odawara_pdcch,cell_area_um2,14605.6
odawara_pdcch,core_area_um2,32677.9
odawara_pdcch,die_area_um2,34292.2
odawara_pdcch,excepted_endpoints,1328
odawara_pdcch,exceptions,16
odawara_pdcch,hold_slack_ns,0.00502
odawara_pdcch,max_delays_ns,10.741
odawara_pdcch,period_ns,0.741
odawara_pdcch,power_mw,104.375
odawara_pdcch,setup_slack_ns,0.013536
odawara_pdcch,synth_cells,76474
odawara_pdcch,timed_endpoints,77466
odawara_pdcch,wire_length_um,631223
