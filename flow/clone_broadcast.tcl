# Sourced by the placement stage, which calls clone_broadcast after global
# placement and again after timing repair. Needs settings.tcl.
# Every flop of the listed units whose output reaches more than the limit
# of loads, counted through buffers and inverters, is copied once for each
# cluster of loads by place. Each load is wired to the copy of its cluster,
# and the old buffer tree is removed, so repair buffers each copy anew.

proc is_repeater {master} {
  regexp {^(BUF|HB|INV|CKINV)[x0-9]} [$master getName]
}

proc is_inverter {master} {
  regexp {^(INV|CKINV)} [$master getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Loads behind a net, as {iterm inverted} pairs, with the repeaters passed.
proc leaf_loads {net inverted leaves_name repeaters_name} {
  upvar $leaves_name leaves $repeaters_name repeaters
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_repeater $master]} {
      lappend repeaters $inst
      set next [[output_iterm $inst] getNet]
      if {$next ne "NULL"} {
        leaf_loads $next [expr {$inverted ^ [is_inverter $master]}] leaves repeaters
      }
    } else {
      lappend leaves [list $iterm $inverted]
    }
  }
}

proc iterm_place {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits the loads into clusters of at most limit by halving along the
# longer side of their spread, so that each cluster is compact.
proc split_loads {leaves limit} {
  set count [llength $leaves]
  if {$count <= $limit} { return [list $leaves] }
  set xs [lmap leaf $leaves {lindex [iterm_place [lindex $leaf 0]] 0}]
  set ys [lmap leaf $leaves {lindex [iterm_place [lindex $leaf 0]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap leaf $leaves {list [lindex [iterm_place [lindex $leaf 0]] $axis] $leaf}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set clusters [expr {int(ceil(double($count) / $limit))}]
  set first [expr {int(ceil(double($clusters) / 2)) * $count / $clusters}]
  concat [split_loads [lrange $sorted 0 [expr {$first - 1}]] $limit] \
         [split_loads [lrange $sorted $first end] $limit]
}

proc centroid {leaves} {
  set x 0
  set y 0
  foreach leaf $leaves {
    lassign [iterm_place [lindex $leaf 0]] lx ly
    incr x $lx
    incr y $ly
  }
  list [expr {$x / [llength $leaves]}] [expr {$y / [llength $leaves]}]
}

proc rewire {leaves net} {
  foreach leaf $leaves {
    set iterm [lindex $leaf 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Hangs a cluster on the net, behind an inverter for its inverted loads.
proc hang_cluster {block net cluster name x y} {
  set straight [lsearch -all -inline -index 1 $cluster 0]
  set inverted [lsearch -all -inline -index 1 $cluster 1]
  rewire $straight $net
  if {[llength $inverted]} {
    set number 1
    while {[$block findInst ${name}_inv$number] ne "NULL" || [$block findNet ${name}_inv${number}_out] ne "NULL"} { incr number }
    set name ${name}_inv$number
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] $name]
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    set inverted_net [odb::dbNet_create $block ${name}_out]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted_net
    rewire $inverted $inverted_net
  }
}

# Largest fanout of the flops of the listed units, written to a report.
proc report_broadcast_fanout {file} {
  global broadcast_units broadcast_fanout_limit
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[lindex [split [$inst getName] .] 0] ni $broadcast_units} continue
    set output [output_iterm $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set leaves {}
    set repeaters {}
    leaf_loads [$output getNet] 0 leaves repeaters
    lappend rows [list [llength $leaves] [$inst getName]]
  }
  set rows [lsort -integer -decreasing -index 0 $rows]
  set over 0
  foreach row $rows { if {[lindex $row 0] > $broadcast_fanout_limit} { incr over } }
  set report [open $file w]
  puts $report "flops [llength $rows], over $broadcast_fanout_limit loads: $over, largest [lindex $rows 0 0]"
  foreach row [lrange $rows 0 29] { puts $report [format "%6d  %s" {*}$row] }
  close $report
  return $over
}

# Copies the flops over the limit, then removes the nets left empty.
proc clone_broadcast {} {
  global broadcast_units broadcast_fanout_limit
  set block [ord::get_db_block]
  set copies 0
  set copied 0
  set before {}
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[lindex [split [$inst getName] .] 0] in $broadcast_units} { lappend flops $inst }
  }
  foreach inst $flops {
    set master [$inst getMaster]
    set output [output_iterm $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[llength [$net getBTerms]]} continue
    set leaves {}
    set repeaters {}
    leaf_loads $net 0 leaves repeaters

    # The scan chain takes one more load on every flop, stitched or not.
    set limit [expr {$broadcast_fanout_limit - 1}]
    set scan_leaves {}
    set data_leaves {}
    foreach leaf $leaves {
      if {[[[lindex $leaf 0] getMTerm] getName] eq "SI"} {
        lappend scan_leaves $leaf
      } else {
        lappend data_leaves $leaf
      }
    }
    set leaves $data_leaves
    if {[llength $leaves] <= $limit} continue
    lappend before [llength $leaves]

    # An inverter for the inverted loads takes one place of its cluster.
    if {[llength [lsearch -all -index 1 $leaves 1]]} { incr limit -1 }
    set clusters [split_loads $leaves $limit]

    # The flop keeps the cluster nearest to it.
    set home [iterm_place $output]
    set nearest 0
    set best Inf
    set index 0
    foreach cluster $clusters {
      lassign [centroid $cluster] cx cy
      set distance [expr {hypot($cx - [lindex $home 0], $cy - [lindex $home 1])}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }

    foreach leaf [concat $leaves $scan_leaves] { [lindex $leaf 0] disconnect }
    foreach repeater [lsort -unique $repeaters] { odb::dbInst_destroy $repeater }

    set name [$inst getName]
    set index -1
    foreach cluster $clusters {
      incr index
      lassign [centroid $cluster] cx cy
      if {$index == $nearest} {
        hang_cluster $block $net [concat $cluster $scan_leaves] ${name}_home $cx $cy
        continue
      }
      set number 1
      while {[$block findInst ${name}_copy$number] ne "NULL" || [$block findNet ${name}_copy${number}_out] ne "NULL"} { incr number }
      set copy [odb::dbInst_create $block $master ${name}_copy$number]
      $copy setLocation $cx $cy
      $copy setPlacementStatus PLACED
      # A copy joins its source's input nets, the scan enable tree's
      # dont_touch leaf nets among them.
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set input_net [$iterm getNet]
        set held [$input_net isDoNotTouch]
        $input_net setDoNotTouch 0
        [$copy findITerm [[$iterm getMTerm] getName]] connect $input_net
        $input_net setDoNotTouch $held
      }
      set copy_net [odb::dbNet_create $block ${name}_copy${number}_out]
      [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
      hang_cluster $block $copy_net $cluster ${name}_copy$number $cx $cy
      incr copies
    }
    incr copied
  }

  # Nets that only the removed repeaters drove or read are left empty.
  set empty 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr empty
    }
  }
  puts "BROADCAST copied $copied flops into $copies more, largest fanout before [expr {[llength $before] ? [tcl::mathfunc::max {*}$before] : 0}], empty nets removed $empty"
}
