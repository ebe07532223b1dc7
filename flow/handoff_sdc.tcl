source flow/settings.tcl
set_thread_count 4
set build $::env(BUILD_DIR)
set final $build/final
set sdc_in $::env(HANDOFF_SDC_IN)
set sdc_dump $::env(HANDOFF_SDC_DUMP)
set sdc_out [expr {[info exists ::env(HANDOFF_SDC_OUT)] ? $::env(HANDOFF_SDC_OUT) : ""}]

# LAYOUT AND CORNERS
# The parasitics go in ahead of the constraints, so that the clock arrivals
# that the port budgets count from are those of the routed tree.
define_corners slow fast
read_db $final/final.odb
read_corner_libraries
foreach corner {slow fast} {
  read_spef -corner $corner $final/$design.spef
}
set ::clock_tree_built 1
read_sdc $sdc_in

# The constraints as the timer holds them, for comparing the two files.
write_sdc -digits 4 $sdc_dump
if {$sdc_out eq ""} {
  exit 0
}

# PORT REFERENCES
# Each clock's reference is the register clock pin that at_mean_arrival
# picks on this layout, with the mean arrival at each corner for the
# comments. The derates move the reference pin's arrival off the mean:
# the timer launches an input from its late arrival for setup and its
# early one for hold, and captures an output at the early arrival for
# setup and the late one for hold. Those arrivals are read off the
# paths from one input port of each clock.
set sample_inputs {core_clk {re_data[0]} apb_clk {apb_pwdata[0]}}

proc reference_arrival {port delay corner pin} {
  sta::redirect_string_begin
  report_checks -through [get_ports $port] -path_delay $delay -corner $corner -format full_clock_expanded -digits 2
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[string first $pin $line] >= 0 && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s} $line -> increment time]} {
      return $time
    }
  }
  error "no arrival at $pin on the $delay path through $port at $corner"
}

set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "$name has no reference pin on the final layout: $words"
  }
  set pin [get_full_name [lindex $words 3]]
  set slow [mean_clock_arrival $name slow]
  set fast [mean_clock_arrival $name fast]
  set port [dict get $sample_inputs $name]
  set arrivals {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      lappend arrivals [reference_arrival $port $delay $corner $pin]
    }
  }
  lassign $arrivals slow_late slow_early fast_late fast_early
  set lines [list \
    "# $name budgets count from the mean clock arrival at its registers, which is" \
    [format "# %.1f ps at slow and %.1f ps at fast after the edge at the port. The" $slow $fast] \
    "# reference pin below is the register clock pin nearest that mean at both corners." \
    [format "# With the derates its clock arrives at %.1f ps (late) and %.1f ps (early) at slow," $slow_late $slow_early] \
    [format "# and at %.1f ps (late) and %.1f ps (early) at fast. Maximum input delays count" $fast_late $fast_early] \
    "# from the late arrival at slow, maximum output delays from the early one there," \
    "# minimum input delays from the early arrival at fast and minimum output delays" \
    "# from the late one there."]
  dict set references $name [list $pin $lines]
  puts [format "REFERENCE %s %s mean %.1f / %.1f ps, slow late %.1f early %.1f, fast late %.1f early %.1f" \
    $name $pin $slow $fast $slow_late $slow_early $fast_late $fast_early]
}

# RECORDER
# The project's file is evaluated again in an interpreter of its own, where
# every SDC command writes itself out with its values resolved, so that
# loops, variables and the sign-off installation's procedures leave plain
# commands behind.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_case_analysis
  set_driving_cell set_load set_input_transition set_timing_derate
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
  set_max_fanout
}
set object_commands {get_ports get_pins get_clocks get_cells get_nets get_lib_cells
  all_inputs all_outputs all_clocks all_registers current_design}

set output {}
set announced {}

