# The longest stretch of each followpin rail without an M2-to-M5 via stack, on the database DB. A rail's end
# counts twice, since it is fed from one side only. The check fails when any rail's stretch exceeds
# LIMIT_UM (default 11 um, a little over twice the core straps' pitch of 5.4 um for each net).
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {round(([info exists ::env(LIMIT_UM)] ? $::env(LIMIT_UM) : 11.0) * $dbu)}]
set long 0
set rails_total 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set stacks [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        set name [expr {$via ne "NULL" ? [$via getName] : [[$box getBlockVia] getName]}]
        if {[string match VIA23_* $name]} {
          dict lappend stacks [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      }
    }
  }
  if {![llength $rails]} {
    error "no M2 followpin rail on $net_name"
  }
  foreach rail $rails {
    lassign $rail y x0 x1
    incr rails_total
    set xs {}
    if {[dict exists $stacks $y]} {
      foreach x [dict get $stacks $y] {
        if {$x >= $x0 && $x <= $x1} {
          lappend xs $x
        }
      }
    }
    set points [concat $x0 [lsort -integer $xs] $x1]
    set worst 0
    set at $x0
    set raw 0
    set end 0
    for {set index 0} {$index < [llength $points] - 1} {incr index} {
      set span [expr {[lindex $points [expr {$index + 1}]] - [lindex $points $index]}]
      set stretch $span
      set at_end [expr {$index == 0 || $index == [llength $points] - 2}]
      if {$at_end} {
        set span [expr {2 * $span}]
      }
      if {$span > $worst} {
        set worst $span
        set raw $stretch
        set end $at_end
        set at [lindex $points $index]
      }
    }
    if {$worst > $limit} {
      incr long
      puts [format "%s rail at y %.3f um (x %.2f to %.2f um, %d stacks): %.1f um without a stack from x %.2f um%s" \
        $net_name [expr {double($y) / $dbu}] [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] \
        [llength $xs] [expr {double($raw) / $dbu}] [expr {double($at) / $dbu}] \
        [expr {$end ? ", from the rail's end (counts twice)" : ""}]]
    }
  }
}
puts "rail-spans: $rails_total rails, $long over [expr {double($limit) / $dbu}] um, [expr {$long ? {FAIL} : {pass}}]"
if {$long} {
  exit 1
}
