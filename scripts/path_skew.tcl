set failures {}

# REPORT READER
# The text of report_checks -format full_clock_expanded becomes one dict
# per path. Every line must match one of the forms below, so a report of
# another form fails rather than giving wrong figures.
proc pin_instance {pin} {
  if {![regexp {^(.*)/[^/]+$} $pin -> instance]} {
    return ""
  }
  return $instance
}

proc tree_cell_kind {cell} {
  if {[string match ICG* $cell]} {
    return gate
  }
  if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
    return buffer
  }
  return ""
}

proc finish_half {path prefix cells} {
  set gate none
  set depth 0
  foreach {instance cell} $cells {
    switch [tree_cell_kind $cell] {
      gate { set gate $instance }
      buffer { incr depth }
      default { error "clock path of [dict get $path end] runs through $instance ($cell), which is no buffer, inverter or clock gate" }
    }
  }
  dict set path ${prefix}_gate $gate
  dict set path ${prefix}_depth $depth
  dict set path ${prefix}_tree [lmap {instance cell} $cells {set instance}]
  return $path
}

proc read_paths {text} {
  set number {(-?[0-9]+\.[0-9]+)}
  set labels {clock source latency|clock uncertainty|clock reconvergence pessimism|library setup time|library hold time|input external delay}
  set paths {}
  set path {}
  set state none
  set line_number 0
  foreach line [split $text \n] {
    incr line_number
    set line [string trimright $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^\s+Delay\s+Time\s+Description$} $line]} continue

    if {[regexp {^Startpoint: (\S+)(?: \((.*)\))?$} $line -> name kind]} {
      if {$state ne "none"} {
        error "report line $line_number: a path starts before the last one ends"
      }
      set path [dict create start [plain_name $name] start_port [string match "input port*" $kind] \
        crpr 0.0 launch_cells {} capture_cells {}]
      set state head
      continue
    }
    if {$state eq "head"} {
      if {[regexp {^Endpoint: (\S+)} $line -> name]} {
        dict set path end [plain_name $name]
        continue
      }
      if {[regexp {^\s+\(.*\)$} $line] || [regexp {^Path Group: .+$} $line] || [regexp {^Path Type: (max|min)$} $line]} continue
    }

    if {[regexp "^\\s*${number}\\s+${number}\\s+clock (\\S+) \\((rise|fall) edge\\)$" $line -> delay time clock edge]} {
      if {$state eq "head"} {
        dict set path launch_edge $time
        set state launch
        continue
      }
      if {$state eq "arrived"} {
        dict set path capture_edge $time
        set state capture
        continue
      }
    }

    if {[regexp "^\\s*${number}\\s+${number}\\s+(\[v^\])\\s+(\\S+) \\((\[^)\]+)\\)$" $line -> delay time edge pin cell]} {
      switch $state {
        launch {
          if {$cell eq "in" && ![dict exists $path launch_port_seen]} {
            dict set path launch_port_seen 1
            continue
          }
          if {[pin_instance $pin] eq [dict get $path start]} {
            dict set path launch_pin [plain_name $pin]
            dict set path launch_pin_edge $edge
            dict set path launch [expr {$time - [dict get $path launch_edge]}]
            set state data
          } else {
            dict lappend path launch_cells [plain_name [pin_instance $pin]] $cell
          }
          continue
        }
        data {
          dict set path end_pin [plain_name $pin]
          continue
        }
        capture {
          if {$cell eq "in" && ![dict exists $path capture_port_seen]} {
            dict set path capture_port_seen 1
            continue
          }
          dict set path last_pin [plain_name $pin]
          dict set path last_pin_edge $edge
          dict set path last_time $time
          dict lappend path capture_cells [plain_name [pin_instance $pin]] $cell
          continue
        }
      }
    }

    if {[regexp "^\\s*${number}\\s+${number}(?:\\s+\[v^\])?\\s+($labels)$" $line -> delay time label]} {
      if {$label eq "clock source latency" && $state in {launch capture}} continue
      # A port's budget counts from the clock pin of a register at the
      # mean arrival, which is not the launch of this path.
      if {$label eq "input external delay" && $state eq "launch" && [dict get $path start_port]} {
        dict set path launch ""
        set state data
        continue
      }
      if {$state in {capture check} && $label in {{clock uncertainty} {clock reconvergence pessimism} {library setup time} {library hold time}}} {
        if {$state eq "capture"} {
          if {![dict exists $path last_pin] || [pin_instance [dict get $path last_pin]] ne [dict get $path end]} {
            error "report line $line_number: the capture clock path of [dict get $path end] ends elsewhere"
          }
          dict set path capture_pin [dict get $path last_pin]
          dict set path capture_pin_edge [dict get $path last_pin_edge]
          dict set path capture [expr {[dict get $path last_time] - [dict get $path capture_edge]}]
          dict set path capture_cells [lrange [dict get $path capture_cells] 0 end-2]
          set state check
        }
        if {$label eq "clock reconvergence pessimism"} {
          dict set path crpr [expr {abs($delay)}]
        }
        continue
      }
    }

    if {[regexp "^\\s*${number}\\s+data arrival time$" $line]} {
      if {$state eq "data"} {
        if {![dict exists $path end_pin] || [pin_instance [dict get $path end_pin]] ne [dict get $path end]} {
          error "report line $line_number: the data path of [dict get $path end] ends elsewhere"
        }
        set state arrived
        continue
      }
      if {$state eq "required"} continue
    }
    if {[regexp "^\\s*${number}\\s+data required time$" $line] && $state in {check required}} {
      set state required
      continue
    }
    if {[regexp "^\\s*${number}\\s+slack \\((MET|VIOLATED)\\)$" $line -> slack] && $state eq "required"} {
      dict set path slack $slack
      if {[dict get $path launch] ne ""} {
        set path [finish_half $path launch [dict get $path launch_cells]]
      }
      set path [finish_half $path capture [dict get $path capture_cells]]
      lappend paths $path
      set state none
      continue
    }
    error "report line $line_number not understood (in $state): [string trim $line]"
  }
  if {$state ne "none"} {
    error "report ends inside a path (in $state)"
  }
  return $paths
}

