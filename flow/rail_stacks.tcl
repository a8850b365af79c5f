# Via stacks from the followpin rails to the core grid's M5 straps where pdngen leaves them out.
#
# pdngen trims the core grid's M5 straps at a macro's halo and starts each trimmed strap at the first
# rail of its own net that takes a whole stack. The first rail beyond the halo then gets no stack from
# any strap that ends on it or just short of it, and is fed only along its 18 nm M2 and M1 from the
# nearest stack of a strap that runs through. On run 22's grid that left the VDD rail at y 70.47 um
# above the L2 staging SRAM without a stack from x 0.54 to 38.77 um, and the VSS rail at y 37.80 um
# above the colour planes without one from 92.64 to 119.64 um.
#
# add_rail_stacks finds every such place: a rail of a net and an M5 strap of the same net within the
# rail's length whose end lies on the rail or at most two rows short of it, with no VIA23 at the
# crossing. It adds the strap's missing length and the stack that pdngen puts at its other crossings
# (the same via definitions). The detailed routing stage calls it ahead of the router, and it returns
# the shapes that it added as {layer xMin yMin xMax yMax} in database units, cut layers included.

proc via_layers {via} {
  set layers {}
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    lappend layers [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $layers
}

proc add_rail_stacks {block {dry_run 0}} {
  set reach [expr {2 * round(0.27 * [$block getDbUnitsPerMicron])}]
  set added {}
  set todo {}
  set places 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rails {}
    set straps {}
    set stacks [dict create]
    set via_of [dict create]
    set target_swire ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          set via [expr {$via ne "NULL" ? $via : [$box getBlockVia]}]
          set name [$via getName]
          foreach prefix {VIA23 VIA34 VIA45} {
            if {[string match ${prefix}_* $name]} {
              # the definition used at the grid's rail crossings: the one under a 0.12 um strap
              dict lappend via_of $prefix $name
              if {$prefix eq "VIA23"} {
                dict set stacks [expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}] 1
              }
            }
          }
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
          lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {$layer eq "M5" && [$box getWireShapeType] eq "STRIPE"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          set target_swire $swire
        }
      }
    }
    # the most used definition of each via of the stack on this net
    set stack_vias {}
    foreach prefix {VIA23 VIA34 VIA45} {
      if {![dict exists $via_of $prefix]} {
        error "rail stacks: no $prefix on $net_name"
      }
      set counts [dict create]
      foreach name [dict get $via_of $prefix] {
        dict incr counts $name
      }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
      set via [$block findVia $best]
      if {$via eq "NULL"} {
        set via [[$block getDataBase] getTech]
        set via [$via findVia $best]
      }
      lappend stack_vias $via
    }
    set via45 [lindex $stack_vias 2]
    set half45 [expr {([[$via45 getBBox] yMax] - [[$via45 getBBox] yMin]) / 2}]
    foreach rail $rails {
      lassign $rail rx0 ry0 rx1 ry1
      set yr [expr {($ry0 + $ry1) / 2}]
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 < $rx0 || $sx1 > $rx1} continue
        set xc [expr {($sx0 + $sx1) / 2}]
        if {[dict exists $stacks $xc,$yr]} continue
        if {$sy0 > $yr - $half45 && $sy0 - $yr <= $reach && $sy1 > $yr} {
          set piece [list M5 $sx0 [expr {$yr - $half45}] $sx1 $sy0]
        } elseif {$sy1 < $yr + $half45 && $yr - $sy1 <= $reach && $sy0 < $yr} {
          set piece [list M5 $sx0 $sy1 $sx1 [expr {$yr + $half45}]]
        } elseif {$sy0 <= $yr - $half45 && $sy1 >= $yr + $half45} {
          set piece {}
        } else {
          continue
        }
        incr places
        puts [format "rail stacks: %s rail at y %.3f um, strap at x %.3f um (%.3f to %.3f um)" $net_name \
          [expr {$yr / 1000.0}] [expr {$xc / 1000.0}] [expr {$sy0 / 1000.0}] [expr {$sy1 / 1000.0}]]
        lappend todo [list $target_swire $piece $stack_vias $xc $yr]
        if {[llength $piece]} {
          lappend added $piece
        }
        foreach via $stack_vias {
          foreach shape [via_layers $via] {
            lassign $shape layer x0 y0 x1 y1
            lappend added [list $layer [expr {$xc + $x0}] [expr {$yr + $y0}] [expr {$xc + $x1}] [expr {$yr + $y1}]]
          }
        }
      }
    }
  }
  # the shapes go in once every place is found, so that the search reads only pdngen's grid
  if {!$dry_run} {
    set tech [[$block getDataBase] getTech]
    foreach place $todo {
      lassign $place swire piece stack_vias xc yr
      if {[llength $piece]} {
        lassign $piece layer x0 y0 x1 y1
        odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
      }
      foreach via $stack_vias {
        odb::dbSBox_create $swire $via $xc $yr STRIPE
      }
    }
  }
  puts "rail stacks: $places places"
  return $added
}
