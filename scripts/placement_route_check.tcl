# Global routing right after global placement, to judge a floorplan before the repairs and the tree.
# It reads the scan-stitched database, routes with the routing stage's layers and adjustments, and
# writes the congestion report that scripts/congestion_summary.py reads. Nothing is written back.
source flow/load.tcl
read_db $build/scan_stitch.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $reports/congestion_placement.rpt
