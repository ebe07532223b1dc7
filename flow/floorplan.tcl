source flow/settings.tcl
set build $::env(BUILD_DIR)
set out $build/floorplan

# DESIGN
foreach lef $lef_files { read_lef $lef }
foreach lib $lib_files { read_liberty $lib }
read_verilog $build/synth/$design.v
link_design $design
set ::scan_en_free 1
read_sdc constraints/func.sdc
set_parasitics

# OUTLINE
# The core holds the cells and SRAMs at the target utilization, plus the
# keep-out. Taps are counted at one per tap distance along every row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
# Only the part of the keep-out that lies inside the core takes core area.
set keepout_in_core [expr {max(0.0, [lindex $keepout 2] - $core_margin) * max(0.0, [lindex $keepout 3] - $core_margin)}]

# The die is 3:2 and snapped to the grid step, so the utilization moves in
# steps of about two points. Of the die heights near the estimate, the one
# whose utilization outside the keep-out comes nearest the target is taken,
# unless the settings hold the frozen outline.
set estimate [expr {sqrt(($cell_area + $sram_area) / $core_utilization / $core_aspect) + 2 * $core_margin}]
set best_error 1.0
set heights {}
for {set step [expr {int($estimate / $grid_step) - 4}]} {$step <= int($estimate / $grid_step) + 6} {incr step} {
  lappend heights [expr {$step * $grid_step}]
}
if {[info exists frozen_die]} {
  set heights [list [lindex $frozen_die 1]]
}
foreach height $heights {
  set width [expr {$grid_step * round($core_aspect * $height / $grid_step)}]
  if {[info exists frozen_die]} {
    set width [lindex $frozen_die 0]
  }
  set inner_width [expr {$width - 2 * $core_margin}]
  set inner_height [expr {$height - 2 * $core_margin}]
  set rows [expr {$inner_height / 0.27}]
  set taps [expr {$rows * (2 + $inner_width / $tap_distance)}]
  set used [expr {$cell_area + $sram_area + $taps * $tap_area}]
  set utilization [expr {$used / ($inner_width * $inner_height - $keepout_in_core)}]
  if {abs($utilization - $core_utilization) < $best_error} {
    set best_error [expr {abs($utilization - $core_utilization)}]
    set die_width $width
    set die_height $height
    set core_width $inner_width
    set core_height $inner_height
    set planned_utilization $utilization
    set planned_taps $taps
  }
}
set taps $planned_taps
puts [format "OUTLINE planned utilization %.2f%%" [expr {100.0 * $planned_utilization}]]
puts [format "OUTLINE cells %.1f um2, SRAMs %.1f um2, taps %.1f um2 (%d), core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $sram_area [expr {$taps * $tap_area}] [expr {round($taps)}] $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]

# SRAMS
# Each SRAM stands upright with its pins on one long edge, in M4. Pairs
# stand back to back, so both pin edges of a pair face open rows of at
# least the channel width. The REG buffer runs along the north-west edge,
# the estimate store along the south-west edge east of the keep-out, and
# the LL store in one pair at each east corner.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    lappend srams [$inst getName]
  }
}
proc srams_of {unit} {
  upvar srams srams
  lsort [lsearch -all -inline -glob $srams "$unit.*"]
}
set reg_buffer [srams_of u_reg_buffer]
set estimate_store [srams_of u_dmrs_estimator]
set ll_store [srams_of u_classifier]
set unit_counts [expr {$memory eq "wide" ? {2 2 1} : {4 3 4}}]
if {[list [llength $reg_buffer] [llength $estimate_store] [llength $ll_store]] ne $unit_counts} {
  error "SRAMs not found by unit: [llength $reg_buffer] REG buffer, [llength $estimate_store] estimate, [llength $ll_store] LL"
}

set sram_width 16.72
set sram_height 42.0
set north [expr {$core_top - $sram_height}]
set south $core_bottom

# R0 keeps the pins on the west edge, MY turns them to the east edge.
# A soft blockage along the pin edge keeps global placement out of it, so
# that the wires to the 138 pins have room where they leave the macro.
# Repair and legalization may still put cells there, such as the hold
# buffers of the SRAM inputs.
proc place_sram {name x y orientation label} {
  global pin_strip_width dbu
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  if {$orientation eq "R0"} {
    set strip [list [expr {$x - $pin_strip_width}] $y $x [expr {$y + $height}]]
  } else {
    set edge [expr {$x + $width}]
    set strip [list $edge $y [expr {$edge + $pin_strip_width}] [expr {$y + $height}]]
  }
  create_blockage -region $strip -soft
  puts [format "SRAM %-4s %-40s %8.3f %8.3f %s" $label $name $x $y $orientation]
}

