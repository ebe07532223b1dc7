run,configuration,record,stage,netlist_cells,registers,placed_cells,core_um,utilization_pct,wns_ps,tns_ps,worst_slack_ps,hold_ps,congestion_peak_pct,tracks_over_115pct,drc,cell_area_um2,power_mw,leakage_mw,note
synth-1,1350,synthesis.rst,synthesis,77216,18874,,,,,,,,,,,12257,,,first full-size netlist at medium effort
place-1,1350,placement.rst,placement,77216,18874,82463,not recorded,66,0,0,16.0,not run,108,3,not run,14218,,,one copy pass; 2 flops over 24 loads after repair; core size not recorded (first recorded as the later frozen die)
place-2,1350,placement.rst,placement,77216,18874,,not recorded,,0,0,7.7,not run,103,0,not run,,,,second copy pass behind repair; largest fanout 24; core size not recorded (first recorded as the later frozen die)
trial-d060,1350,placement.rst,placement,76618,18860,82899,not recorded,66,0,0,10.3,not run,104,3,not run,14221,,,placement density 0.60; core size not recorded (first recorded as the later frozen die)
trial-d065,1350,placement.rst,placement,76618,18860,82562,not recorded,65,0,0,8.2,not run,102,0,not run,14201,,,placement density 0.65; core size not recorded (first recorded as the later frozen die)
trial-d070,1350,placement.rst,placement,76618,18860,,not recorded,65,-4.3,-4.3,-4.3,not run,,,not run,14193,,,placement density 0.70 (kept); core size not recorded (first recorded as the later frozen die)
trial-d075,1350,placement.rst,placement,76618,18860,82352,not recorded,66,0,0,10.8,not run,109,2,not run,14219,,,placement density 0.75; core size not recorded (first recorded as the later frozen die)
trial-mn,1350,placement.rst,placement,75326,18653,80650,,67,0,0,11.7,not run,105,1,not run,13978,,,synthesis medium effort and placement normal effort
trial-hn,1350,placement.rst,placement,73768,18653,78697,,66,0,0,12.3,not run,111,1,not run,13762,,,synthesis high and placement normal (kept)
trial-mh,1350,placement.rst,placement,75326,18653,80683,,67,0,0,7.5,not run,106,1,not run,13973,,,synthesis medium and placement high
trial-hh,1350,placement.rst,placement,73768,18653,78698,,66,0,0,9.3,not run,114,14,not run,13734,,,synthesis high and placement high
place-3,1350,placement.rst,placement,73996,18653,,220.32x146.88,66,-0.1,-0.1,-0.1,not run,118,27,not run,13781,,,scan chains stitched; hot spot at the LL2 pin corner
place-4,1350,placement.rst,placement,73996,18653,79269,220.32x146.88,66,0,0,11.9,not run,109,0,not run,13784,,,soft blockage along every SRAM pin edge
place-5,1350,placement.rst,placement,75721,18648,81082,220.32x146.88,67,0,0,9.8,not run,101,0,not run,13985,,,same flow on later RTL
place-6,1350,placement.rst,placement,73377,18648,78977,220.32x146.88,66,-7.3,-7.3,-7.3,not run,107,0,not run,13742,,,pins grouped by interface; later RTL
place-7,1350,placement.rst,placement,73889,18648,78969,220.32x146.88,66,0,0,7.7,not run,107,0,not run,13768,,,copy nets renamed; structure and crossings pass
final-1,1350,backend.rst,detailed route,76485,18648,,not recorded,69,9.5,0,9.5,7.4,,0,0,,,,first routed database of the make flow; setup at SS and hold at FF from the flow's extraction; core size not recorded (first recorded as the later frozen die)
signoff-1,1350,signoff.rst,sign-off,76474,18648,,not recorded,,12.7,0,12.7,7.9,,0,0,14570,,,whole sign-off run on final-1: 27 checks pass; mutants (25 of 30) and record fail; core size not recorded (first recorded as the later frozen die)
final-2,1350,signoff.rst,detailed route,76485,18648,88649,222.48x146.88,69,6.1,0,6.1,5.3,,0,0,,,,clock gates over 33 registers sized up before the tree; worst clock slew at SS 79 to 69 ps; laid out on a 226.80 x 151.20 um die made before the freeze (corrected: first recorded as the frozen outline)
final-3,1350,signoff.rst,detailed route,76485,18648,,220.32x144.72,69,3.6,0,3.6,4.4,,0,0,,,,rebuild from the frozen outline; same placement as a second build; worst clock slew at SS 85.8 ps at a lane clock gate
final-4,1350,closure.rst,detailed route,76485,18648,,220.32x144.72,70,17.6,0,17.6,9.1,,0,0,,,,clock-path limit 60 ps; estimates from the extraction rules; tree aim 40 ps; SLVT end flops; repair margins; worst clock slew 53.9 ps SS and 47.0 ps FF
final-5,1350,closure.rst,detailed route,76485,18648,,220.32x144.72,70,11.7,0,11.7,9.1,,0,0,,,,supply grid M7 to M9 at 10.8 um and SRAM M5 straps
signoff-3,1350,closure.rst,sign-off,76474,18648,87159,220.32x144.72,,22.0,0,22.0,9.1,,0,0,14493,,,whole run on final-5: IR drop 1.59%; fails only record (figures of signoff-2); mutants open
final-6,1350,closure.rst,detailed route,76485,18648,,220.32x144.72,70,14.7,0,14.7,8.9,,0,0,,,,SRAM clock pins left on the register tree; arrival spread 31.3 ps over all clock pins; worst clock slew 52.0 ps SS and 35.7 ps FF
signoff-4,1350,closure.rst,sign-off,76474,18648,87712,220.32x144.72,,21.7,0,21.7,8.9,,0,0,14543,,,whole run on final-6 with --record: SIGNOFF OPEN; 27 pass; mutants open; IR drop 1.71%; power 105.1 mW
release-1,1350,release.rst,sign-off,76474,18648,87712,220.32x144.72,,21.7,0,21.7,8.9,,0,0,14543,,,release run (--release) on commit 94cbbf9 and final-6: SIGNOFF FAIL; 28 pass; mutants fail (25 of 30); own checks 9 of 9 pass
synth-2,1350,pins_spares.rst,synthesis,77134,18648,,,,,,,,,,,,,,synthesis under set_max_fanout 32 in the constraints; 649 cells more than the release 1.0 netlist (76485)
trial-pins,1350,pins_spares.rst,placement,76485,18648,,220.32x144.72,,0,0,5.9,not run,,,not run,,,,fixed ordered pins alone; release 1.0 netlist; no spares
trial-spares,1350,pins_spares.rst,placement,76485,18648,,220.32x144.72,,0,0,8.1,not run,,,not run,,,,88 spare clusters alone; pin placer; release 1.0 netlist
trial-fanout,1350,pins_spares.rst,detailed route,77134,18648,,220.32x144.72,,19.9,0,19.9,9.3,,,0,,,,fixed pins and fanout limit without spares; -0.4 ps at placement
place-8,1350,pins_spares.rst,placement,77134,18648,82501,220.32x144.72,69,-18.9,-91.2,-18.9,not run,,,not run,14149,,,fixed pins; spares; fanout limit 32; worst path a lane carry chain
final-7,1350,pins_spares.rst,detailed route,77134,18648,,220.32x144.72,70,22.2,0,22.2,9.0,,0,0,,,,fixed pins; spares; fanout limit; no net over 32 loads; scan_en strung into chains (1442 ps at SS)
signoff-5,1350,pins_spares.rst,sign-off,77123,18648,88023,220.32x144.72,,26.4,0,26.4,8.4,,0,0,14552,,,make signoff from a clean clone of 0a5fb64 on final-7: SIGNOFF OPEN; 27 pass; mutants open; own checks 11 of 11; IR drop 1.55%; power 104.95 mW; 17.5 min
release-2,1350,pins_spares.rst,sign-off,77123,18648,88023,220.32x144.72,,26.4,0,26.4,8.4,,0,0,14552,,,release run on 0a5fb64 and final-7: SIGNOFF FAIL; 28 pass; mutants fail; superseded by release-3 for the scan enable tree
trial-enable-cut,1350,pins_spares.rst,detailed route,77134,18648,,220.32x144.72,,18.0,0,18.0,9.9,,,0,,,,setup cut from scan_en at placement: scan_en chains longer (1823 ps at SS)
trial-enable-early,1350,pins_spares.rst,detailed route,77134,18648,,220.32x144.72,,18.6,0,18.6,7.2,,,0,,,,own scan_en tree right after global placement: chains under its leaves (1379 ps at SS)
place-9,1350,pins_spares.rst,placement,77134,18648,82817,220.32x144.72,69,0,0,5.9,not run,,,not run,14206,,,scan_en tree of its own built once the copies exist
final-8,1350,pins_spares.rst,detailed route,77134,18648,,220.32x144.72,70,18.2,0,18.2,9.5,,0,0,,,,scan_en 425.5 ps at SS through 3 tree levels; overflow only in the reserve on 6 gcell edges
signoff-6,1350,pins_spares.rst,sign-off,77123,18648,88477,220.32x144.72,,25.2,0,25.2,9.1,,0,0,14627,,,make signoff from a clean clone of c8b08a3 on final-8: SIGNOFF OPEN; 27 pass; mutants open; own checks 11 of 11; IR drop 1.73%; power 105.24 mW; 20.8 min
release-3,1350,release.rst,sign-off,77123,18648,88477,220.32x144.72,,25.2,0,25.2,9.1,,0,0,14627,,,release 1.1: release run on c8b08a3 and final-8 in a clean clone: SIGNOFF FAIL; 28 pass; mutants fail (25 of 30); own checks 11 of 11; make handoff passes
rebuild-1.1,1350,release.rst,detailed route,77134,18648,,220.32x144.72,70,18.2,0,18.2,9.5,,0,0,,,,clean clone of c8b08a3: make layout in 149 s; DEF identical to final-8 by SHA-256
pin-access-1,1350,pin_access.rst,top trial,,,,,,,,,,,,0,,,,abstract of final-8 in a 270 x 194.4 um top: 295 of 295 nets routed and 0 DRC markers at (21.6; 21.6) um; no pin access at (20; 20) um off the M4 tracks
eco-1,1350,eco.rst,ECO detailed route,77134,18648,88477,220.32x144.72,70,18.3,0,18.3,9.5,,0,0,,,,make eco on final-8: clamp from 12 spare gates of 3 clusters; 33 nets rerouted and none outside them; clamped D paths 139.3 and 135.5 ps at SS
signoff-7,1350,eco.rst,sign-off,77455,18648,88477,220.32x144.72,,25.2,0,25.2,9.1,,0,0,14627,,,ECO configuration on eco-1 in the project's checkout: SIGNOFF FAIL; 28 pass; mutants (25 of 30) and record (no row yet) fail; frozen 9 of 9 with 0 cells added removed moved or resized and 33 nets rerouted; 22 min
signoff-8,1350,release.rst,sign-off,77123,18648,88477,220.32x144.72,,25.2,0,25.2,9.1,,0,0,14627,,,make signoff SIGNOFF_FLAGS=--record from a clean clone of 79157fe; release 1.1 configuration on final-8: SIGNOFF OPEN; 27 pass; mutants open; own checks 11 of 11; IR drop 1.73%
signoff-9,1350,release.rst,sign-off,77455,18648,88477,220.32x144.72,,25.2,0,25.2,9.1,,0,0,14627,105.25,1.5515,the same make signoff; ECO configuration on the rebuilt ECO layout: SIGNOFF OPEN; 28 pass; mutants open; own checks 10 of 10; frozen 0 cells changed and 33 nets rerouted; 43.4 min for both
release-4,1350,release.rst,sign-off,77455,18648,88477,220.32x144.72,,25.2,0,25.2,9.1,,0,0,14627,105.25,1.5515,release 1.2: signoff run signoff/odawara_pdcch_eco.toml --release on 06ee8c6 in the clean clone of signoff-9: SIGNOFF FAIL; 29 pass; mutants fail (25 of 30); record 16 of 16; make handoff passes (56 s)
fold-1,1350,release.rst,function sign-off,,,,,,,,,,,,,,,,clean clone of 860c800 (release 1.2's function folded into the sources): lock design bench coverage pass; rtl model tb cases and generator equal release 1.2's patched copy (diff -r)
rebuild-2,1350,release.rst,detailed route,,,,,,,,,,,,,,,,clean clones of 94cbbf9 c8b08a3 06ee8c6: make layout or make eco give the DEFs of final-6 final-8 and eco-1 exactly (145 179 245 s)
final-9,1350,power.rst,detailed route,76472,18648,,220.32x144.72,70,16.5,0,16.5,8.7,,,0,,,,SRAM bank gates (e2e6671); flow figures
power-1,1350,power.rst,sign-off power,76461,18648,,220.32x144.72,,,,,,,,,,81.27,1.5761,sign-off power group on final-9: SRAM gates alone take 23.98 mW
final-10,1350,power.rst,threshold swap,76472,18648,,220.32x144.72,70,16.5,0,16.5,8.7,,,0,,,,threshold swap on every cell (588e7ba); standard-cell leakage at SS 1092.9 -> 654.0 uW
signoff-10,1350,power.rst,sign-off,76461,18648,88346,220.32x144.72,,21.7,0,21.7,8.7,,,0,14581,80.38,1.5033,whole sign-off on final-10 in the checkout: SIGNOFF FAIL on the leakage goal and the record before rows were written; mutants open; port paths lost their slack to the swap
final-11,1350,power.rst,threshold swap,76472,18648,88346,220.32x144.72,70,16.5,0,16.5,8.7,,,0,,,,swap leaves the 1161 interface-path cells alone (2c62fc1); leakage at SS 658.5 uW; release layout
attempt-1,1350,power.rst,sign-off power and slack,76461,18648,88346,220.32x144.72,,21.7,0,21.7,8.7,,,,,80.38,1.5041,final-11 in a clone: leakage attempt 1 (threshold swap)
attempt-2,1350,power.rst,sign-off power and slack,76461,18648,,220.32x144.72,,21.7,0,21.7,8.7,,,,,80.39,1.5046,power recovery in repair at global routing ahead of the swap; not taken
attempt-3,1350,power.rst,sign-off power and slack,77823,18648,,220.32x144.72,,18.5,0,18.5,9.1,,,,,79.36,1.4636,SLVT barred from synthesis ahead of the swap; starts at 64.16% utilization against 63% +- 1 so the floorplan check fails; not taken
signoff-11,1350,release.rst,sign-off,76461,18648,88346,220.32x144.72,70.3,21.7,0,21.7,8.7,,,0,14581,80.38,1.5041,make signoff SIGNOFF_FLAGS=--record in a clean clone of 041a174 on final-11: SIGNOFF OPEN; 26 pass; mutants and leakage goal open; own checks 11 of 11; IR drop 1.61%; 25.9 min
release-5,1350,release.rst,sign-off,76461,18648,88346,220.32x144.72,70.3,21.7,0,21.7,8.7,,,0,14581,80.38,1.5041,release 1.3: signoff run --release on da80328 in the clone of signoff-11: SIGNOFF FAIL; 27 pass; mutants and leakage goal fail; record 16 of 16; make handoff passes (82 s)
ci-13,1350,release.rst,CI,,,,,,,,,,,,,,,,.ci/run in a clean clone of da80328 with an empty HOME: 9 passed 0 failed in 617 s
grade-1,1350,speed_grade.rst,layout,76472,18648,,220.32x144.72,70.0,16.46,0,16.46,8.69,,,,,,,make layout from synthesis after the grade plumbing (9afc2f6): DEF equal to final-11 (b9f8dd50869ee03e)
speed-1,1500,speed_grade.rst,cts,74372,18648,,220.32x144.72,70.0,-8.46,-77.79,-8.46,0.95,,,,,,,release 1.3 flow at 666.7 ps; after the tree; stage spread 38.4 ps
speed-1,1500,speed_grade.rst,final,74372,18648,,220.32x144.72,71.0,-4.24,-4.24,-4.24,7.18,,,,,,,routed; one end (llr_ready to fifo_count[1]); swap margins 20/10
timing-1,1500,speed_grade.rst,sign-off timing,74372,18648,,220.32x144.72,,-0.26,,-0.26,6.5,,,,,,,"signoff --only parasitics,slack,clocks,electrical,sdc,constrained,exceptions on speed-1: slack fails by 0.26 ps at one end"
speed-2,1500,speed_grade.rst,cts,,18648,,220.32x144.72,71.0,9.47,0,9.47,10.00,,,,,,,repair price 10 and swap reading the constraints again
speed-2,1500,speed_grade.rst,groute,,18648,,220.32x144.72,,11.62,0,11.62,10.02,,,,,,,after repair at global routing (speed-1: 2.64)
speed-2,1500,speed_grade.rst,final,,18648,,220.32x144.72,71.0,10.98,0,10.98,6.67,,,,,,,"routed; swap 20,265 cells in 346 s"
timing-2,1500,speed_grade.rst,sign-off timing,,18648,,220.32x144.72,,14.6,0,14.6,7.9,,,,,,,"signoff --only parasitics,slack,clocks,electrical,sdc,constrained,exceptions on speed-2: all pass"
speed-3,1500,speed_grade.rst,final,,18648,,220.32x144.72,71.0,10.00,0,10.00,6.67,,,,,,,"derived swap margins 10/9; swap 24,761 cells"
timing-3,1500,speed_grade.rst,sign-off timing,,18648,,220.32x144.72,,9.7,0,9.7,7.9,,,,,,,"signoff --only parasitics,slack on speed-3"
power-3,1500,speed_grade.rst,sign-off power,,18648,,220.32x144.72,,,,,,,,,,89.18,1.5704,signoff --only power on speed-3
grade-2,1350,speed_grade.rst,final,76472,18648,,220.32x144.72,70.0,10.00,0,10.00,9.13,,,,,,,"derived swap margins 10/9 on the 1,350 MHz grade; swap 15,541 cells (13,785 at 20/10)"
timing-4,1350,speed_grade.rst,sign-off timing,76472,18648,,220.32x144.72,,12.7,0,12.7,8.4,,,,,,,"signoff --only parasitics,slack on grade-2"
ci-14,1350+1500,release.rst,CI,,,,,,,,,,,,,,,,.ci/run in a clean clone of cf4c0a9 with an empty HOME: 12 passed 0 failed in 1232 s; both grades laid out side by side; DEFs equal the working tree's
signoff-12,1350,release.rst,sign-off,76461,18648,88335,220.32x144.72,70.3,12.7,0,12.7,8.4,,,0,14581,80.24,1.4920,make signoff SIGNOFF_FLAGS=--record in a clean clone of a8d5fe9 on grade-2: SIGNOFF OPEN; 26 pass; mutants and leakage goal open; own checks 12 of 12; IR drop 1.60%; 22.7 min
signoff-13,1500,release.rst,sign-off,74361,18648,89305,220.32x144.72,71.0,9.7,0,9.7,7.9,,,0,14791,89.18,1.5704,make signoff GRADE=1500 SIGNOFF_FLAGS=--record in the same clone on speed-3: SIGNOFF OPEN; 27 pass; mutants open; goals 4 of 4; own checks 12 of 12; IR drop 1.80%; 21.2 min
release-6,1350,release.rst,sign-off,76461,18648,88335,220.32x144.72,70.3,12.7,0,12.7,8.4,,,0,14581,80.24,1.4920,release 1.4: signoff run signoff/odawara_pdcch.toml --release on b41c9ec in the clone of signoff-12: SIGNOFF FAIL; 27 pass; mutants and leakage goal fail; record 16 of 16; make handoff passes (114 s)
release-7,1500,release.rst,sign-off,74361,18648,89305,220.32x144.72,71.0,9.7,0,9.7,7.9,,,0,14791,89.18,1.5704,release 1.4: signoff run signoff/odawara_pdcch_1500.toml --release on b41c9ec in the same clone: SIGNOFF FAIL; 28 pass; mutants alone fail; goals 4 of 4; record 16 of 16; make handoff GRADE=1500 passes (114 s)
ci-15,1350+1500,release.rst,CI,,,,,,,,,,,,,,,,.ci/run in a clean clone of c5c2d79 with an empty HOME: 12 passed 0 failed in 1180 s
compact-1,compact,compact.rst,final,76461,18648,,209.52x138.24,77.4,10.00,0,10.00,9.13,118,73,0,14571,,,"first layout of the compact derivative from a working-tree snapshot: estimate store at the keep-out, LL pairs back to back, density 0.80 routability-driven; 15 gcell edges into the reserve at global route, none over capacity"
compact-2,compact,compact.rst,droute,76461,18648,,209.52x138.24,,,,,,115,8,0,,,,"LL pairs face to face, hold repair without padding, hold buffer recovery, BUFx2 scan-enable leaves, hold margin 8 ps; stopped at the swap, margin under the derivation"
compact-3,compact,compact.rst,final,76461,18648,85476,209.52x138.24,76.7,10.00,0,10.00,8.19,115,8,0,14367,,,"clean clone of bd47f05; hold margins 10 ps (tree, global route) and 8 ps (extracted); 3 gcell edges into the reserve, none over capacity"
grade-3,1350,compact.rst,final,76461,18648,88021,220.32x144.72,70.3,10.00,0,10.00,5.97,116,16,0,14569,,,"clean clone of bd47f05 with the findings (scan-enable root, library order, hold floor 8 ps); 22 gcell edges into the reserve"
speed-4,1500,compact.rst,final,74361,18648,,220.32x144.72,71.0,-0.35,-0.35,-0.35,8.98,96,13,0,,,,"clean clone of bd47f05 with the findings; flow reads -0.35 ps at a classifier end, sign-off +5.4 ps (slack run)"
signoff-14,compact,release.rst,sign-off,76461,18648,85476,209.52x138.24,76.7,9.0,0,9.0,7.5,,,0,14367,79.68,1.5011,make FOOTPRINT=compact signoff SIGNOFF_FLAGS=--record in a clean clone of b565ed7 on compact-3: SIGNOFF OPEN; 26 pass; mutants and goals (leakage and cell area) open; own checks 12 of 12; IR drop 1.77%; 20.8 min
signoff-15,1350,release.rst,sign-off,76461,18648,88021,220.32x144.72,70.3,10.1,0,10.1,8.9,,,0,14569,80.11,1.4938,make signoff SIGNOFF_FLAGS=--record in the same clone on grade-3: SIGNOFF OPEN; 26 pass; mutants and leakage goal open; own checks 12 of 12; IR drop 1.66%; 24.2 min
signoff-16,1500,release.rst,sign-off,74361,18648,89273,220.32x144.72,70.9,5.4,0,5.4,7.2,,,0,14772,89.29,1.5730,make GRADE=1500 signoff SIGNOFF_FLAGS=--record in the same clone on speed-4: SIGNOFF OPEN; 27 pass; mutants open; goals 4 of 4; own checks 12 of 12; IR drop 1.84%; 23.9 min
release-8,compact,release.rst,sign-off,76461,18648,85476,209.52x138.24,76.7,9.0,0,9.0,7.5,,,0,14367,79.68,1.5011,release 1.5: signoff run signoff/odawara_pdcch_compact.toml --release on e558ba8 in the clone of signoff-14: SIGNOFF FAIL; 27 pass; mutants and goals (leakage and cell area) fail; record 16 of 16; make handoff FOOTPRINT=compact passes
release-9,1350,release.rst,sign-off,76461,18648,88021,220.32x144.72,70.3,10.1,0,10.1,8.9,,,0,14569,80.11,1.4938,release 1.5: signoff run signoff/odawara_pdcch.toml --release on e558ba8 in the same clone: SIGNOFF FAIL; 27 pass; mutants and leakage goal fail; record 16 of 16; make handoff passes
release-10,1500,release.rst,sign-off,74361,18648,89273,220.32x144.72,70.9,5.4,0,5.4,7.2,,,0,14772,89.29,1.5730,release 1.5: signoff run signoff/odawara_pdcch_1500.toml --release on e558ba8 in the same clone: SIGNOFF FAIL; 28 pass; mutants alone fail; goals 4 of 4; record 16 of 16; make handoff GRADE=1500 passes
ci-16,compact+1350,release.rst,CI,,,,,,,,,,,,,,,,.ci/run in a clean clone of 42beb94 with an empty HOME: 13 passed 0 failed in 1017 s; DEFs equal compact-3 and grade-3
ci-17,compact+1350+1500,release.rst,CI,,,,,,,,,,,,,,,,.ci/run with CI_LAYOUTS of all three in a clean clone of 42beb94: flows 663 s; the three routed sign-off steps ran out of memory; 12 passed 3 failed in 3309 s; not kept
wide-1,wide,wide.rst,final (flow),76531,18712,,220.32x144.72,,10.00,0,10.00,9.25,127,72,0,,,,"first layout (abb633d): LL store in two 256x128, all SRAMs north; groute after repair +19.05 ps, 17 gcell edges into the reserve; sign-off slack and electrical pass (+10.0 ps, +9.5 ps), power and IR stop on the limits' 256x256 row; the estimate store at the south edge beside it: +19.58 ps, 15 edges, final +10.00 / +9.69 ps"
wide-2,wide,wide.rst,final (flow),75301,18840,,220.32x144.72,63.21,10.01,0,10.01,10.95,107,5,0,,77.57,0.7072,"LL store in one 256x256 (093ab7e); 2 gcell edges into the reserve; sign-off power, IR, slack and electrical: +9.68 / +10.72 ps, IR 1.74%; swap margins 2.32 ps setup, 6.47 ps hold (6 ps and 8 ps floors); floorplan check failed on unequal partners (review R1)"
wide-3,wide,wide.rst,final (flow),76484,18840,89392,220.32x144.72,63.69,6.00,0,6.00,8.57,,,0,14735,,,"release layout (4eff757): review fixes and the derivative's own swap margins; 5 gcell edges into the reserve; own routed checks 13 of 13; DEF 6b9ece2f2ca617ea"
speed-5,1500,speed_grade.rst,final (flow),74361,18648,91017,220.32x144.72,62.78,10.00,0,10.00,10.29,,,0,14912,,,"finding 1 (cb27870): the classifier's LLR and decision clock gates behind one buffer ahead of the tree; groute after repair +15.66 ps, 1 gcell edge into the reserve; DEF 45529c3cd855f35a"
signoff-17,wide,wide.rst,sign-off,76479,18840,89392,220.32x144.72,70.8,8.56,0,8.56,8.29,,,0,14735,77.80,0.7400,"make MEMORY=wide signoff SIGNOFF_FLAGS=--record in a clean clone of 4bab9bd, nothing copied in: SIGNOFF OPEN; 27 passed; open mutants (24 of 30); goals 4 of 4; IR 1.58% / 1.58%; own routed checks 13 of 13; 1401 s with synthesis and layout"
signoff-18,1500,speed_grade.rst,sign-off,74361,18648,91017,220.32x144.72,71.4,9.27,0,9.27,9.93,,,0,14912,88.91,1.5551,"make GRADE=1500 signoff SIGNOFF_FLAGS=--record in a clean clone of 4bab9bd, nothing copied in: SIGNOFF OPEN; 27 passed; open mutants; goals 4 of 4; synthesized netlist equal to release 1.5's (SHA-256 6f44b646...); IR 1.75% / 1.80%; own routed checks 12 of 12; 1586 s with synthesis and layout"
release-11,wide,release.rst,sign-off,76479,18840,89392,220.32x144.72,70.8,8.56,0,8.56,8.29,,,0,14735,77.80,0.7400,"release 1.6: signoff run signoff/odawara_pdcch_wide.toml --release on 1e23919 in the clone of signoff-17: SIGNOFF FAIL; 28 pass; mutants alone fail; goals 4 of 4; record 16 of 16; 1124 s; make handoff MEMORY=wide passes"
release-12,1500,release.rst,sign-off,74361,18648,91017,220.32x144.72,71.4,9.27,0,9.27,9.93,,,0,14912,88.91,1.5551,"release 1.6: signoff run signoff/odawara_pdcch_1500.toml --release on 1e23919 in the clone of signoff-18: SIGNOFF FAIL; 28 pass; mutants alone fail; goals 4 of 4; record 16 of 16; 1122 s; make handoff GRADE=1500 passes"
ci-18,wide+1350,release.rst,CI,,,,,,,,,,,,,,,,".ci/run in a clean clone of 1e23919 with an empty HOME: 15 passed 0 failed in 1072 s; flows side by side 607 s; DEFs equal wide-3 and grade-3"
ci-19,wide+1350,release.rst,CI,,,,,,,,,,,,,,,,".ci/run in a clean clone of a720714 with an empty HOME: 15 passed 0 failed in 1118 s; flows side by side 646 s; floorplan macro self-tests refused in ci-checks-wide; DEFs equal wide-3 and grade-3"
wide-4,wide,wide.rst,sign-off partial,76484,18840,87518,220.32x144.72,70.3,7.58,0,7.58,7.75,,,0,14587,77.43,0.7163,"wide-3 with hold padding off and hold-buffer recovery on global routes (3f71c1a): 3,141 hold buffers against 5,015; flow +6.00 ps setup, +8.13 ps hold FF; signoff run -j 7 --only placement,macros,grid,routing,slack,electrical,power,ir,clocks: 9 groups pass, IR 1.58%"
speed-6,1500,speed_grade.rst,sign-off partial,74361,18648,87634,220.32x144.72,70.5,8.30,0,8.30,7.28,,,0,14645,88.36,1.5552,"speed-5 with hold padding off (55b05f3): 4,051 hold buffers against 7,472; flow +10.00 ps setup, +8.15 ps hold FF as release 1.6's trial; signoff run -j 7 --only placement,macros,grid,routing,slack,electrical,power,ir,clocks: 9 groups pass, IR 1.79%"
ci-20,all four,release.rst,CI,,,,,,,,,,,,,,,,".ci/run in a clean clone of 0ff9a3f with an empty HOME: 20 passed 0 failed in 2786 s; four flows side by side 966 s; routed sign-off steps one at a time (414 to 426 s each); peak 23.5 GB; DEFs 1350 1ad53b5fb91e6613, compact d3bc32c414a90b67, 1500 6d91cc7970b0ec10, wide d9cdcfa404a718c1"
signoff-19,1350,release.rst,sign-off,76461,18874,88261,220.32x144.72,70.3,10.98,0,10.98,9.14,,,0,14568,80.63,1.4969,"release 1.7 label: make signoff SIGNOFF_FLAGS=""--record -j 4"" in a clean clone of 89ac10b beside signoff-20: SIGNOFF OPEN, 26 passed, open mutants (25 of 30) and leakage; own routed checks 12 of 12; 2596 s, 17.4 GB; IR 1.69%; DEF 1ad53b5fb91e6613"
signoff-20,compact,release.rst,sign-off,76461,18874,85895,209.52x138.24,76.6,11.92,0,11.92,6.59,,,0,14350,79.54,1.4914,"release 1.7 label: make FOOTPRINT=compact signoff SIGNOFF_FLAGS=""--record -j 4"" in the clone of 89ac10b beside signoff-19: SIGNOFF OPEN, 26 passed, open mutants (25 of 30), leakage and cell area; own routed checks 12 of 12; 2549 s, 18.1 GB; IR 1.81%; DEF d3bc32c414a90b67"
release-13,1350,release.rst,sign-off,76461,18874,88261,220.32x144.72,70.3,10.98,0,10.98,9.14,,,0,14568,80.63,1.4969,"release 1.7: signoff run signoff/odawara_pdcch.toml --release on the build of signoff-19: SIGNOFF FAIL, 27 passed, failed mutants and goals (leakage); record 16 of 16; 1055 s, 31.4 GB"
release-14,compact,release.rst,sign-off,76461,18874,85895,209.52x138.24,76.6,11.92,0,11.92,6.59,,,0,14350,79.54,1.4914,"release 1.7: signoff run signoff/odawara_pdcch_compact.toml --release on the build of signoff-20: SIGNOFF FAIL, 27 passed, failed mutants and goals (leakage, cell area); record 16 of 16; 1063 s, 29.5 GB"
signoff-21,1500,release.rst,sign-off,74361,18648,86702,220.32x144.72,69.9,10.57,0,10.57,6.30,,,0,14430,87.10,1.5652,"release 1.7 label: make GRADE=1500 signoff SIGNOFF_FLAGS=--record in the clone of 89ac10b: SIGNOFF OPEN, 27 passed, open mutants alone; goals 4 of 4; own routed checks 12 of 12; 1241 s, 30.4 GB; IR 1.86%; DEF 6d91cc7970b0ec10"
release-15,1500,release.rst,sign-off,74361,18648,86702,220.32x144.72,69.9,10.57,0,10.57,6.30,,,0,14430,87.10,1.5652,"release 1.7: signoff run signoff/odawara_pdcch_1500.toml --release on the build of signoff-21: SIGNOFF FAIL, 28 passed, failed mutants alone; goals 4 of 4; record 16 of 16; 1147 s, 32.5 GB"
signoff-22,wide,release.rst,sign-off,76479,18840,87903,220.32x144.72,70.4,6.92,0,6.92,6.29,,,0,14621,77.46,0.7098,"release 1.7 label: make MEMORY=wide signoff SIGNOFF_FLAGS=--record in the clone of 89ac10b: SIGNOFF OPEN, 27 passed, open mutants alone (24 of 30); goals 4 of 4; own routed checks 13 of 13; 1220 s, 28.9 GB; IR 1.61%; DEF d9cdcfa404a718c1"
release-16,wide,release.rst,sign-off,76479,18840,87903,220.32x144.72,70.4,6.92,0,6.92,6.29,,,0,14621,77.46,0.7098,"release 1.7: signoff run signoff/odawara_pdcch_wide.toml --release on the build of signoff-22: SIGNOFF FAIL, 28 passed, failed mutants alone; goals 4 of 4; record 16 of 16; 1249 s, 30.0 GB"
ci-21,all four,release.rst,CI,,,,,,,,,,,,,,,,".ci/run in a clean clone of ed9039a with an empty HOME: 20 passed 0 failed in 2466 s; peak 22.4 GB; DEFs equal the label (1ad53b5fb91e6613, d3bc32c414a90b67, 6d91cc7970b0ec10, d9cdcfa404a718c1)"
ci-22,all four,release.rst,CI,,,,,,,,,,,,,,,,".ci/run in a clean clone of 2a40821 with an empty HOME: room check 15 cores, 47 GB, 67 GB free; 20 passed 0 failed in 2110 s; peak 23.2 GB; build 14.2 GB; DEFs equal the label (1ad53b5fb91e6613, d3bc32c414a90b67, 6d91cc7970b0ec10, d9cdcfa404a718c1)"
ci-23,all four,release.rst,CI,,,,,,,,,,,,,,,,".ci/run in a clean clone of 25723c9 with an empty HOME: room check 15 cores, 47 GB, 67 GB free; 20 passed 0 failed in 2096 s; peak 23.2 GB; 55 GB free at the end; DEFs equal the label (1ad53b5fb91e6613, d3bc32c414a90b67, 6d91cc7970b0ec10, d9cdcfa404a718c1)"
grade-4,1350,closure.rst,sign-off,76461,18874,86416,220.32x144.72,,9.66,0,9.66,5.33,,,0,14421,80.38,1.4969,"label 1.7 netlist from the floorplan with hold padding off and hold-buffer recovery on global routes (8a18ca2, 5ece7f2): 2,436 hold buffers against 4,281; flow +10.01 ps setup, +8.44 ps hold FF; make signoff without --record in a scratch clone: SIGNOFF OPEN, 27 passed, open mutants and leakage; IR 1.68%"
signoff-23,1350,release.rst,sign-off,76461,18874,86416,220.32x144.72,69.8,9.66,0,9.66,5.33,,,0,14421,80.38,1.4969,"release 1.8 label: make signoff SIGNOFF_FLAGS=--record in a clean clone of 3a6bc5d, one run at a time: SIGNOFF OPEN, 26 passed, open mutants (25 of 30) and leakage; own routed checks 12 of 12; 1119 s; IR 1.68%; DEF f87410ed50a1c904"
release-17,1350,release.rst,sign-off,76461,18874,86416,220.32x144.72,69.8,9.66,0,9.66,5.33,,,0,14421,80.38,1.4969,"release 1.8: signoff run signoff/odawara_pdcch.toml --release on the build of signoff-23: SIGNOFF FAIL, 27 passed, failed mutants and goals (leakage); record 16 of 16; 951 s"
signoff-24,compact,release.rst,sign-off,76461,18874,85895,209.52x138.24,76.6,11.92,0,11.92,6.59,,,0,14350,79.54,1.4914,"release 1.8 label: make FOOTPRINT=compact signoff SIGNOFF_FLAGS=--record in a clean clone of 3a6bc5d, one run at a time: SIGNOFF OPEN, 26 passed, open mutants (25 of 30), leakage and cell area; own routed checks 12 of 12; 910 s; IR 1.81%; DEF d3bc32c414a90b67"
release-18,compact,release.rst,sign-off,76461,18874,85895,209.52x138.24,76.6,11.92,0,11.92,6.59,,,0,14350,79.54,1.4914,"release 1.8: signoff run signoff/odawara_pdcch_compact.toml --release on the build of signoff-24: SIGNOFF FAIL, 27 passed, failed mutants and goals (leakage, cell area); record 16 of 16; 991 s"
signoff-25,1500,release.rst,sign-off,74361,18648,86702,220.32x144.72,69.9,10.57,0,10.57,6.30,,,0,14430,87.10,1.5647,"release 1.8 label: make GRADE=1500 signoff SIGNOFF_FLAGS=--record in a clean clone of 3a6bc5d, one run at a time: SIGNOFF OPEN, 27 passed, open mutants alone; goals 4 of 4; own routed checks 12 of 12; 1092 s; IR 1.86%; DEF 6d91cc7970b0ec10"
release-19,1500,release.rst,sign-off,74361,18648,86702,220.32x144.72,69.9,10.57,0,10.57,6.30,,,0,14430,87.10,1.5647,"release 1.8: signoff run signoff/odawara_pdcch_1500.toml --release on the build of signoff-25: SIGNOFF FAIL, 28 passed, failed mutants alone; goals 4 of 4; record 16 of 16; 931 s"
signoff-26,wide,release.rst,sign-off,76479,18840,87903,220.32x144.72,70.4,6.92,0,6.92,6.29,,,0,14621,77.46,0.7098,"release 1.8 label: make MEMORY=wide signoff SIGNOFF_FLAGS=--record in a clean clone of 3a6bc5d, one run at a time: SIGNOFF OPEN, 27 passed, open mutants alone (24 of 30); goals 4 of 4; own routed checks 13 of 13; 1098 s; IR 1.61%; DEF d9cdcfa404a718c1"
release-20,wide,release.rst,sign-off,76479,18840,87903,220.32x144.72,70.4,6.92,0,6.92,6.29,,,0,14621,77.46,0.7098,"release 1.8: signoff run signoff/odawara_pdcch_wide.toml --release on the build of signoff-26: SIGNOFF FAIL, 28 passed, failed mutants alone; goals 4 of 4; record 16 of 16; 1012 s"
ci-24,all four,release.rst,CI,,,,,,,,,,,,,,,,".ci/run in a clean clone of 3a6bc5d (release 1.8) with an empty HOME: room check 15 cores, 47 GB, 82 GB free; 20 passed 0 failed in 2036 s; peak 24.0 GB; build 15 GB, 69 GB free at the end; DEFs equal the label (f87410ed50a1c904, d3bc32c414a90b67, 6d91cc7970b0ec10, d9cdcfa404a718c1)"
signoff-27,1350,closure.rst,sign-off,76344,18657,86246,220.32x144.72,69.9,11.62,0,11.62,6.54,,,0,14444,79.66,1.4860,"release 1.9, the commit crossing mended: make signoff SIGNOFF_FLAGS=--record in the working tree at 39dd839 (RTL of 15a7d4b) with build/ linked to an empty folder, one run at a time: SIGNOFF OPEN, 26 passed, open mutants and the leakage goal; own routed checks 12 of 12; 1374 s; IR 1.66%; DEF efadb50bbeed80e7"
signoff-28,compact,closure.rst,sign-off,76344,18657,85979,209.52x138.24,76.7,6.34,0,6.34,7.25,,,0,14364,78.96,1.4848,"release 1.9, the commit crossing mended: make FOOTPRINT=compact signoff SIGNOFF_FLAGS=--record in the working tree at 39dd839 (RTL of 15a7d4b) with build/ linked to an empty folder, one run at a time: SIGNOFF OPEN, 26 passed, open mutants, the leakage and cell-area goals; own routed checks 12 of 12; 1498 s; IR 1.70%; DEF 64b04df9c5e0d0bd"
signoff-29,1500,closure.rst,sign-off,74746,18657,85991,220.32x144.72,69.7,11.43,0,11.43,5.92,,,0,14390,87.38,1.5497,"release 1.9, the commit crossing mended: make GRADE=1500 signoff SIGNOFF_FLAGS=--record in the working tree at 39dd839 (RTL of 15a7d4b) with build/ linked to an empty folder, one run at a time: SIGNOFF OPEN, 27 passed, open mutants alone; goals 4 of 4; own routed checks 12 of 12; 1240 s; IR 1.88%; DEF c84e9af4cb04a0d6"
signoff-30,wide,closure.rst,sign-off,76513,18849,87628,220.32x144.72,70.5,4.86,0,4.86,2.48,,,0,14630,78.34,0.7104,"release 1.9, the commit crossing mended: make MEMORY=wide signoff SIGNOFF_FLAGS=--record in the working tree at 39dd839 (RTL of 15a7d4b) with build/ linked to an empty folder, one run at a time: SIGNOFF OPEN, 27 passed, open mutants alone (24 of 30); goals 4 of 4; own routed checks 13 of 13; 1249 s; IR 1.41%; DEF 48d9045389cffda8"
release-21,1350,release.rst,sign-off,76344,18657,86246,220.32x144.72,69.9,11.62,0,11.62,6.54,,,0,14444,79.66,1.4860,"release 1.9: signoff run signoff/odawara_pdcch.toml --release on the build of signoff-27: SIGNOFF FAIL, 27 passed, failed mutants and goals (leakage); record 16 of 16; 1287 s"
release-22,compact,release.rst,sign-off,76344,18657,85979,209.52x138.24,76.7,6.34,0,6.34,7.25,,,0,14364,78.96,1.4848,"release 1.9: signoff run signoff/odawara_pdcch_compact.toml --release on the build of signoff-28: SIGNOFF FAIL, 27 passed, failed mutants and goals (leakage, cell area); record 16 of 16; 1249 s"
release-23,1500,release.rst,sign-off,74746,18657,85991,220.32x144.72,69.7,11.43,0,11.43,5.92,,,0,14390,87.38,1.5497,"release 1.9: signoff run signoff/odawara_pdcch_1500.toml --release on the build of signoff-29: SIGNOFF FAIL, 28 passed, failed mutants alone; goals 4 of 4; record 16 of 16; 1221 s"
release-24,wide,release.rst,sign-off,76513,18849,87628,220.32x144.72,70.5,4.86,0,4.86,2.48,,,0,14630,78.34,0.7104,"release 1.9: signoff run signoff/odawara_pdcch_wide.toml --release on the build of signoff-30: SIGNOFF FAIL, 28 passed, failed mutants alone; goals 4 of 4; record 16 of 16; 1229 s"
ci-25,all four,release.rst,CI,,,,,,,,,,,,,,,,".ci/run in a clean clone of 094ee34 (release 1.9 records) with an empty HOME: room check 15 cores, 47 GB, 78 GB free; 20 passed 0 failed in 2192 s; peak 24.1 GB; build 14 GB, 65 GB free at the end; DEFs equal the release builds (efadb50bbeed80e7, 64b04df9c5e0d0bd, c84e9af4cb04a0d6, 48d9045389cffda8)"
ci-26,all four,beat_spacing.rst,CI,,,,,,,,,,,,,,,,".ci/run in a clean clone of 04b6283 (beat-spacing documents) with an empty HOME: room check 15 cores, 47 GB, 87 GB free; 20 passed 0 failed in 2907 s; peak 22.8 GB; build 14 GB; DEFs equal release 1.9 (efadb50bbeed80e7, 64b04df9c5e0d0bd, c84e9af4cb04a0d6, 48d9045389cffda8)"
