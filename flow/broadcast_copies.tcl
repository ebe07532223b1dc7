source flow/settings.tcl
set_thread_count 4
set build $::env(BUILD_DIR)

read_db $build/final/final.odb
set block [ord::get_db_block]

# Placement names every copy after its flop, with _copy and a number.
set copies {}
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[lindex [split $name .] 0] ni $broadcast_units} continue
  incr flops
  if {[regexp {^(.*?)(_copy[0-9]+)+$} $name -> original]} {
    dict lappend copies $original $name
  }
}
if {$flops == 0} {
  error "no flip-flops under [join $broadcast_units { or }] in the final layout"
}

set total [llength [concat {*}[dict values $copies]]]
puts "COPIES: $total placement copies of [dict size $copies] flip-flops in [join $broadcast_units { and }],\
out of $flops flip-flops there in the final layout"
set rows [lsort -integer -decreasing -index 0 [lmap {original names} $copies {list [llength $names] $original}]]
puts [format "%6s  %s" copies flip-flop]
foreach row [lrange $rows 0 9] {
  puts [format "%6d  %s" {*}$row]
}
