source flow/settings.tcl
set_thread_count 4
set block_lef $::env(PIN_ACCESS_LEF)
set layout_def $::env(PIN_ACCESS_DEF)
set drc_report $::env(PIN_ACCESS_REPORT)
lassign [split $::env(PIN_ACCESS_ORIGIN) ", "] origin_x origin_y
set port_places [expr {[info exists ::env(PIN_ACCESS_PORTS)] ? $::env(PIN_ACCESS_PORTS) : "free"}]
set problems {}

# Nearest edge of a box of the given width and height.
proc side_of {x y width height} {
  set distances [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
  set side west
  foreach {name distance} $distances {
    if {$distance < [dict get $distances $side]} { set side $name }
  }
  return $side
}

# LAYOUT PORTS
# The signal pins of the layout come from the PINS section of its DEF, so
# that a pin lost from the abstract is noticed.
set channel [open $layout_def r]
set expected [dict create]
set entry ""
set in_pins 0
while {[gets $channel line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set layout_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    continue
  }
  if {[string match "PINS *" $line]} {
    set in_pins 1
    continue
  }
  if {!$in_pins} continue
  if {[string match "END PINS*" $line]} break
  append entry " $line"
  if {![string match "*;" [string trim $line]]} continue
  if {[regexp {^\s*- (\S+) .*\+ USE SIGNAL} $entry -> name] &&
      [regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $entry -> x y]} {
    dict set expected $name [side_of $x $y {*}$layout_size]
  }
  set entry ""
}
close $channel
if {![dict size $expected]} {
  lappend problems "no signal pin found in $layout_def"
}

# LIBRARIES
foreach lef $lef_files { read_lef $lef }
read_lef $block_lef
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  puts "PIN ACCESS FAIL: $block_lef holds no macro $design"
  exit 1
}

# TOP
# The die is that of the release 1.0 trial, so that the figures compare.
# Every signal pin of the block gets a net and a port of its own.
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip top]
set dbu [$block getDbUnitsPerMicron]
set inst [odb::dbInst_create $block $master u_block]
set block_side [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set name [$mterm getName]
  set box [$mterm getBBox]
  dict set block_side $name [side_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [$master getWidth] [$master getHeight]]
  set net [odb::dbNet_create $block "n_$name"]
  [$inst findITerm $name] connect $net
  set port [odb::dbBTerm_create $net "p_$name"]
  $port setIoType [$mterm getIoType]
}

dict for {name side} $expected {
  if {![dict exists $block_side $name]} {
    lappend problems "pin $name of the layout is missing from the abstract"
  } elseif {[dict get $block_side $name] ne $side} {
    lappend problems "pin $name lies on the $side edge of the layout and the [dict get $block_side $name] edge of the abstract"
  }
}
dict for {name side} $block_side {
  if {![dict exists $expected $name]} {
    lappend problems "pin $name of the abstract is not a signal pin of the layout"
  }
}
puts "PIN ACCESS abstract [dict size $block_side] signal pins, layout [dict size $expected]"

initialize_floorplan -die_area {0 0 270 194.4} -core_area {0 0 270 194.4} -site $site
source $platform/openRoad/make_tracks.tcl

# PLACEMENT OF THE BLOCK
# The origin is set as given, without snapping, and its place on the top's
# grids is reported: the sites of the rows and the block's own grid step
# here, the tracks at each pin below.
set origin [list [expr {round($origin_x * $dbu)}] [expr {round($origin_y * $dbu)}]]
$inst setOrigin {*}$origin
$inst setPlacementStatus FIRM

proc on_grid {value step} {
  expr {$value % $step == 0}
}
set row [lindex [$block getRows] 0]
set row_site [$row getSite]
lassign [$row getOrigin] row_x row_y
set on_rows [expr {[on_grid [expr {abs([lindex $origin 0] - $row_x)}] [$row_site getWidth]] &&
  [on_grid [expr {abs([lindex $origin 1] - $row_y)}] [$row_site getHeight]]}]
set block_step [expr {round($grid_step * $dbu)}]
set on_block_grid [expr {[on_grid [lindex $origin 0] $block_step] && [on_grid [lindex $origin 1] $block_step]}]
puts [format "PIN ACCESS origin (%s, %s) um: on the sites of the rows (%s x %s um) %s, on the %s um block grid %s" \
  $origin_x $origin_y [expr {[$row_site getWidth] / double($dbu)}] [expr {[$row_site getHeight] / double($dbu)}] \
  [expr {$on_rows ? "yes" : "no"}] $grid_step [expr {$on_block_grid ? "yes" : "no"}]]

