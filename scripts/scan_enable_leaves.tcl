set enable_port scan_en
set tree_prefix scan_en_tree_

# Least, median, mean, 90th percentile and largest of a list.
proc spread {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  list [lindex $sorted 0] [lindex $sorted [expr {$count / 2}]] [expr {$sum / $count}] \
    [lindex $sorted [expr {int(0.9 * ($count - 1))}]] [lindex $sorted end]
}

# Straight line y = a + b x through {x y} points by least squares.
proc line_fit {points} {
  set count [llength $points]
  set sx 0.0
  set sy 0.0
  set sxx 0.0
  set sxy 0.0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    set sxx [expr {$sxx + $x * $x}]
    set sxy [expr {$sxy + $x * $y}]
  }
  set divisor [expr {$count * $sxx - $sx * $sx}]
  if {$count < 3 || $divisor == 0} {
    return {}
  }
  set slope [expr {($count * $sxy - $sx * $sy) / $divisor}]
  list [expr {($sy - $slope * $sx) / $count}] $slope
}

proc pin_place {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

# Loads, wire, capacitance and slews of the net that one buffer drives.
proc measure_buffer {cell level} {
  global port_rise port_fall
  set name [get_full_name $cell]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set net [get_nets -quiet -of_objects $output]
  set row [dict create name $name level $level master [get_property $cell ref_name] \
    input_slew [get_property $input slew_max] output_slew [get_property $output slew_max] \
    loads 0 buffers 0 net "" routed 0.0 estimated 1 hpwl 0.0 reach 0.0 offset 0.0 \
    pin_cap 0.0 wire_cap 0.0 total_cap 0.0 worst_slew 0.0 worst_pin "" latest 0.0]
  if {[llength $net] == 0} {
    return $row
  }
  dict set row net [get_full_name $net]

  lassign [pin_place $output] driver_x driver_y
  set x_low $driver_x
  set x_high $driver_x
  set y_low $driver_y
  set y_high $driver_y
  set x_sum 0
  set y_sum 0
  set reach 0
  set loads 0
  set buffers 0
  set worst_slew 0.0
  set worst_pin ""
  set latest 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    incr loads
    if {[get_property [get_cells -of_objects $pin] is_buffer]} {
      incr buffers
    }
    lassign [pin_place $pin] x y
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
    incr x_sum $x
    incr y_sum $y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    set arrival [expr {max([get_property $pin arrival_max_rise] - $port_rise,
                           [get_property $pin arrival_max_fall] - $port_fall)}]
    set latest [expr {max($latest, $arrival)}]
  }
  if {$loads == 0} {
    return $row
  }
  set offset [expr {abs($x_sum / double($loads) - $driver_x) + abs($y_sum / double($loads) - $driver_y)}]

  # The routed length is the DB's own wire. A net without one is given
  # its half perimeter, and the report marks it.
  set db_net [sta::sta_to_db_net $net]
  set wire [$db_net getWire]
  set hpwl [microns [expr {$x_high - $x_low + $y_high - $y_low}]]
  set routed $hpwl
  set estimated 1
  if {$wire ne "NULL"} {
    set routed [microns [$wire getLength]]
    set estimated 0
  }

  # Capacitances as extracted, the worst of rise and fall for the pins.
  with_output_to_variable text {report_net -digits 3 [get_full_name $net]}
  if {![regexp {Pin capacitance:\s+(?:[-0-9.]+-)?([-0-9.]+)} $text -> pin_cap] ||
      ![regexp {Wire capacitance:\s+(?:[-0-9.]+-)?([-0-9.]+)} $text -> wire_cap]} {
    error "no capacitance for [get_full_name $net] in report_net"
  }
  if {$wire_cap <= 0} {
    error "no wire capacitance for [get_full_name $net] in the SPEF"
  }

  dict set row loads $loads
  dict set row buffers $buffers
  dict set row routed $routed
  dict set row estimated $estimated
  dict set row hpwl $hpwl
  dict set row reach [microns $reach]
  dict set row offset [microns $offset]
  dict set row pin_cap $pin_cap
  dict set row wire_cap $wire_cap
  dict set row total_cap [expr {$pin_cap + $wire_cap}]
  dict set row worst_slew $worst_slew
  dict set row worst_pin $worst_pin
  dict set row latest $latest
  return $row
}

proc print_rows {rows} {
  puts [format "%-22s %-20s %5s %4s %8s %7s %7s %7s %7s %7s %7s %7s %7s %8s %8s  %s" \
    buffer cell loads bufs "route um" "hpwl um" "reach" "offset" "pin fF" "wire fF" "cap fF" \
    "in ps" "out ps" "slew ps" "late ps" "worst load"]
  foreach row $rows {
    set routed [format "%.1f%s" [dict get $row routed] [expr {[dict get $row estimated] ? "*" : ""}]]
    puts [format "%-22s %-20s %5d %4d %8s %7.1f %7.1f %7.1f %7.2f %7.2f %7.2f %7.1f %7.1f %8.1f %8.1f  %s" \
      [dict get $row name] [string map {_ASAP7_75t ""} [dict get $row master]] \
      [dict get $row loads] [dict get $row buffers] $routed [dict get $row hpwl] \
      [dict get $row reach] [dict get $row offset] [dict get $row pin_cap] [dict get $row wire_cap] \
      [dict get $row total_cap] [dict get $row input_slew] [dict get $row output_slew] \
      [dict get $row worst_slew] [dict get $row latest] [dict get $row worst_pin]]
  }
}

