source flow/load.tcl
set corner $::env(CORNERS)
set mode $::env(MODE)
read_db $build/final.odb
read_spef $build/views/$design.spef
set ::clock_tree_built 1
read_constraints [set ${mode}_sdc]

if {$mode eq "shift"} {
  write_sdc -no_timestamp $build/views/${design}_shift.sdc
  exit
}

# The driving cell of the clock port would be counted into every arc of the model, so the ports are
# driven ideally here and the integrator's own drivers apply.
if {$corner eq "TT"} {
  write_sdc -no_timestamp $build/views/${design}_func.sdc
}
set_drive 0 [all_inputs]
write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib

if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
  set fill_cells {}
  foreach vt $vt_tags {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $build/views/$design.v
}
