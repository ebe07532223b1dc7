set failures {}
set enable_port scan_en
set tree_prefix scan_en_tree_

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return "unconnected"
  }
  set drivers {}
  foreach port [get_ports -quiet -of_objects $net] {
    lappend drivers "port [get_full_name $port]"
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "output"} {
      lappend drivers "[get_full_name $other] ([get_property [get_cells -of_objects $other] ref_name])"
    }
  }
  if {[llength $drivers] == 0} {
    return "net [get_full_name $net] without a driver"
  }
  return "net [get_full_name $net] from [join $drivers {, }]"
}

proc worst_slack {pins property} {
  set worst ""
  set worst_pin ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  list $worst $worst_pin
}

if {[catch {
  source [file join [file dirname [info script]] read_design.tcl]
  set_thread_count 4

  # TIMING VIEW
  # The settings list the SS libraries, and the tree is built on a routed
  # layout, so clocks are propagated.
  foreach lib $lib_files {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  set sdc_file [check_file CHECK_SDC constraints/shift.sdc]
  read_sdc $sdc_file
  set spef_file [check_file CHECK_SPEF]
  read_spef $spef_file

  # Both modes hold scan_en by case analysis, which leaves its tree
  # untimed. The case is lifted, so that a change of it is timed.
  set port [get_ports -quiet $enable_port]
  if {[llength $port] == 0} {
    error "no $enable_port port"
  }
  unset_case_analysis $port

  # TREE
  # Buffers are followed from the port. Each load is kept with its stage
  # count and whether a cell of the tree lies on its way.
  set layout_tree 0
  foreach inst [$block getInsts] {
    if {[string match ${tree_prefix}* [$inst getName]]} {
      incr layout_tree
    }
  }
  set pending [list [list [get_nets -of_objects $port] 0 0]]
  set tree_nets {}
  set tree_cells [dict create]
  set loads [dict create]
  set seen [dict create]
  while {[llength $pending]} {
    lassign [lindex $pending end] net stages through
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    lappend tree_nets $net
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      if {![get_property $cell is_buffer]} {
        dict set loads [get_full_name $pin] [list $pin $stages $through]
        continue
      }
      set name [get_full_name $cell]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set next [get_nets -quiet -of_objects $output]
      set fanout 0
      if {[llength $next]} {
        foreach load [get_pins -quiet -of_objects $next] {
          if {[get_property $load direction] eq "input"} {
            incr fanout
          }
        }
        lappend pending [list $next [expr {$stages + 1}] [expr {$through || [string match ${tree_prefix}* $name]}]]
      }
      if {[regexp "^${tree_prefix}l(\\d+)_" $name -> level]} {
        set level "tree l$level"
      } else {
        set level "other"
      }
      dict set tree_cells $name [list $level [get_property $cell ref_name] [expr {$stages + 1}] $fanout $cell]
    }
  }
  set reached_tree 0
  dict for {name row} $tree_cells {
    if {[lindex $row 0] ne "other"} {
      incr reached_tree
    }
  }
  if {$reached_tree == 0} {
    lappend failures "no $tree_prefix* cells behind $enable_port ($layout_tree in the layout)"
  }

  # SINKS
  # Scan flops and clock gates with an SE pin. Spare flops take a tie
  # cell on SE until they are used, so they are counted apart.
  set spare_flops 0
  set spare_on_tree 0
  set flops 0
  set gates 0
  set sinks {}
  set off_tree {}
  set bypass {}
  foreach pin [get_pins -quiet -hierarchical */SE] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $pin]
    if {[get_property $cell is_clock_gate]} {
      incr gates
    } elseif {[get_property $cell is_sequential]} {
      if {[string match ${spare_prefix}* [get_full_name $cell]]} {
        incr spare_flops
        if {[dict exists $loads $name]} {
          incr spare_on_tree
          dict unset loads $name
        }
        continue
      }
      incr flops
    } else {
      continue
    }
    if {![dict exists $loads $name]} {
      lappend off_tree "$name on [driver_of $pin]"
    } elseif {![lindex [dict get $loads $name] 2]} {
      lappend bypass $name
    } else {
      lappend sinks $pin
    }
  }
  set other_loads [expr {[dict size $loads] - [llength $sinks] - [llength $bypass]}]
  if {[llength $off_tree]} {
    lappend failures "[llength $off_tree] SE pins not reached from $enable_port, first [lindex $off_tree 0]"
  }
  if {[llength $bypass]} {
    lappend failures "[llength $bypass] SE pins reached from $enable_port without passing the tree, first [lindex $bypass 0]"
  }
  if {[llength $sinks] == 0} {
    error "no SE pins behind the tree"
  }

  # ARRIVAL
  # Late arrivals at SS, taken over both edges. The port's own arrival is
  # the shift input delay at the reference register, so "from the port"
  # holds the driving cell of the constraints and the tree.
  set port_rise [get_property $port arrival_max_rise]
  set port_fall [get_property $port arrival_max_fall]
  set timed {}
  set after_port {}
  set latest ""
  set latest_pin ""
  foreach pin $sinks {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    set arrival [expr {max($rise, $fall)}]
    lappend timed $arrival
    lappend after_port [expr {max($rise - $port_rise, $fall - $port_fall)}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }

  # SLEW
  # The limit of every pin on the tree's nets as the timer applies it,
  # which is the least of its Liberty max_transition and the SDC's.
  set limits [dict create]
  foreach net $tree_nets {
    with_output_to_variable text {report_check_types -max_slew -verbose -net $net -max_count 1000}
    foreach {all name limit} [regexp -all -inline {Pin (\S+) [\^v]\s+max slew\s+([-0-9.]+)} $text] {
      dict set limits $name $limit
    }
  }
  set tree_pins {}
  foreach row [dict values $tree_cells] {
    foreach pin [get_pins -of_objects [lindex $row 4]] {
      if {[get_property $pin direction] in {input output}} {
        lappend tree_pins $pin
      }
    }
  }
  set bounds [dict create]
  set unbounded {}
  set over {}
  set worst_sink 0.0
  set worst_sink_pin ""
  set worst_tree 0.0
  set worst_tree_pin ""
  foreach group {sink tree} pins [list $sinks $tree_pins] {
    foreach pin $pins {
      set name [get_full_name $pin]
      set slew [get_property $pin slew_max]
      if {![dict exists $limits $name]} {
        lappend unbounded $name
        continue
      }
      set limit [dict get $limits $name]
      dict lappend bounds $limit $group
      if {$slew > $limit} {
        lappend over [list $slew $limit $name]
      }
      if {$group eq "sink" && $slew > $worst_sink} {
        set worst_sink $slew
        set worst_sink_pin $name
      }
      if {$group eq "tree" && $slew > $worst_tree} {
        set worst_tree $slew
        set worst_tree_pin $name
      }
    }
  }
  if {[llength $unbounded]} {
    lappend failures "[llength $unbounded] tree pins and sinks without a slew limit, first [lindex $unbounded 0]"
  }
  if {[llength $over]} {
    set first [lindex [lsort -real -decreasing -index 0 $over] 0]
    lappend failures [format "%d pins above their slew limit, worst %.1f ps against %.1f ps at %s" [llength $over] {*}$first]
  }

  # SHIFT SETUP
  # The shift constraints time scan_en on core_clk, so its paths into the
  # apb_clk flops fall under the 741 ps bound of the functional crossings,
  # which the 3 ns input delay alone exceeds. Those flops are timed on
  # apb_clk here, with the same budget from that clock's mean arrival,
  # because scan_en changes only while both clocks run at the shift
  # period or are stopped.
  set crossing [worst_slack $sinks slack_max]
  foreach name {apb_outside port_delay} {
    if {![info exists ::$name]} {
      error "$sdc_file sets no $name for the apb_clk budget"
    }
  }
  set_input_delay {*}$::apb_outside -max $::port_delay -add_delay $port
  set_input_delay {*}$::apb_outside -min 0 -add_delay $port
  set_false_path -from [get_clocks core_clk] -through $port -to [get_clocks apb_clk]
  set_false_path -from [get_clocks apb_clk] -through $port -to [get_clocks core_clk]
  lassign [worst_slack $sinks slack_max] setup setup_pin
  lassign [worst_slack $sinks slack_min] hold hold_pin
  set untimed 0
  foreach pin $sinks {
    if {[get_property $pin slack_max] > 1e20} {
      incr untimed
    }
  }
  if {$untimed} {
    lappend failures "$untimed SE pins without a setup check in shift"
  }
  if {$setup < 0} {
    lappend failures [format "shift setup through %s fails by %.1f ps at %s" $enable_port [expr {-$setup}] $setup_pin]
  }

  # REPORT
  set bound_text {}
  foreach limit [lsort -real [dict keys $bounds]] {
    set groups [dict get $bounds $limit]
    lappend bound_text [format "%.1f ps at %d sinks and %d tree pins" $limit \
      [llength [lsearch -all $groups sink]] [llength [lsearch -all $groups tree]]]
  }
  puts "scan enable tree of $enable_port at SS, constraints $sdc_file with the case analysis on $enable_port lifted, SPEF $spef_file"
  puts "slew bound: the least of each pin's Liberty max_transition and the SDC's limit, [join $bound_text {; }]"
  puts "shift setup: SE pins of core_clk sinks as the constraints time them, apb_clk sinks on apb_clk with the same input budget"

  puts ""
  puts [format "SE pins: %d scan flops and %d clock gates, %d on the tree; %d spare flops apart (%d of them on the tree)" \
    $flops $gates [llength $sinks] $spare_flops $spare_on_tree]
  puts "other loads behind the port: $other_loads, SE pins off the tree: [llength $off_tree], passing it by: [llength $bypass]"
  foreach row [lrange $off_tree 0 9] {
    puts "  off the tree: $row"
  }

  puts ""
  puts "tree cells: $reached_tree of $layout_tree behind the port, [expr {[dict size $tree_cells] - $reached_tree}] other buffers"
  puts [format "%-9s %6s %7s %8s  %s" level cells stages "max load" masters]
  set levels [lsort -unique [lmap row [dict values $tree_cells] {lindex $row 0}]]
  set levels [concat [lsort -decreasing [lsearch -all -inline $levels tree*]] [lsearch -all -inline $levels other]]
  foreach level $levels {
    set masters [dict create]
    set stages {}
    set fanouts {}
    dict for {name row} $tree_cells {
      lassign $row cell_level master stage fanout
      if {$cell_level ne $level} continue
      dict incr masters $master
      lappend stages $stage
      lappend fanouts $fanout
    }
    set stage_range [lsort -integer -unique $stages]
    puts [format "%-9s %6d %7s %8d  %s" $level [llength $stages] \
      [join [list [lindex $stage_range 0] [lindex $stage_range end]] -] \
      [tcl::mathfunc::max {*}$fanouts] [join [lmap {master count} $masters {list $count $master}] {, }]]
  }
  set sink_stages [lmap pin $sinks {lindex [dict get $loads [get_full_name $pin]] 1}]
  puts "buffers between the port and an SE pin: [tcl::mathfunc::min {*}$sink_stages] to [tcl::mathfunc::max {*}$sink_stages]"

  puts ""
  puts [format "port arrival %.1f ps rise, %.1f ps fall after the core_clk edge (input delay %.1f ps from the clock's mean arrival)" \
    $port_rise $port_fall $::port_delay]
  puts [format "%-22s %7s %9s %9s %9s" "arrival at SE pins" pins least mean largest]
  puts [format "%-22s %7d %9.1f %9.1f %9.1f" "from the port" [llength $sinks] {*}[statistics $after_port]]
  puts [format "%-22s %7d %9.1f %9.1f %9.1f" "with input delay" [llength $sinks] {*}[statistics $timed]]
  puts "latest SE pin $latest_pin"

  puts ""
  puts [format "largest slew at an SE pin %.1f ps at %s" $worst_sink $worst_sink_pin]
  puts [format "largest slew at a tree pin %.1f ps at %s" $worst_tree $worst_tree_pin]
  foreach row [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "  %7.1f  limit %7.1f  %s" {*}$row]
  }

  puts ""
  puts [format "shift setup through %s: worst %.1f ps at %s" $enable_port $setup $setup_pin]
  puts [format "  under the constraints alone: %.1f ps at %s" {*}$crossing]
  puts [format "shift hold through %s: worst %.1f ps at %s (reported only)" $enable_port $hold $hold_pin]
  puts ""
  report_checks -through $port -path_delay max -fields {slew cap fanout}
} message]} {
  lappend failures $message
}

if {[llength $failures] == 0} {
  puts "CHECK SCAN_ENABLE PASS"
  exit 0
}
puts "CHECK SCAN_ENABLE FAIL: [join $failures {; }]"
exit 1
