# Run as: gatesyn tools/synth.tcl, with the variables that tools.mk exports.
set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# SS corner, LVT first for the units and the flops, then RVT and SLVT.
# The SRAMs' views count in ns and pF, so they are read last.
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach master $::env(SRAM_MASTERS) {
  read_liberty $platform/lib/NLDM/$master.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $::env(SRAM_MASTERS) {
  read_lef $platform/lef/$master.lef
}
flow_source $platform/setRC.tcl

# CELLS
# DFFHQx4 has no scan twin, and the scan flops come in by swap after the
# floorplan, so synthesis maps to DFFHQN only. The sub-unit cells are barred
# as in the platform, to ease routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHL* DLL*}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# DESIGN
foreach name $::env(RTL_DEFINES) {
  read_rtl -define $name
}
read_rtl -top $top {*}$::env(RTL_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across
link_design $top

# Clock gates whose enable is constant would otherwise be dropped.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L"]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -effort high -stages $out_dir/stages

# RESULTS
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/checks.txt
