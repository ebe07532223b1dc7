name,figure,value
odawara_pdcch,bench_cycles_per_re,3
odawara_pdcch,cell_area_um2,14580.6
odawara_pdcch,core_area_um2,31884.7
odawara_pdcch,die_area_um2,33480.3
odawara_pdcch,excepted_endpoints,1328
odawara_pdcch,exceptions,16
odawara_pdcch,hold_slack_ns,0.008748
odawara_pdcch,max_delays_ns,10.741
odawara_pdcch,period_ns,0.741
odawara_pdcch,power_mw,80.3806
odawara_pdcch,setup_slack_ns,0.021658
odawara_pdcch,synth_cells,76461
odawara_pdcch,timed_endpoints,77482
odawara_pdcch,wire_length_um,634665
