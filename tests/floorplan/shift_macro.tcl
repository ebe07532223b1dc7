# Writes a copy of the floorplan database with one SRAM moved, which the
# floorplan check must refuse: by SHIFTED_DY um, or to SHIFTED_AT (x y in
# um, the lower-left corner).
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst $::env(SHIFTED_MACRO)]
if {$inst eq "NULL"} {
  error "no instance $::env(SHIFTED_MACRO)"
}
lassign [$inst getLocation] x y
if {[info exists ::env(SHIFTED_AT)]} {
  lassign $::env(SHIFTED_AT) new_x new_y
  set x [expr {round($new_x * $dbu)}]
  set y [expr {round($new_y * $dbu)}]
} else {
  set y [expr {$y + round($::env(SHIFTED_DY) * $dbu)}]
}
$inst setPlacementStatus PLACED
$inst setLocation $x $y
$inst setPlacementStatus FIRM
write_db $::env(SHIFTED_DB)
