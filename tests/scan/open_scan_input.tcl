source [file join [file dirname [info script]] .. .. scripts read_design.tcl]

set output [check_input OPEN_SCAN_DB]
if {$output eq ""} {
  error "OPEN_SCAN_DB is not set"
}

# FLOP ON CHAIN 3
# The first scan flop that scan_in[3] reaches through repeaters.
set net [[$block findBTerm "scan_in\[3\]"] getNet]
set victim NULL
while {$victim eq "NULL" && $net ne "NULL"} {
  set next NULL
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      set victim $iterm
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
      set next [[$cell findITerm Y] getNet]
    }
  }
  if {$victim eq "NULL"} {
    set net $next
  }
}
if {$victim eq "NULL"} {
  error "scan_in\[3\] reaches no SI pin"
}

# OPEN SCAN INPUT
$victim disconnect
$victim connect [odb::dbNet_create $block open_scan_input]
write_db $output
puts "SI of [plain_name [[$victim getInst] getName]] left on net open_scan_input in $output"
