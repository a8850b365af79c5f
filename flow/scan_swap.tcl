source flow/load.tcl
read_db $build/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# The SDFH scan flop captures SE ? !SI : !D into QN, so with scan_en low it is exactly the DFFHQN
# that it replaces. Scan data is inverted at every stage of a chain.
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $name"
  }

  # odb swaps masters only between equal pin lists, so the flop is rebuilt under its own name.
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  # Until the chains are stitched each flop shifts its own output back in.
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "$swapped flops swapped to scan flops"

set plain {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "flops without a scan twin: [lrange $plain 0 9]"
}
global_connect

write_db $build/scan.odb
