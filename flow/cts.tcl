source flow/settings.tcl
set build $::env(BUILD_DIR)
set out $build/cts

# CORNERS
# Setup is closed at SS and hold at both corners. The SRAM has one typical
# view, which serves both.
define_corners slow fast
read_db $build/place/place.odb
foreach lib $lib_files { read_liberty -corner slow $lib }
foreach lib $lib_files { read_liberty -corner fast [string map {_SS_ _FF_} $lib] }
set ::scan_en_free 1
read_sdc constraints/func.sdc

# scan_en is held constant in both sign-off modes, so no setup check starts
# at it here. Its input delay counts from the tree's mean arrival, and the
# crossing bound then leaves its buffer tree too little time to reach the
# APB flops, which repair would chase in vain.
set_false_path -setup -from [get_ports scan_en]

set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# Every port that switches needs a buffer of its own at sign-off, and
# placement leaves some ports wired straight to logic.
buffer_ports -inputs -outputs
detailed_placement

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. SRAMs on the clock port are taken off the net
# here and hung on a leaf of the register tree once it is built. The
# estimate store's SRAMs stay behind their clock gate, whose branch the
# tree balances like any other.
set block [ord::get_db_block]
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {[llength [$net getBTerms]] == 0} continue
  lappend detached [list $inst $net]
  $pin disconnect
}
puts "SRAM clock pins taken off the clock ports: [llength $detached]"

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

# CLOCK TREE
# The kit's width tables allow no width between the least and five times
# it on M5 to M7, so the clock rule doubles the spacing alone.
create_ndr -name clock_double -spacing {M5:M7 *2}
set clock_buffers [lmap size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} { string cat BUFx$size _ASAP7_75t_L }]
# The tree aims 20 ps under the 60 ps limit that the constraints set at
# every tree pin, because routing still adds to the upper nets.
clock_tree_synthesis -buf_list $clock_buffers -max_skew 30 -max_slew 40 -apply_ndr none
assign_ndr -ndr clock_double -all_clocks

# SRAM LEAVES
# Each SRAM gets a buffer of its own, fed from the leaf nearest to its
# clock pin, so that it is clocked like that leaf's flops. A leaf is a net
# that reaches flop clock pins; clock gates sit higher in the tree. The
# SRAM's 25 fF of clock pin would slow a whole leaf past the skew limit if
# it hung on the leaf net itself. The buffer stands half way between the
# leaf's driver and the SRAM's pin, which can be 50 um apart, so that
# neither its input nor its output wire is long.
proc leaf_nets {root} {
  set leaves {}
  set todo [list [list $root 0]]
  while {[llength $todo] > 0} {
    set todo [lassign $todo item]
    lassign $item net inverted
    set register_loads 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal] || [string match clkbuf_sram_* [[$load getInst] getName]]} continue
      set name [[[$load getInst] getMaster] getName]
      if {[regexp {^BUF} $name]} {
        lappend todo [list [[[$load getInst] findITerm Y] getNet] $inverted]
      } elseif {[regexp {^INV} $name]} {
        lappend todo [list [[[$load getInst] findITerm Y] getNet] [expr {!$inverted}]]
      } elseif {[regexp {^(DFF|SDF)} $name]} {
        incr register_loads
      }
    }
    if {$register_loads > 0 && !$inverted} { lappend leaves $net }
  }
  return $leaves
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

set dbu [$block getDbUnitsPerMicron]
set sram_buffers {}
set sram_inputs {}
foreach item $detached {
  lassign $item inst root
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance inf
  foreach leaf [leaf_nets $root] {
    set driver [net_driver $leaf]
    if {$driver eq ""} continue
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    $pin connect $root
    puts "SRAM [$inst getName] on $root, no leaf found"
    continue
  }
  set index [llength $sram_buffers]
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$nearest getLocation] nearest_x nearest_y
  $buffer setLocation [expr {($x + $nearest_x) / 2}] [expr {($y + $nearest_y) / 2}]
  $buffer setPlacementStatus PLACED
  lappend sram_buffers [$buffer getName]
  set input_net [[$nearest findITerm A] getNet]
  set inputs [list $input_net [[$nearest findITerm Y] getNet]]
  set upper [net_driver $input_net]
  if {$upper ne "" && [regexp {^BUF} [[$upper getMaster] getName]]} {
    lappend inputs [[$upper findITerm A] getNet]
  }
  dict set sram_inputs [$buffer getName] $inputs
  puts [format "SRAM %-45s buffer %s (%s) beside %s, %.1f um away" [$inst getName] [$buffer getName] \
    [[$nearest getMaster] getName] [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
}
detailed_placement

# The copy drives one pin, so its delay differs from its leaf's. It is
# tried on the leaf net, on the leaf's input net and on the net one level
# further up, in every size, and kept where the SRAM's clock comes nearest
# to the flops' mean arrival with its slew inside the tree's aim, and the
# slew at its own input, where it loads the leaf, under 50 ps.
estimate_parasitics -placement
set sum 0.0
set count 0
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
set register_mean [expr {$sum / $count}]
puts [format "core_clk register clock arrival mean %.1f ps over %d pins" $register_mean $count]
foreach buffer $sram_buffers {
  set inst [$block findInst $buffer]
  set input [$inst findITerm A]
  set pin [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $buffer/Y]] -filter "direction == input"] 0]
  set best {}
  set best_gap inf
  set sharpest {}
  set sharpest_excess inf
  foreach net [dict get $sram_inputs $buffer] {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f} {
      set cell BUFx${size}_ASAP7_75t_L
      replace_cell $buffer $cell
      set gap [expr {abs([get_property $pin arrival_max_rise] - $register_mean)}]
      set slew [get_property $pin slew_max]
      set input_slew [get_property [get_pins $buffer/A] slew_max]
      if {$slew <= 40 && $input_slew <= 50 && $gap < $best_gap} {
        set best [list $net $cell]
        set best_gap $gap
      }
      set excess [tcl::mathfunc::max [expr {$slew - 40}] [expr {$input_slew - 50}]]
      if {$excess < $sharpest_excess} {
        set sharpest [list $net $cell]
        set sharpest_excess $excess
      }
    }
  }
  # An SRAM far from every leaf may miss the aim on every net and size. It
  # then takes the sharpest edges found, and the routed clock check judges.
  if {$best eq ""} {
    puts [format "%s misses the slew aim by %.1f ps at best" $buffer $sharpest_excess]
    set best $sharpest
  }
  lassign $best net cell
  $input disconnect
  $input connect $net
  replace_cell $buffer $cell
  estimate_parasitics -placement
  puts [format "%s %s on %s, SRAM clock %.1f ps from the mean, slew %.1f ps" $buffer $cell [$net getName] \
    [expr {[get_property $pin arrival_max_rise] - $register_mean}] [get_property $pin slew_max]]
}
detailed_placement
set_dont_touch [get_cells $sram_buffers]
assign_ndr -ndr clock_double -all_clocks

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
repair_timing -hold -hold_margin 10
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
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "name == clk"] {
  puts $report [format "%-45s arrival %.1f ps, slew %.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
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
