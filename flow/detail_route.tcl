source flow/load.tcl
source flow/rail_stacks.tcl
source flow/notch_band.tcl
read_db $build/global_route.odb
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

# Two mends ahead of the router: the rail stacks that pdngen leaves out where the core grid's straps end
# at a macro's halo (flow/rail_stacks.tcl), and a keep-out band 0.1 um wide along the notch's inner edges
# on every signal layer (flow/notch_band.tcl).
add_rail_stacks $block
regexp {M(\d+)-M(\d+)} $signal_layers -> low high
set layer_names {}
for {set level $low} {$level <= $high} {incr level} {
  lappend layer_names M$level
}
add_notch_band $block $layer_names 0.1

# The router's search is bounded, so that a run that does not converge still leaves a routed database
# and its markers within the session; what remains is reported and judged by sign-off. Rounds 0 to 2
# route every net of each window again, and from round 3 on the router takes up only the nets around
# its markers, at a rising cost for them. Runs 11 to 19 stopped after round 2, where the count is at
# its highest (run 19: 141,023, 87,905, 92,785). Run 10, with 9,223 overflows in global routing, went on
# to round 5: 74,974 after round 2, then 53,990, 49,718 and 48,085, at about 40 minutes a round with
# 12 threads against 17 to 20 for the first three. With global routing down to 200 overflows the bound
# is six rounds again (0 to 5), and run 20 measures what rounds 3 to 5 take off.
detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -droute_end_iter 5 -verbose 1
check_antennas -report_file $reports/antenna_routed.rpt

# The floorplan check judges the notch on the final database; the count here comes first.
set inside [nets_with_wires_in $block [notch_box $block]]
puts "notch: [llength $inside] nets with a wire in the notch [lrange $inside 0 9]"

write_db $build/routed.odb
