source flow/settings.tcl
set_thread_count 4

set build $::env(BUILD_DIR)
set layout $build/final
set configuration $::env(MARGIN_CONFIG)
set out $::env(MARGIN_OUT)
file mkdir $out
set started [clock milliseconds]

proc corner_libraries {corner} {
  global lib_files
  if {$corner eq "SS"} {
    return $lib_files
  }
  lmap lib $lib_files { string map [list _SS_ _${corner}_] $lib }
}

# The flow's timer reads the final database. Sign-off's timer cannot
# read it, so signoff_timer reads the final DEF.
proc read_layout {} {
  global configuration layout design lef_files
  if {$configuration ne "signoff_timer"} {
    read_db $layout/final.odb
  } else {
    foreach lef $lef_files { read_lef $lef }
    read_def $layout/$design.def
  }
}

proc require_file {file} {
  if {![file isfile $file] || ![file readable $file]} {
    error "cannot read $file"
  }
}

# SESSION
# flow: both corners in one session, SDC ahead of the flow's SPEF, as the
# threshold swap and the final stage time the design.
# corner, signoff_spef: one corner a session, in sign-off's order, with
# the flow's SPEF or with sign-off's SPEF of that corner.
# signoff_timer: as signoff_spef, for sign-off's own timer.
set ::clock_tree_built 1
if {$configuration eq "flow"} {
  set spef $layout/$design.spef
  require_file $spef
  define_corners slow fast
  read_layout
  read_corner_libraries
  read_sdc constraints/func.sdc
  set_parasitics
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
  set tables {SS {max min} slow FF {min max} fast}
} elseif {$configuration in {corner signoff_spef signoff_timer}} {
  set corner $::env(MARGIN_CORNER)
  if {$configuration eq "corner"} {
    set spef $layout/$design.spef
  } else {
    set spef $::env(SIGNOFF_RUN)/parasitics/$corner.spef
  }
  require_file $spef
  foreach lib [corner_libraries $corner] { read_liberty $lib }
  read_layout
  read_spef $spef
  read_sdc constraints/func.sdc
  set_operating_conditions -analysis_type on_chip_variation
  read_spef $spef
  set tables [list $corner {max min} ""]
} else {
  error "MARGIN_CONFIG is flow, corner, signoff_spef or signoff_timer, not $configuration"
}
set tag $configuration
set prefix [expr {$configuration eq "flow" ? $tag : "${tag}_$corner"}]

# ANNOTATION
report_parasitic_annotation > $out/${prefix}_annotation.txt

# ENDPOINT TABLES
# One line an end and side: the least slack over its path groups, in ps.
proc write_table {file side scene} {
  set scene_option [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $side {*}$scene_option \
                  -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} continue
    if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
      dict set worst $pin [list $slack [get_full_name [get_property $path startpoint]]]
    }
  }
  if {[dict size $worst] == 0} {
    error "no timed end on the $side side"
  }
  set stream [open $file w]
  puts $stream "side\tend\tslack_ps\tstart"
  dict for {pin entry} $worst {
    lassign $entry slack start
    puts $stream [format "%s\t%s\t%.4f\t%s" $side $pin $slack $start]
  }
  close $stream
  return [dict size $worst]
}

foreach {corner sides scene} $tables {
  foreach side $sides {
    set count [write_table $out/${tag}_${corner}_$side.tsv $side $scene]
    puts [format "MARGIN %s %s %s: %d ends" $tag $corner $side $count]
  }
}

# DERATES
# The SDC's derates as the timer holds them, and the worst late and early
# paths out of one SRAM, whose clock-to-output delay must show the 10%
# derate of its typical view.
write_sdc -no_timestamp $out/${prefix}_effective.sdc
set sram [lindex [lsort [lmap cell [get_cells -filter "ref_name == [lindex $sram_masters 0]" *] { get_full_name $cell }]] 0]
set stream [open $out/${prefix}_sram.txt w]
puts $stream "SRAM $sram"
close $stream
foreach {corner sides scene} $tables {
  set scene_option [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  foreach side {max min} {
    report_checks -path_delay $side {*}$scene_option -from [get_pins $sram/clk] \
      -format full_clock_expanded -fields {slew cap input_pin} -digits 3 >> $out/${prefix}_sram.txt
  }
}

puts [format "MARGIN %s done in %.0f s" $prefix [expr {([clock milliseconds] - $started) / 1000.0}]]
