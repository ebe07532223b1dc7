source flow/settings.tcl
set build $::env(BUILD_DIR)
set out $build/scan

read_db $build/pdn/pdn.odb

# SCAN FLOP SWAP
# Every DFFHQNxN becomes the SDFHxN of its threshold. Both store D and
# drive its complement on QN, so the swap keeps the function with no cell
# added. SE joins scan_en; SI stays open until the chains are stitched by
# location after global placement. Flops with an asynchronous clear (the
# reset synchronizers) have no scan twin and stay off the chains. The twin
# has two more pins, so the flop is made anew under its own name.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "no scan twin for $name" }
    set flop [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $flop]
    $inst setOrient $orientation
    $inst setLocation {*}$location
    dict for {pin net} $pins { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![regexp {^(SDFH|ICG)} $name]} {
    dict incr kept $name
  }
}
puts "SCAN swapped $swapped flops; kept off the chains: $kept"
if {[dict exists $kept DFFHQx4_ASAP7_75t_L] || [dict exists $kept DFFHQx4_ASAP7_75t_R] || [dict exists $kept DFFHQx4_ASAP7_75t_SL]} {
  error "DFFHQx4 has no scan twin and must not reach the layout"
}

global_connect

write_db $out/scan.odb
write_def $out/scan.def