if {[catch {
  source [file join [file dirname [info script]] read_design.tcl]
  set_thread_count 4

  # TIMING VIEW
  # As in the scan enable check: SS libraries of the settings, propagated
  # clocks, and the case analysis on the port lifted so that its tree is
  # timed.
  foreach lib $lib_files {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  set sdc_file [check_file CHECK_SDC constraints/shift.sdc]
  read_sdc $sdc_file
  set spef_file [check_file CHECK_SPEF]
  read_spef $spef_file
  set port [get_ports -quiet $enable_port]
  if {[llength $port] == 0} {
    error "no $enable_port port"
  }
  unset_case_analysis $port
  set port_rise [get_property $port arrival_max_rise]
  set port_fall [get_property $port arrival_max_fall]

  # TREE
  # Buffers are followed from the port. Tree cells take their level from
  # their name, and any other buffer on the way is listed apart.
  set layout_tree 0
  foreach inst [$block getInsts] {
    if {[string match ${tree_prefix}* [$inst getName]]} {
      incr layout_tree
    }
  }
  set pending [list [get_nets -of_objects $port]]
  set seen [dict create]
  set buffers {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      if {![get_property $cell is_buffer]} continue
      lappend buffers $cell
      set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {[llength $next]} {
        lappend pending $next
      }
    }
  }
  set levels [dict create]
  foreach cell $buffers {
    set level other
    regexp "^${tree_prefix}l(\\d+)_" [get_full_name $cell] -> level
    dict lappend levels $level $cell
  }
  set tree_levels [lsort -integer [lsearch -all -inline -not [dict keys $levels] other]]
  if {[llength $tree_levels] == 0} {
    error "no ${tree_prefix}* cells behind $enable_port ($layout_tree in the layout, [llength $buffers] other buffers)"
  }
  set leaf_level [lindex $tree_levels 0]

  # MEASURES
  set rows [dict create]
  foreach level [concat $tree_levels [expr {[dict exists $levels other] ? "other" : ""}]] {
    set level_rows {}
    foreach cell [dict get $levels $level] {
      lappend level_rows [measure_buffer $cell $level]
    }
    set keyed [lmap row $level_rows {list [dict get $row worst_slew] $row}]
    dict set rows $level [lmap pair [lsort -real -decreasing -index 0 $keyed] {lindex $pair 1}]
  }
  set leaves [dict get $rows $leaf_level]
  set worst [lindex $leaves 0]

  # SUMMARY
  puts ""
  puts "scan enable tree of $enable_port at SS, constraints $sdc_file with the case analysis on $enable_port lifted, SPEF $spef_file"
  puts "tree cells behind the port: [llength $buffers] of $layout_tree in the layout, levels [join [lmap level $tree_levels {list l$level}] {, }],\
leaves at l$leaf_level"
  puts "route um is the routed length in the DB (* marks a half perimeter where the net has no wire), reach the farthest load from\
the driver and offset the driver's distance from the centroid of its loads, both Manhattan; slew ps is the worst slew at a load,\
late ps the latest arrival at a load after the port's"

  # A buffer above the leaves with a load that is no buffer, or a leaf
  # that drives a buffer, means a level was skipped or doubled.
  set direct 0
  set stacked 0
  dict for {level level_rows} $rows {
    foreach row $level_rows {
      if {$level ne $leaf_level && [dict get $row buffers] < [dict get $row loads]} {
        incr direct
      }
      if {$level eq $leaf_level && [dict get $row buffers] > 0} {
        incr stacked
      }
    }
  }
  puts "buffers above the leaves with other loads than buffers: $direct, leaves that drive buffers: $stacked"
  puts ""
  puts [format "%-6s %-8s %6s  %-18s %8s %8s %8s %8s %8s" level measure cells "" least median mean "90%" largest]
  foreach level [dict keys $rows] {
    set level_name [expr {$level eq "other" ? "other" : "l$level"}]
    set level_rows [dict get $rows $level]
    set masters [dict create]
    foreach row $level_rows {
      dict incr masters [string map {_ASAP7_75t ""} [dict get $row master]]
    }
    puts [format "%-6s %-8s %6d  %s" $level_name cells [llength $level_rows] [join [lmap {master count} $masters {list $count $master}] {, }]]
    foreach {key label} {loads "loads" routed "route um" hpwl "hpwl um" reach "reach um" offset "offset um" pin_cap "pin fF"
                         wire_cap "wire fF" total_cap "cap fF" output_slew "out ps" worst_slew "slew ps" latest "late ps"} {
      puts [format "%-6s %-26s %8.1f %8.1f %8.1f %8.1f %8.1f" "" $label {*}[spread [lmap row $level_rows {dict get $row $key}]]]
    }
  }

  # LEAF DISTRIBUTION
  # Leaves are binned by slew and by load count. A straight line of slew
  # on capacitance per cell shows how much of the spread the drive curve
  # explains, and the leaves farthest above it are listed.
  puts ""
  puts "leaves by worst slew at their loads"
  set bins [dict create]
  foreach row $leaves {
    dict incr bins [expr {int([dict get $row worst_slew] / 20) * 20}]
  }
  foreach bin [lsort -integer [dict keys $bins]] {
    set count [dict get $bins $bin]
    puts [format "  %3d-%3d ps %5d  %s" $bin [expr {$bin + 20}] $count [string repeat # [expr {($count + 7) / 8}]]]
  }
  set near 0
  foreach row $leaves {
    if {[dict get $row worst_slew] >= 0.9 * [dict get $worst worst_slew]} {
      incr near
    }
  }
  puts [format "leaves within 10%% of the worst slew (%.1f ps): %d of %d" [dict get $worst worst_slew] $near [llength $leaves]]

  puts ""
  puts [format "%-7s %6s %8s %8s %8s %8s %8s" "loads" leaves "cap fF" "wire fF" "route um" "slew ps" "max ps"]
  set by_loads [dict create]
  foreach row $leaves {
    dict lappend by_loads [dict get $row loads] $row
  }
  foreach loads [lsort -integer [dict keys $by_loads]] {
    set group [dict get $by_loads $loads]
    puts [format "%-7d %6d %8.2f %8.2f %8.1f %8.1f %8.1f" $loads [llength $group] \
      [lindex [spread [lmap row $group {dict get $row total_cap}]] 2] \
      [lindex [spread [lmap row $group {dict get $row wire_cap}]] 2] \
      [lindex [spread [lmap row $group {dict get $row routed}]] 2] \
      [lindex [spread [lmap row $group {dict get $row worst_slew}]] 2] \
      [lindex [spread [lmap row $group {dict get $row worst_slew}]] 4]]
  }

  puts ""
  set by_master [dict create]
  foreach row $leaves {
    dict lappend by_master [dict get $row master] $row
  }
  set residuals {}
  dict for {master group} $by_master {
    set fit [line_fit [lmap row $group {list [dict get $row total_cap] [dict get $row worst_slew]}]]
    if {$fit eq ""} continue
    lassign $fit intercept slope
    set squares 0.0
    set total 0.0
    set mean [lindex [spread [lmap row $group {dict get $row worst_slew}]] 2]
    foreach row $group {
      set residual [expr {[dict get $row worst_slew] - $intercept - $slope * [dict get $row total_cap]}]
      set squares [expr {$squares + $residual * $residual}]
      set total [expr {$total + ([dict get $row worst_slew] - $mean) ** 2}]
      lappend residuals [list $residual [dict get $row name] $master [dict get $row total_cap] [dict get $row worst_slew]]
    }
    set explained [expr {$total > 0 ? 100.0 * (1 - $squares / $total) : 100.0}]
    puts [format "%s leaves: slew %.1f ps + %.2f ps/fF x cap, which explains %.1f%% of the slew variance (rms residual %.1f ps)" \
      $master $intercept $slope $explained [expr {sqrt($squares / [llength $group])}]]
  }
  puts "leaves farthest above the line"
  foreach row [lrange [lsort -real -decreasing -index 0 $residuals] 0 9] {
    puts [format "  %+6.1f ps  %-22s %-20s %6.2f fF %7.1f ps" {*}$row]
  }

  # TABLES
  foreach level [dict keys $rows] {
    puts ""
    puts "level [expr {$level eq "other" ? "other" : "l$level"}], [llength [dict get $rows $level]] buffers, worst slew first"
    print_rows [dict get $rows $level]
  }

  # CSV TABLE
  set table_file [check_input CHECK_TABLE]
  if {$table_file ne ""} {
    set keys {level name master loads buffers routed estimated hpwl reach offset pin_cap wire_cap total_cap input_slew output_slew worst_slew latest worst_pin}
    set channel [open $table_file w]
    puts $channel [join $keys ,]
    foreach level [dict keys $rows] {
      foreach row [dict get $rows $level] {
        puts $channel [join [lmap key $keys {dict get $row $key}] ,]
      }
    }
    close $channel
  }
} message]} {
  puts "SCAN ENABLE LEAVES FAIL: $message"
  exit 1
}

puts ""
puts [format "SCAN ENABLE LEAVES DONE: %d leaves, worst slew %.1f ps at a load of %s (%s, %d loads, %.2f fF)" \
  [llength $leaves] [dict get $worst worst_slew] [dict get $worst name] [dict get $worst master] \
  [dict get $worst loads] [dict get $worst total_cap]]
exit 0
