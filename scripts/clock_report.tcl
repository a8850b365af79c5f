source flow/load.tcl
read_db $build/$::env(CHECKPOINT)
set_layer_parasitics
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints $func_sdc

# Every flop, latch and macro clock pin is a sink; a clock gate is a tree node, not a sink.
set block [ord::get_db_block]
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {[string match ICG* $master]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  set kind [expr {[string match fake* $master] ? "macro" : "register"}]
  # midway between the early and the late arrival, so that the derates cancel
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set arrival [expr {($late + $early) / 2}]
  dict lappend sinks [get_property $clocks name] [list $kind $arrival [get_full_name $pin]]
}

set out [open $reports/clock_$::env(CORNERS).txt w]
puts $out [format "%-8s %-9s %6s %9s %9s %9s %9s" clock sinks count "min ps" "mean ps" "max ps" "skew ps"]
foreach clock [lsort [dict keys $sinks]] {
  foreach kind {register macro all} {
    set times {}
    foreach sink [dict get $sinks $clock] {
      if {$kind eq "all" || [lindex $sink 0] eq $kind} {
        lappend times [lindex $sink 1]
      }
    }
    if {![llength $times]} continue
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "%-8s %-9s %6d %9.1f %9.1f %9.1f %9.1f" $clock $kind [llength $times] \
      [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
  }
}

# clock gates against their loads
puts $out ""
puts $out [format "%-50s %6s %12s" "clock gate" loads "to loads um"]
set dbu [$block getDbUnitsPerMicron]
set farthest 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  lassign [$output getAvgXY] found gate_x gate_y
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      if {[string match BUF* $load_master] || [string match INV* $load_master]} {
        foreach next [$load getITerms] {
          if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
            lappend pending [$next getNet]
          }
        }
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} {
    error "[$inst getName] drives no register"
  }
  set distance [expr {(abs($sum_x / $count - $gate_x) + abs($sum_y / $count - $gate_y)) / $dbu}]
  set farthest [expr {max($farthest, $distance)}]
  puts $out [format "%-50s %6d %12.1f" [$inst getName] $count $distance]
}
puts $out [format "farthest clock gate from the centre of its loads: %.1f um" $farthest]
close $out
puts [format "clock report written, gates at most %.1f um from their loads" $farthest]
