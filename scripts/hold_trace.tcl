set failures {}
set group_order {sram holding scan other}
set group_titles {sram "SRAM inputs" holding "holding register" scan scan other other}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return ""
  }
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}
}

proc unit_of {name} {
  if {[regexp {^(u_[^.]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

# Slack of a pin or port at FF, rise and fall. An end without a hold check
# reads as empty.
proc edge_slacks {object} {
  set slacks {}
  foreach edge {rise fall} {
    set slack [get_property $object slack_min_$edge]
    lappend slacks [expr {$slack eq "" || abs($slack) > 1e20 ? "" : $slack}]
  }
  return $slacks
}

proc worst_of {slacks} {
  set timed [lsearch -all -inline -not $slacks ""]
  expr {[llength $timed] ? [tcl::mathfunc::min {*}$timed] : ""}
}

# Net of a pin, empty where it has none.
proc pin_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

# END KINDS
# Pin functions first, so that the scan input of a holding register flop
# counts as scan.
proc end_kind {pin} {
  global holding_flops
  set cell [get_cells -of_objects $pin]
  set name [plain_name [get_full_name $cell]]
  set master [get_property $cell ref_name]
  set lib_pin [get_property $pin lib_pin_name]
  set unit [unit_of $name]
  if {[string match fakeram* $master]} {
    regsub {\[.*$} $lib_pin "" bus
    return [list sram "$unit $bus"]
  }
  if {[get_property $cell is_clock_gate]} {
    return [list other "$unit clock gate $lib_pin"]
  }
  switch -glob -- $lib_pin {
    SI { return [list scan "$unit SI"] }
    SE { return [list scan "$unit SE"] }
    D {
      if {[dict exists $holding_flops $name]} {
        return [list holding "$unit D"]
      }
      return [list other "$unit D"]
    }
    CLK { return [list other "$unit clock pin"] }
    default { return [list other "$unit $lib_pin"] }
  }
}

proc port_kind {port} {
  set name [get_full_name $port]
  regsub {\[.*$} $name "" bus
  if {$bus eq "scan_out"} {
    return [list scan "port scan_out"]
  }
  return [list other "port $bus"]
}

# FANOUT WALK
# Ends of a net: inputs of flops, clock gates and SRAMs, and output ports.
# Combinational cells, buffers among them, are walked through. Results
# are kept by net, since the cones of a chain overlap.
proc net_ends {net} {
  global net_end_cache end_kinds
  set key [get_full_name $net]
  if {[dict exists $net_end_cache $key]} {
    return [dict get $net_end_cache $key]
  }
  dict set net_end_cache $key {}
  set ends {}
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] ni {output inout}} continue
    set end "port:[get_full_name $port]"
    if {![dict exists $end_kinds $end]} {
      dict set end_kinds $end [list {*}[port_kind $port] [edge_slacks $port]]
    }
    lappend ends $end
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]
        || [get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
      set end [get_full_name $pin]
      if {![dict exists $end_kinds $end]} {
        dict set end_kinds $end [list {*}[end_kind $pin] [edge_slacks $pin]]
      }
      lappend ends $end
      continue
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set next [pin_net $output]
      if {[llength $next]} {
        lappend ends {*}[net_ends $next]
      }
    }
  }
  set ends [lsort -unique $ends]
  dict set net_end_cache $key $ends
  return $ends
}

# CHAIN WALKS
# The hold buffer that drives a net, if one does.
proc hold_driver {net} {
  global info
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $info $name]} {
        return $name
      }
    }
  }
  return ""
}

# The nearest hold buffers behind a net, through combinational cells.
proc hold_sources {net} {
  global info source_cache
  set key [get_full_name $net]
  if {[dict exists $source_cache $key]} {
    return [dict get $source_cache $key]
  }
  dict set source_cache $key {}
  set sources {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $info $name]} {
      lappend sources $name
      continue
    }
    if {[string match fakeram* [get_property $cell ref_name]]
        || [get_property $cell is_sequential] || [get_property $cell is_clock_gate]} continue
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set behind [pin_net $input]
      if {[llength $behind]} {
        lappend sources {*}[hold_sources $behind]
      }
    }
  }
  set sources [lsort -unique $sources]
  dict set source_cache $key $sources
  return $sources
}

