source flow/settings.tcl
set build $::env(BUILD_DIR)
set out $build/cts

# CORNERS
# Setup is closed at SS and hold at both corners. The SRAM has one typical
# view, which serves both.
define_corners slow fast
read_db $build/place/place.odb
read_corner_libraries
set ::scan_en_free 1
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

# PORT BUFFERS
# Every port that switches needs a buffer of its own at sign-off, and
# placement leaves some ports wired straight to logic.
buffer_ports -inputs -outputs
detailed_placement

set block [ord::get_db_block]

# CLOCK GATE SIZES
# A gate of one lane or register bank drives a subtree of several leaf
# buffers, and the smallest gate cell left their inputs near 80 ps of slew
# at SS. Gates with many registers behind them take the stronger cell
# before the tree is built, so that the tree is balanced with it.
set gates_resized 0
set strong_gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} continue
  set sinks [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  if {$sinks > 33} {
    $inst swapMaster $strong_gate
    incr gates_resized
  }
}
puts "clock gates resized: $gates_resized"

# SHARED GATE BRANCH
# The tree builder splits the block by place, and a split between these
# gates leaves their registers' clocks apart from the second level down.
# The 5% derate on the unshared branches then cost the classifier's
# C1 to C2 paths 15 ps, so one buffer at the gates' centre drives them all
# and the tree balances it as a sink.
set shared_gates {}
foreach inst [$block getInsts] {
  foreach unit $shared_clock_units {
    if {[string match "$unit.*" [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend shared_gates $inst
    }
  }
}
if {[llength $shared_gates] > 0} {
  set x 0
  set y 0
  foreach inst $shared_gates {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set branch [odb::dbInst_create $block [[ord::get_db] findMaster $shared_clock_buffer] clkbuf_shared_gates]
  set branch_net [odb::dbNet_create $block clk_shared_gates]
  set clock_nets {}
  foreach inst $shared_gates {
    set iterm [$inst findITerm CLK]
    lappend clock_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $branch_net
  }
  if {[llength [lsort -unique $clock_nets]] != 1} {
    error "the shared gates hang on several clock nets: [lsort -unique $clock_nets]"
  }
  [$branch findITerm A] connect [$block findNet [lindex $clock_nets 0]]
  [$branch findITerm Y] connect $branch_net
  $branch setLocation [expr {$x / [llength $shared_gates]}] [expr {$y / [llength $shared_gates]}]
  $branch setPlacementStatus PLACED
  $branch setDoNotTouch 1
  detailed_placement
}
puts "gates on the shared branch: [llength $shared_gates]"

# CLOCK TREE
# The SRAMs' clock pins are sinks of the register tree like any flop: the
# tree builder balances them with the registers (within 31 ps over all
# pins after routing), where leaf buffers of our own had left the far
# SRAMs 40 ps off the registers' mean. The kit's width tables allow no
# width between the least and five times it on M5 to M7, so the clock
# rule doubles the spacing alone.
create_ndr -name clock_double -spacing {M5:M7 *2}
set clock_buffers [lmap size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} { string cat BUFx$size _ASAP7_75t_L }]
# The tree aims 20 ps under the 60 ps limit that the constraints set at
# every tree pin, because routing still adds to the upper nets.
clock_tree_synthesis -buf_list $clock_buffers -max_skew 30 -max_slew 40 -apply_ndr none
assign_ndr -ndr clock_double -all_clocks

# SCAN ENABLE LOADS
# The tree builder has moved most clock gates towards their registers
# since the scan enable tree was built, so their SE pins are handed to the
# nearest leaf again.
source flow/scan_enable_tree.tcl
regroup_enable_loads scan_en

# CONSTRAINTS BEHIND THE TREE
# Port budgets follow the tree's mean arrival, so the constraints are read
# again with the clocks propagated.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_gate_cloning -skip_remap

# END FLOPS
# An RVT scan flop needs 41 ps of setup at SS and an SLVT one 26 ps. Every
# flop that ends a path with under 30 ps of slack takes the SLVT cell of
# the same size, so that the routed margin does not rest on a few
# picoseconds. Hold is repaired after the swap.
set end_flops {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 30] {
  set pin [get_property $path endpoint]
  set inst [get_cells -of_objects $pin]
  set cell [get_property $inst ref_name]
  if {![regexp {^(SDF|DFF)\w+_ASAP7_75t_(R|L)$} $cell]} continue
  set faster [regsub {_(R|L)$} $cell _SL]
  if {[get_full_name $inst] in $end_flops} continue
  replace_cell $inst $faster
  lappend end_flops [get_full_name $inst]
}
puts "end flops swapped to SLVT: [llength $end_flops]"
estimate_parasitics -placement
repair_timing -setup -skip_gate_cloning -skip_remap -setup_margin 20
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement

write_db $out/cts.odb
write_def $out/cts.def

# REPORTS
estimate_parasitics -placement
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

# Clock pin slew is reported at SS, the worst corner for it.
set worst 0.0
set worst_pin ""
set sum 0.0
set pins [all_registers -clock_pins]
foreach pin $pins {
  set slew [get_property $pin slew_max]
  set sum [expr {$sum + $slew}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set report [open $out/clock_slew.txt w]
puts $report [format "clock pins %d, slew mean %.1f ps, worst %.1f ps at %s" [llength $pins] \
  [expr {$sum / [llength $pins]}] $worst $worst_pin]
foreach master $sram_masters {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "name == clk"] {
    puts $report [format "%-45s arrival %.1f ps, slew %.1f ps" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
  }
}
close $report

report_clock_skew > $out/clock_skew.txt
report_clock_skew -hold >> $out/clock_skew.txt
foreach corner {slow fast} {
  report_clock_skew -scenes $corner >> $out/clock_skew.txt
}
report_clock_latency -scenes slow > $out/clock_latency.txt
report_clock_latency -scenes fast >> $out/clock_latency.txt
report_cts -out_file $out/cts.rpt
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt
report_checks -path_delay max -group_path_count 20 -format end > $out/endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $out/hold_endpoints.txt
report_checks -path_delay max -path_group core_clk -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/worst_paths.txt
