source flow/load.tcl
read_db $build/cts_repair.odb
set_layer_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $func_sdc
check_constraints
restrict_cells
source flow/port_hold.tcl
source flow/repair_steps.tcl

# pins
# The grid puts an M6 strap pair along every edge of the core, so a pin on M7 or M6 at the die edge can
# reach the logic only over or past the straps, and the router found no path from the south edge's M7
# pins (DRT-0255). Every pin on M6 or M7 moves to M4 or M5 at the same place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    if {[llength $boxes] != 1} continue
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M6 M7}} continue
    set lower [dict get {M6 M4 M7 M5} $layer]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
    place_pin -pin_name [$bterm getName] -layer $lower -location $location -pin_size $size
    incr moved
  }
}
puts "$moved pins moved from M6 and M7 to M4 and M5"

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
# Clock nets are routed on M4 to M7. The tree was built and its hold repaired for wires on M5, and with
# M2 to M7 open to them the router put clock wires low and around the congestion: on run 09's database a
# leaf net read 55 fF and a clock gate 84 ps at FF, and hold fell to -153 ps at FF.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Failing nets get preference in the congestion passes, and resistance-aware layer assignment moves their
# long wires up to the less resistive layers. The share is that of the drivers with negative slack at this
# point in run 18 (30,435 of 103,228). Every incremental reroute below is given both again, since it
# otherwise reassigns the repaired nets without them: on run 18's tree, setup at SS after the slew repair
# read -411.6 ps without either, -438.7 ps with them on the first route only and -239.7 ps with them on
# every route (trials 19A and 19F).
set timing_routing {-resistance_aware -critical_nets_percentage 30}
global_route -congestion_iterations 10 -allow_congestion -verbose {*}$timing_routing \
  -congestion_report_file $reports/congestion_global_route.rpt

# The scan enable is left free, as in the repair after the tree.
unset_case_analysis [get_ports {scan_en scan_in[*]}]
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
report_electrical global_route

# electrical on routing parasitics
# Extraction after detailed routing reads slews well above those on routing parasitics (run 10: 1,739
# pins over the limit at sign-off against 845 here), so slew and capacitance are repaired with a margin.
# Run 11 repaired them here (15 minutes; its reroute of 782 new buffers cost 93 ps of setup). Runs 12 to
# 14 left them to the ECO after detailed routing, which stays off the path to GDS, and their sign-off
# slew and setup came out worse: run 14's worst setup path at SS has an AOI211x1 driving 31.6 fF at
# 612 ps of slew, 0.60 ns of the path's 1.92 ns, and this stage already read 634 ps at its input.
set start [clock seconds]
repair_design -slew_margin 20 -cap_margin 10
global_connect
global_route -start_incremental
# as after the tree (flow/cts_repair.tcl)
set legalize_displacement_um 60
detailed_placement -max_displacement $legalize_displacement_um
global_route -end_incremental {*}$timing_routing -allow_congestion -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
puts "repair_design and reroute: [expr {[clock seconds] - $start}] s"
report_electrical global_route_design

# setup
# Bounded as in the repair after the tree, because every move re-times both corners and reroutes its
# nets.
repair_setup
global_connect
global_route -start_incremental
detailed_placement -max_displacement $legalize_displacement_um
global_route -end_incremental {*}$timing_routing -allow_congestion -congestion_report_file $reports/congestion_repair_timing.rpt
estimate_parasitics -global_routing

# hold
# A hold repair here had not ended after 45 minutes on run 10's tree, nor after 43 minutes with eight
# threads on run 11's. With the macro trunks timed it took 93 s on run 15's database and left 15 of 526
# endpoints under the margin, and the repair after the tree sees only placement parasitics: run 15 met
# hold there and missed it by 54.2 ps at FF at sign-off.
set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations
puts "repair_timing -hold: [expr {[clock seconds] - $start}] s"
global_connect
global_route -start_incremental
detailed_placement -max_displacement $legalize_displacement_um
global_route -end_incremental {*}$timing_routing -allow_congestion -congestion_report_file $reports/congestion_repair_hold.rpt
check_placement -verbose
estimate_parasitics -global_routing

# setup again after hold
# The hold repair's buffers and the reroute around them cost setup: on run 18's tree, with the routing
# options above, setup at SS went from -158.3 ps after the setup repair to -247.3 ps after the hold repair
# (trial 19F). A second bounded setup repair after it took the stage's end to -206.4 ps and TNS
# -127.9 ns, with hold still +9.9 ps (trial 19H).
repair_setup
global_connect
global_route -start_incremental
detailed_placement -max_displacement $legalize_displacement_um
global_route -end_incremental {*}$timing_routing -allow_congestion -congestion_report_file $reports/congestion_repair_setup2.rpt
check_placement -verbose
estimate_parasitics -global_routing

# ASAP7's technology LEF has no antenna rules and the kit no diode cell, so antennas are only checked.
check_antennas -report_file $reports/antenna_global_route.rpt

report_wns
report_tns
report_worst_slack -min
report_electrical global_route_repair
report_design_area

write_db $build/global_route.odb
