# Writes a copy of the floorplan database with one SRAM moved 4.32 um
# down from its partner's end, on rows and tracks still, which the
# floorplan check must refuse.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set inst [$block findInst $::env(SHIFTED_MACRO)]
if {$inst eq "NULL"} {
  error "no instance $::env(SHIFTED_MACRO)"
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y - 4320}]
$inst setPlacementStatus FIRM
write_db $::env(SHIFTED_DB)
