source flow/load.tcl
read_db $build/global_route.odb

# The router's search is bounded to eight rounds, so that a run that does not converge ends with its
# markers written rather than running for hours.
detailed_route -bottom_routing_layer M2 -top_routing_layer [lindex [split $signal_layers -] end] \
  -output_drc $reports/route_drc.rpt -save_guide_updates -droute_end_iter 8 -verbose 1
check_antennas -report_file $reports/antenna_routed.rpt

write_db $build/routed.odb
