source flow/load.tcl
read_db $build/global_route.odb
set_routing_layers -signal $signal_layers -clock $signal_layers

# The router's search is bounded to three rounds: with the overflow of run 08 it would not converge, and
# the bound gives the routed database and its markers within hours rather than days.
detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -droute_end_iter 3 -verbose 1
check_antennas -report_file $reports/antenna_routed.rpt

write_db $build/routed.odb