# The objects in a word, flattened as the timer flattens nested lists, or
# nothing when the word holds anything else.
proc objects_in {word} {
  if {[catch {llength $word} count] || $count == 0} {
    return {}
  }
  if {$count == 3 && [lindex $word 0] eq "@sdc"} {
    return [list $word]
  }
  if {$count == 1 && [lindex $word 0] eq $word} {
    return {}
  }
  set objects {}
  foreach item $word {
    set inner [objects_in $item]
    if {![llength $inner]} {
      return {}
    }
    lappend objects {*}$inner
  }
  return $objects
}

proc object_groups {word} {
  set groups {}
  foreach object [objects_in $word] {
    lassign $object - command patterns
    if {[llength $groups] && [lindex $groups end 0] eq $command} {
      lset groups end 1 [concat [lindex $groups end 1] $patterns]
    } else {
      lappend groups [list $command $patterns]
    }
  }
  return $groups
}

proc plain_word {word} {
  regexp {^[A-Za-z0-9_.:/*+-]+$} $word
}

proc render_word {word} {
  set groups [object_groups $word]
  if {[llength $groups]} {
    set parts {}
    foreach group $groups {
      lassign $group command patterns
      if {[llength $patterns] == 0} {
        lappend parts "\[$command\]"
      } elseif {[llength $patterns] == 1 && [plain_word [lindex $patterns 0]]} {
        lappend parts "\[$command [lindex $patterns 0]\]"
      } else {
        lappend parts "\[$command {[join $patterns]}\]"
      }
    }
    if {[llength $parts] == 1} {
      return [lindex $parts 0]
    }
    return "\[list [join $parts]\]"
  }
  if {$word eq ""} {
    return "{}"
  }
  if {[string is double -strict $word] && [regexp {[.eE]} $word]} {
    return [format %.6g $word]
  }
  if {[plain_word $word]} {
    return $word
  }
  if {![info complete "{$word}"] || [string match {*\\*} $word]} {
    error "cannot write the word '$word' as plain SDC"
  }
  return "{$word}"
}

proc record_command {args} {
  lappend ::output [join [lmap word $args {render_word $word}]]
  return ""
}

proc resolve_reference {clock} {
  if {![dict exists $::references $clock]} {
    error "at_mean_arrival: no clock $clock in the final layout"
  }
  lassign [dict get $::references $clock] pin lines
  if {$clock ni $::announced} {
    lappend ::announced $clock
    lappend ::output {*}$lines
  }
  list -clock $clock -reference_pin [list [list @sdc get_pins [list $pin]]]
}

proc skip_reference_procedures {path} {
  if {$path ne "/opt/signoff/sdc.tcl"} {
    error "the constraints source $path, which the hand-off cannot resolve"
  }
  return ""
}

set recorder [interp create]
$recorder eval {set ::clock_tree_built 1}
$recorder eval {rename source {}}
$recorder alias source skip_reference_procedures
$recorder alias at_mean_arrival resolve_reference
$recorder alias mean_clock_arrival mean_clock_arrival
foreach command $sdc_commands {
  $recorder alias $command record_command $command
}
foreach command $object_commands {
  $recorder eval [list proc $command {args} [format {
    foreach word $args {
      if {[string match -* $word]} { error "%s $word: no option can be written as plain SDC" }
    }
    list [list @sdc %s [concat {*}$args]]
  } $command $command]]
}

# The file goes through one complete command at a time, and its comments and
# blank lines are kept in place.
set channel [open $sdc_in]
set text [read $channel]
close $channel
set chunk ""
foreach line [split $text \n] {
  if {$chunk eq "" && ([string match #* [string trim $line]] || [string trim $line] eq "")} {
    lappend output $line
    continue
  }
  append chunk $line \n
  if {[info complete $chunk]} {
    $recorder eval $chunk
    set chunk ""
  }
}
if {[string trim $chunk] ne ""} {
  error "$sdc_in ends inside a command"
}
while {[llength $output] && [lindex $output end] eq ""} {
  set output [lrange $output 0 end-1]
}

set mode [file rootname [file tail $sdc_in]]
set channel [open $sdc_out w]
puts $channel "# Mode $mode of $design, resolved from the final layout as plain SDC."
puts $channel ""
puts $channel [join $output \n]
close $channel
