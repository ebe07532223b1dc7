source flow/settings.tcl
set build $::env(BUILD_DIR)
set out $::env(ECO_OUT)
set start $::env(ECO_START)
set_thread_count 8

read_db $start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# OUTPUT REGISTERS
# Each llr_data port is traced back through its buffers and inverters to
# the register that drives it, and the register's D net is the FIFO head's
# bit that the clamp reads.
set bytes {0 8}
set report [open $out/eco.txt w]
foreach byte $bytes {
  for {set bit 0} {$bit < 8} {incr bit} {
    set port [$block findBTerm "llr_data\[[expr {$byte + $bit}]\]"]
    if {$port eq "NULL"} {
      error "no port llr_data\[[expr {$byte + $bit}]\]"
    }
    set net [$port getNet]
    set path {}
    while 1 {
      set inst [[driver $net] getInst]
      set master [[$inst getMaster] getName]
      lappend path [$inst getName]
      if {[[$inst getMaster] isSequential]} break
      if {![regexp {^(BUF|INV)} $master]} {
        error "llr_data\[[expr {$byte + $bit}]\] is driven through $master, not a buffer or inverter"
      }
      set net [[$inst findITerm A] getNet]
    }
    set d_pin [$inst findITerm D]
    dict set flop $byte $bit $inst
    dict set data $byte $bit [$d_pin getNet]
    puts $report "PATH llr_data\[[expr {$byte + $bit}]\] from [join [lreverse $path] { > }], D net [[$d_pin getNet] getName]"
  }

  # The OAI21 that ends the clamp takes bit 0 inverted, which is the input
  # of the inverter in front of bit 0's D pin.
  set d0_driver [[driver [dict get $data $byte 0]] getInst]
  if {![regexp {^INV} [[$d0_driver getMaster] getName]]} {
    error "D of [[dict get $flop $byte 0] getName] is not driven by an inverter"
  }
  dict set data $byte n0 [[$d0_driver findITerm A] getNet]
}

# SPARE CLUSTERS
# A cluster is free when every gate that the clamp takes from it still has
# all its inputs on the cluster's tie net.
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(c\\d+_r\\d+_\\d+)_(\[a-z\]+)\\d+\$" [$inst getName] -> cluster function]} {
    dict set clusters $cluster $function [$inst getName]
  }
}
if {[dict size $clusters] == 0} {
  error "no spare clusters named $spare_prefix*"
}

proc cluster_point {cluster} {
  set x 0
  set y 0
  set cells 0
  foreach {function name} [dict get $::clusters $cluster] {
    set box [[$::block findInst $name] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr cells
  }
  list [expr {$x / $cells}] [expr {$y / $cells}]
}

proc cluster_free {cluster functions} {
  set tie [$::block findNet "$::spare_prefix${cluster}_low"]
  if {$tie eq "NULL"} {
    return 0
  }
  foreach function $functions {
    if {![dict exists $::clusters $cluster $function]} {
      return 0
    }
    set inst [$::block findInst [dict get $::clusters $cluster $function]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
          return 0
        }
      } elseif {[$iterm getNet] ne $tie} {
        return 0
      }
    }
  }
  return 1
}

# The logic that a byte's clamp joins: its D nets' drivers and the
# registers' D pins.
proc byte_point {byte} {
  set x 0
  set y 0
  set points 0
  for {set bit 0} {$bit < 8} {incr bit} {
    foreach iterm [list [driver [dict get $::data $byte $bit]] [[dict get $::flop $byte $bit] findITerm D]] {
      lassign [pin_point $iterm] px py
      incr x $px
      incr y $py
      incr points
    }
  }
  list [expr {$x / $points}] [expr {$y / $points}]
}

