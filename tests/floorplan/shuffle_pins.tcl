# Writes a copy of the floorplan database with two bits of re_data
# exchanged, which the floorplan check must refuse.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set first [lindex [[$block findBTerm {re_data[3]}] getBPins] 0]
set second [lindex [[$block findBTerm {re_data[4]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_shape [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_shape [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
foreach bpin [list $first $second] shape [list $second_shape $first_shape] {
  set bterm [$bpin getBTerm]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin {*}$shape
  $bpin setPlacementStatus FIRM
}
write_db $::env(SHUFFLED_DB)
