source flow/settings.tcl
set build $::env(BUILD_DIR)
set out $build/pdn

read_db $build/floorplan/floorplan.odb

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows. M5 and M6 carry sparse straps, M7
# wider ones, and M8 and M9 a mesh of 1.6 um straps, whose M9 shapes are
# the block's supply pins. The M5 pitch is under half the SRAM width, so
# every SRAM is crossed by at least one strap of each net. M7 to M9 run at
# 10.8 um: at 21.6 um the east edge lay 18 um from the nearest VDD pin and
# the drop reached 3.9%. No signal routes on M8 and M9, and M7 gives up
# about a tenth of its tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 8.1 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the cut spacing on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAMs obstruct M1 to M4 only, and their supply pins are M4 bars
# across the whole width. Each draws about 6 mW, so its own M5 straps at
# 2.16 um, in place of the core's two, take the bars to the M6 straps.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.096 -pitch 2.16 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# KEEP-OUT
# No supply shape may enter the keep-out, whatever the grid cut around it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $keepout x0 y0 x1 y1
set inside 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] > round($x0 * $dbu) && [$box xMin] < round($x1 * $dbu) &&
          [$box yMax] > round($y0 * $dbu) && [$box yMin] < round($y1 * $dbu)} {
        incr inside
      }
    }
  }
}
puts "KEEP-OUT supply shapes inside: $inside"
if {$inside > 0} {
  error "the power grid enters the keep-out with $inside shapes"
}

write_db $out/pdn.odb
write_def $out/pdn.def
