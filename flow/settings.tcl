# PLATFORM
set design odawara_pdcch
set platform $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set sram_master fakeram_256x64
set_thread_count 8

# LIBRARIES
# Placement times the SS corner only; hold is repaired behind the tree.
set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x64.lef]
set lib_files {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend lib_files $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
lappend lib_files $platform/lib/NLDM/fakeram_256x64.lib
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* ICG*}

# FLOORPLAN
# The core is 3:2, wider east to west, and sized so that cells, taps and
# SRAMs fill the utilization below outside the keep-out. All sizes snap to
# 2.16 um, a whole number of rows (0.27 um) and of M4 tracks (0.048 um),
# so that the SRAMs' M4 pins sit on tracks.
set core_aspect 1.5
set core_utilization 0.63
set grid_step 2.16

# The outline was frozen with the RTL, at the size that the trial netlist
# gave (62.7% planned at the floorplan). A later netlist keeps it: the
# frozen netlist plans 63.8% of the core outside the keep-out.
set frozen_die {224.64 149.04}
set core_margin 2.16
set keepout {0 0 25 25}
set sram_channel 15.552
set sram_halo 0.54
set pin_strip_width 4.32
set tap_distance 25

# PINS
set pin_layer M4
set pin_pitch_tracks 4
set pin_gap_tracks 16

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.70
set core_chains 15
set broadcast_units {u_precompute u_metric_array}
set broadcast_fanout_limit 24

# SCAN ENABLE TREE
# Groups of at most 24 pins by median splits, so every level stays under
# the fanout limit of 32.
set enable_tree_fanout 24
set enable_tree_cells {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# SPARE CELLS
# Clusters of ten cells for metal-only changes, one in every tile of a
# 10 x 6 grid that holds rows, and the rest where the metric array and
# the classifier lie. The kit has no 2:1 multiplexer, so AO22 with a
# spare inverter on the select serves as one.
set spare_prefix spare_
set spare_clusters 88
set spare_tile_grid {10 6}
set spare_dense_units {u_metric_array u_classifier}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_cluster_cells {
  inv INVx2_ASAP7_75t_L inv INVx2_ASAP7_75t_L buf BUFx4_ASAP7_75t_L
  nand NAND2x1_ASAP7_75t_L nor NOR2x1_ASAP7_75t_L aoi AOI21x1_ASAP7_75t_L
  oai OAI21x1_ASAP7_75t_L mux AO22x1_ASAP7_75t_L xnor XNOR2x1_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_R
}

# PARASITICS
# The platform estimates clock wires at 51 ohm/um, while the tree runs on
# M5 and above, and gives M8 and M9 no resistance. Estimates then follow
# the extraction rules, so that the tree and repair see the routed wires'
# coupling, which had put 25 ps more slew on the upper tree nets after
# routing than their estimate.
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_extraction_rules_file -flow $platform/rcx_patterns.rules
}
