source flow/load.tcl
read_db $build/routed.odb
set_layer_parasitics
set ::clock_tree_built 1
read_constraints $func_sdc
check_constraints
restrict_cells
source flow/port_hold.tcl
source flow/repair_steps.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# parasitics of the routed wires
# The nets that the repairs add or change get placement estimates. The kit's rules file holds one
# extraction model, so both corners read the same SPEF.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 SS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_routed.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco_routed.spef
}

# The scan enable is left free, as in the repairs before routing.
unset_case_analysis [get_ports {scan_en scan_in[*]}]
report_wns
report_tns
report_worst_slack -min
report_electrical eco_before

# Only the cells that the repairs add or resize may move when the placement is legalized, and only the
# nets on their pins are routed again. A swap between LVT and SLVT keeps the footprint and the pins, so
# a cell is compared by its master's name without the threshold voltage.
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] {} name
  return [list {*}[$inst getLocation] $name]
}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}
global_route -start_incremental

# electrical, setup, hold, setup
set start [clock seconds]
repair_design -slew_margin 10 -cap_margin 10
puts "repair_design: [expr {[clock seconds] - $start}] s"
repair_setup
set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations
puts "repair_timing -hold: [expr {[clock seconds] - $start}] s"
repair_setup

# legalize around the unchanged cells
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# reroute the changed nets
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [llength $changed] cells added or changed, wires of $destroyed nets taken up"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt

set start [clock seconds]
detailed_route -output_drc $reports/eco_drc.rpt -save_guide_updates -droute_end_iter $eco_route_last_round -verbose 1
puts "detailed_route: [expr {[clock seconds] - $start}] s"
check_antennas -report_file $reports/antenna_eco.rpt

write_db $build/eco.odb
