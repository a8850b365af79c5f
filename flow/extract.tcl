source flow/load.tcl
set corner $::env(CORNERS)
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "final.odb"}]
set spef [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : "$build/views/${design}_$corner.spef"}]
read_db $build/$checkpoint

# The kit's rules file holds one extraction model, so every corner takes model 0.
set ext_model {SS 0 TT 0 FF 0}
define_process_corner -ext_model_index [dict get $ext_model $corner] $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir [file dirname $spef]
write_spef $spef
