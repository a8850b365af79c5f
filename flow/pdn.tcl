source flow/load.tcl
read_db $build/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# bump columns
# Bumps sit at (25 + 50i, 25 + 50j) um from the die's southwest corner, VDD where i + j is even. Each column of
# bumps gets four M9 straps under its pads, VDD and VSS alternating, so every bump has two straps of its own net.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set bump_x0 [expr {$bump_pitch / 2}]
set bump_y0 [expr {$bump_pitch / 2}]
set strap_step [expr {$bump_pad / 4}]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set group_offset [expr {$bump_x0 - 1.5 * $strap_step - $top_strap_width / 2 - $core_x0}]
while {$group_offset < 0} {
  set group_offset [expr {$group_offset + $bump_pitch}]
}

# core grid
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing 2.4 -pitch 12.5 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing [expr {$strap_step - $top_strap_width}] \
  -pitch $bump_pitch -offset $group_offset
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing [expr {$strap_step - $top_strap_width}] \
  -pitch $bump_pitch -offset [expr {$group_offset + 2 * $strap_step}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array breaks the cut spacing rule, and its V8 array the wire rules in the GDS.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# The macros' supply pins run along M4 across their full width, and the core grid's M5 straps cross them.
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_supply

# bumps
# Each bump is modelled as source points on its own net's M9 straps under its pad, at the pad's centre
# line and a quarter pad above and below. The list is written for the sign-off [power] table.
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set sources {VDD {} VSS {}}
set bumps 0
for {set column 0} {$bump_x0 + $column * $bump_pitch < $die_width} {incr column} {
  for {set row 0} {$bump_y0 + $row * $bump_pitch < $die_height} {incr row} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set points {}
    foreach strap [dict get $straps $net] {
      lassign $strap x1 y1 x2 y2
      set strap_x [expr {($x1 + $x2) / 2.0 / $dbu}]
      if {abs($strap_x - $x) > $bump_pad / 2} continue
      foreach dy [list [expr {-$bump_pad / 4}] 0 [expr {$bump_pad / 4}]] {
        set point_y [expr {$y + $dy}]
        if {$point_y * $dbu >= $y1 && $point_y * $dbu <= $y2} {
          lappend points [list $strap_x $point_y]
        }
      }
    }
    if {[llength $points]} {
      incr bumps
      dict lappend sources $net {*}$points
    }
  }
}
set file [open $build/bumps.toml w]
puts $file "\[power\]"
foreach net {VDD VSS} {
  puts $file "sources.$net = \["
  foreach point [dict get $sources $net] {
    puts $file [format "  \[\"M9\", %.3f, %.3f\]," {*}$point]
  }
  puts $file "\]"
}
close $file
puts "$bumps bumps, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS source points in $build/bumps.toml"

write_db $build/pdn.odb
