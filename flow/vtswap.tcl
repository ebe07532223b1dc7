source flow/settings.tcl
set build $::env(BUILD_DIR)
set input $build/droute/droute.odb
set out $build/vtswap
file mkdir $out
set started [clock milliseconds]

# Development runs on a shared machine ask for fewer threads than the flow.
if {[info exists ::env(VTSWAP_THREADS)]} {
  set_thread_count $::env(VTSWAP_THREADS)
}

# MARGINS
# A setup end at SS ends at the margin or, where it was below it, no worse.
# A hold end at FF likewise keeps the floor or its own slack. Slack is in ps.
# Both cover the most that the flow's timing reads an end better than
# sign-off's, with room for the swap itself, in both grades.
set setup_margin 10.0
set hold_floor 8.0
# The wide-memory derivative's own measure gives 6 ps of setup margin
# (floorplan notes, Wide-memory derivative).
if {$memory eq "wide"} {
  set setup_margin 6.0
}
set tolerance 0.001 ;# below the timer's rounding
set room 2.0 ;# over the margin, the least slack of a cell that is tried
set batch_size 4000
set max_rounds 40

# Taking back a swap is estimated to return a quarter of the cell's delay
# on a path, or 8 ps at a register. The estimates only order the cells,
# and the timer decides.
set delay_share 0.25
set register_gain 8.0

# One threshold step a pass. SLVT to LVT saves the most leakage for the
# least delay, so it comes first.
set steps {{SL L} {L R}}

# CORNERS
# Timing is that of the final stage: function mode, scan_en at 0.
if {![file isfile $input] || ![file readable $input]} {
  error "cannot read $input"
}
define_corners slow fast
read_db $input
read_corner_libraries
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_parasitics

# PARASITICS
# A swap keeps every wire and pin shape, so one extraction serves the
# whole stage.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/vtswap.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/vtswap.spef
}
# Port budgets count from the registers' mean clock arrival, which the
# constraints find when they are read. The rules read them again on the
# extracted wires, so the figures that the rules compare with are taken
# on the same reading.
read_sdc constraints/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]

proc worst_slack {corner side} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

proc total_negative_slack {corner side} {
  sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
}

# Ends under a limit
proc ends_below {corner side limit} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max $limit \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $ends $pin] || $slack < [lindex [dict get $ends $pin] 0]} {
      dict set ends $pin [list $slack $path]
    }
  }
  return $ends
}

proc slack_table {ends} {
  set table [dict create]
  dict for {pin entry} $ends {
    dict set table $pin [lindex $entry 0]
  }
  return $table
}

proc limit_count {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}
}

# Slew, capacitance and fanout violators
proc limit_violators {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set pins {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  if {[llength $pins] == 0 && [limit_count] > 0} {
    error "$file lists no violator, while the timer counts [limit_count]"
  }
  lsort -unique $pins
}

# Leakage of standard cells and SRAMs in W. The power comes as four
# figures for each of total, sequential, combinational, clock, macro and
# pad, and leakage is the third.
proc leakage {corner} {
  set power [sta::design_power [sta::find_scene $corner]]
  if {[llength $power] != 24} {
    error "design power at $corner has [llength $power] figures, not 24"
  }
  set macros [lindex $power 18]
  list [expr {[lindex $power 2] - $macros}] $macros
}

proc unit_of {name} {
  if {[regexp {^(u_[^.]+)\.} $name -> unit]} {
    return $unit
  }
  return "top level"
}

# Standard cells by unit and threshold, without fill, tap and decap
proc threshold_counts {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> threshold]} {
      error "[$inst getName] has a cell of no known threshold, [$master getName]"
    }
    foreach unit [list all [unit_of [$inst getName]]] {
      dict incr counts [list $unit $threshold]
    }
  }
  return $counts
}

proc figures {} {
  global setup_margin hold_floor
  dict create \
    setup_wns [worst_slack slow max] setup_tns [total_negative_slack slow max] \
    hold_wns [worst_slack fast min] hold_slow_wns [worst_slack slow min] \
    setup_ends [dict size [ends_below slow max $setup_margin]] \
    setup_near [dict size [ends_below slow max [expr {$setup_margin + 5.0}]]] \
    hold_ends [dict size [ends_below fast min $hold_floor]] \
    leakage_slow [leakage slow] leakage_fast [leakage fast] counts [threshold_counts]
}

