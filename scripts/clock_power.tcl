# Clock network power with the data inputs quiet, on a database after the tree (DB): how much the tree
# and its loads draw when every gate is open. Used to compare tree-building settings.
source flow/load.tcl
read_db $::env(DB)
set_layer_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $func_sdc
# data inputs quiet, so only the clock network switches
set_power_activity -input -activity 0
set_power_activity -input_port clk -activity 2
report_power
set dummies 0; set bufs 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkload* [$inst getName]]} {incr dummies}
  if {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]} {incr bufs}
}
puts "dummy loads $dummies, tree buffers $bufs"
report_clock_skew -setup
