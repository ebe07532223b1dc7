source flow/settings.tcl
set build $::env(BUILD_DIR)
set out $build/place

read_db $build/scan/scan.odb
foreach lib $lib_files { read_liberty $lib }
set ::scan_en_free 1
read_sdc constraints/func.sdc

# scan_en is held constant in both sign-off modes, so no setup check starts
# at it here, as in the later stages.
set_false_path -setup -from [get_ports scan_en]

set_parasitics
set_dont_use $dont_use_cells
if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
  source $::env(REPAIR_HOOK)
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# The scan enable gets a tree of its own once the copies exist, so repair
# leaves its net alone until then.
set_dont_touch [get_nets scan_en]
set place_options [list -timing_driven -density $place_density]
if {$place_routability} {
  lappend place_options -routability_driven
}
global_placement {*}$place_options

# SPARE CELLS
source flow/spare_cells.tcl
insert_spare_cells $out/spares.txt

# BROADCAST COPIES
source flow/clone_broadcast.tcl
clone_broadcast

# REPAIR
# Timing repair can rebuild logic so that a flop reaches more loads again,
# so the copies are made once more behind it.
estimate_parasitics -placement
repair_design
repair_timing -setup
clone_broadcast

# SCAN ENABLE TREE
source flow/scan_enable_tree.tcl
build_enable_tree scan_en

# SCAN CHAINS
# Stitched by location once every copy exists, so the copies shift too.
source flow/scan_stitch.tcl
stitch_scan_chains $core_chains $out/chains.txt

# FINAL REPAIR
# Neither copies nor rebuilt cones here, so no flop gains loads past the
# copies made above.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_gate_cloning -skip_remap
detailed_placement
improve_placement
check_placement

# REPORTS
estimate_parasitics -placement
set over_limit [report_broadcast_fanout $out/fanout.txt]
report_design_area > $out/area.txt
report_cell_usage > $out/cell_usage.txt
set threshold [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr threshold $vt }
}
set counted [tcl::mathop::+ {*}[dict values $threshold]]
set report [open $out/threshold.txt w]
dict for {vt count} $threshold { puts $report [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $counted}]] }
close $report
report_tns > $out/timing.txt
report_wns >> $out/timing.txt
report_worst_slack -max >> $out/timing.txt
report_checks -path_delay max -group_path_count 40 -format end > $out/endpoints.txt
report_checks -path_delay max -path_group core_clk -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/worst_paths.txt

# Reports that only the router has come from a hook in the tool folder.
if {[info exists ::env(PLACE_HOOK)] && $::env(PLACE_HOOK) ne ""} {
  source $::env(PLACE_HOOK)
}

write_db $out/place.odb
write_def $out/place.def

if {$over_limit > 0} {
  error "$over_limit flops of [join $broadcast_units {, }] drive more than $broadcast_fanout_limit loads"
}
