source flow/settings.tcl
set_thread_count 4
set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(SCAN_CHAINS_DB)] ? $::env(SCAN_CHAINS_DB) : "$build/final/final.odb"}]
set view_file $::env(SCAN_CHAINS_FILE)
set chain_count 16

read_db $database
set block [ord::get_db_block]

# Names as the netlist spells them inside its escaped identifiers.
proc plain {name} {
  string map {\\ ""} $name
}

proc is_repeater {master} {
  regexp {^(BUF|HB|INV|CKINV)} $master
}

proc is_inverter {master} {
  regexp {^(INV|CKINV)} $master
}

# DRIVER TRACE
# Follows a pin's net back through repeaters, and through clock gates on
# their CLK pin, to an input port. Returns the port, the inversions and
# the clock gates passed, or fails.
proc trace_to_port {iterm what} {
  set inversions 0
  set gates 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "$what: unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [plain [$bterm getName]] $inversions $gates]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      error "$what: net [plain [$net getName]] has no driver"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[is_repeater $master]} {
      incr inversions [is_inverter $master]
      set net [[$cell findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      incr gates
      set net [[$cell findITerm CLK] getNet]
    } else {
      error "$what: driven by [plain [$cell getName]] ($master)"
    }
  }
  error "$what: no port within $depth cells"
}

# SCAN PATH TRACE
# The scan sinks of a net: SI pins of scan flops and scan_out ports,
# reached through buffers and inverters. Every other load is function.
proc scan_sinks {net} {
  set found {}
  set stack [list [list $net 0]]
  set seen {}
  while {[llength $stack]} {
    lassign [lindex $stack end] current inversions
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [plain [$bterm getName]] $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_repeater $master] && $pin eq "A"} {
        set output [[$cell findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend stack [list $output [expr {$inversions + [is_inverter $master]}]]
        }
      } elseif {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list $cell SI $inversions]
      }
    }
  }
  return $found
}

# CHAINS
set chains {}
set chained [dict create]
set problems {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $chain: no scan_in or scan_out port"
  }
  set net [$scan_in getNet]
  set state 0
  set flops {}
  set clock ""
  while {1} {
    set where "chain $chain after [llength $flops] flops"
    if {$net eq "NULL"} {
      error "$where: unconnected scan path"
    }
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      error "$where: [llength $sinks] scan sinks on net [plain [$net getName]]"
    }
    lassign [lindex $sinks 0] cell pin inversions
    set state [expr {($state + $inversions) % 2}]
    if {$cell eq "port"} {
      if {$pin ne "scan_out\[$chain\]"} {
        error "$where: reaches $pin"
      }
      set tail_inversions $inversions
      break
    }
    set name [plain [$cell getName]]
    if {[dict exists $chained $name]} {
      error "$where: reaches $name a second time"
    }
    dict set chained $name $chain

    lassign [trace_to_port [$cell findITerm CLK] "$name CLK"] port clock_inversions
    if {$clock_inversions % 2} {
      error "$name: clock $port arrives inverted"
    }
    if {$clock eq ""} {
      set clock $port
    } elseif {$port ne $clock} {
      error "$where: $name is clocked by $port, the chain by $clock"
    }
    lassign [trace_to_port [$cell findITerm SE] "$name SE"] enable enable_inversions
    if {$enable ne "scan_en" || $enable_inversions % 2} {
      error "$name: SE is not scan_en, active high"
    }

    lappend flops [list $name $pin [[$cell getMaster] getName] $inversions $state]
    # The cell stores the SI value and drives its complement on QN.
    set state [expr {1 - $state}]
    set net [[$cell findITerm QN] getNet]
  }
  if {[llength $flops] == 0} {
    error "chain $chain holds no flop"
  }
  lappend chains [list $chain $clock $state $tail_inversions $flops]
}

# Every scan flop but the spares must be on a chain.
set unchained {}
foreach cell [$block getInsts] {
  set name [plain [$cell getName]]
  if {[string match SDFH* [[$cell getMaster] getName]] && ![string match ${spare_prefix}* $name]
      && ![dict exists $chained $name]} {
    lappend unchained $name
  }
}
if {[llength $unchained]} {
  error "[llength $unchained] scan flops on no chain, first [lindex $unchained 0]"
}

# VIEW
# The unload polarity of a flop is the chain's parity against its state.
set lines {}
lappend lines "# Scan chains of $design, traced on [file tail $database] by flow/scan_chains.tcl."
lappend lines "# chain N in PORT out PORT clock PORT enable PORT length FLOPS parity P tail T"
lappend lines "# flop N POSITION INSTANCE PIN MASTER INVERTERS STATE UNLOAD"
lappend lines "design $design chains $chain_count flops [dict size $chained]"
foreach entry $chains {
  lassign $entry chain clock parity tail flops
  lappend lines "chain $chain in scan_in\[$chain\] out scan_out\[$chain\] clock $clock enable scan_en length [llength $flops] parity $parity tail $tail"
  set position 0
  foreach flop $flops {
    lassign $flop name pin master inversions state
    lappend lines "flop $chain $position $name $pin $master $inversions $state [expr {$state ^ $parity}]"
    incr position
  }
  puts [format "chain %2d  %-7s  %5d flops  parity %d" $chain $clock [llength $flops] $parity]
}
lappend lines "end"

set output [open $view_file.tmp w]
puts $output [join $lines "\n"]
close $output
file rename -force $view_file.tmp $view_file
puts "SCAN CHAINS: [llength $chains] chains, [dict size $chained] flops in $view_file"
