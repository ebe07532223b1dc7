# CORE CLOCK
# The speed grade sets the period in CORE_PERIOD_PS: 741 ps for the
# 1,350 MHz grade, which is also the default, and 666.7 ps for 1,500 MHz.
set core_period 741
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB CLOCK
set apb_period 10000
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 22 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CLOCK TREE
# Every pin of both trees, from the port to the register clock pins, is
# held to 60 ps of transition at each corner.
set_max_transition 60 -clock_path [all_clocks]

# MODE
# Scan shift is off in function. The flow reads this file with
# scan_en_free set, so that the shift paths get hold repair as well.
if {!([info exists ::scan_en_free] && $::scan_en_free)} {
  set_case_analysis 0 [get_ports scan_en]
}

# FANOUT
# Every net, clock nets included, drives at most 32 inputs.
set_max_fanout 32 [current_design]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so they are derated twice as far as the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# RE INPUT
set re_inputs [get_ports {re_valid re_data[*] re_tag[*]}]
set_input_delay {*}$core_outside -max 300 $re_inputs
set_input_delay {*}$core_outside -min 0 $re_inputs
set_output_delay {*}$core_outside -max 300 [get_ports re_ready]
set_output_delay {*}$core_outside -min 0 [get_ports re_ready]

# LLR OUTPUT
set llr_outputs [get_ports {llr_valid llr_data[*] llr_last}]
set_output_delay {*}$core_outside -max 335 $llr_outputs
set_output_delay {*}$core_outside -min 0 $llr_outputs
set_input_delay {*}$core_outside -max 335 [get_ports llr_ready]
set_input_delay {*}$core_outside -min 0 [get_ports llr_ready]

# CLASS AND STATUS
set cls_outputs [get_ports {cls_valid cls_class[*] cls_margin[*] cls_error}]
set_output_delay {*}$core_outside -max 370 $cls_outputs
set_output_delay {*}$core_outside -min 0 $cls_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN
# Chains 0 to 14 hold core_clk flops and chain 15 the apb_clk flops.
# scan_en counts on core_clk, and its paths to the APB flops are bounded
# as a crossing.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set core_scan_delay [expr {0.3 * $core_period}]
set apb_scan_delay [expr {0.3 * $apb_period}]
set_input_delay {*}$core_outside -max $core_scan_delay [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max $core_scan_delay $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max $apb_scan_delay [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max $apb_scan_delay [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# RESETS
# Both resets are asynchronous and assert at the clear pins of their own
# two-flop synchronizer, whose output gates the handshake outputs in the
# same cycle. Bound that assertion path to one core period, and cut its
# hold check, since release is timed from the synchronizer's clock.
set_max_delay $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# The APB reset gates apb_pready, whose budget is on the 10 ns clock, so
# its assertion path gets one APB period.
set_max_delay $apb_period -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# CLOCK CROSSINGS
# The two clocks are asynchronous. Every crossing is a level request or
# acknowledge into a two-flop synchronizer, or data held stable from
# before the request until after the acknowledge. One core period bounds
# each direction well inside the two-cycle synchronizer delay, and hold
# has no meaning between unrelated edges.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
