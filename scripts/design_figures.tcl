source flow/config.tcl
read_db $::env(BUILD)/$::env(CHECKPOINT)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set slvt_limit [expr {[info exists ::env(SLVT_MAX)] ? $::env(SLVT_MAX) : $slvt_share_max}]

# outline and the L core
set die [$block getDieArea]
set core [$block getCoreArea]
set points [[$block getDieAreaPolygon] getPoints]
set corners [$points size]
if {[[$points get 0] getX] == [[$points get [expr {$corners - 1}]] getX] && [[$points get 0] getY] == [[$points get [expr {$corners - 1}]] getY]} {
  incr corners -1
}
if {$corners != 6} {
  error "the outline has $corners corners, expected the six of an L"
}
set inner_x [$die xMax]
set inner_y [$die yMax]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point getX] > [$die xMin] && [$point getX] < $inner_x} {
    set inner_x [$point getX]
  }
  if {[$point getY] > [$die yMin] && [$point getY] < $inner_y} {
    set inner_y [$point getY]
  }
}
set margin [expr {[$core xMin] - [$die xMin]}]
set core_area [expr {([$core dx] * [$core dy] - ([$core xMax] - $inner_x + $margin) * ([$core yMax] - $inner_y + $margin)) / $dbu / $dbu}]
set die_area [expr {([$die dx] * [$die dy] - ([$die xMax] - $inner_x) * ([$die yMax] - $inner_y)) / $dbu / $dbu}]

# cells
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_$fast_vt $name]} {
      incr slvt
    }
  }
}
if {!$cells} {
  error "no standard cells in $::env(CHECKPOINT)"
}

set share [expr {double($slvt) / $cells}]
set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "bounding box %.2f x %.2f um, %.1f um2; outline %.1f um2; L core %.1f um2" \
  [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] [expr {[$die dx] * [$die dy] / $dbu / $dbu}] $die_area $core_area]
puts [format "cells %d, %.1f um2; taps %.1f um2; macros %.1f um2" $cells $cell_area $tap_area $macro_area]
puts [format "utilization of the L core %.1f%% (cells, taps and macros)" [expr {100 * $utilization}]]
puts [format "SLVT %d of %d cells, %.1f%% (at most %.1f%%)" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]
if {$share > $slvt_limit} {
  puts "design figures: FAIL, SLVT share over its limit"
  exit 1
}
puts "design figures: pass"
