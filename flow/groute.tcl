source flow/settings.tcl
set build $::env(BUILD_DIR)
set out $build/groute

# CORNERS
define_corners slow fast
read_db $build/cts/cts.odb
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

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
# The platform keeps a quarter of every layer in hand.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $out/congestion.rpt -verbose

# TIMING ON GLOBAL ROUTES
proc corner_figures {report title} {
  puts $report $title
  puts $report [format "%-6s %12s %12s %12s %12s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set values {}
    foreach side {max min} {
      lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts $report [format "%-6s %12.2f %12.2f %12.2f %12.2f" $corner {*}$values]
  }
}

estimate_parasitics -global_routing
set timing [open $out/timing.txt w]
corner_figures $timing "after global route"
report_checks -path_delay max -group_path_count 20 -format end > $out/endpoints_before.txt

# REPAIR
# Repairs move and add cells, whose routes are redone at the end of the
# incremental session.
global_route -start_incremental
repair_design
repair_timing -setup -skip_gate_cloning -skip_remap -setup_margin 15
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
if {$hold_recovery} {
  source flow/hold_recovery.tcl
  recover_hold_buffers $hold_margin 2.0
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
}
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
check_placement

# REPORTS
estimate_parasitics -global_routing
corner_figures $timing "after repair"
close $timing

write_db $out/groute.odb
write_def $out/groute.def

report_clock_skew > $out/clock_skew.txt
report_clock_latency -scenes slow > $out/clock_latency.txt
report_clock_latency -scenes fast >> $out/clock_latency.txt
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt
report_checks -path_delay max -group_path_count 20 -format end > $out/endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $out/hold_endpoints.txt
report_checks -path_delay max -path_group core_clk -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/worst_paths.txt
