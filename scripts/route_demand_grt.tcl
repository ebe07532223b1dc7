source scripts/read_design.tcl
set gcell_file [check_input DEMAND_GCELLS]
if {$gcell_file eq ""} {
  error "DEMAND_GCELLS is not set"
}

# TIMING
# Read as the routing stage reads it, so that clock nets keep their layers
# and the timing-driven share of nets is the same.
define_corners slow fast
read_corner_libraries
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_false_path -setup -from [get_ports scan_en]
set_parasitics

# GLOBAL ROUTE
# The routing stage keeps a quarter of every layer in hand. Another share
# can be given to see the demand without it.
set adjustment [check_input DEMAND_ADJUSTMENT 0.25]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 $adjustment
global_route -allow_congestion -verbose \
  -congestion_report_file [file rootname $gcell_file]_congestion.rpt

# GCELL DUMP
# The grid keeps each gcell's tracks and their use per layer after the
# route. Capacity is counted before the adjustment, and the router books
# the tracks held in hand and those that a blockage or strap closes as
# used.
set grid [$block getGCellGrid]
set die [$block getDieArea]
set xs [$grid getGridX]
set ys [$grid getGridY]

set out [open $gcell_file w]
puts $out "dbu $dbu"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "adjustment $adjustment"
puts $out "x $xs"
puts $out "y $ys"
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  puts $out "layer $name [string tolower [$layer getDirection]]"
  for {set j 0} {$j < [llength $ys]} {incr j} {
    set row {}
    for {set i 0} {$i < [llength $xs]} {incr i} {
      lappend row [expr {int([$grid getCapacity $layer $i $j])}] [expr {int([$grid getUsage $layer $i $j])}]
    }
    puts $out "row $j $row"
  }
}
close $out
puts "wrote $gcell_file"
