set failures {}

# SPECIFICATION TARGETS
set target_aspect 1.5
set aspect_tolerance 0.01
# The start target is the configuration's, from the make variable.
if {![info exists ::env(START_UTILIZATION_PCT)] || ![string is double -strict $::env(START_UTILIZATION_PCT)]} {
  puts "CHECK FLOORPLAN FAIL: no start utilization target (START_UTILIZATION_PCT)"
  exit 1
}
set target_utilization $::env(START_UTILIZATION_PCT)
set utilization_tolerance 1.0
set keepout_size 25.0
set channel_minimum 14.0
set top_signal_level 7
# SRAMs by memory organization, from the make variable.
if {![info exists ::env(MEMORY)] || $::env(MEMORY) ni {narrow wide}} {
  puts "CHECK FLOORPLAN FAIL: no memory organization (MEMORY)"
  exit 1
}
set sram_counts [dict get {narrow {fakeram_256x64 11} wide {fakeram_256x128 3 fakeram_256x64 1 fakeram7_256x256 1}} $::env(MEMORY)]
# No macro stands nearer an edge's pin span than this, so that the wires
# of the fixed pins turn into the core before any macro.
set pin_clearance 28.0
set scan_chains 16
# Interfaces on each edge from north to south, buses from the high bit.
set west_interfaces {
  {re_valid re_ready re_tag[15:0] re_data[127:0]}
  {core_clk core_rst_n}
  {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[11:0] apb_pwdata[31:0] apb_prdata[31:0]
   apb_pready apb_pslverr}
  {scan_en scan_in[15:0]}
}
set east_interfaces {
  {llr_valid llr_ready llr_last llr_data[15:0]}
  {cls_valid cls_class[1:0] cls_margin[7:0] cls_error}
  {scan_out[15:0]}
}

proc fail {text} {
  lappend ::failures $text
  puts "  FAIL $text"
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

proc top_level {layers} {
  if {![regexp {M(\d+)$} $layers -> level]} {
    error "layer range $layers not understood"
  }
  return $level
}

# Cells, taps and SRAMs over the core outside the keep-out. Fill and decap
# cells are left out, since they only take what placement left free.
proc utilization {masters} {
  global dbu core_area keepout_in_core
  set used 0.0
  foreach master $masters {
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILL|DECAP)} [$master getName]]} continue
    set used [expr {$used + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  expr {100.0 * $used / ($core_area - $keepout_in_core)}
}

# Free distance from one edge of a box to the nearest macro, core edge or
# keep-out across the box's span.
proc open_width {box side obstacles core} {
  lassign $core core_x0 core_y0 core_x1 core_y1
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch $side {
    west  { set width [expr {$x0 - $core_x0}] }
    east  { set width [expr {$core_x1 - $x1}] }
    south { set width [expr {$y0 - $core_y0}] }
    north { set width [expr {$core_y1 - $y1}] }
  }
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    switch $side {
      west  { if {$oy1 > $y0 && $oy0 < $y1 && $ox1 <= $x0} { set width [expr {min($width, $x0 - $ox1)}] } }
      east  { if {$oy1 > $y0 && $oy0 < $y1 && $ox0 >= $x1} { set width [expr {min($width, $ox0 - $x1)}] } }
      south { if {$ox1 > $x0 && $ox0 < $x1 && $oy1 <= $y0} { set width [expr {min($width, $y0 - $oy1)}] } }
      north { if {$ox1 > $x0 && $ox0 < $x1 && $oy0 >= $y1} { set width [expr {min($width, $oy0 - $y1)}] } }
    }
  }
  return [microns $width]
}

proc expand_buses {names} {
  set pins {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base high low]} {
      for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend pins "$base\[$bit\]"
      }
    } else {
      lappend pins $name
    }
  }
  return $pins
}

proc indices {count} {
  set values {}
  for {set index 0} {$index < $count} {incr index} {
    lappend values $index
  }
  return $values
}