# STATISTICS
proc mean {values} {
  if {[llength $values] == 0} {
    return ""
  }
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# The worst difference is the largest for setup and the smallest for hold.
proc worst_of {values} {
  if {$::check eq "setup"} {
    return [tcl::mathfunc::max {*}$values]
  }
  tcl::mathfunc::min {*}$values
}

proc shared_cells {path} {
  set shared 0
  foreach launch [dict get $path launch_tree] capture [dict get $path capture_tree] {
    if {$launch ne $capture || $launch eq ""} break
    incr shared
  }
  return $shared
}

proc pin_arrival {pin side edge} {
  set object [get_pins [literal_glob $pin]]
  if {[llength $object] != 1} {
    error "pin $pin not found"
  }
  get_property $object arrival_${side}_[expr {$edge eq "^" ? "rise" : "fall"}]
}

# The L-C that slack sees: the credit for the shared tree is taken off
# for setup and added for hold.
proc finish_path {path} {
  set sign [expr {$::check eq "setup" ? -1 : 1}]
  dict set path skew [expr {[dict get $path launch] - [dict get $path capture]}]
  dict set path net [expr {[dict get $path skew] + $sign * [dict get $path crpr]}]
  set middles {}
  foreach part {launch capture} {
    set pin [dict get $path ${part}_pin]
    set edge [dict get $path ${part}_pin_edge]
    lappend middles [expr {([pin_arrival $pin min $edge] + [pin_arrival $pin max $edge]) / 2.0}]
  }
  dict set path tree [expr {[lindex $middles 0] - [lindex $middles 1]}]
  dict set path shared [shared_cells $path]
  return $path
}

proc print_classes {title key_script paths} {
  set classes [dict create]
  foreach path $paths {
    dict lappend classes [apply [list path $key_script] $path] $path
  }
  puts ""
  puts $title
  puts [format "  %-30s %6s %7s %7s %7s %7s" "" ends L-C CRPR net tree]
  foreach key [lsort -dictionary [dict keys $classes]] {
    set members [dict get $classes $key]
    puts [format "  %-30s %6d %7.1f %7.1f %7.1f %7.1f" $key [llength $members] \
      {*}[lmap field {skew crpr net tree} {mean [lmap path $members {dict get $path $field}]}]]
  }
}

if {[catch {
  source [file join [file dirname [info script]] read_design.tcl]
  set window [check_input CHECK_WINDOW 20.0]

  # CORNER AND CHECK
  # One corner a session: setup at SS, hold at FF.
  set corner [check_input CHECK_CORNER slow]
  switch $corner {
    slow {
      set check setup
      set side max
      set capture_side min
      set corner_libs $lib_files
    }
    fast {
      set check hold
      set side min
      set capture_side max
      set corner_libs [lmap lib $lib_files {string map {_SS_ _FF_} $lib}]
    }
    default {
      error "CHECK_CORNER is $corner, not slow or fast"
    }
  }
  foreach lib $corner_libs {
    read_liberty $lib
  }

  # TIMING VIEW
  set clock_port [$block findBTerm core_clk]
  if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "no core_clk port"
  }
  if {[llength [[$clock_port getNet] getITerms]] > 16} {
    error "core_clk has no clock tree in $database"
  }
  set ::clock_tree_built 1
  set sdc_file [check_file CHECK_SDC constraints/func.sdc]
  read_sdc $sdc_file
  set spef_file [check_file CHECK_SPEF]
  read_spef $spef_file
  set period [get_property [get_clocks core_clk] period]

  puts "PATH SKEW: [$block getName], $check at $corner, core_clk [format %.1f $period] ps, constraints $sdc_file, SPEF $spef_file"
  puts "L-C is the launching register's clock arrival less the capturing register's, in ps."
  if {$check eq "setup"} {
    puts "A positive L-C hurts setup: the data leaves late and is caught early."
  } else {
    puts "A positive L-C helps hold: the data leaves late and the capture edge it must clear comes early."
  }
  puts "L-C, CRPR and the arrivals are as timed, with the derates late on the launch and early on the"
  puts "capture for setup, the other way round for hold. CRPR is the credit for the clock path that both"
  puts "registers share. Net is the L-C that slack sees after that credit. Tree is L-C between the"
  puts "midpoints of early and late arrival with the derates removed, which is what the tree builder balances."

  # STAGE MAP
  # One line a stage: its name and the globs of its registers. Groups
  # that begin with "other" are not stages.
  set map_file [check_file CHECK_STAGES [file join [file dirname [info script]] stages.txt]]
  set stages {}
  set patterns [dict create]
  set channel [open $map_file]
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string match #* [lindex $words 0]]} continue
    set stage [lindex $words 0]
    if {[string match other* $stage]} continue
    if {[llength $words] < 2} {
      error "$map_file line $line_number: stage $stage has no patterns"
    }
    if {$stage in $stages} {
      error "$map_file line $line_number: stage $stage is given twice"
    }
    lappend stages $stage
    dict set patterns $stage [lmap pattern [lrange $words 1 end] {literal_glob $pattern}]
  }
  close $channel
  if {[llength $stages] == 0} {
    error "$map_file names no stage"
  }

  # STAGE REGISTERS
  set members [dict create]
  foreach cell [all_registers -cells] {
    set name [string map {/ .} [plain_name [get_full_name $cell]]]
    foreach stage $stages {
      foreach pattern [dict get $patterns $stage] {
        if {[string match $pattern $name]} {
          dict lappend members $stage $cell
          break
        }
      }
    }
  }
  foreach stage $stages {
    if {![dict exists $members $stage]} {
      lappend failures "stage $stage matches no register"
    }
  }

  # PATHS OF EACH STAGE
  # The worst path into the stage, and the worst path of every end within
  # the window of it.
  set worst_paths [dict create]
  set near_paths [dict create]
  foreach stage $stages {
    if {![dict exists $members $stage]} continue
    set cells [dict get $members $stage]
    set found [find_timing_paths -path_delay $side -to $cells -group_path_count 1 -sort_by_slack]
    if {[llength $found] == 0} {
      lappend failures "stage $stage has no $check path"
      continue
    }
    set limit [expr {[get_property [lindex $found 0] slack] + $window}]
    sta::redirect_string_begin
    report_checks -path_delay $side -to $cells -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $limit -sort_by_slack -format full_clock_expanded -digits 3
    set text [sta::redirect_string_end]
    set paths [read_paths $text]
    if {[llength $paths] == 0} {
      lappend failures "stage $stage: no $check path in the report"
      continue
    }
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[dict get $path slack] < [dict get $worst slack]} {
        set worst $path
      }
    }
    dict set worst_paths $stage $worst
    dict set near_paths $stage [lmap path $paths {
      if {[dict get $path launch] eq ""} continue
      set path
    }]
  }
  if {[dict size $worst_paths] == 0} {
    error "no stage has a $check path"
  }

  # ARRIVALS AS TIMED
  # The pin arrivals must agree with the reports before the derates are
  # removed, or the tree figures would measure something else.
  set checked 0
  dict for {stage paths} $near_paths {
    foreach path $paths {
      set launch [pin_arrival [dict get $path launch_pin] $side [dict get $path launch_pin_edge]]
      set capture [pin_arrival [dict get $path capture_pin] $capture_side [dict get $path capture_pin_edge]]
      if {abs($launch - [dict get $path launch]) > 0.01 || abs($capture - [dict get $path capture]) > 0.01} {
        error [format "stage %s: pin arrivals %.3f and %.3f differ from the report's %.3f and %.3f at %s" \
          $stage $launch $capture [dict get $path launch] [dict get $path capture] [dict get $path end]]
      }
      incr checked
    }
  }

  # TREE SKEW
  # Without derates the early and late arrivals still differ by about 5%,
  # because the Liberty gives every input pin a capacitance range. The
  # tree's own skew is therefore taken between the midpoints.
  unset_timing_derate
  dict for {stage paths} $near_paths {
    dict set near_paths $stage [lmap path $paths {finish_path $path}]
  }
  dict for {stage path} $worst_paths {
    if {[dict get $path launch] ne ""} {
      dict set worst_paths $stage [finish_path $path]
    }
  }

  # WORST PATH OF EACH STAGE
  puts ""
  puts "WORST [string toupper $check] PATH OF EACH STAGE"
  puts [format "%-6s %-5s %7s %7s %7s %6s %6s %6s %6s %7s %7s %6s" \
    stage check slack launch capture L-C CRPR net tree depth "" shared]
  puts [format "%-6s %-5s %7s %7s %7s %6s %6s %6s %6s %7s %7s %6s" \
    "" "" ps ps ps ps ps ps ps launch capture cells]
  set registered {}
  dict for {stage path} $worst_paths {
    if {[dict get $path launch] eq ""} {
      puts [format "%-6s %-5s %7.1f %7s %7.1f %6s %6s %6s %6s %7s %7d %6s" $stage $check [dict get $path slack] \
        port [dict get $path capture] - - - - - [dict get $path capture_depth] -]
      puts "       launch  port [dict get $path start]"
    } else {
      lappend registered $path
      puts [format "%-6s %-5s %7.1f %7.1f %7.1f %6.1f %6.1f %6.1f %6.1f %7d %7d %6d" $stage $check \
        {*}[lmap field {slack launch capture skew crpr net tree launch_depth capture_depth shared} {dict get $path $field}]]
      puts "       launch  [dict get $path start], gate [dict get $path launch_gate]"
    }
    puts "       capture [dict get $path end_pin], gate [dict get $path capture_gate]"
  }
  if {[llength $registered]} {
    puts -nonewline [format "%d stages, mean and worst:" [llength $registered]]
    foreach field {skew net tree} name {L-C net tree} {
      set values [lmap path $registered {dict get $path $field}]
      puts -nonewline [format "  %s %.1f and %.1f ps" $name [mean $values] [worst_of $values]]
    }
    puts ""
  }

  # ENDS NEAR THE WORST
  puts ""
  puts "[string toupper $check] ENDS WITHIN [format %.0f $window] PS OF THEIR STAGE'S WORST, LAUNCHED BY REGISTERS (mean and worst, ps)"
  puts [format "%-6s %6s %13s %13s %13s %7s" stage ends L-C net tree CRPR]
  set pooled {}
  dict for {stage paths} $near_paths {
    if {[llength $paths] == 0} {
      puts [format "%-6s %6d" $stage 0]
      continue
    }
    set row [format "%-6s %6d" $stage [llength $paths]]
    foreach field {skew net tree} {
      set values [lmap path $paths {dict get $path $field}]
      append row [format " %6.1f %6.1f" [mean $values] [worst_of $values]]
    }
    puts "$row [format %7.1f [mean [lmap path $paths {dict get $path crpr}]]]"
    foreach path $paths {
      lappend pooled [dict set path stage $stage]
    }
  }
  if {[llength $pooled] == 0} {
    error "no $check end near the worst is launched by a register"
  }
  set row [format "%-6s %6d" all [llength $pooled]]
  foreach field {skew net tree} {
    set values [lmap path $pooled {dict get $path $field}]
    append row [format " %6.1f %6.1f" [mean $values] [worst_of $values]]
  }
  puts "$row [format %7.1f [mean [lmap path $pooled {dict get $path crpr}]]]"

  # DISTRIBUTION
  puts ""
  puts "DISTRIBUTION OVER THOSE [llength $pooled] ENDS (count and share)"
  puts [format "  %-14s %14s %14s %14s" "ps" L-C net tree]
  set columns [dict create]
  foreach field {skew net tree} {
    dict set columns $field [lmap path $pooled {dict get $path $field}]
  }
  set everything [concat {*}[dict values $columns]]
  set bin_width 10.0
  set low [expr {$bin_width * floor([tcl::mathfunc::min {*}$everything] / $bin_width)}]
  set high [tcl::mathfunc::max {*}$everything]
  for {set bin $low} {$bin <= $high} {set bin [expr {$bin + $bin_width}]} {
    set row [format "  %5.0f to %5.0f " $bin [expr {$bin + $bin_width}]]
    foreach field {skew net tree} {
      set count 0
      foreach value [dict get $columns $field] {
        if {$value >= $bin && $value < $bin + $bin_width} {
          incr count
        }
      }
      append row [format " %6d %5.1f%%" $count [expr {100.0 * $count / [llength $pooled]}]]
    }
    puts $row
  }

  # WHERE IT COMES FROM
  print_classes "BY CLOCK GATE" {
    set launch [dict get $path launch_gate]
    set capture [dict get $path capture_gate]
    if {$launch eq "none" && $capture eq "none"} {
      return "both free"
    } elseif {$launch eq "none"} {
      return "free launch, gated capture"
    } elseif {$capture eq "none"} {
      return "gated launch, free capture"
    } elseif {$launch eq $capture} {
      return "same gate"
    }
    return "two gates"
  } $pooled
  print_classes "BY DEPTH, LAUNCH LESS CAPTURE" {
    format "%+d buffers" [expr {[dict get $path launch_depth] - [dict get $path capture_depth]}]
  } $pooled
  print_classes "BY TREE CELLS SHARED FROM THE ROOT" {
    format "%2d cells" [dict get $path shared]
  } $pooled

  set pairs [dict create]
  foreach path $pooled {
    dict lappend pairs "[dict get $path launch_gate] -> [dict get $path capture_gate]" $path
  }
  puts ""
  puts "GATE PAIRS WITH THE MOST ENDS"
  puts [format "  %5s %6s %6s %6s  %s" ends L-C net tree "launch gate -> capture gate"]
  set ranked [lsort -integer -decreasing -index 1 [lmap {pair members} $pairs {list $pair [llength $members]}]]
  foreach entry [lrange $ranked 0 11] {
    lassign $entry pair count
    set members [dict get $pairs $pair]
    puts [format "  %5d %6.1f %6.1f %6.1f  %s" $count \
      {*}[lmap field {skew net tree} {mean [lmap path $members {dict get $path $field}]}] $pair]
  }

  # END TABLE
  set rows_file [check_input CHECK_ROWS]
  if {$rows_file ne ""} {
    set stream [open $rows_file w]
    set fields {stage slack launch capture skew crpr net tree launch_gate launch_depth capture_gate capture_depth shared end_pin start}
    puts $stream [join [linsert $fields 1 check] \t]
    foreach path $pooled {
      puts $stream [join [linsert [lmap field $fields {dict get $path $field}] 1 $check] \t]
    }
    close $stream
    puts ""
    puts "[llength $pooled] ends written to $rows_file"
  }
} message]} {
  lappend failures $message
}

if {[llength $failures]} {
  puts "PATH SKEW FAIL: [join $failures {; }]"
  exit 1
}
puts "PATH SKEW PASS"
