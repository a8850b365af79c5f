source flow/load.tcl
read_db $build/repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/placed.odb
write_def $build/placed.def
