source flow/load.tcl
read_db $build/cts_repair.odb
set_layer_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $func_sdc
check_constraints
restrict_cells

# route
# Run 08 still overflowed after 30 rounds, and the router then dropped the clock nets' wider rules one
# batch at a time and began again each time, at up to a minute a round. The rules that the tree builder
# put on its root nets are therefore taken off before routing, and ten rounds bound the stage; what
# overflows is reported.
set rules_removed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules_removed
  }
}
puts "non-default rules taken off $rules_removed nets"
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $reports/congestion_global_route.rpt

# ASAP7's technology LEF has no antenna rules and the kit no diode cell, so antennas are only checked.
estimate_parasitics -global_routing
check_antennas -report_file $reports/antenna_global_route.rpt

report_wns
report_tns
report_worst_slack -min
report_design_area

write_db $build/global_route.odb
