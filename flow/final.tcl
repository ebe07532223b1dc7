source flow/settings.tcl
set build $::env(BUILD_DIR)
set out $build/final

# CORNERS
# Timing here is sign-off's function mode, with scan_en held at 0.
define_corners slow fast
read_db $build/vtswap/vtswap.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_parasitics

# DATABASE AND NETLIST
# The DEF is written ahead of extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/$design.def
set physical_cells [get_lib_cells -quiet {*/TAPCELL_* */FILLER* */DECAP*}]
write_verilog -remove_cells $physical_cells $out/$design.v
write_sdc $out/$design.sdc
write_abstract_lef $out/$design.lef

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same
# SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/$design.spef
}

# TIMING
set report [open $out/timing.txt w]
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
close $report

foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -format end > $out/setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -format end > $out/hold_$corner.txt
  report_clock_skew -scenes $corner > $out/clock_skew_$corner.txt
  report_clock_latency -scenes $corner > $out/clock_latency_$corner.txt
}
report_checks -path_delay max -scenes slow -path_group core_clk -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt
report_clock_min_period > $out/min_period.txt

set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set report [open $out/clock_slew.txt w]
puts $report [format "worst clock pin slew %.1f ps at %s" $worst $worst_pin]
close $report

report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
