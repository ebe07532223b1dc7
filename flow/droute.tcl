source flow/settings.tcl
set build $::env(BUILD_DIR)
set out $build/droute

# CORNERS
define_corners slow fast
read_db $build/groute/groute.odb
read_corner_libraries
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# scan_en is held constant in both sign-off modes, so no setup check starts
# at it here. Its input delay counts from the tree's mean arrival, and the
# crossing bound then leaves its buffer tree too little time to reach the
# APB flops, which repair would chase in vain.
set_false_path -setup -from [get_ports scan_en]

set_parasitics
set_dont_use $dont_use_cells
if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
  source $::env(REPAIR_HOOK)
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1]
detailed_route -output_drc $out/droute_drc.rpt {*}$route_args

# REPAIR ON EXTRACTED WIRES
# A few paths lose some picoseconds to the routed wires. They are repaired
# on the extracted parasitics to 10 ps of margin, and the changed nets are
# routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/droute.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/droute.spef
}
global_route -start_incremental
repair_timing -setup -skip_gate_cloning -skip_remap -setup_margin 10
# Hold repair would also pad ends that already meet the margin, so it runs
# only when some end misses.
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $routed_hold_margin} {
  repair_timing -hold -hold_margin $routed_hold_margin {*}$hold_repair_options
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out/droute_eco_drc.rpt {*}$route_args

# FILL
# Decap and filler cells go in once routing is done. The router leaves no
# wire on M1, so the decap cells' M1 shapes meet only the rails and the
# pins of their neighbours, as in any row. Each gap takes cells of its
# neighbours' threshold implant.
set fill_cells {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} { lappend fill_cells DECAPx${size}_ASAP7_75t_$vt }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells

# CHECKS
global_connect
check_placement
drt::check_drc -output_file $out/check_drc.rpt

write_db $out/droute.odb
write_def $out/droute.def

report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