proc opposite {side} {
  dict get {west east east west south north north south} $side
}

# Pins, counted through buffers and inverters, that a net reaches.
proc reached_pins {net visited_name} {
  upvar $visited_name visited
  set pins {}
  if {[dict exists $visited $net]} {
    return $pins
  }
  dict set visited $net 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend pins [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[reached_pins [$output getNet] visited]
        }
      }
    } else {
      lappend pins [list pin $iterm]
    }
  }
  return $pins
}

if {[catch {
  source [file join [file dirname [info script]] read_design.tcl]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set core_box [$block getCoreArea]
  set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]

  # SETTINGS
  puts ""
  puts "SETTINGS of the flow in $settings_file"
  foreach name {core_aspect core_utilization keepout sram_channel sram_masters signal_layers clock_layers} {
    if {![info exists $name]} {
      error "$settings_file sets no $name"
    }
    puts [format "  %-18s %s" $name [set $name]]
  }
  if {abs($core_aspect - $target_aspect) > 1e-6} {
    fail "core_aspect $core_aspect is not 3:2"
  }
  if {abs(100.0 * $core_utilization - $target_utilization) > 1e-6} {
    fail "core_utilization $core_utilization is not [expr {$target_utilization / 100.0}]"
  }
  if {$sram_channel < $channel_minimum} {
    fail "sram_channel $sram_channel um is below $channel_minimum um"
  }
  foreach name {signal_layers clock_layers} {
    if {[top_level [set $name]] > $top_signal_level} {
      fail "$name [set $name] go above M$top_signal_level"
    }
  }

  # OUTLINE
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  set aspect [expr {$die_width / $die_height}]
  puts ""
  puts [format "OUTLINE die %.3f x %.3f um, aspect %.4f; core %.3f x %.3f um, aspect %.4f" \
    $die_width $die_height $aspect [microns [$core_box dx]] [microns [$core_box dy]] \
    [expr {double([$core_box dx]) / [$core_box dy]}]]
  if {abs($aspect / $target_aspect - 1.0) > $aspect_tolerance} {
    fail [format "die aspect %.4f is more than 1%% from 3:2" $aspect]
  }
  if {$die_width <= $die_height} {
    fail "die is not wider east to west"
  }
  if {![info exists frozen_die]} {
    fail "$settings_file freezes no outline"
  } elseif {abs($die_width - [lindex $frozen_die 0]) > 1e-6 || abs($die_height - [lindex $frozen_die 1]) > 1e-6} {
    fail [format "die %.3f x %.3f um is not the frozen outline %s um" $die_width $die_height [join $frozen_die " x "]]
  }

  # KEEP-OUT
  # The settings give the region in microns. Its south-west corner must be
  # that of the die or of the core.
  lassign [lmap value $keepout {expr {round($value * $dbu)}}] keep_x0 keep_y0 keep_x1 keep_y1
  puts ""
  puts [format "KEEP-OUT %.3f %.3f %.3f %.3f um" {*}[lmap value [list $keep_x0 $keep_y0 $keep_x1 $keep_y1] {microns $value}]]
  if {abs([microns [expr {$keep_x1 - $keep_x0}]] - $keepout_size) > 1e-6 ||
      abs([microns [expr {$keep_y1 - $keep_y0}]] - $keepout_size) > 1e-6} {
    fail "keep-out is not $keepout_size x $keepout_size um"
  }
  if {$keep_x0 == [$die xMin] && $keep_y0 == [$die yMin]} {
    puts "  at the south-west corner of the die"
  } elseif {$keep_x0 == [$core_box xMin] && $keep_y0 == [$core_box yMin]} {
    puts "  at the south-west corner of the core"
  } else {
    fail "keep-out is not at the south-west corner of the die or the core"
  }

  set inside {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
      lappend inside [plain_name [$inst getName]]
    }
  }
  puts "  instances inside: [llength $inside] [lrange $inside 0 4]"
  if {[llength $inside]} {
    fail "[llength $inside] instances inside the keep-out"
  }
  set inside 0
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
      incr inside
    }
  }
  puts "  rows inside: $inside"
  if {$inside} {
    fail "$inside rows inside the keep-out"
  }
  set inside {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps $box $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
          lappend inside [$bterm getName]
        }
      }
    }
  }
  puts "  pins inside: [llength $inside] [lrange $inside 0 4]"
  if {[llength $inside]} {
    fail "[llength $inside] pin shapes inside the keep-out"
  }
  set inside 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps $box $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
          incr inside
        }
      }
    }
  }
  puts "  special wire shapes inside: $inside"
  if {$inside} {
    fail "$inside special wire shapes inside the keep-out"
  }

  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 &&
        [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
      set covered 1
    }
  }
  puts "  placement blockage over it: [expr {$covered ? "yes" : "no"}]"
  if {!$covered} {
    fail "no hard placement blockage covers the keep-out"
  }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set open {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
      lappend open [$layer getName]
    }
  }
  puts "  routing layers blocked over it: [lsort -unique $blocked]"
  if {[llength $open]} {
    fail "routing layers without an obstruction over the keep-out: $open"
  }

  # UTILIZATION
  set dbu2 [expr {double($dbu) * $dbu}]
  set core_area [expr {[$core_box dx] * double([$core_box dy]) / $dbu2}]
  set overlap_x [expr {max(0, min($keep_x1, [$core_box xMax]) - max($keep_x0, [$core_box xMin]))}]
  set overlap_y [expr {max(0, min($keep_y1, [$core_box yMax]) - max($keep_y0, [$core_box yMin]))}]
  set keepout_in_core [expr {$overlap_x * double($overlap_y) / $dbu2}]
  set masters {}
  set cells 0
  set placed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lappend masters $master
    if {![$master isBlock] && [$master getType] eq "CORE"} {
      incr cells
      if {[$inst isPlaced]} {
        incr placed
      }
    }
  }
  set used [utilization $masters]
  puts ""
  puts [format "UTILIZATION %.2f%% of %.1f um2 (core %.1f less keep-out %.1f), %d of %d cells placed" \
    $used [expr {$core_area - $keepout_in_core}] $core_area $keepout_in_core $placed $cells]
  set start {}
  if {$placed == 0} {
    set start [list $used $database]
  }

  # The floorplan stage comes as a DEF, because one session holds one
  # database. Its components are summed with the masters read above.
  set floorplan_file [check_input CHECK_FLOORPLAN_DB]
  if {$floorplan_file ne ""} {
    set channel [open [check_file CHECK_FLOORPLAN_DB]]
    set section ""
    set masters {}
    set outline ""
    set db [ord::get_db]
    while {[gets $channel line] >= 0} {
      if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set outline [list $x0 $y0 $x1 $y1]
      } elseif {[regexp {^COMPONENTS \d+} $line]} {
        set section components
      } elseif {[regexp {^END COMPONENTS} $line]} {
        break
      } elseif {$section eq "components" && [regexp {^\s*- (\S+) (\S+)} $line -> name master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "$floorplan_file: no master $master_name for $name"
        }
        lappend masters $master
      }
    }
    close $channel
    if {$outline ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
      error "$floorplan_file: outline $outline differs from the checked database"
    }
    if {[llength $masters] == 0} {
      error "$floorplan_file: no components"
    }
    set start [list [utilization $masters] $floorplan_file]
  }
  if {$start ne ""} {
    lassign $start start_value start_file
    puts [format "  start value %.2f%% in %s, target %.0f%% +- %.0f" $start_value $start_file $target_utilization $utilization_tolerance]
    if {abs($start_value - $target_utilization) > $utilization_tolerance} {
      fail [format "start utilization %.2f%% is outside %.0f%% +- %.0f" $start_value $target_utilization $utilization_tolerance]
    }
  } else {
    puts "  start value unchecked: the cells are placed and no floorplan DEF was given"
  }

  # PINS
  # Each pin must be fixed, on its edge, in the order of the tables above,
  # a whole number of tracks from the next, and on an M4 track. Pins of
  # one interface stand the settings' pitch apart, and interfaces wider.
  set expected [dict create]
  set interface_of [dict create]
  foreach side {west east} {
    set order {}
    set index 0
    foreach names [set ${side}_interfaces] {
      foreach pin [expand_buses $names] {
        lappend order $pin
        dict set interface_of $pin $index
      }
      incr index
    }
    dict set expected $side $order
  }
  set layer [$tech findLayer $pin_layer]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] track_origin track_count track_step
  set pitch [expr {$pin_pitch_tracks * $track_step}]
  set gap [expr {$pin_gap_tracks * $track_step}]
  set found [dict create west {} east {}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {$name in [dict get $expected west]} {
      set side west
    } elseif {$name in [dict get $expected east]} {
      set side east
    } else {
      fail "port $name belongs to no edge"
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
      fail "port $name has [llength $bpins] pins"
      continue
    }
    set bpin [lindex $bpins 0]
    # The database calls a fixed pin FIRM, and DEF writes it FIXED.
    if {[$bpin getPlacementStatus] ni {FIRM LOCKED}} {
      fail "port $name is [$bpin getPlacementStatus], not fixed"
    }
    set boxes [$bpin getBoxes]
    if {[llength $boxes] != 1} {
      fail "port $name has [llength $boxes] shapes"
      continue
    }
    set box [lindex $boxes 0]
    if {$side eq "west" && [$box xMin] != [$die xMin] || $side eq "east" && [$box xMax] != [$die xMax]} {
      fail "port $name is not on the $side edge"
    }
    if {$side eq "west" && [$box yMin] < $keep_y1} {
      fail "port $name lies beside the keep-out"
    }
    if {[$box getTechLayer] ne $layer} {
      fail "port $name is on [[$box getTechLayer] getName], not $pin_layer"
    }
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($centre - $track_origin) % $track_step} {
      fail "port $name is off the $pin_layer tracks"
    }
    dict lappend found $side [list $name $centre]
  }
  puts ""
  foreach side {west east} {
    set pins [lsort -integer -decreasing -index 1 [dict get $found $side]]
    set order [lmap pin $pins {lindex $pin 0}]
    if {[llength $pins] == 0} {
      fail "no pins on the $side edge"
      continue
    }
    puts [format "PINS %s: %d pins from y %.3f down to %.3f um, %s first" $side [llength $pins] \
      [microns [lindex $pins 0 1]] [microns [lindex $pins end 1]] [lindex $order 0]]
    set wanted [dict get $expected $side]
    if {$order ne $wanted} {
      set first 0
      while {[lindex $order $first] eq [lindex $wanted $first]} { incr first }
      fail "$side pins out of order from position $first: [lindex $order $first] where [lindex $wanted $first] belongs"
      continue
    }
    set gaps {}
    for {set index 1} {$index < [llength $pins]} {incr index} {
      set distance [expr {[lindex $pins [expr {$index - 1}] 1] - [lindex $pins $index 1]}]
      set name [lindex $pins $index 0]
      set previous [lindex $pins [expr {$index - 1}] 0]
      if {[dict get $interface_of $name] == [dict get $interface_of $previous]} {
        if {$distance != $pitch} {
          fail [format "%s lies %.3f um from %s, not %.3f um" $name [microns $distance] $previous [microns $pitch]]
        }
      } else {
        lappend gaps [format %.3f [microns $distance]]
        if {$distance != $gap} {
          fail [format "interfaces meet at %s %.3f um apart, not %.3f um" $name [microns $distance] [microns $gap]]
        }
      }
    }
    puts [format "  in order, %.3f um apart within an interface, gaps %s um" [microns $pitch] [join $gaps {, }]]
  }

  # MACROS
  # Upright is R0 or MY, so the pin edge is the west or east long side. The
  # pin centres must sit on the routing tracks of their layer.
  set macros {}
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set master_name [[$inst getMaster] getName]
      if {[dict exists $sram_counts $master_name]} {
        lappend macros $inst
        dict incr placed_counts $master_name
      } else {
        fail "macro [plain_name [$inst getName]] is a $master_name, which the memory organization lacks"
      }
    }
  }
  lappend obstacles [list $keep_x0 $keep_y0 $keep_x1 $keep_y1]
  set grid [$tech getManufacturingGrid]
  puts ""
  puts "MACROS [llength $macros] of [join $sram_masters {, }], memory $::env(MEMORY)"
  dict for {master_name count} $sram_counts {
    set placed [expr {[info exists placed_counts] && [dict exists $placed_counts $master_name] ?
                      [dict get $placed_counts $master_name] : 0}]
    if {$placed != $count} {
      fail "$placed $master_name placed, not $count"
    }
  }

  # Pin spans with their clearance, and upright macros one to a column
  # where two could not stand north and south with a channel between.
  set core_height [expr {[$core_box yMax] - [$core_box yMin]}]
  set clearance [expr {round($pin_clearance * $dbu)}]
  foreach side {west east} {
    set centres [lmap pin [dict get $found $side] {lindex $pin 1}]
    if {[llength $centres] == 0} continue
    set span_low [tcl::mathfunc::min {*}$centres]
    set span_high [tcl::mathfunc::max {*}$centres]
    set x0 [expr {$side eq "west" ? [$die xMin] : [$die xMax] - $clearance}]
    set x1 [expr {$side eq "west" ? [$die xMin] + $clearance : [$die xMax]}]
    puts [format "  %s pin span y %.3f to %.3f um, clear to %.1f um from the edge" $side \
      [microns $span_low] [microns $span_high] $pin_clearance]
    foreach inst $macros {
      if {[overlaps [$inst getBBox] $x0 $span_low $x1 $span_high]} {
        fail [format "%s stands within %.1f um of the %s pin span" [plain_name [$inst getName]] $pin_clearance $side]
      }
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] [$inst getName]] < 0} continue
      set other_box [$other getBBox]
      if {[$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax] &&
          [$box getDY] + [$other_box getDY] + round($channel_minimum * $dbu) > $core_height} {
        fail "[plain_name [$inst getName]] and [plain_name [$other getName]] share a column"
      }
    }
  }
  foreach inst $macros {
    set name [plain_name [$inst getName]]
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    lassign [$inst getLocation] x y

    set edges {}
    set off_track 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      if {[$pin xMin] == [$box xMin]} { lappend edges west }
      if {[$pin xMax] == [$box xMax]} { lappend edges east }
      if {[$pin yMin] == [$box yMin]} { lappend edges south }
      if {[$pin yMax] == [$box yMax]} { lappend edges north }
      set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      set track [$block findTrackGrid $layer]
      if {$track eq "NULL"} {
        set patterns {}
      } elseif {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set patterns [lmap index [indices [$track getNumGridPatternsY]] {$track getGridPatternY $index}]
      } else {
        set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set patterns [lmap index [indices [$track getNumGridPatternsX]] {$track getGridPatternX $index}]
      }
      set on 0
      foreach pattern $patterns {
        lassign $pattern origin count step
        if {$centre >= $origin && ($centre - $origin) % $step == 0 && ($centre - $origin) / $step < $count} {
          set on 1
        }
      }
      if {!$on} {
        incr off_track
      }
    }
    set edges [lsort -unique $edges]
    set pin_side [lindex $edges 0]
    set back_side [expr {[llength $edges] == 1 ? [opposite $pin_side] : ""}]

    set others [lsearch -all -inline -not -exact $obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    set channel [expr {$pin_side eq "" ? 0.0 : [open_width $box $pin_side $others $core]}]
    set back [expr {$back_side eq "" ? 0.0 : [open_width $box $back_side $others $core]}]
    set partner ""
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {($back_side eq "east" && [$other_box xMin] == [$box xMax] ||
           $back_side eq "west" && [$other_box xMax] == [$box xMin]) &&
          [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
        set partner $other
      }
    }
    puts [format "  %-44s %-3s at %9.3f %8.3f  pins %-5s channel %6.3f um  back %s" $name $orientation \
      [microns $x] [microns $y] [join $edges /] $channel \
      [expr {$partner ne "" ? "to [plain_name [$partner getName]]" : [format "%.3f um" $back]}]]

    if {$orientation ni {R0 MY}} {
      fail "$name is not upright ($orientation)"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "$name lies outside the die"
    }
    if {$x % $grid || $y % $grid} {
      fail "$name is off the manufacturing grid"
    }
    if {$off_track} {
      fail "$name has $off_track pins off the routing tracks"
    }
    if {[llength $edges] != 1 || $pin_side ni {west east}} {
      fail "$name has pins on [join $edges {, }], not on one long edge"
      continue
    }
    if {$channel < $channel_minimum} {
      fail [format "%s pin edge faces %.3f um, less than %.0f um" $name $channel $channel_minimum]
    }
    # Partners of unequal height share one end, and the rest of the taller
    # one's back faces a channel of its own.
    if {$partner ne ""} {
      set other_box [$partner getBBox]
      set same_bottom [expr {[$other_box yMin] == [$box yMin]}]
      set same_top [expr {[$other_box yMax] == [$box yMax]}]
      if {!$same_bottom && !$same_top} {
        fail "$name and [plain_name [$partner getName]] are not aligned back to back"
      } elseif {!($same_bottom && $same_top) && [$box getDY] > [$other_box getDY]} {
        set rest [odb::Rect]
        if {$same_bottom} {
          $rest init [$box xMin] [$other_box yMax] [$box xMax] [$box yMax]
        } else {
          $rest init [$box xMin] [$box yMin] [$box xMax] [$other_box yMin]
        }
        set rest_width [open_width $rest $back_side $others $core]
        puts [format "    back beyond %s faces %.3f um" [plain_name [$partner getName]] $rest_width]
        if {$rest_width < $channel_minimum} {
          fail [format "%s back edge beyond %s leaves %.3f um, less than %.0f um" $name \
            [plain_name [$partner getName]] $rest_width $channel_minimum]
        }
      }
    } elseif {$back > 0 && $back < $channel_minimum} {
      fail [format "%s back edge leaves %.3f um, neither abutted nor %.0f um" $name $back $channel_minimum]
    }
  }

  # ROUTING LAYERS
  # Every wire and via of a signal net stays at or below the top signal
  # layer, and no segment enters the keep-out. The wires are decoded path by
  # path, since OpenROAD has no shape iterator in Tcl. Above the top signal
  # layer only supply nets may have special wires.
  set routed 0
  set high_nets {}
  set wires_inside 0
  set decoder [odb::dbWireDecoder]
  set path_codes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
    $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
  set point_codes [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr routed
      set high 0
      set last {}
      $decoder begin $wire
      while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal_level} {
          set high 1
        }
        if {$code in $path_codes} {
          set last {}
        } elseif {$code in $point_codes} {
          lassign [$decoder getPoint] x y
          lassign [expr {$last eq "" ? [list $x $y] : $last}] from_x from_y
          set half [expr {$layer eq "NULL" ? 0 : [$layer getWidth] / 2}]
          if {max($x, $from_x) + $half > $keep_x0 && min($x, $from_x) - $half < $keep_x1 &&
              max($y, $from_y) + $half > $keep_y0 && min($y, $from_y) - $half < $keep_y1} {
            incr wires_inside
          }
          set last [list $x $y]
        }
      }
      if {$high} {
        lappend high_nets [plain_name [$net getName]]
      }
    }
    if {[$net getSigType] ni {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set layer [expr {[$box isVia] ? [[$box getTechVia] getTopLayer] : [$box getTechLayer]}]
          if {[$layer getRoutingLevel] > $top_signal_level} {
            lappend high_nets [plain_name [$net getName]]
            break
          }
        }
      }
    }
  }
  set high_nets [lsort -unique $high_nets]
  puts ""
  if {$routed == 0} {
    puts "ROUTING not routed, so only the settings' layers are checked"
  } else {
    puts "ROUTING $routed routed nets, [llength $high_nets] above M$top_signal_level, $wires_inside segments inside the keep-out"
  }
  if {[llength $high_nets]} {
    fail "[llength $high_nets] signal nets above M$top_signal_level, such as [lrange $high_nets 0 2]"
  }
  if {$wires_inside} {
    fail "$wires_inside signal wire segments inside the keep-out"
  }

  # SCAN CHAINS
  # A chain runs from scan_in[k] through SI and the flop output to the next
  # SI, until it reaches scan_out[k]. Before stitching the scan inputs have no
  # loads, and the item is left out unless CHECK_SCAN is 1.
  puts ""
  set stitched 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port ne "NULL" && [$port getNet] ne "NULL" && [llength [[$port getNet] getITerms]]} {
      set stitched 1
    }
  }
  if {!$stitched} {
    puts "SCAN not stitched, chains not checked"
    if {[check_input CHECK_SCAN 0]} {
      fail "scan chains are not stitched"
    }
  } else {
    set on_chain [dict create]
    set complete 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      set port [$block findBTerm "scan_in\[$chain\]"]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is missing or open"
        continue
      }
      set net [$port getNet]
      set length 0
      set end ""
      while {$end eq ""} {
        set visited [dict create]
        set next {}
        set ports {}
        foreach reached [reached_pins $net visited] {
          lassign $reached kind object
          if {$kind eq "port"} {
            if {[string match scan_out* $object]} {
              lappend ports $object
            }
          } elseif {[[$object getMTerm] getName] eq "SI"} {
            lappend next $object
          }
        }
        if {[llength $next] == 1 && [llength $ports] == 0} {
          set flop [[lindex $next 0] getInst]
          if {[dict exists $on_chain $flop]} {
            set end "a loop at [plain_name [$flop getName]]"
            break
          }
          dict set on_chain $flop $chain
          incr length
          set net ""
          foreach iterm [$flop getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
              set net [$iterm getNet]
            }
          }
          if {$net eq ""} {
            set end "an open output at [plain_name [$flop getName]]"
          }
        } elseif {[llength $next] == 0 && [llength $ports] == 1} {
          set end [lindex $ports 0]
        } else {
          set end "[llength $next] scan inputs and [llength $ports] scan outputs"
        }
      }
      puts [format "  chain %2d: %5d flops, scan_in\[%d\] to %s" $chain $length $chain $end]
      if {$end eq "scan_out\[$chain\]"} {
        incr complete
      } else {
        fail "chain $chain from scan_in\[$chain\] ends at $end"
      }
    }
    # Spare flops stay off the chains.
    set off_chain 0
    set spares 0
    foreach inst [$block getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]]} continue
      if {[string match $spare_prefix* [$inst getName]]} {
        incr spares
        if {[dict exists $on_chain $inst]} {
          fail "spare flop [$inst getName] is on chain [dict get $on_chain $inst]"
        }
      } elseif {![dict exists $on_chain $inst]} {
        incr off_chain
      }
    }
    puts "SCAN $complete complete chains of $scan_chains, [dict size $on_chain] flops on them,\
      $off_chain scan flops off them, $spares spare flops"
    if {$off_chain} {
      fail "$off_chain scan flops are on no chain"
    }
  }
} message]} {
  lappend failures $message
}

if {[llength $failures] == 0} {
  puts "CHECK FLOORPLAN PASS"
  exit 0
}
puts "CHECK FLOORPLAN FAIL: [join $failures {; }]"
exit 1
