source flow/load.tcl
read_db $build/scan.odb
read_constraints $func_sdc
check_constraints
check_macros
check_supply
set_layer_parasitics
restrict_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The wirelength mode leaves out the timing-driven and routability passes, which take most of the run.
if {$::env(PLACE_MODE) eq "timing"} {
  global_placement -timing_driven -routability_driven -density $place_density
} elseif {$::env(PLACE_MODE) eq "wirelength"} {
  global_placement -density $place_density
} else {
  error "unknown placement mode $::env(PLACE_MODE)"
}

estimate_parasitics -placement
report_wns
report_tns
report_design_area

write_db $build/global_place.odb
