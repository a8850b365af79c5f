# Output hold margin
# The L2 address registers sit on a gated branch that the tree clocks about 40 ps ahead of the mean
# arrival, and their path to the pin is the flop, an inverter and the output buffer, so their output hold
# at FF rests on a few picoseconds. Extraction after detailed routing moved it by 12 ps (run 10: +8.2 ps on
# global-routing parasitics, -3.6 ps at sign-off). The flow therefore times every clocked output with a
# minimum output delay of -25 ps, so that hold repair leaves that much margin at the pins. The setting is
# the flow's own and never reaches sign-off, whose constraints keep the specification's budget of 0 ps.
set output_hold_margin_ps 25
set_output_delay -min -$output_hold_margin_ps {*}[at_mean_arrival clk] \
  [get_ports -filter "direction == output" {quad_ready l2_*}]
set_output_delay -min -$output_hold_margin_ps {*}[at_mean_arrival reg_clk] [get_ports {reg_ack reg_rdata[*]}]

# Scan port hold
# The functional constraints hold the scan ports by case analysis, and the stages that free the scan
# enable for hold repair then saw no path from scan_in at all: run 13 missed shift-mode hold by 44.1 ps
# at SS from scan_in[0], whose first flop is clocked 55 ps after the mean arrival that the shift budget
# refers to. The scan inputs get the shift constraints' minimum delay of 0 ps at the mean arrival of
# their chain's clock. No maximum delay is set, since a shift path has the whole shift period. The scan
# outputs stay under the functional constraints' false path.
set core_scan_in {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
}
set_input_delay -min 0 {*}[at_mean_arrival clk] [get_ports $core_scan_in]
set_input_delay -min 0 {*}[at_mean_arrival reg_clk] [get_ports {scan_in[15]}]
