# Sourced by the placement stage, which calls build_enable_tree once the
# broadcast copies exist, and by the clock tree stage, which calls
# regroup_enable_loads. Needs settings.tcl.
# The tree's buffers and nets are dont_touch. Repair had strung the
# enable's buffers into chains of up to 16 cells (1.4 ns at SS), since no
# mode times a change of scan_en and nothing holds its depth.

proc load_place {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits a list of {x y item} entries at the median of its wider side
# until no group holds more than the given count.
proc split_groups {entries size} {
  if {[llength $entries] <= $size} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $wide $entries]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]
}

# One level of the tree: a buffer at the centre of each group drives the
# group's pins on a net of its own.
proc buffer_level {block entries size master_name level prefix} {
  set master [[ord::get_db] findMaster $master_name]
  set made {}
  set index 0
  foreach group [split_groups $entries $size] {
    set name [format "%s_l%d_%d" $prefix $level $index]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    set x 0
    set y 0
    foreach entry $group {
      lassign $entry load_x load_y iterm
      $iterm disconnect
      $iterm connect $net
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend made [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $made
}

# Input pins behind a net, through the buffers and inverters that
# synthesis and placement put there, which are collected for removal.
proc enable_sinks {net inverted sinks_name removed_name} {
  upvar $sinks_name sinks $removed_name removed
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master] && ![$inst isDoNotTouch]} {
      lappend removed $inst
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        enable_sinks [$output getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}] sinks removed
      }
    } else {
      lappend sinks [list $iterm $inverted]
    }
  }
}

# Loads farther than the reach from their leaf move to the nearest leaf
# that is closer and holds fewer loads than the cap. The tree's nets are
# freed for the move and held again behind it.
proc regroup_enable_loads {port_name} {
  global enable_tree_reach enable_tree_leaf_loads
  set block [ord::get_db_block]
  set reach [expr {$enable_tree_reach * [$block getDbUnitsPerMicron]}]
  set leaves {}
  set places [dict create]
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {![string match ${port_name}_tree_l0_* [$inst getName]]} continue
    lappend leaves $inst
    dict set places $inst [load_place [$inst findITerm Y]]
    set count 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr count
      }
    }
    dict set counts $inst $count
  }

  set moved 0
  foreach leaf $leaves {
    lassign [dict get $places $leaf] leaf_x leaf_y
    set net [[$leaf findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [load_place $iterm] x y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance <= $reach} continue
      set nearest ""
      foreach other $leaves {
        if {[dict get $counts $other] >= $enable_tree_leaf_loads} continue
        lassign [dict get $places $other] other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_distance < $distance} {
          set distance $other_distance
          set nearest $other
        }
      }
      if {$nearest eq ""} continue
      set target [[$nearest findITerm Y] getNet]
      $net setDoNotTouch 0
      $target setDoNotTouch 0
      $iterm disconnect
      $iterm connect $target
      $net setDoNotTouch 1
      $target setDoNotTouch 1
      dict incr counts $leaf -1
      dict incr counts $nearest
      incr moved
    }
  }
  puts "ENABLE TREE $port_name: $moved loads moved to a nearer leaf"
}

proc build_enable_tree {port_name} {
  global enable_tree_fanout enable_tree_cells
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  $net setDoNotTouch 0
  set sinks {}
  set removed {}
  enable_sinks $net 0 sinks removed
  set entries {}
  foreach sink $sinks {
    lassign $sink iterm inverted
    if {$inverted} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes $port_name inverted"
    }
    $iterm disconnect
    lappend entries [list {*}[load_place $iterm] $iterm]
  }
  foreach inst $removed {
    set output_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL"} {
      odb::dbNet_destroy $output_net
    }
  }
  set loads [llength $entries]
  set level 0
  set counts {}
  while {[llength $entries] > $enable_tree_fanout} {
    set master [lindex $enable_tree_cells [expr {min($level, [llength $enable_tree_cells] - 1)}]]
    set entries [buffer_level $block $entries $enable_tree_fanout $master $level ${port_name}_tree]
    lappend counts [llength $entries]
    incr level
  }

  # ROOT
  # The port drives a single root buffer, which is placed at the centre
  # of the pin and the top buffers. The port cannot drive the top buffers
  # itself, because the eastern ones saw 356 ps of slew against the kit's
  # 320 ps, and repair then put two BUFx2 in series on the port net. A
  # root at the pin would drive about 250 um of wire and leave about
  # 265 ps at its far loads, too close to the limit once routed.
  if {[llength $entries] > 1} {
    set master [[ord::get_db] findMaster [lindex $enable_tree_cells [expr {min($level, [llength $enable_tree_cells] - 1)}]]]
    set name [format "%s_tree_l%d_0" $port_name $level]
    set root [odb::dbInst_create $block $master $name]
    set root_net [odb::dbNet_create $block ${name}_net]
    set pin_box [[$block findBTerm $port_name] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach entry $entries {
      lassign $entry load_x load_y iterm
      $iterm connect $root_net
      incr x $load_x
      incr y $load_y
    }
    set points [expr {[llength $entries] + 1}]
    set x [expr {$x / $points}]
    set y [expr {$y / $points}]
    [$root findITerm Y] connect $root_net
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    set entries [list [list $x $y [$root findITerm A]]]
    lappend counts 1
  }

  foreach entry $entries {
    [lindex $entry 2] connect $net
  }
  foreach inst [$block getInsts] {
    if {[string match ${port_name}_tree_* [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
  }
  puts "ENABLE TREE $port_name: $loads loads, [llength $removed] old buffers removed, buffers by level from the loads up: [join $counts {, }]"

  # Median splits count pins and not distance, so a group in a channel
  # between SRAMs can take in a few pins from across them.
  regroup_enable_loads $port_name
}
