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
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/congestion_global_route.rpt

# repair on routed parasitics at SS; the tree's pass has repaired hold at FF
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en scan_in[*]}]
unset_dont_use [get_lib_cells */*_ASAP7_75t_$fast_vt]
set setup_iterations 60
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -max_iterations $setup_iterations
# as after the tree, hold moves may touch failing setup paths
repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# ASAP7's technology LEF has no antenna rules, so this finds nothing to repair and is kept for the record.
repair_antennas
check_antennas -report_file $reports/antenna_global_route.rpt

estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
report_design_area

write_db $build/global_route.odb
