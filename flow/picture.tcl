# Run in openroad, which can draw; the placement database is read as DEF.
source flow/settings.tcl
set stage $::env(PICTURE_STAGE)
set build $::env(BUILD_DIR)

foreach lef $lef_files { read_lef $lef }
read_def $build/$stage/$stage.def

# Wires and the grid would hide the cells, so no layer is drawn.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1000 {*}$hidden $::env(PICTURE_FILE)
