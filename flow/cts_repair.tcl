source flow/load.tcl
read_db $build/scan_order.odb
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

# hold at both corners
# Setup is left to the pass after global routing: with both corners loaded and the clocks propagated,
# each setup move took over half a minute here. Hold repair may worsen setup, since guarding every
# failing setup path made it take minutes a move; the hold paths are short ones, and setup is
# repaired again after global routing.
repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations

# new buffers onto the supply nets
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
report_design_area

write_db $build/cts_repair.odb
