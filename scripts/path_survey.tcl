# Run as: CHECK_DB=... [CHECK_SPEF=...] openroad -exit scripts/path_survey.tcl
set failures {}

if {[catch {
  source [file join [file dirname [info script]] read_design.tcl]

  # TIMING VIEW
  foreach lib $lib_files {
    read_liberty $lib
  }
  set clock_port [$block findBTerm core_clk]
  set clock_loads [llength [[$clock_port getNet] getITerms]]
  set ::clock_tree_built [expr {$clock_loads <= 16}]
  read_sdc [check_file CHECK_SDC constraints/func.sdc]
  set spef_file [check_input CHECK_SPEF]
  if {$spef_file ne ""} {
    read_spef [check_file CHECK_SPEF]
    set parasitics "SPEF $spef_file"
  } else {
    set_parasitics
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  set period [get_property [get_clocks core_clk] period]
  puts "PATH SURVEY: [$block getName] at core_clk $period ps, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}], parasitics $parasitics"

  # CELL CLASSES
  set srams {}
  set gates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $sram_masters} {
      lappend srams [$inst getName]
    } elseif {[string match ICG* $master]} {
      lappend gates [$inst getName]
    }
  }
  set sram_cells [get_cells [lmap name $srams {literal_glob $name}]]
  set gate_cells [get_cells [lmap name $gates {literal_glob $name}]]
  set gate_enables [get_pins -of_objects $gate_cells -filter "direction == input && name == ENA"]
  set data_inputs [get_ports -filter "direction == input" {re_* llr_ready apb_p*}]
  set data_outputs [get_ports -filter "direction == output" {re_ready llr_* cls_* apb_p*}]

  # PATH SUMMARY
  # One line a path: slack, the data path, both clock arrivals, the cells
  # by threshold and by drive, from the text form of the report.
  proc summary {label args} {
    sta::redirect_string_begin
    report_checks -path_delay max -group_path_count 1 -sort_by_slack -digits 1 {*}$args
    set text [sta::redirect_string_end]
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]
        || ![regexp {([-0-9.]+)\s+slack} $text -> slack]} {
      puts [format "%-22s no path" $label]
      return
    }
    set latencies [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text]
    set launch [lindex $latencies 1]
    set capture [lindex $latencies 3]
    regexp {([-0-9.]+)\s+data arrival time} $text -> arrival
    set thresholds [dict create L 0 R 0 SL 0]
    set drives [dict create]
    set cells 0
    # The first pin is the launch clock pin and the last the endpoint, so
    # neither counts as a cell of the path.
    set pins [regexp -all -line -inline {^\s+[-0-9. ]+ [v^] \S+ \((\S+)\)$} $text]
    foreach {-> cell} [lrange $pins 2 end-2] {
      incr cells
      if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> vt]} {
        dict incr thresholds $vt
      }
      if {[regexp {x(\d+[a-z]*)_ASAP7} $cell -> drive]} {
        dict incr drives x$drive
      }
    }
    set data [expr {$launch eq "" ? "" : [format %.1f [expr {$arrival - $launch}]]}]
    puts [format "%-22s slack %7.1f  data %6s  clock %6s -> %6s  cells %2d  L/R/SL %d/%d/%d  %s" \
      $label $slack $data $launch $capture $cells \
      [dict get $thresholds L] [dict get $thresholds R] [dict get $thresholds SL] \
      [join [lmap {drive count} [lsort -stride 2 $drives] {string cat $drive : $count}]]]
    puts [format "%-22s   %s <- %s" "" [plain_name $end] [plain_name $start]]
  }

  puts "[llength $srams] SRAMs, [llength $gates] clock gates"

  # STAGES
  # The worst path into each stage of the stage map.
  set channel [open [check_file CHECK_STAGES [file join [file dirname [info script]] stages.txt]]]
  foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} $line]
    set group [lindex $words 0]
    if {[llength $words] < 2 || [string match #* $group] || [string match other* $group]} continue
    set cells [get_cells -quiet [lmap pattern [lrange $words 1 end] { literal_glob $pattern }]]
    if {[llength $cells] == 0} {
      error "stage $group matches no register"
    }
    summary "stage $group" -to $cells
  }
  close $channel
  summary "worst overall" -from [get_clocks core_clk] -to [get_clocks core_clk]
  summary "SRAM read" -from $sram_cells
  summary "SRAM write" -to $sram_cells
  summary "core clock-gate enable" -from [get_clocks core_clk] -to $gate_enables
  summary "APB clock-gate enable" -from [get_clocks apb_clk] -to $gate_enables
  summary "input port" -from $data_inputs
  summary "output port" -to $data_outputs
  summary "APB to core" -from [get_clocks apb_clk] -to [get_clocks core_clk]
  summary "core to APB" -from [get_clocks core_clk] -to [get_clocks apb_clk]
  foreach port {re_valid re_data re_tag llr_ready} {
    summary "from $port" -from [get_ports $port*]
  }
  foreach port {re_ready llr_valid llr_data llr_last cls_valid cls_class cls_margin cls_error} {
    summary "to $port" -to [get_ports $port*]
  }

  # THRESHOLD MIX
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  puts [format "threshold mix: LVT %.2f%%, RVT %.2f%%, SLVT %.2f%% of %d cells" \
    [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}] $total]
} message]} {
  lappend failures $message
}

if {[llength $failures]} {
  puts "CHECK PATH_SURVEY FAIL: [join $failures {; }]"
  exit 1
}
puts "CHECK PATH_SURVEY PASS"