# BEFORE
set setup_ends_before [slack_table [ends_below slow max $setup_margin]]
set hold_ends_before [slack_table [ends_below fast min $hold_floor]]
set before [figures]
set limits_before [limit_violators $out/limits_before.txt]
set known_violators [dict create]
foreach pin $limits_before {
  dict set known_violators $pin 1
}
report_clock_skew -scenes slow > $out/clock_skew_before.txt
puts [format "VTSWAP before: setup %.2f ps at slow with %d ends under %.1f ps, hold %.2f ps at fast with %d ends under %.1f ps, %d limit violators" \
  [dict get $before setup_wns] [dict size $setup_ends_before] $setup_margin \
  [dict get $before hold_wns] [dict size $hold_ends_before] $hold_floor [llength $limits_before]]

# CLOCK NETWORK
# Traced from the clock sources through every cell whose output carries a
# clock, so the tree's buffers and inverters and the clock gates are found
# by what they do. The registers and SRAMs that the trace reaches are its
# loads.
set clock_cells [dict create]
set clock_loads [dict create]
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      error "clock [get_name $clock] has a source that is no port"
    }
    lappend nets [$bterm getNet]
  }
}
set traced [dict create]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    if {$net eq "NULL" || [dict exists $traced [$net getName]]} continue
    dict set traced [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      dict set clock_loads [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
        if {[llength [get_property [sta::db_to_sta_pin $output] clocks]]} {
          dict set clock_cells [$inst getName] 1
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}

# LIBERTY CELLS BY CORNER
set file_corner [dict create]
foreach lib $lib_files {
  dict set file_corner $lib slow
  dict set file_corner [string map {_SS_ _FF_} $lib] fast
}
set liberty [dict create]
foreach cell [get_lib_cells */*] {
  set file [get_property $cell filename]
  if {[dict exists $file_corner $file]} {
    dict set liberty [get_name $cell] [dict get $file_corner $file] $cell
  }
}

proc arc_signature {cell} {
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    lappend arcs "[lrange [$arc_set full_name] 1 end] [$arc_set role]"
  }
  lsort $arcs
}

# Outline, pins and obstructions on the routing and cut layers. The
# implant layers differ between thresholds by design and are left out.
proc footprint {master} {
  set shapes_of {{boxes} {
    set shapes {}
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} continue
      set layer_name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
      lappend shapes [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lsort $shapes
  }}
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    lappend pins [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [apply $shapes_of $boxes]]
  }
  list [$master getWidth] [$master getHeight] [[$master getSite] getName] \
    [lsort -index 0 $pins] [apply $shapes_of [$master getObstructions]]
}

# The reason against a swap, or nothing. The target needs the same
# footprint and the same timing arcs at both corners.
set refusals [dict create]
proc refusal {from to} {
  global db liberty refusals
  set key [list $from $to]
  if {[dict exists $refusals $key]} {
    return [dict get $refusals $key]
  }
  set reason ""
  set target [$db findMaster $to]
  if {$target eq "NULL"} {
    set reason "no LEF view"
  } elseif {[footprint [$db findMaster $from]] ne [footprint $target]} {
    set reason "outline or pin shapes differ"
  } else {
    foreach corner {slow fast} {
      if {![dict exists $liberty $from $corner] || ![dict exists $liberty $to $corner]} {
        set reason "no Liberty view at $corner"
        break
      }
    }
    if {$reason eq ""} {
      set arcs [arc_signature [dict get $liberty $from slow]]
      foreach cell [list [dict get $liberty $from fast] [dict get $liberty $to slow] [dict get $liberty $to fast]] {
        if {[arc_signature $cell] ne $arcs} {
          set reason "timing arcs differ in [get_property $cell filename]"
          break
        }
      }
    }
  }
  dict set refusals $key $reason
  return $reason
}

# INTERFACE PATHS
# Cells between the core_clk ports and their registers keep their
# threshold, so that the block's timing views and the slack behind its
# port budgets move only with the placement.
set interface_cells [dict create]
set interface_count 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || ![regexp {^(re_|llr_|cls_)} $port]} continue
  incr interface_count
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set io [[$iterm getMTerm] getIoType]
      if {[$bterm getIoType] eq "INPUT" ? $io ne "INPUT" : $io ne "OUTPUT"} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      dict set interface_cells $name 1
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      # Forward from an input through the cell's outputs, back from an
      # output through its inputs.
      foreach next [$inst getITerms] {
        set next_io [[$next getMTerm] getIoType]
        set next_net [$next getNet]
        if {$next_net eq "NULL" || [$next_net getSigType] ne "SIGNAL"} continue
        if {[$bterm getIoType] eq "INPUT" ? $next_io eq "OUTPUT" : $next_io eq "INPUT"} {
          lappend nets $next_net
        }
      }
    }
  }
}
if {$interface_count == 0} {
  error "no interface ports found"
}
puts "VTSWAP [dict size $interface_cells] cells on the paths of $interface_count interface ports"

# CANDIDATES
# Every standard cell outside the clock network and the interface paths
# takes part, flip-flops and hold buffers included. Flip-flops of the synchronizers keep their
# threshold, because a higher one lengthens the resolution time of the
# first stage.
set left_alone [dict create]
set candidates [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set cell [$master getName]
  if {[$master isBlock]} {
    dict incr left_alone SRAM
    continue
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell] || [$master getType] ne "CORE"} {
    dict incr left_alone "fill, tap or decap"
    continue
  }
  if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $cell -> base threshold]} {
    error "$name has a cell of no known threshold, $cell"
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  if {[dict exists $clock_cells $name]} {
    set why "clock network"
  } elseif {[dict exists $clock_loads $name] && ![$master isSequential]} {
    set why "logic on a clock net"
  } elseif {[$inst isDoNotTouch]} {
    set why "dont_touch"
  } elseif {[string match spare_* $name]} {
    set why "spare cell"
  } elseif {[string match scan_en_tree_* $name]} {
    set why "scan enable tree"
  } elseif {$inputs == 0} {
    set why "tie cell"
  } elseif {[$master isSequential] && [regexp {(^|\.)u_sync_[^.]*\.|_reset_sync\.} $name]} {
    set why "synchronizer"
  } elseif {[dict exists $interface_cells $name]} {
    set why "interface path"
  } elseif {$threshold eq "R"} {
    set why "RVT already"
  } else {
    set pins [get_pins -of_objects [sta::db_to_sta_inst $inst]]
    dict set candidates $name [list $inst $base $pins]
    continue
  }
  dict incr left_alone $why
}
puts "VTSWAP [dict size $candidates] candidates, [dict size $clock_cells] clock network cells"

# BLAME
# Database names keep the escapes of bracketed names, which the timer's
# names drop, so every cell is known here by its database name.
proc instance_name {pin} {
  [sta::sta_to_db_inst [get_cells -of_objects $pin]] getName
}

# Cells on this pin's net and on its register's clock net
proc neighbours {pin} {
  set nets {}
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    lappend nets $net
  }
  if {![get_property $pin is_port]} {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $other is_register_clock]} {
        set clock_net [get_nets -quiet -of_objects $other]
        if {$clock_net ne ""} {
          lappend nets $clock_net
        }
      }
    }
  }
  set names {}
  foreach net $nets {
    foreach load [get_pins -quiet -of_objects $net] {
      lappend names [instance_name $load]
    }
  }
  return $names
}

# The report names pins and ports in full, and their brackets must not act
# as a class in the search pattern.
proc limit_neighbours {name} {
  set pattern [string map [list \\ \\\\ \[ \\\[ \] \\\]] $name]
  set pin [get_pins -quiet $pattern]
  if {[llength $pin] == 1} {
    return [neighbours $pin]
  }
  set port [get_ports -quiet $pattern]
  if {[llength $port] != 1} {
    return {}
  }
  lmap load [get_pins -quiet -of_objects [get_nets -of_objects $port]] { instance_name $load }
}

# Cells in the fan-in of an end up to the registers and ports, nearest
# first. The timer takes inputs of a gate that carry one signal as
# switching together, so a path's delay also follows the arrival at its
# side inputs, and a change anywhere in the cone can move the end.
proc fanin_cone {pin} {
  set seen [dict create]
  set order {}
  set net [get_nets -quiet -of_objects $pin]
  set nets [expr {$net eq "" ? {} : [list [sta::sta_to_db_net $net]]}]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {[[$driver getMTerm] getIoType] ne "OUTPUT"} continue
        set inst [$driver getInst]
        set name [$inst getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        lappend order $name
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        foreach input [$inst getITerms] {
          if {[[$input getMTerm] getIoType] eq "INPUT" && [[$input getMTerm] getSigType] eq "SIGNAL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $order
}

proc in_batch {names batch} {
  set kept [dict create]
  foreach name $names {
    if {[dict exists $batch $name]} {
      dict set kept $name 1
    }
  }
  dict keys $kept
}

# Batch cells that a failing path blames, in two lists. The first holds
# the end and start registers and, on a setup path, the path's cells, each
# with an estimated gain. A hold path blames no cell on it, because a
# slower cell only helps hold. The second holds the cells on the path's
# nets, or where none of these is in the batch, the rest of the fan-in.
proc blamed_cells {path side batch} {
  global delay_share register_gain
  set points [get_property $path points]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set estimated {}
  foreach pin [list $end $start] {
    if {![get_property $pin is_port]} {
      lappend estimated [list [instance_name $pin] $register_gain]
    }
  }
  if {$side eq "max"} {
    set previous ""
    set previous_arrival 0.0
    foreach point $points {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {![get_property $pin is_port]} {
        set name [instance_name $pin]
        if {$previous eq $name} {
          lappend estimated [list $name [expr {$delay_share * ($arrival - $previous_arrival)}]]
        }
        set previous $name
      }
      set previous_arrival $arrival
    }
  }
  set estimated [lmap entry $estimated {
    if {![dict exists $batch [lindex $entry 0]]} continue
    set entry
  }]

  set near {}
  foreach point $points {
    lappend near {*}[neighbours [get_property $point pin]]
  }
  lappend near {*}[neighbours $start] {*}[neighbours $end]
  set unsure [in_batch [lsort $near] $batch]
  if {[llength $unsure] == 0} {
    set unsure [in_batch [fanin_cone $end] $batch]
  }
  list $estimated $unsure
}

# RULES
# Broken floors and new limit violations, as {kind pin deficit path}
proc faults {} {
  global setup_margin hold_floor tolerance setup_ends_before hold_ends_before limits_before known_violators out
  # Port budgets count from the registers' mean clock arrival, which moves
  # as flops change threshold, so the constraints are read again.
  read_sdc constraints/func.sdc
  set found {}
  foreach {corner side limit before} [list slow max $setup_margin $setup_ends_before fast min $hold_floor $hold_ends_before] {
    dict for {pin entry} [ends_below $corner $side $limit] {
      lassign $entry slack path
      # An end that met the margin must keep it exactly, because the
      # worst slack of the final check may read it a little lower.
      set floor $limit
      set allowed 0.0
      if {[dict exists $before $pin]} {
        set floor [expr {min($limit, [dict get $before $pin])}]
        set allowed $tolerance
      }
      if {$slack < $floor - $allowed} {
        lappend found [list $side $pin [expr {$floor - $slack}] $path]
      }
    }
  }
  if {[limit_count] > [llength $limits_before]} {
    foreach pin [limit_violators $out/limits_batch.txt] {
      if {![dict exists $known_violators $pin]} {
        lappend found [list limit $pin 0.0 ""]
      }
    }
  }
  return $found
}

# BATCHES
proc cell_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap {name master_name} {
  global candidates db
  [lindex [dict get $candidates $name] 0] swapMaster [$db findMaster $master_name]
}

proc cell_leakage {name} {
  set inst [sta::db_to_sta_inst [lindex [dict get $::candidates $name] 0]]
  lindex [sta::instance_power $inst [sta::find_scene slow]] 2
}

set swapped [dict create]
set undone_cells 0
set undone_batches 0
set batch_count 0
set log [list [format "%-6s %-6s %6s %6s %6s %7s %10s" batch target tried kept undone rounds slack_ps]]

# One batch: swap it, then take back blamed cells until every rule holds.
# Leakage is read for the whole batch at once, because after a swap the
# next reading computes the design's power again.
proc try_batch {names target} {
  global candidates swapped max_rounds undone_cells undone_batches
  # Swap and price
  set batch [dict create]
  set saving [dict create]
  foreach name $names {
    dict set batch $name [[[lindex [dict get $candidates $name] 0] getMaster] getName]
    dict set saving $name [cell_leakage $name]
  }
  foreach name $names {
    swap $name [lindex [dict get $candidates $name] 1]_ASAP7_75t_$target
  }
  foreach name $names {
    dict set saving $name [expr {[dict get $saving $name] - [cell_leakage $name]}]
  }

  set rounds 0
  while {[llength [set found [faults]]]} {
    incr rounds
    set back [dict create]
    foreach fault $found {
      lassign $fault side pin deficit path
      if {$side eq "limit"} {
        set estimated {}
        set unsure [in_batch [limit_neighbours $pin] $batch]
      } else {
        lassign [blamed_cells $path $side $batch] estimated unsure
      }
      if {([llength $estimated] == 0 && [llength $unsure] == 0) || $rounds > $max_rounds} {
        set back $batch
        break
      }
      if {$side eq "limit"} {
        foreach name $unsure {
          dict set back $name 1
        }
        continue
      }

      if {$side ne "max"} {
        set unsure [concat [lmap entry $estimated { lindex $entry 0 }] $unsure]
        set estimated {}
      }
      # Estimated cells, least leakage saved per ps first, until the gain
      # covers the deficit, counting cells that other paths take back
      set gain 0.0
      set priced {}
      foreach entry $estimated {
        lassign $entry name estimate
        if {[dict exists $back $name]} {
          set gain [expr {$gain + $estimate}]
        } else {
          lappend priced [list $name $estimate [expr {[dict get $saving $name] / max($estimate, 1e-3)}]]
        }
      }
      foreach entry [lsort -real -index 2 [lsort -index 0 $priced]] {
        if {$gain >= $deficit} break
        lassign $entry name estimate
        dict set back $name 1
        set gain [expr {$gain + $estimate}]
      }
      if {$gain >= $deficit} continue

      # Then half of the others a round, nearest first, unless another
      # path already took some
      set waiting 0
      set open {}
      foreach name $unsure {
        if {[dict exists $back $name]} {
          set waiting 1
        } else {
          lappend open $name
        }
      }
      if {!$waiting} {
        foreach name [lrange $open 0 [expr {([llength $open] - 1) / 2}]] {
          dict set back $name 1
        }
      }
    }

    if {[dict size $back] == [dict size $batch]} {
      incr undone_batches
    }
    foreach name [dict keys $back] {
      swap $name [dict get $batch $name]
      dict unset batch $name
      incr undone_cells
    }
    if {[dict size $batch] == 0} {
      if {[llength [faults]]} {
        error "rules still fail with the whole of batch $::batch_count taken back"
      }
      break
    }
  }
  dict for {name from} $batch {
    if {![dict exists $swapped $name]} {
      dict set swapped $name $from
    }
  }
  list [dict size $batch] $rounds
}

# One pass from a threshold to the next, from the largest slack down. A
# cell that was taken back, or whose slack fell within the room over the
# margin, leaves the pass.
proc run_pass {from target} {
  global candidates setup_margin room batch_size batch_count log
  set pending {}
  dict for {name entry} $candidates {
    lassign $entry inst base
    set cell [[$inst getMaster] getName]
    if {$cell eq "${base}_ASAP7_75t_$from" && [refusal $cell ${base}_ASAP7_75t_$target] eq ""} {
      lappend pending $name
    }
  }
  while {[llength $pending]} {
    set ranked {}
    foreach name $pending {
      set slack [cell_slack [lindex [dict get $candidates $name] 2]]
      if {$slack >= $setup_margin + $room} {
        lappend ranked [list $name [format %.2f [expr {min($slack, 1e6)}]]]
      }
    }
    if {[llength $ranked] == 0} break
    set ranked [lsort -real -decreasing -index 1 [lsort -index 0 $ranked]]
    set names [lmap entry [lrange $ranked 0 [expr {$batch_size - 1}]] { lindex $entry 0 }]
    set pending [lmap entry [lrange $ranked $batch_size end] { lindex $entry 0 }]
    incr batch_count
    lassign [try_batch $names $target] kept rounds
    set line [format "%-6d %-6s %6d %6d %6d %7d %10.2f" $batch_count $target [llength $names] $kept \
      [expr {[llength $names] - $kept}] $rounds [lindex $ranked [expr {[llength $names] - 1}] 1]]
    lappend log $line
    puts [format "VTSWAP %s, setup %.2f ps, hold %.2f ps" $line [worst_slack slow max] [worst_slack fast min]]
  }
}

foreach step $steps {
  run_pass {*}$step
}

# VERIFICATION
# Every delay is computed again from the start, and every rule is checked
# over all ends.
set incremental_wns [worst_slack slow max]
sta::delays_invalid
set failures {}
foreach fault [faults] {
  lassign $fault side pin deficit
  if {$side ne "limit"} {
    lappend failures [format "%s end %s misses its floor by %.3f ps" \
      [expr {$side eq "max" ? "setup" : "hold"}] $pin $deficit]
  }
}
file delete $out/limits_batch.txt
set limits_after [limit_violators $out/limits_after.txt]
foreach pin $limits_after {
  if {![dict exists $known_violators $pin]} {
    lappend failures "new slew, capacitance or fanout violation at $pin"
  }
}
report_clock_skew -scenes slow > $out/clock_skew_after.txt
set after [figures]
set setup_floor [expr {min($setup_margin, [dict get $before setup_wns])}]
set hold_limit [expr {min($hold_floor, [dict get $before hold_wns])}]
if {[dict get $after setup_wns] < $setup_floor - $tolerance} {
  lappend failures [format "worst setup slack %.3f ps is under %.3f ps" [dict get $after setup_wns] $setup_floor]
}
if {[dict get $after hold_wns] < $hold_limit - $tolerance} {
  lappend failures [format "worst hold slack %.3f ps is under %.3f ps" [dict get $after hold_wns] $hold_limit]
}
if {abs($incremental_wns - [dict get $after setup_wns]) > $tolerance} {
  lappend failures [format "incremental timing gave %.3f ps, full timing %.3f ps" \
    $incremental_wns [dict get $after setup_wns]]
}
if {[dict size $swapped] == 0} {
  lappend failures "no cell could take a higher threshold"
}

# SWAP LIST
set directions [dict create]
set lines {}
foreach name [lsort [dict keys $swapped]] {
  set from [dict get $swapped $name]
  set to [[[lindex [dict get $candidates $name] 0] getMaster] getName]
  regexp {_ASAP7_75t_(L|R|SL)$} $from -> from_threshold
  regexp {_ASAP7_75t_(L|R|SL)$} $to -> to_threshold
  dict incr directions [list $from_threshold $to_threshold]
  lappend lines "[string map {\\ {}} $name] $from $to"
}
set stream [open $out/swaps.txt w]
puts $stream "# Generated by flow/vtswap.tcl from $input: instance, cell before, cell after."
if {[llength $lines]} {
  puts $stream [join $lines \n]
}
close $stream

# REPORT
set vt_names {SL SLVT L LVT R RVT}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set report [open $out/vtswap.txt w]
puts $report "Threshold swap by slack, generated by flow/vtswap.tcl from $input"
puts $report [format "in %.0f s on %d threads. Function mode, extracted parasitics." $seconds [sta::thread_count]]
puts $report [format "Setup floor at slow: %.1f ps, or an end's own slack where that was lower." $setup_margin]
puts $report [format "Hold floor at fast: %.1f ps, or an end's own slack where that was lower." $hold_floor]
if {[dict get $before setup_wns] < $setup_margin} {
  puts $report [format "The worst setup slack was %.2f ps before the stage, under the margin, so it is the floor of the worst end." \
    [dict get $before setup_wns]]
}

# Timing
puts $report ""
puts $report [format "%-36s %12s %12s" timing before after]
foreach {key label format} {
  setup_wns "setup WNS at slow (ps)" %12.2f
  setup_tns "setup TNS at slow (ps)" %12.2f
  setup_ends "setup ends under the margin" %12d
  setup_near "setup ends under the margin + 5 ps" %12d
  hold_wns "hold WNS at fast (ps)" %12.2f
  hold_ends "hold ends under the floor" %12d
  hold_slow_wns "hold WNS at slow (ps)" %12.2f
} {
  puts $report [format "%-36s $format $format" $label [dict get $before $key] [dict get $after $key]]
}
puts $report [format "%-36s %12d %12d" "slew, cap and fanout violators" [llength $limits_before] [llength $limits_after]]

# Leakage
puts $report ""
puts $report [format "%-36s %12s %12s %8s" "leakage (uW)" before after change]
foreach {key label} {leakage_slow "SS 0.63 V 100 C" leakage_fast "FF 0.77 V 0 C"} {
  foreach index {0 1} part {"standard cells" SRAMs} {
    set old [expr {1e6 * [lindex [dict get $before $key] $index]}]
    set new [expr {1e6 * [lindex [dict get $after $key] $index]}]
    puts $report [format "%-36s %12.1f %12.1f %7.1f%%" "$label, $part" $old $new \
      [expr {$old > 0 ? 100.0 * ($new - $old) / $old : 0.0}]]
  }
}

# Cells by threshold
puts $report ""
puts $report [format "%-20s %26s   %26s" "" before after]
puts $report [format "%-20s %8s %8s %8s   %8s %8s %8s" "standard cells" SLVT LVT RVT SLVT LVT RVT]
set units [lsort -unique [lmap key [dict keys [dict get $after counts]] { lindex $key 0 }]]
set units [linsert [lsearch -all -inline -not -exact $units all] 0 all]
foreach unit $units {
  set row {}
  foreach side [list $before $after] {
    set counts [dict get $side counts]
    foreach threshold {SL L R} {
      set key [list $unit $threshold]
      lappend row [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
    }
  }
  puts $report [format "%-20s %8d %8d %8d   %8d %8d %8d" [expr {$unit eq "all" ? "all" : $unit}] {*}$row]
}

# Swaps and batches
puts $report ""
puts $report "swaps"
foreach pair {{SL L} {SL R} {L R}} {
  set count [expr {[dict exists $directions $pair] ? [dict get $directions $pair] : 0}]
  puts $report [format "  %-4s to %-4s %8d" [dict get $vt_names [lindex $pair 0]] [dict get $vt_names [lindex $pair 1]] $count]
}
puts $report [format "  %d batches, %d taken back whole, %d cells taken back" $batch_count $undone_batches $undone_cells]
puts $report ""
puts $report [join $log \n]

# Cells left alone
puts $report ""
puts $report "cells left alone"
foreach why [lsort [dict keys $left_alone]] {
  puts $report [format "  %-24s %8d" $why [dict get $left_alone $why]]
}

# Refusals
puts $report ""
puts $report "swaps refused"
set refused 0
foreach key [lsort [dict keys $refusals]] {
  if {[dict get $refusals $key] ne ""} {
    puts $report "  [lindex $key 0] to [lindex $key 1]: [dict get $refusals $key]"
    incr refused
  }
}
if {$refused == 0} {
  puts $report "  none"
}

# Verdict
puts $report ""
if {[llength $failures]} {
  puts $report "VTSWAP FAIL"
  foreach failure [lrange $failures 0 19] {
    puts $report "  $failure"
  }
  if {[llength $failures] > 20} {
    puts $report "  and [expr {[llength $failures] - 20}] more"
  }
} else {
  puts $report "VTSWAP PASS"
}
close $report

if {[llength $failures]} {
  error "VTSWAP FAIL: [lindex $failures 0]"
}

# DATABASE
write_db $out/vtswap.odb
write_def $out/vtswap.def
puts [format "VTSWAP PASS: %d cells swapped in %.0f s" [dict size $swapped] $seconds]
