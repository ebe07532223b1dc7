source flow/settings.tcl
set_thread_count 4
set database $::env(ECO_DB)
set spef $::env(ECO_SPEF)
set corner $::env(ECO_CORNER)

# One corner a session, setup at the slow one and hold at the fast one.
switch $corner {
  slow { set libs $lib_files; set side max }
  fast { set libs [lmap lib $lib_files {string map {_SS_ _FF_} $lib}]; set side min }
  default { error "ECO_CORNER is $corner, not slow or fast" }
}
read_db $database
foreach lib $libs { read_liberty $lib }
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $spef

# OUTPUT REGISTER PATHS
# Every path of the change ends at a D pin of the llr_data register, and
# the clamp's inputs load the other bits' D nets as well.
puts [format "TIMING %s %s on %s" $corner [expr {$side eq "max" ? "setup" : "hold"}] $database]
for {set bit 0} {$bit < 16} {incr bit} {
  set pin [get_pins "u_classifier.u_output.llr_data\\\[$bit\\\]\$_DFF_P_/D"]
  set path [find_timing_paths -to $pin -path_delay $side]
  if {[llength $path] == 0} {
    error "no $side path to llr_data bit $bit"
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  puts [format "PATH llr_data\[%d\] %8.1f ps from %s" $bit $slack $start]
}
# The port paths after the register, which the clamp leaves alone. Their
# slack against the output budget is the other place where the clamp
# could have gone.
for {set bit 0} {$bit < 16} {incr bit} {
  set path [find_timing_paths -to [get_ports "llr_data\[$bit\]"] -path_delay $side]
  if {[llength $path] == 0} {
    error "no $side path to port llr_data\[$bit\]"
  }
  puts [format "PORT llr_data\[%d\] %8.1f ps from %s" $bit [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
puts [format "WORST %s %.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] $worst]