# A buffer and every hold buffer behind it.
proc behind {name} {
  global info
  set found [list $name]
  set parent [dict get $info $name parent]
  foreach step [concat $parent [dict get $info $name sources]] {
    lappend found {*}[behind $step]
  }
  lsort -unique $found
}

# Hold delay from the heads of the chains behind a buffer to its output,
# per edge.
proc removed_delay {name} {
  global info
  if {[dict exists $info $name removed]} {
    return [dict get $info $name removed]
  }
  set parent [dict get $info $name parent]
  if {$parent ne ""} {
    set upstream [removed_delay $parent]
  } else {
    set largest 0.0
    foreach source [dict get $info $name sources] {
      set largest [tcl::mathfunc::max $largest {*}[removed_delay $source]]
    }
    set upstream [list $largest $largest]
  }
  set removed [lmap delay [dict get $info $name delays] up $upstream {expr {$delay + $up}}]
  dict set info $name removed $removed
  return $removed
}

# Delay of the kept buffers on the same way, with the least of the
# chains behind logic.
proc kept_delay {name} {
  global info
  set own [expr {[dict get $info $name kept] ? [dict get $info $name delays] : {0.0 0.0}}]
  set parent [dict get $info $name parent]
  if {$parent ne ""} {
    set upstream [kept_delay $parent]
  } else {
    set sources [dict get $info $name sources]
    set least [expr {[llength $sources] ? "" : 0.0}]
    foreach source $sources {
      set kept [tcl::mathfunc::min {*}[kept_delay $source]]
      set least [expr {$least eq "" ? $kept : min($least, $kept)}]
    }
    set upstream [list $least $least]
  }
  lmap delay $own up $upstream {expr {$delay + $up}}
}

proc keep_behind {name need} {
  global info
  set chain {}
  for {set step $name} {$step ne ""} {set step [dict get $info $step parent]} {
    lappend chain $step
  }
  set candidates {}
  foreach step $chain {
    if {![dict get $info $step kept]} {
      lappend candidates [list $step [tcl::mathfunc::min {*}[dict get $info $step delays]]]
    }
  }
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    if {[tcl::mathfunc::max {*}$need] <= 0} break
    set step [lindex $candidate 0]
    dict set info $step kept 1
    set need [lmap want $need delay [dict get $info $step delays] {expr {$want - $delay}}]
  }
  set rest [tcl::mathfunc::max {*}$need]
  set sources [dict get $info [lindex $chain end] sources]
  if {$rest <= 0 || [llength $sources] == 0} return
  set kept [lmap source $sources {tcl::mathfunc::min {*}[kept_delay $source]}]
  set least [tcl::mathfunc::min {*}$kept]
  foreach source $sources have $kept {
    set want [expr {$rest - ($have - $least)}]
    if {$want > 0} {
      keep_behind $source [list $want $want]
    }
  }
}

# TABLE ROWS
proc add_row {key name} {
  global rows info buffer_leakage floor
  if {![dict exists $rows $key]} {
    dict set rows $key [dict create buffers 0 area 0.0 leakage 0.0 bare "" padding 0 spare 0]
  }
  dict with rows $key {
    incr buffers
    set area [expr {$area + [dict get $info $name area]}]
    set leakage [expr {$leakage + [dict get $buffer_leakage $name]}]
    if {[dict get $info $name bare] ne ""} {
      if {[dict get $info $name bare] >= $floor} {
        incr padding
      }
      set bare [worst_of [list $bare [dict get $info $name bare]]]
    }
    if {![dict get $info $name kept]} {
      incr spare
    }
  }
}

