# PLATFORM
set design odawara_pdcch
set platform $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set_thread_count 8
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 741}]

# The wide-memory derivative has three 256x128 SRAMs, one 256x64 and one
# 256x256.
set memory [expr {[info exists ::env(MEMORY)] ? $::env(MEMORY) : "narrow"}]
if {$memory eq "narrow"} {
  set sram_masters {fakeram_256x64}
} elseif {$memory eq "wide"} {
  set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x256}
} else {
  error "memory $memory is neither narrow nor wide"
}

# LIBRARIES
# Placement times the SS corner only; hold is repaired behind the tree.
set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach master $sram_masters {
  lappend lef_files $platform/lef/$master.lef
}
set lib_files {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend lib_files $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach master $sram_masters {
  lappend lib_files $platform/lib/NLDM/$master.lib
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* ICG*}

# TWO-CORNER SESSIONS
# The timer builds every cell's arcs from the first library that holds it,
# and the other corner gets only the groups that match them by pins, type,
# sense and condition. The RVT SIMPLE file at FF holds an unconditional
# group on XOR2 and XNOR2 (x1, x2) that the SS file lacks and that sign-off
# times, so that file is read first and its cells are linked at FF. At SS
# the group is then timed with its FF tables, which lowers hold slack there
# and leaves setup as is. Every other file is linked at SS, because the tree
# builder and repair size cells by the linked views: with the SEQ files
# linked at FF the tree took 182 more buffers. The session stops on any
# other group that one corner would drop.
set fast_linked_files {*_SIMPLE_RVT_*}

proc read_corner_libraries {} {
  global lib_files fast_linked_files
  set fast_first {}
  foreach lib $lib_files {
    foreach pattern $fast_linked_files {
      if {[string match $pattern [file tail $lib]]} {
        lappend fast_first $lib
        break
      }
    }
  }
  foreach lib $fast_first { read_liberty -corner fast [string map {_SS_ _FF_} $lib] }
  foreach lib $lib_files { read_liberty -corner slow $lib }
  foreach lib $lib_files {
    if {$lib ni $fast_first} {
      read_liberty -corner fast [string map {_SS_ _FF_} $lib]
    }
  }

  set groups [dict create]
  foreach cell [get_lib_cells */*] {
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
      set edges [lsort [lmap arc [$arc_set timing_arcs] { list [$arc from_edge_name] [$arc to_edge_name] }]]
      lappend arcs [list [lrange [$arc_set full_name] 1 end] [$arc_set role] [$arc_set when] $edges]
    }
    dict set groups [get_property $cell filename] [get_name $cell] $arcs
  }
  set missing {}
  foreach lib $lib_files {
    set twin [string map {_SS_ _FF_} $lib]
    if {$twin eq $lib} continue
    if {![dict exists $groups $lib] || ![dict exists $groups $twin]} {
      error "no cells read from $lib or $twin"
    }
    lassign [expr {$lib in $fast_first ? [list $lib $twin] : [list $twin $lib]}] other linked
    dict for {name arcs} [dict get $groups $other] {
      set linked_arcs [expr {[dict exists $groups $linked $name] ? [dict get $groups $linked $name] : {}}]
      foreach arc $arcs {
        if {$arc ni $linked_arcs} {
          set condition [expr {[lindex $arc 2] eq "" ? "unconditional" : "when [lindex $arc 2]"}]
          lappend missing "[file tail $other] $name [lindex $arc 0] $condition"
        }
      }
    }
  }
  if {[llength $missing] > 0} {
    error "groups that the linked views lack: [join $missing {, }]"
  }
}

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
# frozen netlist plans 63.8% of the core outside the keep-out. The compact
# derivative's outline is the one that this netlist gives at a 70% start
# (70.18% planned), frozen in the same way.
set footprint [expr {[info exists ::env(FOOTPRINT)] ? $::env(FOOTPRINT) : "full"}]
if {$footprint eq "full"} {
  set frozen_die {224.64 149.04}
} elseif {$footprint eq "compact"} {
  set core_utilization 0.70
  set frozen_die {213.84 142.56}
} else {
  error "footprint $footprint is neither full nor compact"
}
set core_margin 2.16
set keepout {0 0 25 25}
set sram_channel 15.552
# In the compact derivative CE0 stands with its back to the keep-out and
# CE2 back to back with CE1, so that the estimate store gives up one pin
# channel to the array column.
set estimate_store_at_keepout [expr {$footprint eq "compact"}]
# The LL pairs of the compact derivative stand face to face, with their
# backs to the array and to the east edge, so that the write bus that all
# four share drops into one channel between them instead of wrapping round
# the corners where the array meets them.
set ll_store_face_to_face [expr {$footprint eq "compact"}]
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
# The compact derivative's cells fill about 74% of the free rows at global
# placement, and its array meets the LL pairs where release 1.4 already ran
# near capacity, so placement there also spreads cells by routing demand.
set place_density [expr {$footprint eq "compact" ? 0.80 : 0.70}]
set place_routability [expr {$footprint eq "compact"}]
set core_chains 15
set broadcast_units {u_precompute u_metric_array}
set broadcast_fanout_limit 24

# HOLD REPAIR
# Margin of hold repair behind the tree and on global routes: the swap's
# floor of 8 ps and the 1.3 ps that hold loses from the global routes to
# the routed extraction, rounded up. On extracted wires the floor itself
# is the margin. The repair hook may add options. Every layout of the
# 741 ps period takes out the hold buffers that the global routes show to
# be spare; the 1,500 MHz grade keeps them.
set hold_margin 10
set routed_hold_margin 8
set hold_repair_options {}
set hold_recovery [expr {$core_period > 700}]

# CLOCK TREE
# In the 1,500 MHz grade the LLR and decision stages of the classifier
# pass data between gated banks every cycle with no logic to spare, so
# the clock pins of their gates share one buffer ahead of the tree.
set shared_clock_units [expr {$core_period < 700 ? {u_classifier.u_llr u_classifier.u_decide} : {}}]
set shared_clock_buffer BUFx6f_ASAP7_75t_L

# SCAN ENABLE TREE
# Groups of at most 24 pins by median splits, so every level stays under
# the fanout limit of 32.
set enable_tree_fanout 24
set enable_tree_cells {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The compact derivative's leaves are BUFx2, for area: no mode times a
# change of scan_en, and 24 loads leave their slew far under the limit.
if {$footprint eq "compact"} {
  lset enable_tree_cells 0 BUFx2_ASAP7_75t_L
}
# A pin farther than 20 um from its leaf is handed to the nearest leaf
# with fewer than 20 loads. This runs once the tree is built and again
# after clock tree synthesis, which moves most clock gates, some of them
# by more than 50 um. Groups hold 18 or 19 pins, so a leaf gains one or
# two at most.
set enable_tree_reach 20
set enable_tree_leaf_loads 20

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
