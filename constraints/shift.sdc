# CLOCKS
# Both clocks shift at 100 MHz from the tester.
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name apb_clk -period $shift_period [get_ports apb_clk]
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
# Every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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
set port_delay [expr {0.3 * $shift_period}]

# CORE PORTS
set core_inputs [get_ports {re_valid re_data[*] re_tag[*] llr_ready}]
set core_outputs [get_ports {re_ready llr_valid llr_data[*] llr_last cls_valid cls_class[*] cls_margin[*] cls_error}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $port_delay $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $port_delay $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# APB PORTS
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$apb_outside -max $port_delay $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $port_delay $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN ENABLE
set_input_delay {*}$core_outside -max $port_delay [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# RESETS
# Both resets are asynchronous and assert at the clear pins of their own
# two-flop synchronizer. Bound the assertion path to one shift period and
# cut its hold check, since release is timed from the synchronizer's clock.
set_max_delay $shift_period -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# CLOCK CROSSINGS
# The two clocks stay asynchronous in shift, and no chain crosses between
# them. The functional crossings keep the bound of one core period that
# they meet in function, and hold has no meaning between unrelated edges.
set crossing_bound 741
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set crossing_bound $::env(CORE_PERIOD_PS)
}
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