proc row_columns {key} {
  global rows end_slacks untimed
  set row [expr {[dict exists $rows $key] ? [dict get $rows $key] : [dict create buffers 0 area 0.0 leakage 0.0 bare "" padding 0 spare 0]}]
  set slacks [expr {[dict exists $end_slacks $key] ? [dict get $end_slacks $key] : {}}]
  set open [expr {[dict exists $untimed $key] ? [dict get $untimed $key] : 0}]
  set worst -
  set middle -
  if {[llength $slacks]} {
    set worst [format %.2f [tcl::mathfunc::min {*}$slacks]]
    set middle [format %.2f [median $slacks]]
  }
  set bare -
  if {[dict get $row bare] ne ""} {
    set bare [format %.2f [dict get $row bare]]
  }
  format "%7d %8.2f %8.1f %6d %5d %8s %9s %8s %7d %6d" [dict get $row buffers] [dict get $row area] \
    [expr {[dict get $row leakage] * 1e9}] [llength $slacks] $open $worst $middle $bare \
    [dict get $row padding] [dict get $row spare]
}

if {[catch {
  source [file join [file dirname [info script]] read_design.tcl]
  set_thread_count 4
  set table_file [check_input HOLD_TRACE_TABLE]
  set rows_file [check_input HOLD_TRACE_ROWS]
  foreach name {table_file rows_file} {
    if {[set $name] ne ""} {
      file delete -force [set $name]
    }
  }
  foreach name {routed_hold_margin memory} {
    if {![info exists $name]} {
      error "$settings_file sets no $name"
    }
  }
  set floor $routed_hold_margin

  # TIMING VIEW
  # Function mode at FF on the extracted wires. The FF files are the SS
  # names of the settings, and the SRAMs keep their one typical view.
  # The SPEF goes in ahead of the constraints, because the port budgets
  # take their reference register from the clock arrivals at that point.
  # Read the other way round, the routed 1,350 MHz grade lost 4 ps of hold
  # at its re_tag inputs.
  foreach lib $lib_files {
    read_liberty [string map {_SS_ _FF_} $lib]
  }
  set spef_file [check_file CHECK_SPEF]
  read_spef $spef_file
  set ::clock_tree_built 1
  set sdc_file [check_file CHECK_SDC constraints/func.sdc]
  read_sdc $sdc_file

  # HOLD BUFFERS
  set buffers [get_cells -quiet hold*]
  if {[llength $buffers] == 0} {
    error "no hold* buffers in $database"
  }
  set not_buffers {}
  foreach cell $buffers {
    if {![get_property $cell is_buffer]} {
      lappend not_buffers "[get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
  if {[llength $not_buffers]} {
    error "[llength $not_buffers] hold* cells are no buffers, first [lindex $not_buffers 0]"
  }

  # HOLDING REGISTER
  # The wide LL store completes its words in hold_q, which synthesis keeps
  # under the RTL name. The narrow store has none.
  set holding_pattern [check_input HOLD_TRACE_HOLDING {u_classifier.u_ll_store.hold_q*}]
  set holding_flops [dict create]
  foreach cell [get_cells -quiet [literal_glob $holding_pattern]] {
    if {[get_property $cell is_sequential]} {
      dict set holding_flops [plain_name [get_full_name $cell]] 1
    }
  }
  if {$memory eq "wide" && [dict size $holding_flops] == 0} {
    error "no flops match $holding_pattern in the wide-memory derivative"
  }

  # ENDS
  set names [lmap cell $buffers {get_full_name $cell}]
  set net_end_cache [dict create]
  set end_kinds [dict create]
  set buffer_ends [dict create]
  set endless {}
  foreach cell $buffers name $names {
    set net [pin_net [get_pins -of_objects $cell -filter "direction == output"]]
    set ends [expr {[llength $net] ? [net_ends $net] : {}}]
    if {[llength $ends] == 0} {
      lappend endless $name
    }
    dict set buffer_ends $name $ends
  }
  if {[llength $endless]} {
    error "[llength $endless] hold buffers reach no end, first [lindex $endless 0]"
  }

  # CHAINS
  # Hold buffers that drive one another form a chain, and a chain may
  # also lie behind another one through logic. Delays and slacks are taken
  # per edge, which a chain keeps and logic may not.
  set info [dict create]
  foreach cell $buffers name $names {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set delays {}
    foreach edge {rise fall} {
      lappend delays [expr {[get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge]}]
    }
    dict set info $name [dict create cell $cell input $input output $output delays $delays \
      area [get_property [get_lib_cells -of_objects $cell] area] master [get_property $cell ref_name] \
      parent "" sources {} direct {} kept 0 bare "" ends [dict get $buffer_ends $name]]
  }
  set source_cache [dict create]
  foreach name $names {
    set net [pin_net [dict get $info $name input]]
    if {[llength $net]} {
      set sources [hold_sources $net]
      if {[llength $sources] == 1 && [hold_driver $net] eq [lindex $sources 0]} {
        dict set info $name parent [lindex $sources 0]
      } else {
        dict set info $name sources $sources
      }
    }
    set net [pin_net [dict get $info $name output]]
    if {[llength $net] == 0} continue
    set direct {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "input" && ![dict exists $info [get_full_name [get_cells -of_objects $pin]]]} {
        lappend direct $pin
      }
    }
    lappend direct {*}[get_ports -quiet -of_objects $net]
    dict set info $name direct $direct
  }

  # ROUTES
  # A route ends at a buffer with loads off its chain. The worst slack of
  # those loads less the hold delay behind them is the route's slack with
  # every hold buffer on it taken out (the wires and the driver's load
  # stay as they are). Behind logic the largest chain delay is taken.
  set routes {}
  foreach name $names {
    set direct [dict get $info $name direct]
    if {[llength $direct] == 0} continue
    set bare {}
    foreach edge {0 1} removed [removed_delay $name] {
      set worst ""
      foreach load $direct {
        set slack [lindex [edge_slacks $load] $edge]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
      lappend bare [expr {$worst eq "" ? "" : $worst - $removed}]
    }
    set worst [worst_of $bare]
    foreach step [behind $name] {
      set known [dict get $info $step bare]
      if {$worst ne "" && ($known eq "" || $worst < $known)} {
        dict set info $step bare $worst
      }
    }
    lappend routes [list [expr {$worst eq "" ? 0.0 : $floor - $worst}] $name $bare]
  }

  # A buffer is padding when every route through it keeps the floor with
  # no hold buffer. Routes that miss the floor, in the largest deficit
  # first, keep the buffers of largest delay on their own chain and then
  # on the chains behind it until they meet it. The buffers that no route
  # keeps are spare.
  foreach route [lsort -real -decreasing -index 0 $routes] {
    lassign $route deficit name bare
    if {$deficit <= 0} break
    set need [lmap slack $bare kept [kept_delay $name] {expr {$slack eq "" ? 0.0 : $floor - $slack - $kept}}]
    if {[tcl::mathfunc::max {*}$need] > 0} {
      keep_behind $name $need
    }
  }

  # GROUPS
  # A buffer counts in the group of most of its ends, ties going to the
  # group named first in group_order, and within it in the entry of most
  # ends. A buffer with ends in several groups is also counted as mixed.
  set mixed [dict create]
  foreach name $names {
    set counts [dict create]
    set entries [dict create]
    foreach end [dict get $info $name ends] {
      lassign [dict get $end_kinds $end] group entry
      dict incr counts $group
      dict incr entries "$group|$entry"
    }
    set best ""
    foreach group $group_order {
      if {[dict exists $counts $group] && ($best eq "" || [dict get $counts $group] > [dict get $counts $best])} {
        set best $group
      }
    }
    set best_entry ""
    foreach key [lsort [dict keys $entries $best|*]] {
      if {$best_entry eq "" || [dict get $entries $key] > [dict get $entries $best|$best_entry]} {
        set best_entry [lindex [split $key |] 1]
      }
    }
    dict set info $name group $best
    dict set info $name entry $best_entry
    set spread {}
    foreach group $group_order {
      if {[dict exists $counts $group]} {
        lappend spread $group
      }
    }
    dict set info $name spread $spread
    if {[llength $spread] > 1} {
      dict incr mixed [join $spread +]
    }
  }

  # LEAKAGE
  # Liberty leakage of the session's corner, FF.
  with_output_to_variable power_text {report_power -instances $buffers -digits 4}
  set buffer_leakage [dict create]
  foreach line [split $power_text \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leak total name]
        && [string is double -strict $leak] && [dict exists $info $name]} {
      dict set buffer_leakage $name $leak
    }
  }
  if {[dict size $buffer_leakage] != [llength $names]} {
    error "report_power gave the leakage of [dict size $buffer_leakage] of [llength $names] hold buffers"
  }

  # TOTALS
  set rows [dict create]
  foreach name $names {
    set group [dict get $info $name group]
    foreach key [list $group total "$group|[dict get $info $name entry]"] {
      add_row $key $name
    }
  }

  # Ends of each kind that some hold buffer reaches, with their worst slack
  # over both edges. Ends without a hold check are counted apart.
  set end_slacks [dict create]
  set untimed [dict create]
  dict for {end kind} $end_kinds {
    lassign $kind group entry slacks
    set worst [worst_of $slacks]
    foreach key [list $group total "$group|$entry"] {
      if {$worst eq ""} {
        dict incr untimed $key
      } else {
        dict lappend end_slacks $key $worst
      }
    }
  }

  # REPORT
  set masters [dict create]
  foreach name $names {
    dict incr masters [dict get $info $name master]
  }
  set lines {}
  lappend lines "hold buffers of [file normalize $database]: [llength $names] ([join [lmap {master count} $masters {list $count $master}] {, }])"
  lappend lines "func mode at FF with $sdc_file and $spef_file, floor $floor ps"
  lappend lines "holding register: [dict size $holding_flops] flops $holding_pattern"
  lappend lines "ends: worst and median hold slack of the ends reached, open = ends without a hold check"
  lappend lines "bare: worst slack of a route through the buffers with every hold buffer on it out"
  lappend lines "padding: buffers whose routes keep the floor bare; spare: buffers that no route needs to keep it"
  lappend lines "leakage: Liberty, FF"
  lappend lines ""
  set columns [format "%7s %8s %8s %6s %5s %8s %9s %8s %7s %6s" buffers area_um2 leak_nW ends open worst_ps median_ps bare_ps padding spare]
  lappend lines [format "%-18s %s" group $columns]
  foreach group [concat $group_order total] {
    set title [expr {$group eq "total" ? "total" : [dict get $group_titles $group]}]
    lappend lines [format "%-18s %s" $title [row_columns $group]]
  }
  lappend lines ""
  set spreads [lmap {spread count} $mixed {list $count $spread}]
  lappend lines "buffers with ends in several groups, counted above by most ends: [expr {[llength $spreads] ? [join $spreads {, }] : "none"}]"
  lappend lines ""
  lappend lines [format "%-36s %s" "group and entry" $columns]
  foreach group $group_order {
    foreach key [lsort [dict keys $rows $group|*]] {
      lappend lines [format "%-36s %s" "$group [lindex [split $key |] 1]" [row_columns $key]]
    }
  }

  if {$rows_file ne ""} {
    set channel [open $rows_file w]
    puts $channel [join {buffer master area_um2 group entry spread ends delay_rise delay_fall bare_ps kept} \t]
    foreach name $names {
      set row [dict get $info $name]
      set bare [dict get $row bare]
      set fields [list $name [dict get $row master] [dict get $row area] [dict get $row group] [dict get $row entry] \
        [join [dict get $row spread] +] [llength [dict get $row ends]]]
      foreach delay [dict get $row delays] {
        lappend fields [format %.2f $delay]
      }
      lappend fields [if {$bare eq ""} {list -} {format %.2f $bare}] [dict get $row kept]
      puts $channel [join $fields \t]
    }
    close $channel
  }
} message]} {
  lappend failures $message
}

if {[llength $failures] == 0} {
  puts [join $lines \n]
  if {$table_file ne ""} {
    set channel [open $table_file w]
    puts $channel [join $lines \n]
    close $channel
  }
  puts "CHECK HOLD_TRACE PASS"
  exit 0
}
puts "CHECK HOLD_TRACE FAIL: [join $failures {; }]"
exit 1
