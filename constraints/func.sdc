# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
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

# The test controller holds scan_en, test_mode and scan_in low in functional mode.
set_case_analysis 0 [get_ports {scan_en test_mode scan_in[*]}]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# quad intake
set quad_inputs [get_ports -filter "direction == input" quad_*]
set_input_delay -max 400 {*}$core $quad_inputs
set_input_delay -min 0 {*}$core $quad_inputs
set_output_delay -max 400 {*}$core [get_ports quad_ready]
set_output_delay -min 0 {*}$core [get_ports quad_ready]

# L2 port
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay -max 500 {*}$core $l2_inputs
set_input_delay -min 0 {*}$core $l2_inputs
set_output_delay -max 500 {*}$core $l2_outputs
set_output_delay -min 0 {*}$core $l2_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay -max 2500 {*}$register_port $register_inputs
set_input_delay -min 0 {*}$register_port $register_inputs
set_output_delay -max 2500 {*}$register_port $register_outputs
set_output_delay -min 0 {*}$register_port $register_outputs

# resets
# The zero delays only give each reset its clock. Both are asynchronous at the pin and enter
# through two-flop synchronizers, so the path to the first stage is bounded to one core cycle
# and has no hold check.
set_input_delay 0 {*}$core [get_ports rst_n]
set_input_delay 0 {*}$register_port [get_ports reg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# clock crossings
# Every path between the two clocks goes through a synchronizer or a handshake that holds its data
# stable, so it is bounded to one core cycle and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# scan chains
# Chains 0 to 14 shift on the core clock and chain 15 on the register port clock.
set core_scan {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan "scan_out\[$chain\]"
}
set_output_delay 3000 {*}$core [get_ports $core_scan]
set_output_delay 3000 {*}$register_port [get_ports {scan_out[15]}]
# scan_out is strobed only in shift mode, and its delay above only keeps every port constrained.
set_false_path -to [get_ports {scan_out[*]}]