proc nearest {point functions taken} {
  set best ""
  set best_distance 1e9
  foreach cluster [lsort [dict keys $::clusters]] {
    if {$cluster in $taken || ![cluster_free $cluster $functions]} continue
    set d [distance $point [cluster_point $cluster]]
    if {$d < $best_distance} {
      set best $cluster
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no free spare cluster with [join $functions {, }]"
  }
  return $best
}

# Each byte takes NOR2, AOI21, NAND2 and OAI21 from its own cluster, and
# one cluster between the two bytes gives each byte one NOR and one NAND.
set point(0) [byte_point 0]
set point(8) [byte_point 8]
set own(0) [nearest $point(0) {nor aoi nand oai} {}]
set own(8) [nearest $point(8) {nor aoi nand oai} [list $own(0)]]
set middle [list [expr {([lindex $point(0) 0] + [lindex $point(8) 0]) / 2}] \
                 [expr {([lindex $point(0) 1] + [lindex $point(8) 1]) / 2}]]
set shared [nearest $middle {nor aoi nand oai} [list $own(0) $own(8)]]
foreach byte $bytes {
  puts $report [format "CLUSTER byte %d own %s at %.1f um from its logic, shared %s at %.1f um" $byte \
    $own($byte) [distance $point($byte) [cluster_point $own($byte)]] \
    $shared [distance $point($byte) [cluster_point $shared]]]
}

# GATES
# For a byte with bits d0 to d7 and d0 inverted as n0:
#   a = NOR2(d1, d2), b = AOI21(d3, d3, d4) = NOR(d3, d4), t = NAND2(a, b)
#   c = NOR(d5, d6), e = NAND(d7, c), D = OAI21(t, e, n0)
# so D = d0 | (d7 & !d1 & !d2 & !d3 & !d4 & !d5 & !d6), which turns 0x80
# into 0x81 and passes every other value. The shared cluster's NOR2 and
# NAND2 serve byte 0, its AOI21 and OAI21 with paired inputs byte 1.
proc spare {cluster function} {
  $::block findInst [dict get $::clusters $cluster $function]
}

set edits {}
foreach byte $bytes {
  set d [dict get $data $byte]
  set x $own($byte)
  set name "eco_llr${byte}"
  set n(a) [odb::dbNet_create $block ${name}_a]
  set n(b) [odb::dbNet_create $block ${name}_b]
  set n(t) [odb::dbNet_create $block ${name}_t]
  set n(c) [odb::dbNet_create $block ${name}_c]
  set n(e) [odb::dbNet_create $block ${name}_e]
  set n(d) [odb::dbNet_create $block ${name}_d]
  lappend edits [list [spare $x nor] A [dict get $d 1] B [dict get $d 2] Y $n(a)]
  lappend edits [list [spare $x aoi] A1 [dict get $d 3] A2 [dict get $d 3] B [dict get $d 4] Y $n(b)]
  lappend edits [list [spare $x nand] A $n(a) B $n(b) Y $n(t)]
  if {$byte == 0} {
    lappend edits [list [spare $shared nor] A [dict get $d 5] B [dict get $d 6] Y $n(c)]
    lappend edits [list [spare $shared nand] A [dict get $d 7] B $n(c) Y $n(e)]
  } else {
    lappend edits [list [spare $shared aoi] A1 [dict get $d 5] A2 [dict get $d 5] B [dict get $d 6] Y $n(c)]
    lappend edits [list [spare $shared oai] A1 [dict get $d 7] A2 [dict get $d 7] B $n(c) Y $n(e)]
  }
  lappend edits [list [spare $x oai] A1 $n(t) A2 $n(e) B [dict get $d n0] Y $n(d)]
  dict set register $byte [list [dict get $flop $byte 0] $n(d) [dict get $d 0]]
}

# REWIRING
# dont_touch is cleared while a gate's pins move and set again after, so
# that later repairs leave the clamp alone.
set touched [dict create]
foreach cluster [list $own(0) $own(8) $shared] {
  dict set touched [$block findNet "$spare_prefix${cluster}_low"] 1
}
foreach edit $edits {
  set inst [lindex $edit 0]
  $inst setDoNotTouch 0
  foreach {pin net} [lrange $edit 1 end] {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    dict set touched $net 1
  }
  $inst setDoNotTouch 1
  set center [pin_point [$inst findITerm Y]]
  puts $report [format "SPARE %s (%s) at %.2f %.2f um: %s" [$inst getName] [[$inst getMaster] getName] \
    [microns [lindex $center 0]] [microns [lindex $center 1]] \
    [join [lmap {pin net} [lrange $edit 1 end] {string cat $pin "=" [$net getName]}] {, }]]
}
foreach byte $bytes {
  lassign [dict get $register $byte] reg new_net old_net
  set d_pin [$reg findITerm D]
  $d_pin disconnect
  $d_pin connect $new_net
  dict set touched $old_net 1
  puts $report "REGISTER [$reg getName]/D from [$old_net getName] to [$new_net getName]"
}

# ROUTING
# Only the nets whose pins changed lose their wires, and the incremental
# session routes them again around the wires that stay.
global_route -start_incremental
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

set names [lsort [lmap net [dict keys $touched] {$net getName}]]
puts $report "TOUCHED [llength $names] nets: [join $names { }]"
close $report
set list [open $out/touched.txt w]
puts $list [join $names \n]
close $list

check_placement
drt::check_drc -output_file $out/check_drc.rpt

write_db $out/droute.odb
write_def $out/droute.def
