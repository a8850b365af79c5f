# Summarizes a clock tree before hold repair: setup WNS and TNS at the corner loaded, the late clock
# arrival at the clk sinks, and the delay buffers that the tree builder and the flow added.
# Run as: BUILD=<folder> CORNERS=SS FUNC_SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc \
#         THREADS=2 openroad -no_init -exit scripts/tree_summary.tcl   (reads <folder>/cts.odb)
source flow/load.tcl
read_db $build/cts.odb
set_layer_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $func_sdc
report_wns
report_tns
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_property $pin clocks] name] ne "clk"} continue
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  lappend arrivals $late
}
if {![llength $arrivals]} {
  error "no clk sinks"
}
set arrivals [lsort -real $arrivals]
puts [format "clk sinks %d late arrival min %.1f max %.1f mean %.1f" [llength $arrivals] [lindex $arrivals 0] \
  [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
set delay_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match delaybuf* [$inst getName]] || [string match clkdelay* [$inst getName]]} {
    incr delay_buffers
  }
}
puts "delay buffers $delay_buffers"
