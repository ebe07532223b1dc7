source flow/settings.tcl
set_thread_count 4
set database $::env(ECO_DB)
set spef $::env(ECO_SPEF)
set corner $::env(ECO_CORNER)
set endpoints $::env(ECO_ENDPOINTS)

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

# TOUCHED ENDPOINTS
# One endpoint a line: a pin as instance/pin, or a port. A line that names
# nothing in the design, or an endpoint without a path, stops the report.
puts [format "TIMING %s %s on %s" $corner [expr {$side eq "max" ? "setup" : "hold"}] $database]
set count 0
set handle [open $endpoints]
foreach name [split [read $handle] "\n"] {
  set name [string trim $name]
  if {$name eq "" || [string index $name 0] eq "#"} continue
  set target [get_pins -quiet $name]
  set kind PATH
  if {[llength $target] == 0} {
    set target [get_ports -quiet $name]
    set kind PORT
  }
  if {[llength $target] != 1} {
    error "endpoint $name names [llength $target] pins or ports"
  }
  set path [find_timing_paths -to $target -path_delay $side]
  if {[llength $path] == 0} {
    error "no $side path to $name"
  }
  puts [format "%s %s %8.1f ps from %s" $kind $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
  incr count
}
close $handle
if {$count == 0} {
  error "no endpoints in $endpoints"
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
puts [format "WORST %s %.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] $worst]
