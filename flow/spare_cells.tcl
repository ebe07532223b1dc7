# Sourced by the placement stage, which calls insert_spare_cells after
# global placement. Needs settings.tcl.

# Tiles of the core that hold rows, with their centres and the number of
# placed cells of the dense units in each.
proc spare_tiles {block columns rows units} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width [expr {double([$core dx]) / $columns}]
  set height [expr {double([$core dy]) / $rows}]
  set row_area [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row_index [expr {min($rows - 1, int(($y - [$core yMin]) / $height))}]
    for {set column 0} {$column < $columns} {incr column} {
      set x0 [expr {[$core xMin] + $column * $width}]
      set x1 [expr {$x0 + $width}]
      set overlap [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
      if {$overlap > 0} {
        dict incr row_area "$column $row_index" [expr {round($overlap)}]
      }
    }
  }
  set dense [dict create]
  foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] "."] 0]
    if {$unit ni $units || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $width))}]
    set row_index [expr {min($rows - 1, int(($y - [$core yMin]) / $height))}]
    dict incr dense "$column $row_index"
  }
  # A tile whose rows cover less than half of it lies mostly under SRAMs
  # or the keep-out, and gets no spares.
  set tiles {}
  for {set row_index 0} {$row_index < $rows} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
      set key "$column $row_index"
      set covered [expr {[dict exists $row_area $key] ? [dict get $row_area $key] : 0}]
      if {$covered < 0.5 * $width * $height / (0.27 * $dbu)} continue
      set count [expr {[dict exists $dense $key] ? [dict get $dense $key] : 0}]
      lappend tiles [list $column $row_index \
        [expr {round([$core xMin] + ($column + 0.5) * $width)}] \
        [expr {round([$core yMin] + ($row_index + 0.5) * $height)}] $count]
    }
  }
  return $tiles
}

# Clusters for each tile: one everywhere, and the rest shared out by the
# number of cells of the dense units, largest remainder first.
proc spare_shares {tiles clusters} {
  set extra [expr {$clusters - [llength $tiles]}]
  if {$extra < 0} {
    error "$clusters spare clusters for [llength $tiles] tiles"
  }
  set total 0
  foreach tile $tiles { incr total [lindex $tile 4] }
  set shares {}
  set remainders {}
  set given 0
  set index 0
  foreach tile $tiles {
    set exact [expr {$total ? double($extra) * [lindex $tile 4] / $total : 0.0}]
    lappend shares [expr {1 + int($exact)}]
    lappend remainders [list $index [expr {$exact - int($exact)}]]
    incr given [expr {int($exact)}]
    incr index
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$extra - $given - 1}]] {
    set index [lindex $entry 0]
    lset shares $index [expr {[lindex $shares $index] + 1}]
  }
  return $shares
}

# One cluster: its cells stand in a short row at the given place, and
# every input takes the cluster's own low tie cell. A flop's clock pin
# joins the core clock net, so that the tree builder balances it with the
# registers.
proc make_spare_cluster {block name x y cells tie_master clock_net} {
  set db [ord::get_db]
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set made [list $tie]
  set offset [[$tie getMaster] getWidth]
  set index 0
  foreach {function master_name} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no spare cell $master_name"
    }
    set inst [odb::dbInst_create $block $master [format "%s_%s%d" $name $function $index]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $low
      }
    }
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [$master getWidth]}]
    lappend made $inst
    incr index
  }
  return $made
}

proc insert_spare_cells {report_file} {
  global spare_prefix spare_clusters spare_tile_grid spare_dense_units spare_cluster_cells spare_tie_cell
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm core_clk] getNet]
  lassign $spare_tile_grid columns rows
  set tiles [spare_tiles $block $columns $rows $spare_dense_units]
  set shares [spare_shares $tiles $spare_clusters]

  set report [open $report_file w]
  puts $report [format "%-6s %-4s %-10s %-10s %6s %8s" column row x_um y_um dense clusters]
  set made {}
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round(2.16 * $dbu)}]
  foreach tile $tiles share $shares {
    lassign $tile column row_index x y count
    puts $report [format "%-6d %-4d %-10.2f %-10.2f %6d %8d" $column $row_index \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $count $share]
    for {set cluster 0} {$cluster < $share} {incr cluster} {
      set name [format "%sc%02d_r%02d_%d" $spare_prefix $column $row_index $cluster]
      set cluster_y [expr {$y + ($cluster - ($share - 1) / 2.0) * $step}]
      lappend made {*}[make_spare_cluster $block $name [expr {$x - 4 * $step}] [expr {round($cluster_y)}] \
        $spare_cluster_cells $spare_tie_cell $clock_net]
    }
  }
  close $report

  # Repair may neither resize nor remove the spare gates and tie cells.
  # The flops stay free, since the tree builder stops at a fixed sink.
  foreach inst $made {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  puts "SPARES [llength $made] cells in [tcl::mathop::+ {*}$shares] clusters over [llength $tiles] tiles"
  return [llength $made]
}
