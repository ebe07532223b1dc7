source flow/settings.tcl
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set out $build/final

# One corner a session, since with several loaded the fast view would take
# the slow corner's clock-to-output.
read_db $out/final.odb
foreach lib $lib_files {
  read_liberty [expr {$corner eq "fast" ? [string map {_SS_ _FF_} $lib] : $lib}]
}

# CONSTRAINTS
# The model would count the input drivers into every arc, so they are left
# out of the copy that it is written from.
set source [open constraints/func.sdc]
set lines [split [read $source] \n]
close $source
set sdc $out/${design}_$corner.sdc
set copy [open $sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $copy
set ::clock_tree_built 1
read_sdc $sdc

set_parasitics
read_spef $out/$design.spef
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
