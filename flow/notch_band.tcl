# A keep-out band along the notch's inner edges, for the detailed router.
#
# The floorplan obstructs the notch itself on every routing layer, but the router's unresolved violations
# include shorts against an obstruction, and M5's last track west of the notch carries a 24 nm wire that
# reaches 1 nm past the notch's west edge. On run 22's database net30672 ran on that track up to the inner
# corner, and the M6 end of its via there stood 4 nm inside the notch, both among the router's reported
# shorts. The band obstructs every signal layer from the notch's edges to band_um outside them, so that
# the tracks along the edges are closed and a short that the router leaves against an obstruction there
# ends outside the notch. On the layer of the quad pins, which stand on the notch's south edge, the band
# leaves out each pin and the layer's spacing on either side of it.

proc box_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# the notch as {xMin yMin xMax yMax} in database units, from the die's L
proc notch_box {block} {
  set die [$block getDieArea]
  set corners [[$block getDieAreaPolygon] getPoints]
  set inner_x [$die xMax]
  set inner_y [$die yMax]
  for {set index 0} {$index < [$corners size]} {incr index} {
    set point [$corners get $index]
    if {[$point getX] > [$die xMin] && [$point getX] < $inner_x} {
      set inner_x [$point getX]
    }
    if {[$point getY] > [$die yMin] && [$point getY] < $inner_y} {
      set inner_y [$point getY]
    }
  }
  return [list $inner_x $inner_y [$die xMax] [$die yMax]]
}

# Adds the band on each layer of layer_names and returns its pieces as {layer xMin yMin xMax yMax}.
proc add_notch_band {block layer_names band_um} {
  set tech [[$block getDataBase] getTech]
  lassign [notch_box $block] inner_x inner_y x_max y_max
  set band [expr {round($band_um * [$block getDbUnitsPerMicron])}]
  set pins_on [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMax] == $inner_y && [$box xMin] >= $inner_x} {
          dict lappend pins_on [[$box getTechLayer] getName] [list [$box xMin] [$box xMax]]
        }
        if {[$box xMax] == $inner_x && [$box yMin] >= $inner_y} {
          error "notch band: pin [$bterm getName] on the notch's west edge, which the band would cover"
        }
      }
    }
  }
  set pieces {}
  foreach layer_name $layer_names {
    set layer [$tech findLayer $layer_name]
    lappend pieces [list $layer_name [expr {$inner_x - $band}] [expr {$inner_y - $band}] $inner_x $y_max]
    set from $inner_x
    if {[dict exists $pins_on $layer_name]} {
      set space [$layer getSpacing]
      foreach span [lsort -integer -index 0 [dict get $pins_on $layer_name]] {
        lassign $span x0 x1
        if {$x0 - $space > $from} {
          lappend pieces [list $layer_name $from [expr {$inner_y - $band}] [expr {$x0 - $space}] $inner_y]
        }
        set from [expr {$x1 + $space}]
      }
    }
    if {$from < $x_max} {
      lappend pieces [list $layer_name $from [expr {$inner_y - $band}] $x_max $inner_y]
    }
  }
  # The band may not cover a supply shape, which the floorplan keeps clear of the notch's edges.
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set layer_name [[$box getTechLayer] getName]
        foreach piece $pieces {
          if {[lindex $piece 0] eq $layer_name && [box_overlaps [lrange $piece 1 end] $shape]} {
            error "notch band: the band on $layer_name covers a shape of [$net getName] at $shape"
          }
        }
      }
    }
  }
  foreach piece $pieces {
    lassign $piece layer_name x0 y0 x1 y1
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
  }
  puts "notch band: [llength $pieces] pieces of $band_um um on [llength $layer_names] layers"
  return $pieces
}

# signal nets with a wire or via in the box {xMin yMin xMax yMax}
proc nets_with_wires_in {block box} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[box_overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $box]} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}
