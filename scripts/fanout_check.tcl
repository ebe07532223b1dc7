set failures {}
set limit 24
set units {u_precompute u_metric_array}

proc is_repeater {master} {
  regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

# Loads of a net, counted through buffers and inverters to the pins and
# ports behind them.
proc count_loads {net visited_name} {
  upvar $visited_name visited
  if {[dict exists $visited $net]} {
    return 0
  }
  dict set visited $net 1
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_repeater [$inst getMaster]]} {
      incr count
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr count [count_loads [$output getNet] visited]
      }
    }
  }
  return $count
}

if {[catch {
  source [file join [file dirname [info script]] read_design.tcl]

  # FLOP FANOUT
  puts ""
  puts "FANOUT: flip-flops of [join $units { and }], loads counted through BUF, HB, INV and CKINV cells,\
limit $limit. SRAM outputs and clock gates are out of scope, since the SRAM read data is buffered by design."
  set rows {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set name [plain_name [$inst getName]]
    if {[lindex [split $name ./] 0] ni $units} continue
    set visited [dict create]
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr loads [count_loads [$iterm getNet] visited]
      }
    }
    lappend rows [list $loads $name [$master getName]]
  }
  if {[llength $rows] == 0} {
    error "no flip-flops under [join $units { or }]"
  }
  set rows [lsort -integer -decreasing -index 0 $rows]
  set over 0
  foreach row $rows {
    if {[lindex $row 0] > $limit} {
      incr over
    }
  }
  puts "flip-flops [llength $rows], above $limit loads: $over"
  puts [format "%6s  %-28s %s" loads cell flip-flop]
  foreach row [lrange $rows 0 9] {
    lassign $row loads name master
    puts [format "%6d  %-28s %s" $loads $master $name]
  }
  if {$over > 0} {
    lappend failures "$over flip-flops drive more than $limit loads, the most [lindex $rows 0 0] ([lindex $rows 0 1])"
  }
} message]} {
  lappend failures $message
}

if {[llength $failures] == 0} {
  puts "CHECK FANOUT PASS"
  exit 0
}
puts "CHECK FANOUT FAIL: [join $failures {; }]"
exit 1