# A pin is on a track when a track of its layer's preferred direction runs
# through the centre of its shape. Every pin of the block is one rectangle.
proc on_track {iterm} {
  set block [[$iterm getInst] getBlock]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} { return 0 }
  set box [$iterm getBBox]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set axis Y
  } else {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set axis X
  }
  for {set index 0} {$index < [$grid getNumGridPatterns$axis]} {incr index} {
    lassign [$grid getGridPattern$axis $index] first count step
    set offset [expr {$centre - $first}]
    if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $count} { return 1 }
  }
  return 0
}

# PIN ACCESS
# The access step stops at its first pin without access and then keeps no
# access point for any pin, so the pins that it names in its messages are
# taken as well as those left without an access point.
redirect_string_begin
set access_failed [catch {pin_access} message]
set access_log [redirect_string_end]
puts -nonewline $access_log
set blocked {}
foreach {-> name} [regexp -all -inline {No access point for u_block/(\S+) } $access_log] {
  lappend blocked $name
}
foreach {-> name} [regexp -all -inline "$design/(\\S+) N: \\d+" $access_log] {
  lappend blocked $name
}
foreach iterm [$inst getITerms] {
  if {!$access_failed && ![llength [$iterm getAccessPoints]]} {
    lappend blocked [[$iterm getMTerm] getName]
  }
}
set blocked [lsort -unique $blocked]
if {$access_failed && ![llength $blocked]} {
  lappend problems "access step failed ($message) and named no pin"
}

set counts [dict create]
foreach iterm [$inst getITerms] {
  set name [[$iterm getMTerm] getName]
  if {![dict exists $block_side $name]} continue
  set side [dict get $block_side $name]
  dict incr counts "$side pins"
  dict incr counts "$side on_track" [on_track $iterm]
  if {$name in $blocked} {
    dict incr counts "$side blocked"
  }
}
set no_access 0
foreach side {west east south north} {
  if {![dict exists $counts "$side pins"]} continue
  foreach key {on_track blocked} {
    if {![dict exists $counts "$side $key"]} { dict set counts "$side $key" 0 }
  }
  puts [format "PIN ACCESS %s edge: %d pins, %d on tracks, %d without access" $side \
    [dict get $counts "$side pins"] [dict get $counts "$side on_track"] [dict get $counts "$side blocked"]]
  incr no_access [dict get $counts "$side blocked"]
}
if {$no_access} {
  lappend problems "$no_access pins without access"
}

# ROUTE
# Free ports are placed for the shortest wires and face the block's pins.
# Turned ports are kept off the top's edges that face the pins, so every
# wire leaves its pin and turns onto another layer.
set exclusions {}
if {$port_places eq "turned"} {
  foreach side [lsort -unique [dict values $block_side]] {
    lappend exclusions -exclude [dict get {west left east right south bottom north top} $side]:*
  }
} elseif {$port_places ne "free"} {
  puts "PIN ACCESS FAIL: PIN_ACCESS_PORTS is free or turned, not $port_places"
  exit 1
}
place_pins -hor_layers M4 -ver_layers M5 {*}$exclusions
set_routing_layers -signal $signal_layers
file delete -force $drc_report
if {[catch {global_route} message]} {
  lappend problems "global route: $message"
}
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
  lappend problems "detailed route: $message"
}

set nets [$block getNets]
set routed 0
foreach net $nets {
  if {[$net getWire] ne "NULL"} { incr routed }
}
if {$routed < [llength $nets]} {
  lappend problems "[expr {[llength $nets] - $routed}] nets unrouted"
}
set wiring_faults [check_wiring]
if {$wiring_faults} {
  lappend problems "$wiring_faults opens or dead ends in the wiring"
}

# A missing report counts as a failure, never as a clean route.
set markers -1
if {[file exists $drc_report]} {
  set channel [open $drc_report r]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
} else {
  lappend problems "no DRC report written"
}
if {$markers > 0} {
  lappend problems "$markers DRC markers"
}
puts "PIN ACCESS $port_places ports: routed nets $routed of [llength $nets], wiring faults $wiring_faults, DRC markers $markers, pins without access $no_access"

if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "PIN ACCESS $problem"
  }
  puts "PIN ACCESS FAIL at ($origin_x, $origin_y) um, $port_places ports"
  exit 1
}
puts "PIN ACCESS PASS at ($origin_x, $origin_y) um, $port_places ports"