if {$memory eq "wide"} {
  # The wide-memory derivative's SRAMs all stand along the north edge, so
  # that the 84 um macros leave the south half of the core and the band
  # between the pin spans open. The REG buffer pair stands north of the
  # input stage, the estimate store east of it, both above the precompute,
  # and the LL macro north of the classifier with its pins west and the
  # output stage east of it. None stands within the pin clearance of a pin
  # span.
  set masters [dict create]
  foreach name [concat $reg_buffer $estimate_store $ll_store] {
    set master [[$block findInst $name] getMaster]
    dict set masters $name [list [expr {[$master getWidth] / double($dbu)}] \
      [expr {[$master getHeight] / double($dbu)}] [$master getName]]
  }
  foreach name $estimate_store {
    dict set store [lindex [dict get $masters $name] 2] $name
  }
  set store_low [dict get $store fakeram_256x128]
  set store_high [dict get $store fakeram_256x64]
  lassign [dict get $masters [lindex $reg_buffer 0]] tall_width tall_height
  lassign [dict get $masters $store_high] short_width short_height
  lassign [dict get $masters [lindex $ll_store 0]] ll_width ll_height

  set x [expr {[lindex $keepout 2] + $sram_channel}]
  place_sram [lindex $reg_buffer 0] $x [expr {$core_top - $tall_height}] R0 RB0
  place_sram [lindex $reg_buffer 1] [expr {$x + $tall_width}] [expr {$core_top - $tall_height}] MY RB1
  set x [expr {$x + 2 * $tall_width + $sram_channel}]
  place_sram $store_low $x [expr {$core_top - $tall_height}] R0 CE0
  place_sram $store_high [expr {$x + $tall_width}] [expr {$core_top - $short_height}] MY CE1
  set x [expr {$core_right - 2 * $sram_channel - $ll_width}]
  place_sram [lindex $ll_store 0] $x [expr {$core_top - $ll_height}] R0 LL0
} else {
  set x [expr {$core_left + $sram_channel}]
  place_sram [lindex $reg_buffer 0] $x $north R0 RB0
  place_sram [lindex $reg_buffer 1] [expr {$x + $sram_width}] $north MY RB1
  set x [expr {$x + 2 * $sram_width + $sram_channel}]
  place_sram [lindex $reg_buffer 2] $x $north R0 RB2
  place_sram [lindex $reg_buffer 3] [expr {$x + $sram_width}] $north MY RB3

  if {$estimate_store_at_keepout} {
    set x [lindex $keepout 2]
    place_sram [lindex $estimate_store 0] $x $south MY CE0
    set x [expr {$x + $sram_width + $sram_channel}]
    place_sram [lindex $estimate_store 1] $x $south R0 CE1
    place_sram [lindex $estimate_store 2] [expr {$x + $sram_width}] $south MY CE2
  } else {
    set x [expr {[lindex $keepout 2] + $sram_channel}]
    place_sram [lindex $estimate_store 0] $x $south R0 CE0
    place_sram [lindex $estimate_store 1] [expr {$x + $sram_width}] $south MY CE1
    set x [expr {$x + 2 * $sram_width + $sram_channel}]
    place_sram [lindex $estimate_store 2] $x $south R0 CE2
  }

  set x [expr {$core_right - $sram_channel - 2 * $sram_width}]
  if {$ll_store_face_to_face} {
    place_sram [lindex $ll_store 0] $x $north MY LL0
    place_sram [lindex $ll_store 1] [expr {$x + $sram_width + $sram_channel}] $north R0 LL1
    place_sram [lindex $ll_store 2] $x $south MY LL2
    place_sram [lindex $ll_store 3] [expr {$x + $sram_width + $sram_channel}] $south R0 LL3
  } else {
    place_sram [lindex $ll_store 0] $x $north R0 LL0
    place_sram [lindex $ll_store 1] [expr {$x + $sram_width}] $north MY LL1
    place_sram [lindex $ll_store 2] $x $south R0 LL2
    place_sram [lindex $ll_store 3] [expr {$x + $sram_width}] $south MY LL3
  }
}

# KEEP-OUT
# The corner is reserved for the modem's monitor: no cell, no wire and no
# grid shape. Rows are cut back to the keep-out's edge plus the halo.
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
create_blockage -region $keepout
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    create_obstruction -region $keepout -layer [$layer getName]
  }
}

