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

proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} { incr count }
  }
  return $count
}

proc net_drivers {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr count }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} { incr count }
  }
  return $count
}

proc net_name {net} {
  expr {$net eq "NULL" ? "(none)" : [plain_name [$net getName]]}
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

  # OWN TIE NETS
  set tie_nets [dict create]
  foreach tie $ties {
    set cluster [regsub {_tie$} [$tie getName] ""]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set tie_nets $cluster [[$iterm getNet] getName]
      }
    }
  }

  # USED AND LEFT
  # A spare is used once an input leaves its own cluster's tie net or its
  # output gets a load. The clock pin of a spare flop does not count.
  set members [dict create]
  set function_of [dict create]
  set used {}
  set left {}
  set orphans {}
  foreach inst $spares {
    if {![regexp {^(.*)_([a-z]+)[0-9]+$} [$inst getName] -> cluster function]} {
      set cluster ""
      set function ""
    }
    dict lappend members $cluster $inst
    dict set function_of $inst $function
    set own [expr {[dict exists $tie_nets $cluster] ? [dict get $tie_nets $cluster] : ""}]
    if {$own eq ""} {
      lappend orphans [$inst getName]
    }
    set in_use 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && [net_loads $net]} { set in_use 1 }
      } elseif {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
        if {$net eq "NULL" || [$net getName] ne $own} { set in_use 1 }
      }
    }
    if {$in_use} {
      lappend used $inst
    } else {
      lappend left $inst
    }
  }

  set share [expr {100.0 * [llength $spares] / max(1, $placed_cells)}]
  puts ""
  puts [format "COUNT %d spare cells (%d used, %d left) and %d tie cells named %s*, %.2f%% of %d placed cells" \
    [llength $spares] [llength $used] [llength $left] [llength $ties] $spare_prefix $share $placed_cells]
  if {[llength $spares] == 0} {
    error "no spare cells named $spare_prefix*"
  }
  if {[llength $orphans]} {
    fail "[llength $orphans] spares without a tie cell of their own cluster, such as [lrange [lsort $orphans] 0 2]"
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
  # Every flop's clock pin on the core clock tree, gates and tie cells
  # dont_touch, flops not. The spares left need no wiring test here,
  # because an input off the own tie net or a loaded output already makes
  # a spare count as used.
  foreach tie $ties {
    if {![$tie isDoNotTouch]} {
      fail "tie cell [$tie getName] is not dont_touch"
    }
  }
  set unclocked 0
  set touch 0
  set flops 0
  set loose {}
  foreach inst $spares {
    set sequential [[$inst getMaster] isSequential]
    if {$sequential} { incr flops }
    if {$sequential == [$inst isDoNotTouch]} {
      incr touch
      lappend loose [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [clock_port $net] ne "core_clk"} {
        incr unclocked
        lappend loose [$inst getName]
      }
    }
  }
  puts ""
  puts "CONNECTIONS [llength $left] spares left with inputs on their own tie cell and outputs open,\
    [llength $used] used, $unclocked of $flops flops off the core_clk tree, $touch cells with the wrong dont_touch"
  if {$unclocked || $touch} {
    fail "spare cells clocked or marked wrongly, such as [lrange [lsort -unique $loose] 0 2]"
  }

  # USE BY CLUSTER
  # A used spare needs a driver on every input that left the tie net and a
  # load on its output. Its output must also be the only driver of its net.
  set faults {}
  puts ""
  puts "USE [llength $used] used and [llength $left] left in [dict size $members] clusters"
  foreach cluster [lsort [dict keys $members]] {
    set cells_used {}
    set cells_left {}
    set ordered {}
    foreach inst [dict get $members $cluster] {
      lappend ordered [list [regsub {^.*[^0-9]} [$inst getName] ""] $inst]
    }
    foreach entry [lsort -dictionary -index 0 $ordered] {
      set inst [lindex $entry 1]
      if {$inst in $used} {
        lappend cells_used $inst
      } else {
        lappend cells_left [string range [$inst getName] [string length $cluster]+1 end]
      }
    }
    if {[llength $cells_used] == 0} {
      puts [format "  %-18s 0 used, %d left" $cluster [llength $cells_left]]
      continue
    }
    puts [format "  %-18s %d used, %d left: %s" $cluster [llength $cells_used] [llength $cells_left] [join $cells_left]]
    set own [expr {[dict exists $tie_nets $cluster] ? [dict get $tie_nets $cluster] : ""}]
    foreach inst $cells_used {
      set pins {}
      set problems {}
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        lappend pins "$pin [net_name $net]"
        if {[$iterm isOutputSignal]} {
          if {$net eq "NULL" || [net_loads $net] == 0} {
            lappend problems "output $pin drives nothing"
          } elseif {[net_drivers $net] > 1} {
            lappend problems "output $pin shares [net_name $net] with another driver"
          }
        } elseif {$net eq "NULL"} {
          lappend problems "input $pin on no net"
        } elseif {[$net getName] ne $own && [net_drivers $net] == 0} {
          lappend problems "input $pin on undriven net [net_name $net]"
        }
      }
      puts [format "    %-6s %-22s %s" [string range [$inst getName] [string length $cluster]+1 end] \
        [[$inst getMaster] getName] [join $pins {, }]]
      foreach problem $problems {
        puts "      FAIL $problem"
        lappend faults "[$inst getName] $problem"
      }
    }
  }
  if {[llength $faults]} {
    set more [expr {[llength $faults] > 3 ? ", [llength $faults] faults in all" : ""}]
    fail "used spares wired wrongly: [join [lrange $faults 0 2] {, }]$more"
  }

  set totals [dict create]
  foreach {function master} $spare_cluster_cells {
    dict set totals $function {0 0}
  }
  foreach inst $spares {
    set function [dict get $function_of $inst]
    if {![dict exists $totals $function]} {
      dict set totals $function {0 0}
    }
    lassign [dict get $totals $function] count_used count_left
    if {$inst in $used} {
      incr count_used
    } else {
      incr count_left
    }
    dict set totals $function [list $count_used $count_left]
  }
  puts [format "  %-8s %5s %5s" function used left]
  dict for {function counts} $totals {
    puts [format "  %-8s %5d %5d" $function {*}$counts]
  }
  puts [format "  %-8s %5d %5d" all [llength $used] [llength $left]]

  # SPREAD
  # Distance from sample points along every row to the nearest cluster
  # with spares left, and the density of the spares left over the dense
  # units against the rest of the core.
  set centres {}
  foreach tie $ties {
    set cluster [regsub {_tie$} [$tie getName] ""]
    if {![dict exists $members $cluster]} continue
    foreach inst [dict get $members $cluster] {
      if {$inst in $left} {
        lassign [$tie getLocation] x y
        lappend centres [list $x $y]
        break
      }
    }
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
  puts [format "SPREAD farthest row point from a cluster with spares left %.1f um, at %.1f %.1f um (limit %.0f um)" \
    $worst {*}$worst_at $reach_limit]
  if {$worst > $reach_limit} {
    fail [format "a row point lies %.1f um from the nearest cluster with spares left" $worst]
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
  foreach inst $left {
    dict incr spare_count [tile_of $inst]
  }
  puts ""
  puts "TILES of [format %.1f [microns $tile_width]] x [format %.1f [microns $tile_height]] um: spares left (cells of [join $spare_dense_units {, }] in %)"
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
  puts [format "  %.1f spares left per tile where those units hold most cells (%d tiles), %.1f elsewhere (%d tiles)" \
    $dense_mean [dict get $sums dense_tiles] $other_mean [dict get $sums other_tiles]]
  if {$dense_mean <= $other_mean} {
    fail "spares left are no denser over [join $spare_dense_units {, }] than elsewhere"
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
