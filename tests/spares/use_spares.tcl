# Writes a copy of the database in which a spare NAND2 and a spare
# inverter gate one register's D input. SPARES_BAD spoils the change in a
# way that the spare check must refuse.
source [file join [file dirname [info script]] .. .. scripts read_design.tcl]

set output [check_input SPARES_DB]
if {$output eq ""} {
  error "SPARES_DB is not set"
}
set bad [check_input SPARES_BAD]
if {$bad ni {"" open_input undriven_input open_output no_dont_touch}} {
  error "SPARES_BAD $bad is none of open_input, undriven_input, open_output, no_dont_touch"
}
set cluster [check_input SPARES_CLUSTER ${spare_prefix}c05_r03_0]
set nand [$block findInst ${cluster}_nand3]
set inverter [$block findInst ${cluster}_inv0]
if {$nand eq "NULL" || $inverter eq "NULL"} {
  error "cluster $cluster has no nand3 or inv0"
}

# NEAREST REGISTERS
lassign [$nand getLocation] x y
set registers {}
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL" || [$inst isDoNotTouch]} continue
  lassign [$inst getLocation] register_x register_y
  lappend registers [list [expr {abs($register_x - $x) + abs($register_y - $y)}] $inst]
}
set registers [lsort -integer -index 0 $registers]
set register [lindex $registers 0 1]
set data_net [[$register findITerm D] getNet]
set enable_net NULL
foreach entry [lrange $registers 1 end] {
  set net [[[lindex $entry 1] findITerm QN] getNet]
  if {$net ne "NULL" && $net ne $data_net} {
    set enable_net $net
    break
  }
}
if {$enable_net eq "NULL"} {
  error "no register output near $cluster"
}

# GATE THE REGISTER INPUT
# D becomes data AND enable. Only the connectivity changes, the touched
# nets keep their old wires and are not routed again.
$nand setDoNotTouch 0
$inverter setDoNotTouch 0
set product [odb::dbNet_create $block eco_spare_product]
set gated [odb::dbNet_create $block eco_spare_gated]

[$nand findITerm A] disconnect
[$nand findITerm A] connect $data_net
[$nand findITerm B] disconnect
switch $bad {
  open_input {}
  undriven_input {
    [$nand findITerm B] connect [odb::dbNet_create $block eco_spare_floating]
  }
  default {
    [$nand findITerm B] connect $enable_net
  }
}
[$nand findITerm Y] connect $product

[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $product
[$inverter findITerm Y] connect $gated
if {$bad ne "open_output"} {
  [$register findITerm D] disconnect
  [$register findITerm D] connect $gated
}

if {$bad ne "no_dont_touch"} {
  $nand setDoNotTouch 1
  $inverter setDoNotTouch 1
}

puts "ECO [plain_name [$register getName]] D from [plain_name [$data_net getName]] to [$gated getName],\
  gated by [plain_name [$enable_net getName]] through [$nand getName] and [$inverter getName]\
  ([expr {$bad eq "" ? "good" : "bad: $bad"}])"
write_db $output