# ROWS AND TAPS
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
set row_limit_x [expr {round(($keepout_x1 + $sram_halo) * $dbu)}]
set row_limit_y [expr {round(($keepout_y1 + $sram_halo) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $row_limit_y || [$box xMin] >= $row_limit_x} continue
  set row_site [$row getSite]
  set site_width [$row_site getWidth]
  set first [expr {int(ceil(double($row_limit_x - [$box xMin]) / $site_width))}]
  set sites [expr {[$row getSiteCount] - $first}]
  set name [$row getName]
  set origin_y [lindex [$row getOrigin] 1]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site [expr {[$box xMin] + $first * $site_width}] $origin_y \
      $orientation HORIZONTAL $sites $site_width
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

set short_rows 0
foreach row [$block getRows] {
  set width [expr {[[$row getBBox] getDX] / double($dbu)}]
  if {$width < 14.0} { incr short_rows }
}
puts "ROWS [llength [$block getRows]], shorter than 14 um: $short_rows"
if {$short_rows > 0} {
  error "$short_rows rows are shorter than 14 um, where no tap would be placed"
}

# PINS
# Every signal pin is placed at a computed position and fixed, so that a
# rebuild gives the same pin shapes. Interfaces follow the data flow from
# north to south on each edge, and every bus rises northward from bit 0.
# Pins stand four M4 tracks apart within an interface and 16 between
# interfaces, and each edge's set is centred between the SRAM rows.
proc bus {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set west_interfaces [list \
  [list re_valid re_ready {*}[bus re_tag 15 0] {*}[bus re_data 127 0]] \
  [list core_clk core_rst_n] \
  [list apb_clk apb_rst_n apb_psel apb_penable apb_pwrite {*}[bus apb_paddr 11 0] \
    {*}[bus apb_pwdata 31 0] {*}[bus apb_prdata 31 0] apb_pready apb_pslverr] \
  [list scan_en {*}[bus scan_in 15 0]]]
set east_interfaces [list \
  [list llr_valid llr_ready llr_last {*}[bus llr_data 15 0]] \
  [list cls_valid {*}[bus cls_class 1 0] {*}[bus cls_margin 7 0] cls_error] \
  [bus scan_out 15 0]]

set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_step
set track_origin [expr {double($track_origin) / $dbu}]
set track_step [expr {double($track_step) / $dbu}]
set pin_depth 0.084
set pin_width 0.024
set span_low [expr {$south + $sram_height + 2.0}]
set span_high [expr {$north - 2.0}]

set placed_ports {}
foreach {edge interfaces x} [list \
    west $west_interfaces [expr {$pin_depth / 2}] \
    east $east_interfaces [expr {$die_width - $pin_depth / 2}]] {
  set tracks [expr {$pin_gap_tracks * ([llength $interfaces] - 1)}]
  foreach names $interfaces {
    incr tracks [expr {$pin_pitch_tracks * ([llength $names] - 1)}]
  }
  set middle [expr {round((($span_low + $span_high) / 2 - $track_origin) / $track_step)}]
  set track [expr {$middle + $tracks / 2}]
  if {$track_origin + ($track - $tracks) * $track_step < $span_low ||
      $track_origin + $track * $track_step > $span_high} {
    error "$edge pins need $tracks tracks, more than the span between the SRAM rows"
  }
  foreach names $interfaces {
    foreach name $names {
      if {[$block findBTerm $name] eq "NULL"} {
        error "pin table names $name, which the netlist lacks"
      }
      set y [expr {$track_origin + $track * $track_step}]
      place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size [list $pin_depth $pin_width]
      lappend placed_ports $name
      incr track -$pin_pitch_tracks
    }
    incr track [expr {$pin_pitch_tracks - $pin_gap_tracks}]
  }
  puts [format "PINS %s: %d pins, %d tracks" $edge [llength [concat {*}$interfaces]] $tracks]
}
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND} && [$port getName] ni $placed_ports} {
    error "port [$port getName] has no place in the pin table"
  }
}

# UNITS
# Cells and flops per unit, by the first level of their instance path.
set units [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set unit [lindex [split [$inst getName] "./"] 0]
  if {![string match u_* $unit]} { set unit top }
  dict incr units "$unit cells"
  if {[$master isSequential]} { dict incr units "$unit flops" }
}
set report [open $out/units.txt w]
puts $report [format "%-20s %8s %8s" unit cells flops]
foreach unit [lsort -unique [lmap key [dict keys $units] {lindex $key 0}]] {
  set flops [expr {[dict exists $units "$unit flops"] ? [dict get $units "$unit flops"] : 0}]
  puts $report [format "%-20s %8d %8d" $unit [dict get $units "$unit cells"] $flops]
}
close $report

write_db $out/floorplan.odb
write_def $out/floorplan.def
