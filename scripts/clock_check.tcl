set failures {}
set slew_limit 60.0
set clock_ports {core_clk apb_clk}

proc check_input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc check_file {name {default ""}} {
  set path [check_input $name $default]
  if {$path eq ""} {
    error "$name is not set"
  }
  if {![file isfile $path] || ![file readable $path]} {
    error "$name: cannot read $path"
  }
  return $path
}

proc is_clock_cell {cell} {
  regexp {^(BUF|HB|INV|CKINV|ICG)} [get_property $cell ref_name]
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Pins of the tree behind a clock port: inputs and outputs of its buffers,
# inverters and gates, and the clock pins where it ends.
proc tree_pins {port_name} {
  set port [get_ports -quiet $port_name]
  if {[llength $port] == 0} {
    error "no $port_name port"
  }
  set nets [list [get_nets -of_objects $port]]
  set seen [dict create]
  set pins {}
  set sinks {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      lappend pins $pin
      if {[is_clock_cell $cell] && [get_property $pin name] in {A CLK}} {
        foreach output [get_pins -of_objects $cell] {
          if {[get_property $output direction] eq "output"} {
            lappend pins $output
            lappend nets [get_nets -of_objects $output]
          }
        }
      } else {
        lappend sinks $pin
      }
    }
  }
  list $pins $sinks
}

if {[catch {
  # DESIGN
  # One corner a session, so that every pin property is that corner's.
  source [check_file CHECK_SETTINGS flow/settings.tcl]
  set_thread_count 4
  set corner [check_input CHECK_CORNER slow]
  switch $corner {
    slow { set corner_libs $lib_files }
    fast { set corner_libs [lmap lib $lib_files {string map {_SS_ _FF_} $lib}] }
    default { error "CHECK_CORNER is $corner, not slow or fast" }
  }
  set database [check_file CHECK_DB]
  if {[file extension $database] eq ".odb"} {
    read_db $database
  } else {
    foreach lef $lef_files {
      read_lef $lef
    }
    read_def $database
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no design in $database"
  }
  foreach lib $corner_libs {
    read_liberty $lib
  }
  set ::clock_tree_built [check_input CHECK_PROPAGATED 1]
  read_sdc [check_file CHECK_SDC constraints/func.sdc]
  read_spef [check_file CHECK_SPEF]
  puts "design [$block getName] from $database, corner $corner, constraints [check_input CHECK_SDC constraints/func.sdc], SPEF $::env(CHECK_SPEF)"

  # PROPAGATION
  set unclocked {}
  set ideal {}
  set register_pins [all_registers -clock_pins]
  foreach pin $register_pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    foreach clock $clocks {
      if {![get_property $clock is_propagated]} {
        lappend ideal [get_full_name $pin]
      }
    }
  }
  puts "register clock pins [llength $register_pins], without a clock [llength $unclocked], ideal clock [llength $ideal]"
  if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] register clock pins reached by no clock, first [lindex $unclocked 0]"
  }
  if {[llength $ideal]} {
    lappend failures "[llength $ideal] register clock pins on an ideal clock, first [lindex $ideal 0]"
  }

  # INSERTION DELAY AND SKEW
  # Insertion runs from the clock edge to the rising clock pin. Early is
  # the least early arrival, derates included, and min, mean and max are
  # over the late arrivals, whose spread is the skew.
  puts ""
  puts [format "%-9s %7s %9s %9s %9s %9s %9s %9s" clock pins early min mean max skew worst_slew]
  set worst_slew 0.0
  set worst_pin ""
  set over {}
  set reached {}
  foreach port_name $clock_ports {
    lassign [tree_pins $port_name] pins sinks
    set clock [get_clocks $port_name]
    set edge [lindex [$clock waveform] 0]
    set early {}
    set late {}
    foreach pin $sinks {
      if {![get_property $pin is_register_clock]} continue
      dict set reached [get_full_name $pin] 1
      lappend early [expr {[get_property $pin arrival_min_rise] - $edge}]
      lappend late [expr {[get_property $pin arrival_max_rise] - $edge}]
    }
    if {[llength $late] == 0} {
      error "no register clock pins behind $port_name"
    }
    set earliest [tcl::mathfunc::min {*}$early]
    lassign [statistics $late] minimum mean maximum

    # CLOCK SLEW
    set clock_worst 0.0
    foreach pin $pins {
      set name [get_full_name $pin]
      set slew [get_property $pin slew_max]
      if {$slew > $clock_worst} {
        set clock_worst $slew
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $name
      }
      if {$slew > $slew_limit} {
        lappend over [list $slew $name]
      }
    }
    puts [format "%-9s %7d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $port_name [llength $late] \
      $earliest $minimum $mean $maximum [expr {$maximum - $minimum}] $clock_worst]
    puts [format "%-9s %7d tree pins" "" [llength $pins]]
  }
  puts ""
  puts [format "worst clock slew %.1f ps at %s, limit %.1f ps" $worst_slew $worst_pin $slew_limit]
  foreach row [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "  %7.1f  %s" {*}$row]
  }
  if {[llength $over]} {
    lappend failures "[llength $over] clock pins above $slew_limit ps slew at $corner, worst [format %.1f $worst_slew] ps at $worst_pin"
  }

  set outside {}
  foreach pin $register_pins {
    if {![dict exists $reached [get_full_name $pin]]} {
      lappend outside [get_full_name $pin]
    }
  }
  if {[llength $outside]} {
    lappend failures "[llength $outside] register clock pins outside the trees of [join $clock_ports { and }], first [lindex $outside 0]"
  }

  # Skew between registers joined by a path, uncertainty included.
  puts ""
  report_clock_skew
} message]} {
  lappend failures $message
}

if {[llength $failures] == 0} {
  puts "CHECK CLOCK PASS"
  exit 0
}
puts "CHECK CLOCK FAIL: [join $failures {; }]"
exit 1
