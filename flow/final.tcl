source flow/load.tcl
read_db $build/hold_eco.odb

# fill
# Plain fill only: decap cells placed after routing can break spacing to the wires beside them.
# Each threshold voltage's cells take fillers of their own implant.
set fill_cells {}
foreach vt $vt_tags {
  foreach name {FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $build/final.v
