# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view, so they take twice the derate.
set macros [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Scan shift holds scan_en and test_mode high. Test mode also takes both resets straight from their pins.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# The tester holds both resets inactive while it shifts, since every flop then takes its scan input and
# a reset from the pin would otherwise reach the synchronizers of the other clock as a timed path.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# scan chains
# Chains 0 to 14 shift on the core clock and chain 15 on the register port clock.
set core_scan {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set register_scan {scan_in[15] scan_out[15]}

# core clock ports
set core_ports [concat {quad_* l2_*} $core_scan]
set core_inputs [get_ports -filter "direction == input" $core_ports]
set core_outputs [get_ports -filter "direction == output" $core_ports]
set_input_delay -max 3000 {*}$core $core_inputs
set_input_delay -min 0 {*}$core $core_inputs
set_output_delay -max 3000 {*}$core $core_outputs
set_output_delay -min 0 {*}$core $core_outputs

# register port clock ports
set register_ports [concat {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]} $register_scan]
set register_inputs [get_ports -filter "direction == input" $register_ports]
set register_outputs [get_ports -filter "direction == output" $register_ports]
set_input_delay -max 3000 {*}$register_port $register_inputs
set_input_delay -min 0 {*}$register_port $register_inputs
set_output_delay -max 3000 {*}$register_port $register_outputs
set_output_delay -min 0 {*}$register_port $register_outputs

# clock crossings
# The clocks stay asynchronous in shift mode, and every path between them goes through a synchronizer
# or a handshake that holds its data stable, so it is bounded to one core cycle and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
