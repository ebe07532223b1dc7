# Run in openroad, which can draw; the placement database is read as DEF.
source flow/settings.tcl
set stage $::env(PICTURE_STAGE)
set build $::env(BUILD_DIR)

foreach lef $lef_files { read_lef $lef }
read_def $build/$stage/$stage.def

# Wires and the grid would hide the cells, so no layer is drawn. A routed
# picture shows the signal layers and hides only the top mesh.
set hidden_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 Pad}
if {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)} {
  set hidden_layers {M1 M8 M9 V0 V7 V8 Pad}
}
set hidden {}
foreach layer $hidden_layers {
  lappend hidden -display_option [list Layers/$layer false]
}

# CONGESTION
# The DEF holds no global routes, so the congestion picture routes
# the placed design again with the routing stage's layers and reserve,
# and shows the router's use of every gcell over the cells.
if {[info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION)} {
  set_thread_count 4
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion -verbose
  gui::set_heatmap Routing ShowLegend 1
  lappend hidden -display_option [list "Heat Maps/Routing Congestion" true]
}

set width 1000
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$hidden $::env(PICTURE_FILE)
