# Sourced by the placement stage, which calls stitch_scan_chains once the
# flops have places. Needs settings.tcl.
# Chains 0 to 14 hold the core_clk flops and chain 15 the apb_clk flops,
# so no chain changes clock. Each core chain takes one horizontal band of
# flops, in order of their x from the west scan_in pin to the east
# scan_out pin, and the bands hold equal counts. Spare flops stay off
# the chains. SI takes the previous flop's QN, so a chain inverts at every
# stage, as the shift test expects.

# Clock port behind a clock pin, through clock gates and buffers.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "" }
    set gate [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set input [$gate findITerm $pin]
      if {$input ne "NULL"} { set next $input; break }
    }
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

proc flop_place {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Wires one chain from its scan_in port through the flops to its scan_out
# port. A tie cell left with no load by the port is removed.
proc wire_chain {block chain flops} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$flop getName]_scan]
    }
    set previous [$output getNet]
  }
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    set loads 0
    foreach iterm [$tied getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous
}

proc stitch_scan_chains {chains_on_core report_file} {
  set block [ord::get_db_block]
  set core {}
  set apb {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match ${::spare_prefix}* [$inst getName]]} continue
    switch [clock_root [$inst findITerm CLK]] {
      core_clk { lappend core [list {*}[flop_place $inst] $inst] }
      apb_clk { lappend apb [list {*}[flop_place $inst] $inst] }
      default { error "scan flop [$inst getName] has no clock port behind it" }
    }
  }

  # A chain must not end on the first stage of a synchronizer, whose
  # output would then reach a port.
  set chains {}
  set core [lsort -integer -index 1 $core]
  set count [llength $core]
  for {set chain 0} {$chain < $chains_on_core} {incr chain} {
    set band [lrange $core [expr {$chain * $count / $chains_on_core}] [expr {($chain + 1) * $count / $chains_on_core - 1}]]
    lappend chains [lmap entry [lsort -integer -index 0 $band] {lindex $entry 2}]
  }
  lappend chains [lmap entry [lsort -integer -index 0 $apb] {lindex $entry 2}]

  set report [open $report_file w]
  set chain 0
  foreach flops $chains {
    if {[string match *stage1* [[lindex $flops end] getName]]} {
      set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }
    wire_chain $block $chain $flops
    puts $report [format "chain %2d  %5d flops  first %s  last %s" $chain [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain
  }
  close $report
}
