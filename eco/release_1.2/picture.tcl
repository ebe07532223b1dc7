# Run in openroad, which can draw; the ECO layout is read as DEF.
source flow/settings.tcl
foreach lef $lef_files { read_lef $lef }
read_def $::env(ECO_DEF)

# AREA
# The used spare cells and the output register, with some margin.
set xs {}
set ys {}
set report [open $::env(ECO_REPORT)]
foreach line [split [read $report] \n] {
  if {[regexp {^SPARE \S+ \(\S+\) at ([0-9.]+) ([0-9.]+) um} $line -> x y]} {
    lappend xs $x
    lappend ys $y
  }
}
close $report
if {[llength $xs] == 0} {
  error "no SPARE lines in $::env(ECO_REPORT)"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[string match {u_classifier.u_output.llr_data*} [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [expr {double([$box xMin]) / $dbu}]
    lappend ys [expr {double([$box yMin]) / $dbu}]
  }
}
set margin 6.0
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
               [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]

# NETS OF THE CLAMP
# The picture is drawn without selection, so every other net loses its
# wiring in this session and only the nets that the change rewired show.
set touched [open $::env(ECO_TOUCHED)]
set shown [dict create]
foreach name [split [read $touched] \n] {
  if {$name ne ""} {
    dict set shown $name 1
  }
}
close $touched
foreach net [$block getNets] {
  if {[dict exists $shown [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set hidden {}
foreach layer {M1 V0 M8 M9 V7 V8 Pad} {
  lappend hidden -display_option [list Layers/$layer false]
}
foreach supply {Power Ground} {
  lappend hidden -display_option [list Nets/$supply false]
}
save_image -area $area -width 1000 {*}$hidden $::env(PICTURE_FILE)
