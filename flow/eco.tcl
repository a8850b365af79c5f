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
# The extraction runs in a session of its own: it rewrites every net's wire, and the router then no
# longer found the routing that it had made (run 12: 7,868,160 violations and 27,203 broken nets in
# the ECO's round). The nets that the repairs add or change get placement estimates. The kit's rules
# file holds one extraction model, so both corners read the same SPEF.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/routed.spef
}

# The scan enable is left free, as in the repairs before routing.
unset_case_analysis [get_ports {scan_en scan_in[*]}]
report_wns
report_tns
report_worst_slack -min
report_electrical eco_before

# Only the cells that the repairs add or resize may move when the placement is legalized. A swap between
# LVT and SLVT keeps the footprint and the pins, so a cell is compared by its master's name without the
# threshold voltage.
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] {} name
  return [list {*}[$inst getLocation] $name]
}

# A net is routed again when its terminals change, which also catches pin swaps and the loads that a
# clone takes over, since neither changes a cell's footprint (run 12: 292 swaps, 7 clones).
proc terminals {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}
set net_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_before [$net getName] [terminals $net]
  }
}
global_route -start_incremental

# The nets of the ports stay as routed. In run 13c the router did not reach the pin of quad_color[38] on
# the notch's edge again after a hold buffer went onto its net.
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend port_nets $net
  }
}
puts "eco: [llength $port_nets] port nets kept as routed"

# electrical, setup, hold, setup
# ECO_REPAIRS in the environment picks the repairs. In run 13b the rerouted nets of the slew and setup
# buffers detoured, while hold repair only adds buffers beside the capture flops.
set repairs [expr {[info exists ::env(ECO_REPAIRS)] ? $::env(ECO_REPAIRS) : "design setup hold setup"}]
foreach repair $repairs {
  set start [clock seconds]
  switch $repair {
    design {
      repair_design -slew_margin 10 -cap_margin 10
    }
    setup {
      repair_setup
    }
    hold {
      repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations
    }
    default {
      error "unknown ECO repair $repair"
    }
  }
  puts "$repair repair: [expr {[clock seconds] - $start}] s"
}
report_wns
report_tns
report_worst_slack -min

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
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set terminals_only 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $net_before $name] || [dict get $net_before $name] ne [terminals $net]} {
    if {![dict exists $nets $name]} {
      incr terminals_only
    }
    dict set nets $name $net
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
puts "eco: [llength $changed] cells added or changed, [dict size $nets] nets to route again ($terminals_only on unchanged cells), $destroyed of them with wires taken up here"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt

set start [clock seconds]
detailed_route -output_drc $reports/eco_drc.rpt -save_guide_updates -droute_end_iter $eco_route_last_round -verbose 1
puts "detailed_route: [expr {[clock seconds] - $start}] s"
check_antennas -report_file $reports/antenna_eco.rpt

foreach net $port_nets {
  $net setDoNotTouch 0
}
write_db $build/eco.odb
