source flow/settings.tcl
set_thread_count 4
set build $::env(BUILD_DIR)
set lef_file $::env(ABSTRACT_LEF)

read_db $build/final/final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set keepout_box [lmap value $keepout {expr {round($value * $dbu)}}]
set problems {}

proc um {value} {
  regsub {\.?0+$} [format %.3f [expr {double($value) / $::dbu}]] {}
}

proc box_of {shape} {
  list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc inside {box outer} {
  lassign $box x0 y0 x1 y1
  lassign $outer ox0 oy0 ox1 oy1
  expr {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1}
}

proc overlaps {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other ox0 oy0 ox1 oy1
  expr {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1}
}

# Checks one shape of the block against what the abstract will say: inside
# the outline, out of the keep-out, and on a layer that is obstructed.
proc check_shape {what layer box} {
  if {![inside $box $::die_box]} {
    lappend ::problems "$what on $layer lies outside the outline: [lmap value $box {um $value}]"
  }
  if {[overlaps $box $::keepout_box]} {
    lappend ::problems "$what on $layer enters the keep-out: [lmap value $box {um $value}]"
  }
  if {$layer ni $::obstructed_layers} {
    lappend ::problems "$what on $layer, above the signal layers"
  }
}

# Metal in an opening that is not the pin's own, within the cut around
# that pin, goes back into the obstruction, since the block's router may
# run other nets on the free tracks between pins.
proc check_opening {net layer box} {
  lassign $box x0 y0 x1 y1
  foreach opening [dict get $::openings $layer] {
    if {![overlaps $box $opening]} continue
    lassign $opening ox0 oy0 ox1 oy1
    set part [list [expr {max($x0, $ox0)}] [expr {max($y0, $oy0)}] [expr {min($x1, $ox1)}] [expr {min($y1, $oy1)}]]
    set own 0
    if {[dict exists $::pin_notches $layer]} {
      foreach {pin_net notch} [dict get $::pin_notches $layer] {
        if {$pin_net eq $net && [inside $part $notch]} {
          set own 1
          break
        }
      }
    }
    if {!$own} {
      dict lappend ::foreign $layer $part
    }
  }
}

# LAYERS
# Every routing layer up to the top signal layer is obstructed. The layers
# above carry only the supply mesh, which the abstract shows as pins.
set top_signal_layer [lindex [split $signal_layers -] end]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set obstructed_layers {}
set supply_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] <= $top_level} {
    lappend obstructed_layers [$layer getName]
  } else {
    lappend supply_layers [$layer getName]
  }
}

# SIGNAL PINS
# Each pin is cut out of its layer's obstruction with the spacing that a
# wide shape needs around it, because the router takes the obstruction for
# wide metal. The cuts of neighbouring pins are joined into one opening,
# since the thin strips of obstruction left between them also kept the
# router from reaching the pins in a trial at the top.
set signal_pins {}
set notches {}
set pin_notches {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set name [$layer getName]
      set shape [box_of $box]
      if {$name ni $obstructed_layers} {
        lappend problems "pin [$bterm getName] on $name, outside the signal layers"
      }
      if {![inside $shape $die_box] || [overlaps $shape $keepout_box]} {
        lappend problems "pin [$bterm getName] outside the outline or in the keep-out"
      }
      lappend shapes [list $name $shape]
      set space [$layer getSpacing [expr {[lindex $die_box 2] - [lindex $die_box 0]}] 0]
      lassign $shape x0 y0 x1 y1
      set notch [list [expr {max($x0 - $space, [lindex $die_box 0])}] [expr {max($y0 - $space, [lindex $die_box 1])}] \
        [expr {min($x1 + $space, [lindex $die_box 2])}] [expr {min($y1 + $space, [lindex $die_box 3])}]]
      dict lappend notches $name $notch
      if {[$bterm getNet] ne "NULL"} {
        dict lappend pin_notches $name [[$bterm getNet] getName] $notch
      }
    }
  }
  if {![llength $shapes]} {
    lappend problems "pin [$bterm getName] has no shape"
  }
  dict set signal_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] $shapes]
}

