source flow/load.tcl
read_db $build/cts.odb
set_layer_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The port budgets count from the built tree's mean arrival, so the constraints are read once it exists.
set ::clock_tree_built 1
read_constraints $func_sdc
check_constraints
restrict_cells

# Shift paths get hold repair only with the scan enable free, and their setup is short at any period.
unset_case_analysis [get_ports {scan_en scan_in[*]}]

# setup, then hold at both corners
# Each setup move costs about five seconds here with the tree's clocks propagated, so the setup pass is
# bounded and the rest is left to the pass after global routing.
unset_dont_use [get_lib_cells */*_ASAP7_75t_$fast_vt]
set setup_iterations 200
repair_timing -setup -setup_margin $setup_margin_ps -max_iterations $setup_iterations
repair_timing -hold -hold_margin $hold_margin_ps

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
report_design_area

write_db $build/cts_repair.odb
