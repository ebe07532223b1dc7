# Sourced by the global routing stage after hold repair. Needs settings.tcl.

# HOLD BUFFER RECOVERY
# Hold repair on placement and global-route estimates leaves buffers that
# the later wires do not need, most on the scan hops between neighbouring
# flops. A hold buffer is taken out when the hold slack at its output,
# less its own delay at the fast corner, still keeps the margin and a
# guard for the load that its driver takes over. Buffers are tried from
# the largest slack down, and every slack is read again after a removal,
# so that a chain gives up only what it can spare.
proc recover_hold_buffers {margin guard} {
  set ranked {}
  foreach inst [get_cells -quiet hold*] {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    lappend ranked [list [get_full_name $inst] [get_property $output slack_min]]
  }
  set removed 0
  set area 0.0
  foreach entry [lsort -real -decreasing -index 1 $ranked] {
    set inst [get_cells [lindex $entry 0]]
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set slack [get_property $output slack_min]
    set delay [expr {[get_property $output arrival_min] - [get_property $input arrival_min]}]
    if {$slack - $delay < $margin + $guard} continue
    set cell_area [get_property [get_lib_cells -of_objects $inst] area]
    remove_buffers $inst
    incr removed
    set area [expr {$area + $cell_area}]
  }
  puts [format "HOLD RECOVERY removed %d of %d hold buffers, %.2f um2" $removed [llength $ranked] $area]
}