# Joins cuts that stand in one column (pins on an east or west edge) or in
# one row (north or south edge) with less than a pitch between them.
proc join_notches {boxes gap} {
  foreach {along across} {1 0 0 1} {
    set joined {}
    foreach box [lsort -integer -index $across [lsort -integer -index $along $boxes]] {
      set last [lindex $joined end]
      if {[llength $last]
          && [lindex $last $across] == [lindex $box $across]
          && [lindex $last [expr {$across + 2}]] == [lindex $box [expr {$across + 2}]]
          && [lindex $box $along] - [lindex $last [expr {$along + 2}]] < $gap} {
        set end [expr {$along + 2}]
        lset joined end $end [expr {max([lindex $last $end], [lindex $box $end])}]
        continue
      }
      lappend joined $box
    }
    set boxes $joined
  }
  return $boxes
}

set openings {}
set foreign {}
dict for {name boxes} $notches {
  dict set openings $name [join_notches $boxes [[$tech findLayer $name] getPitch]]
}

# SUPPLY PINS
# Every shape of the supply nets on the top layers goes into its pin. Via
# pads are added where they reach beyond the straps.
set supply_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  set rects {}
  set pads {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [[$sbox getTechLayer] getName]
        set shape [box_of $sbox]
        if {$layer in $supply_layers} {
          if {![inside $shape $die_box] || [overlaps $shape $keepout_box]} {
            lappend problems "[$net getName] on $layer outside the outline or in the keep-out"
          }
          dict lappend rects $layer $shape
        } else {
          check_shape "[$net getName] shape" $layer $shape
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        set name [$layer getName]
        set shape [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        if {$name in $supply_layers} {
          dict lappend pads $name $shape
        } else {
          check_shape "[$net getName] via" $name $shape
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend rects [[$box getTechLayer] getName] [box_of $box]
      }
    }
  }
  dict for {layer shapes} $pads {
    set straps [expr {[dict exists $rects $layer] ? [dict get $rects $layer] : {}}]
    foreach shape $shapes {
      set covered 0
      foreach strap $straps {
        if {[inside $shape $strap]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        if {![inside $shape $die_box] || [overlaps $shape $keepout_box]} {
          lappend problems "[$net getName] via pad on $layer outside the outline or in the keep-out"
        }
        dict lappend rects $layer $shape
      }
    }
  }
  if {![dict size $rects]} {
    lappend problems "[$net getName] has no shape above $top_signal_layer to serve as its pin"
  }
  set bterms [$net getBTerms]
  set name [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : [$net getName]}]
  set rects [dict map {layer shapes} $rects {
    lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique $shapes]]
  }]
  dict set supply_pins $name [list [$net getSigType] $rects]
}

# BLOCK CONTENTS
# Cells and signal wires must all lie where the abstract obstructs.
foreach inst [$block getInsts] {
  set shape [box_of [$inst getBBox]]
  if {![inside $shape $die_box] || [overlaps $shape $keepout_box]} {
    lappend problems "cell [$inst getName] outside the outline or in the keep-out"
  }
}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set pieces {}
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend pieces [$layer getName] \
          [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      lappend pieces [[$shape getTechLayer] getName] [box_of $shape]
    }
    foreach {layer box} $pieces {
      check_shape "wire of [$net getName]" $layer $box
      if {[dict exists $openings $layer]} {
        check_opening [$net getName] $layer $box
      }
    }
  }
}
if {[llength [$block getFills]]} {
  lappend problems "[llength [$block getFills]] metal fill shapes, which this abstract does not read"
}

if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "ABSTRACT $problem"
  }
  error "[llength $problems] shapes of the block do not fit the abstract"
}

