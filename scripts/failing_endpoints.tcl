# Lists every endpoint that misses setup at SS with the slack, start and end of its worst path, on a
# database of the flow (CHECKPOINT) with global-routing parasitics or a SPEF. scripts/endpoints_by_unit.py
# groups the list.
source flow/load.tcl
read_db $build/$::env(CHECKPOINT)
set_layer_parasitics
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
read_constraints $func_sdc

set out [open $::env(OUT) w]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  puts $out "[get_property $path slack] [get_full_name [get_property $path startpoint]]\
    [get_full_name [get_property $path endpoint]]"
  incr count
}
close $out
if {!$count} {
  error "no failing endpoint found"
}
puts "$count failing endpoints written to $::env(OUT)"
