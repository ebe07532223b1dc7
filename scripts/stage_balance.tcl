set failures {}

if {[catch {
  source [file join [file dirname [info script]] read_design.tcl]

  # TIMING VIEW
  foreach lib $lib_files {
    read_liberty $lib
  }

  # The clock is propagated once a tree drives it, which leaves the port
  # with a few loads instead of every gate and flop of the block.
  set clock_port [$block findBTerm core_clk]
  if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "no core_clk port"
  }
  set clock_loads [llength [[$clock_port getNet] getITerms]]
  set ::clock_tree_built [check_input CHECK_PROPAGATED [expr {$clock_loads <= 16}]]
  set sdc_file [check_file CHECK_SDC constraints/func.sdc]
  read_sdc $sdc_file

  set spef_file [check_input CHECK_SPEF]
  set placed 0
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      incr placed
    }
  }
  if {$spef_file ne ""} {
    read_spef [check_file CHECK_SPEF]
    set parasitics "SPEF $spef_file"
  } elseif {$placed > 0} {
    set_parasitics
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  } else {
    set parasitics "none, the cells are not placed"
  }
  set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
  set period [get_property [get_clocks core_clk] period]
  set limit [expr {0.15 * $period}]

  # STAGE MAP
  # One line per group: a name and the globs of its register instances.
  # Groups other than the stages begin with "other".
  set stage_names {P1 P2 P3 P4 P5 M1 M2 M3 T1 T2}
  set map_file [check_file CHECK_STAGES [file join [file dirname [info script]] stages.txt]]
  set groups {}
  set patterns [dict create]
  set channel [open $map_file]
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    set words [regexp -all -inline {\S+} $line]
    set group [lindex $words 0]
    if {[llength $words] < 2 || ($group ni $stage_names && ![string match other* $group])} {
      error "$map_file line $line_number: not a stage or other group with patterns: $line"
    }
    if {$group in $groups} {
      error "$map_file line $line_number: $group is given twice"
    }
    lappend groups $group
    foreach pattern [lrange $words 1 end] {
      dict lappend patterns $group $pattern
    }
  }
  close $channel
  foreach stage $stage_names {
    if {$stage ni $groups} {
      error "$map_file has no line for stage $stage"
    }
  }

  # REGISTERS
  # Every register of the precompute and array falls into exactly one group.
  set members [dict create]
  set hits [dict create]
  set unmatched {}
  set doubled {}
  set scanned 0
  foreach cell [all_registers -cells] {
    set name [string map {/ .} [plain_name [get_full_name $cell]]]
    if {![regexp {^u_(precompute|metric_array)\.} $name]} continue
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} continue
    incr scanned
    set found {}
    dict for {group globs} $patterns {
      foreach pattern $globs {
        if {[string match [literal_glob $pattern] $name]} {
          dict incr hits $pattern
          if {$group ni $found} {
            lappend found $group
          }
        }
      }
    }
    if {[llength $found] == 0} {
      lappend unmatched $name
    } elseif {[llength $found] > 1} {
      lappend doubled "$name ([join $found {, }])"
    } else {
      dict lappend members [lindex $found 0] $cell
    }
  }
  if {$scanned == 0} {
    error "no registers under u_precompute or u_metric_array"
  }
  foreach name [lrange $unmatched 0 9] {
    puts "  in no group: $name"
  }
  foreach entry [lrange $doubled 0 9] {
    puts "  in two groups: $entry"
  }
  if {[llength $unmatched]} {
    lappend failures "[llength $unmatched] registers in no group of the stage map"
  }
  if {[llength $doubled]} {
    lappend failures "[llength $doubled] registers in more than one group"
  }
  dict for {group globs} $patterns {
    foreach pattern $globs {
      if {![dict exists $hits $pattern]} {
        lappend failures "$group pattern $pattern matches no register"
      }
    }
  }

  # WORST PATH OF EACH STAGE
  # The data path is the endpoint arrival less the launch clock arrival,
  # which is the clock edge while clocks are ideal and else the last point
  # of the launch clock path in the JSON form of the report. OpenROAD fills
  # that path with propagated delays even for ideal clocks, so it is not read
  # then. A path from a port starts at the port.
  puts ""
  puts "STAGE BALANCE: setup at $sdc_file, clocks $clocks, parasitics $parasitics"
  puts [format "%-6s %9s %11s %9s  %-s" stage registers "delay ps" "slack ps" "endpoint <- startpoint"]
  set delays [dict create]
  foreach stage $stage_names {
    if {![dict exists $members $stage]} {
      lappend failures "stage $stage has no registers"
      continue
    }
    set cells [dict get $members $stage]
    sta::redirect_string_begin
    report_checks -path_delay max -group_path_count 1 -to $cells -format json
    set text [sta::redirect_string_end]

    set worst {}
    set entries [lrange [split [string map [list {"type": "check"} \x01] $text] \x01] 1 end]
    foreach entry $entries {
      if {![regexp {"startpoint": "([^"]*)"} $entry -> startpoint]
          || ![regexp {"endpoint": "([^"]*)"} $entry -> endpoint]
          || ![regexp {"data_arrival_time": ([-+0-9.eE]+)} $entry -> arrival]
          || ![regexp {"slack": ([-+0-9.eE]+)} $entry -> slack]
          || ![regexp {"source_path": \[(.*)$} $entry -> data_path]} {
        error "stage $stage: path report not understood"
      }
      if {![string match */* $startpoint]} {
        set launch [lindex [regexp -inline {"arrival": ([-+0-9.eE]+)} $data_path] 1]
      } elseif {!$::clock_tree_built && [regexp {"source_clock_edge": "(rise|fall)"} $entry -> edge]} {
        set launch [expr {$edge eq "rise" ? 0.0 : $period * 0.5e-12}]
      } elseif {[regexp {"source_clock_path": \[(.*?)\]\s*,\s*"source_path"} $entry -> clock_path]} {
        set launch [lindex [regexp -all -inline {"arrival": ([-+0-9.eE]+)} $clock_path] end]
      } else {
        set launch ""
      }
      if {$launch eq ""} {
        error "stage $stage: no launch arrival in the path report"
      }
      set delay [expr {($arrival - $launch) * 1e12}]
      set slack [expr {$slack * 1e12}]
      if {$worst eq "" || $slack < [lindex $worst 1]} {
        set worst [list $delay $slack [plain_name $endpoint] [plain_name $startpoint]]
      }
    }
    if {$worst eq ""} {
      lappend failures "stage $stage has no constrained setup path"
      continue
    }
    lassign $worst delay slack endpoint startpoint
    dict set delays $stage $delay
    puts [format "%-6s %9d %11.1f %9.1f  %s <- %s" $stage [llength $cells] $delay $slack $endpoint $startpoint]
  }
  foreach group $groups {
    if {$group in $stage_names} continue
    set count [expr {[dict exists $members $group] ? [llength [dict get $members $group]] : 0}]
    puts [format "%-6s %9d   (outside the stage set)" $group $count]
  }

  # BALANCE
  if {[dict size $delays]} {
    set slowest [lindex [lsort -real -decreasing -stride 2 -index 1 $delays] 0]
    set longest [dict get $delays $slowest]
    puts [format "slowest stage %s at %.1f ps; every stage must reach %.1f ps (15%% of %.0f ps below it)" \
      $slowest $longest [expr {$longest - $limit}] $period]
    dict for {stage delay} $delays {
      if {$longest - $delay > $limit} {
        lappend failures [format "%s is %.1f ps shorter than %s (limit %.1f)" $stage [expr {$longest - $delay}] $slowest $limit]
      }
    }
  }
} message]} {
  lappend failures $message
}

if {[llength $failures] == 0} {
  puts "CHECK STAGE_BALANCE PASS"
  exit 0
}
puts "CHECK STAGE_BALANCE FAIL: [join $failures {; }]"
exit 1
