source flow/load.tcl
read_db $build/global_route.odb
set_routing_layers -signal $signal_layers -clock $signal_layers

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

write_db $build/routed.odb
