run,record,stage,netlist_cells,registers,placed_cells,core_um,utilization_pct,wns_ps,tns_ps,worst_slack_ps,hold_ps,congestion_peak_pct,tracks_over_115pct,drc,cell_area_um2,note
synth-1,synthesis.rst,synthesis,77216,18874,,,,,,,,,,,12257,first full-size netlist at medium effort
place-1,placement.rst,placement,77216,18874,82463,224.64x149.04,66,0,0,16.0,not run,108,3,not run,14218,one copy pass; 2 flops over 24 loads after repair
place-2,placement.rst,placement,77216,18874,,224.64x149.04,,0,0,7.7,not run,103,0,not run,,second copy pass behind repair; largest fanout 24
trial-d060,placement.rst,placement,76618,18860,82899,224.64x149.04,66,0,0,10.3,not run,104,3,not run,14221,placement density 0.60
trial-d065,placement.rst,placement,76618,18860,82562,224.64x149.04,65,0,0,8.2,not run,102,0,not run,14201,placement density 0.65
trial-d070,placement.rst,placement,76618,18860,,224.64x149.04,65,-4.3,-4.3,-4.3,not run,,,not run,14193,placement density 0.70 (kept)
trial-d075,placement.rst,placement,76618,18860,82352,224.64x149.04,66,0,0,10.8,not run,109,2,not run,14219,placement density 0.75
trial-mn,placement.rst,placement,75326,18653,80650,,67,0,0,11.7,not run,105,1,not run,13978,synthesis medium effort and placement normal effort
trial-hn,placement.rst,placement,73768,18653,78697,,66,0,0,12.3,not run,111,1,not run,13762,synthesis high and placement normal (kept)
trial-mh,placement.rst,placement,75326,18653,80683,,67,0,0,7.5,not run,106,1,not run,13973,synthesis medium and placement high
trial-hh,placement.rst,placement,73768,18653,78698,,66,0,0,9.3,not run,114,14,not run,13734,synthesis high and placement high
place-3,placement.rst,placement,73996,18653,,220.32x146.88,66,-0.1,-0.1,-0.1,not run,118,27,not run,13781,scan chains stitched; hot spot at the LL2 pin corner
place-4,placement.rst,placement,73996,18653,79269,220.32x146.88,66,0,0,11.9,not run,109,0,not run,13784,soft blockage along every SRAM pin edge
place-5,placement.rst,placement,75721,18648,81082,220.32x146.88,67,0,0,9.8,not run,101,0,not run,13985,same flow on later RTL
place-6,placement.rst,placement,73377,18648,78977,220.32x146.88,66,-7.3,-7.3,-7.3,not run,107,0,not run,13742,pins grouped by interface; later RTL
place-7,placement.rst,placement,73889,18648,78969,220.32x146.88,66,0,0,7.7,not run,107,0,not run,13768,copy nets renamed; structure and crossings pass
final-1,backend.rst,detailed route,76485,18648,,224.64x149.04,69,9.5,0,9.5,7.4,,0,0,,first routed database of the make flow; setup at SS and hold at FF from the flow's extraction
signoff-1,signoff.rst,sign-off,76474,18648,,224.64x149.04,,12.7,0,12.7,7.9,,0,0,14570,whole sign-off run on final-1: 27 checks pass; mutants (25 of 30) and record fail
final-2,signoff.rst,detailed route,76485,18648,88649,224.64x149.04,69,6.1,0,6.1,5.3,,0,0,,clock gates over 33 registers sized up before the tree; worst clock slew at SS 79 to 69 ps
final-3,signoff.rst,detailed route,76485,18648,,224.64x149.04,69,3.6,0,3.6,4.4,,0,0,,rebuild from the frozen outline; same placement as a second build; worst clock slew at SS 85.8 ps at a lane clock gate
