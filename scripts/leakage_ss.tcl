if {[catch {
  source scripts/read_design.tcl

  # CORNER
  # The flow's Liberty is at SS. LEAKAGE_CORNER=TT reads the typical files
  # instead, to compare the method with sign-off's own leakage figure.
  set corners {SS {0.63 100} TT {0.7 25}}
  set corner [check_input LEAKAGE_CORNER SS]
  if {![dict exists $corners $corner]} {
    error "LEAKAGE_CORNER $corner is not one of [dict keys $corners]"
  }
  lassign [dict get $corners $corner] corner_voltage corner_temperature
  set report_file [check_input LEAKAGE_REPORT]
  if {$report_file eq ""} {
    error "LEAKAGE_REPORT is not set"
  }
  file delete -force $report_file

  # LIBRARY HEADERS
  # A library without a view at the corner, such as the SRAM's, is read as it
  # is and named in the report.
  proc library_conditions {path} {
    set channel [open $path]
    if {[file extension $path] eq ".gz"} {
      zlib push gunzip $channel
    }
    set voltage ""
    set temperature ""
    while {[gets $channel line] >= 0 && ![regexp {^\s*cell\s*\(} $line]} {
      regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> voltage
      regexp {^\s*nom_temperature\s*:\s*(-?[0-9.]+)} $line -> temperature
    }
    close $channel
    if {$voltage eq "" || $temperature eq ""} {
      error "$path states no nominal voltage or temperature"
    }
    return [list $voltage $temperature]
  }

  set library_lines {}
  set off_corner {}
  suppress_message STA 1212
  foreach lib $lib_files {
    set path [string map [list _SS_ _${corner}_] $lib]
    if {![file readable $path]} {
      error "cannot read Liberty $path"
    }
    lassign [library_conditions $path] voltage temperature
    set line [format "library %s %g V %g C" [file tail $path] $voltage $temperature]
    if {abs($voltage - $corner_voltage) > 1e-6 || abs($temperature - $corner_temperature) > 1e-6} {
      append line " not at the corner"
      lappend off_corner [file tail $path]
    }
    lappend library_lines $line
    read_liberty $path
  }
  puts "LEAKAGE corner $corner, [llength $lib_files] libraries, not at the corner: [expr {[llength $off_corner] ? $off_corner : {none}}]"

  # ACTIVITY
  # State-dependent leakage is weighted by each pin's duty, so the workload's
  # activity of the sign-off run applies here as well. The file keeps its
  # figures in a namespace that it does not create.
  namespace eval ::so {}
  source [check_file LEAKAGE_ACTIVITY]

  # LEAKAGE BY GROUP
  set groups [dict create SLVT {0 0.0} LVT {0 0.0} RVT {0 0.0} SRAM {0 0.0}]
  set thresholds {SL SLVT L LVT R RVT}
  set physical 0
  set pins 0
  set annotated 0
  set scene [sta::cmd_scene]
  foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
      incr physical
      continue
    }
    if {[$inst liberty_cell] eq "NULL"} {
      error "no Liberty for $cell ([get_full_name $inst])"
    }
    set master [[ord::get_db] findMaster $cell]
    if {$master ne "NULL" && [$master isBlock]} {
      set group SRAM
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> suffix]} {
      set group [dict get $thresholds $suffix]
    } else {
      error "cell $cell has no threshold suffix"
    }
    lassign [dict get $groups $group] count leakage
    set leakage [expr {$leakage + [lindex [sta::instance_power $inst $scene] 2]}]
    dict set groups $group [list [incr count] $leakage]
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      incr pins
      if {[lindex [get_property $pin activity] 2] eq "user"} {
        incr annotated
      }
    }
  }

  # An activity file of another layout matches few pins, and the leakage
  # would then rest on default duties.
  if {$pins == 0 || $annotated < 0.95 * $pins} {
    error "the activity covers $annotated of $pins pins, less than 95%"
  }
  puts "LEAKAGE activity on $annotated of $pins pins"

  # REPORT
  set lines [list "corner $corner $corner_voltage V $corner_temperature C"]
  lappend lines {*}$library_lines
  set total_cells 0
  set total_leakage 0.0
  dict for {group values} $groups {
    lassign $values count leakage
    lappend lines [format "group %s %d cells %.6f mW" $group $count [expr {$leakage * 1e3}]]
    puts [format "LEAKAGE %-4s %6d cells %9.4f mW" $group $count [expr {$leakage * 1e3}]]
    incr total_cells $count
    set total_leakage [expr {$total_leakage + $leakage}]
  }
  if {$total_cells == 0} {
    error "no cells with Liberty in $database"
  }
  lappend lines [format "total %d cells %.6f mW" $total_cells [expr {$total_leakage * 1e3}]]
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
  puts [format "LEAKAGE PASS: %.4f mW at %s, %d physical cells left out, written %s" \
    [expr {$total_leakage * 1e3}] $corner $physical $report_file]
} message]} {
  puts "LEAKAGE FAIL: $message"
  exit 1
}
exit 0
