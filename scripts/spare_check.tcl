set failures {}

# TARGETS
set share_range {0.9 1.5}
set reach_limit 30.0
set sample_step 5.0

proc fail {text} {
  lappend ::failures $text
  puts "  FAIL $text"
}

# Clock port behind a net, through buffers and inverters of the tree.
proc clock_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

if {[catch {
  source [file join [file dirname [info script]] read_design.tcl]
  foreach name {spare_prefix spare_cluster_cells spare_dense_units spare_tile_grid} {
    if {![info exists $name]} {
      error "$settings_file sets no $name"
    }
  }

  # SPARES BY NAME
  set spares {}
  set ties {}
  set placed_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    incr placed_cells
    if {![string match $spare_prefix* [$inst getName]]} continue
    if {[string match TIE* [$master getName]]} {
      lappend ties $inst
    } else {
      lappend spares $inst
    }
  }
  set share [expr {100.0 * [llength $spares] / max(1, $placed_cells)}]
  puts ""
  puts [format "COUNT %d spare cells and %d tie cells named %s*, %.2f%% of %d placed cells" \
    [llength $spares] [llength $ties] $spare_prefix $share $placed_cells]
  if {[llength $spares] == 0} {
    error "no spare cells named $spare_prefix*"
  }
  lassign $share_range share_low share_high
  if {$share < $share_low || $share > $share_high} {
    fail [format "spare share %.2f%% is outside %.1f%% to %.1f%%" $share $share_low $share_high]
  }

  # MIX
  set mix [dict create]
  foreach inst $spares {
    dict incr mix [[$inst getMaster] getName]
  }
  set clusters [llength $ties]
  set wanted [dict create]
  foreach {function master} $spare_cluster_cells {
    dict incr wanted $master
  }
  puts ""
  puts "MIX in $clusters clusters"
  dict for {master count} $mix {
    set per_cluster [expr {[dict exists $wanted $master] ? [dict get $wanted $master] : 0}]
    puts [format "  %-24s %5d" $master $count]
    if {$count != $per_cluster * $clusters} {
      fail "$count $master, not $per_cluster in each of $clusters clusters"
    }
  }
  dict for {master per_cluster} $wanted {
    if {![dict exists $mix $master]} {
      fail "no spare $master"
    }
  }

  # CONNECTIONS
  # Inputs on a spare tie cell, a flop's clock pin on the core clock tree,
  # outputs open. Gates and tie cells are dont_touch, flops are not.
  set tie_nets [dict create]
  foreach tie $ties {
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set tie_nets [[$iterm getNet] getName] 1
      }
    }
    if {![$tie isDoNotTouch]} {
      fail "tie cell [$tie getName] is not dont_touch"
    }
  }
  set untied 0
  set driving 0
  set unclocked 0
  set touch 0
  set flops 0
  set loose {}
  foreach inst $spares {
    set master [$inst getMaster]
    set sequential [$master isSequential]
    if {$sequential} { incr flops }
    if {$sequential == [$inst isDoNotTouch]} {
      incr touch
      lappend loose [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          incr driving
          lappend loose [$inst getName]
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {$net eq "NULL" || [clock_port $net] ne "core_clk"} {
          incr unclocked
          lappend loose [$inst getName]
        }
      } elseif {$net eq "NULL" || ![dict exists $tie_nets [$net getName]]} {
        incr untied
        lappend loose [$inst getName]
      }
    }
  }
  puts ""
  puts "CONNECTIONS $untied inputs off the tie cells, $driving outputs with loads,\
    $unclocked of $flops flops off the core_clk tree, $touch cells with the wrong dont_touch"
  if {$untied || $driving || $unclocked || $touch} {
    fail "spare cells wired or marked wrongly, such as [lrange [lsort -unique $loose] 0 2]"
  }

  # SPREAD
  # Distance from sample points along every row to the nearest spare
  # cluster, and the density of spares over the dense units against the
  # rest of the core.
  set centres {}
  foreach tie $ties {
    lassign [$tie getLocation] x y
    lappend centres [list $x $y]
  }
  set step [expr {round($sample_step * $dbu)}]
  set worst 0.0
  set worst_at {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
      set nearest 1e9
      foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_at [list [microns $x] [microns $y]]
      }
    }
  }
  set worst [microns $worst]
  puts ""
  puts [format "SPREAD farthest row point from a spare cluster %.1f um, at %.1f %.1f um (limit %.0f um)" \
    $worst {*}$worst_at $reach_limit]
  if {$worst > $reach_limit} {
    fail [format "a row point lies %.1f um from the nearest spare cluster" $worst]
  }

  lassign $spare_tile_grid columns rows
  set core [$block getCoreArea]
  set tile_width [expr {double([$core dx]) / $columns}]
  set tile_height [expr {double([$core dy]) / $rows}]
  proc tile_of {inst} {
    upvar core core tile_width tile_width tile_height tile_height columns columns rows rows
    lassign [$inst getLocation] x y
    list [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $tile_width)))}] \
      [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $tile_height)))}]
  }
  set cells [dict create]
  set dense [dict create]
  set spare_count [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    set tile [tile_of $inst]
    dict incr cells $tile
    if {[lindex [split [$inst getName] .] 0] in $spare_dense_units} {
      dict incr dense $tile
    }
  }
  foreach inst $spares {
    dict incr spare_count [tile_of $inst]
  }
  puts ""
  puts "TILES of [format %.1f [microns $tile_width]] x [format %.1f [microns $tile_height]] um: spares (cells of [join $spare_dense_units {, }] in %)"
  set sums [dict create dense_spares 0 dense_tiles 0 other_spares 0 other_tiles 0]
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line "  "
    for {set column 0} {$column < $columns} {incr column} {
      set tile [list $column $row]
      set count [expr {[dict exists $spare_count $tile] ? [dict get $spare_count $tile] : 0}]
      set all [expr {[dict exists $cells $tile] ? [dict get $cells $tile] : 0}]
      set in_dense [expr {[dict exists $dense $tile] ? [dict get $dense $tile] : 0}]
      set percent [expr {$all ? 100 * $in_dense / $all : 0}]
      append line [format "%4d (%3d)" $count $percent]
      if {$all == 0} continue
      set kind [expr {2 * $in_dense > $all ? "dense" : "other"}]
      dict incr sums ${kind}_spares $count
      dict incr sums ${kind}_tiles
    }
    puts $line
  }
  set dense_mean [expr {double([dict get $sums dense_spares]) / max(1, [dict get $sums dense_tiles])}]
  set other_mean [expr {double([dict get $sums other_spares]) / max(1, [dict get $sums other_tiles])}]
  puts [format "  %.1f spares per tile where those units hold most cells (%d tiles), %.1f elsewhere (%d tiles)" \
    $dense_mean [dict get $sums dense_tiles] $other_mean [dict get $sums other_tiles]]
  if {$dense_mean <= $other_mean} {
    fail "spares are no denser over [join $spare_dense_units {, }] than elsewhere"
  }
} message]} {
  lappend failures $message
}

if {[llength $failures] == 0} {
  puts "CHECK SPARES PASS"
  exit 0
}
puts "CHECK SPARES FAIL: [join $failures {; }]"
exit 1
