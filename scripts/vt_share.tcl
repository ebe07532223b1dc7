set failures {}
set limit 32.0

proc check_file {name {default ""}} {
  set path $default
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set path $::env($name)
  }
  if {$path eq ""} {
    error "$name is not set"
  }
  if {![file isfile $path] || ![file readable $path]} {
    error "$name: cannot read $path"
  }
  return $path
}

if {[catch {
  # DATABASE
  source [check_file CHECK_SETTINGS flow/settings.tcl]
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

  # CELL COUNT BY THRESHOLD
  # Fill, tap and decap cells carry no logic and are left out.
  set counts [dict create R 0 L 0 SL 0]
  set other {}
  set skipped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
      incr skipped
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> threshold]} {
      lappend other $name
      continue
    }
    dict incr counts $threshold
  }
  if {[llength $other]} {
    error "[llength $other] cells of no known threshold, first [lindex $other 0]"
  }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  if {$total == 0} {
    error "no standard cells in $database"
  }
  puts "design [$block getName] from $database"
  puts "standard cells $total, fill, tap and decap cells left out $skipped"
  puts [format "%-4s %8s %8s" vt cells share]
  foreach threshold {L R SL} {
    puts [format "%-4s %8d %7.2f%%" $threshold [dict get $counts $threshold] \
      [expr {100.0 * [dict get $counts $threshold] / $total}]]
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  if {$share > $limit} {
    lappend failures [format "SLVT share %.2f%% is above %.1f%%" $share $limit]
  }
} message]} {
  lappend failures $message
}

if {[llength $failures] == 0} {
  puts "CHECK VT_SHARE PASS"
  exit 0
}
puts "CHECK VT_SHARE FAIL: [join $failures {; }]"
exit 1