# OBSTRUCTIONS
# Each obstructed layer covers the outline but for the keep-out, which is
# left free on every layer for the chip's use, and but for the openings at
# the signal pins.
proc open_rectangles {outer holes} {
  lassign $outer x0 y0 x1 y1
  set ys [list $y0 $y1]
  foreach hole $holes {
    lappend ys [expr {max($y0, min($y1, [lindex $hole 1]))}] [expr {max($y0, min($y1, [lindex $hole 3]))}]
  }
  set ys [lsort -integer -unique $ys]
  set rectangles {}
  set open {}
  foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
    set blocked {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hy0 < $top && $hy1 > $bottom} {
        lappend blocked [list [expr {max($x0, $hx0)}] [expr {min($x1, $hx1)}]]
      }
    }
    set free {}
    set x $x0
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span from to
      if {$from > $x} {
        lappend free [list $x $from]
      }
      set x [expr {max($x, $to)}]
    }
    if {$x < $x1} {
      lappend free [list $x $x1]
    }
    set next {}
    foreach span $free {
      dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $bottom}]
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} {
        lappend rectangles [list [lindex $span 0] $start [lindex $span 1] $bottom]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rectangles [list [lindex $span 0] $start [lindex $span 1] $y1]
  }
  return $rectangles
}

set obstructions {}
foreach layer $obstructed_layers {
  set holes [list $keepout_box]
  if {[dict exists $openings $layer]} {
    lappend holes {*}[dict get $openings $layer]
  }
  set rectangles [open_rectangles $die_box $holes]
  if {[dict exists $foreign $layer]} {
    lappend rectangles {*}[lsort -unique [dict get $foreign $layer]]
  }
  dict set obstructions $layer $rectangles
}

# LEF
proc write_rectangles {channel layer shapes} {
  puts $channel "      LAYER $layer ;"
  foreach shape $shapes {
    puts $channel "        RECT [join [lmap value $shape {um $value}]] ;"
  }
}

set channel [open $lef_file w]
puts $channel "VERSION 5.8 ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel ""
puts $channel "UNITS"
puts $channel "  DATABASE MICRONS $dbu ;"
puts $channel "END UNITS"
puts $channel ""
puts $channel "MACRO $design"
puts $channel "  CLASS BLOCK ;"
puts $channel "  ORIGIN 0 0 ;"
puts $channel "  FOREIGN $design 0 0 ;"
puts $channel "  SIZE [um [expr {[lindex $die_box 2] - [lindex $die_box 0]}]] BY [um [expr {[lindex $die_box 3] - [lindex $die_box 1]}]] ;"
foreach name [lsort -dictionary [dict keys $signal_pins]] {
  lassign [dict get $signal_pins $name] direction use shapes
  puts $channel "  PIN $name"
  puts $channel "    DIRECTION $direction ;"
  puts $channel "    USE $use ;"
  puts $channel "    PORT"
  foreach shape $shapes {
    write_rectangles $channel [lindex $shape 0] [list [lindex $shape 1]]
  }
  puts $channel "    END"
  puts $channel "  END $name"
}
foreach name [lsort [dict keys $supply_pins]] {
  lassign [dict get $supply_pins $name] use rects
  puts $channel "  PIN $name"
  puts $channel "    DIRECTION INOUT ;"
  puts $channel "    USE $use ;"
  puts $channel "    PORT"
  foreach layer $supply_layers {
    if {[dict exists $rects $layer]} {
      write_rectangles $channel $layer [dict get $rects $layer]
    }
  }
  puts $channel "    END"
  puts $channel "  END $name"
}
puts $channel "  OBS"
dict for {layer shapes} $obstructions {
  write_rectangles $channel $layer $shapes
}
puts $channel "  END"
puts $channel "END $design"
puts $channel ""
puts $channel "END LIBRARY"
close $channel

set opening_count [expr {[dict size $openings] ? [llength [concat {*}[dict values $openings]]] : 0}]
set foreign_count [expr {[dict size $foreign] ? [llength [lsort -unique [concat {*}[dict values $foreign]]]] : 0}]
set pin_layers [lsort -unique [concat {*}[lmap {name pin} $supply_pins {dict keys [lindex $pin 1]}]]]
puts "ABSTRACT [dict size $signal_pins] signal pins, supply pins [join [dict keys $supply_pins] {, }] on [join $pin_layers {, }],\
obstructions on [join $obstructed_layers {, }] with the keep-out and $opening_count openings at the pins left free,\
$foreign_count shapes of other nets in the openings obstructed"
