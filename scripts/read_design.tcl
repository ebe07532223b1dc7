# Sourced by the checks, whose inputs come as environment variables on the
# command line (CHECK_DB=... openroad -exit scripts/NAME.tcl), because
# OpenROAD passes no arguments to its script.

proc check_input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc check_file {name {default ""}} {
  set path [check_input $name $default]
  if {$path eq ""} {
    error "$name is not set"
  }
  if {![file isfile $path] || ![file readable $path]} {
    error "$name: cannot read $path"
  }
  return $path
}

# Instance names as the RTL spells them, without the escapes of the layout.
proc plain_name {name} {
  string map {\\ ""} $name
}

# A glob in which brackets stand for themselves, as in instance names.
proc literal_glob {pattern} {
  string map [list \\ \\\\ \[ \\\[ \] \\\]] $pattern
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

# FLOW SETTINGS
set settings_file [check_file CHECK_SETTINGS flow/settings.tcl]
source $settings_file
set_thread_count 4

# DATABASE
# An .odb is read as it is. A DEF takes the kit's LEFs from the settings.
set database [check_file CHECK_DB]
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $database
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no design in $database"
}
set dbu [$block getDbUnitsPerMicron]
puts "design [$block getName] from $database, settings $settings_file"
