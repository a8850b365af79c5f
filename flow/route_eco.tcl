# Not part of the flow, the build or CI. This ECO ran as the stage route_eco of commit 19d51d8's Makefile
# (make route_eco, between detailed routing and the routed extraction) on run 22's routed database, and
# its one round of detailed routing took up far more than the nets it was given: 140,424 violations
# against the routed database's 37,091 (run 23 record). Its two mends, the rail stacks and the notch's
# band, now come ahead of the router in flow/detail_route.tcl. It runs at commit 19d51d8.
source flow/load.tcl
source flow/rail_stacks.tcl
# Repairs of the routed database before the threshold stages: the rail stacks that pdngen leaves out, and
# a keep-out band along the notch's inner edges. Every net with a wire in the notch, in the band or too
# close to a new stack is taken up and routed again, with the other nets' wires as the router's initial
# routing, in one round.
#
# The band: the floorplan obstructs the notch itself on every routing layer, and the detailed router
# treats an obstruction as a fixed shape that it may cross at a cost. A track whose wire reaches past the
# notch's edge by less than its width stays usable at that cost. On run 22's database M5's last track
# west of the notch ran 1 nm inside it, and the M6 end of net30672's via from that track stood 4 nm inside
# the notch at its inner corner, one of the router's unresolved shorts. The band obstructs every signal
# layer from the notch's edge to notch_band um outside it, so that the tracks along the edge are closed at
# the band and a short that the router leaves against an obstruction there ends outside the notch. On the
# layer of the quad pins, which stand on the notch's south edge, the band leaves out each pin and the
# layer's spacing on either side of it.
set notch_band 0.1
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "routed.odb"}]
set dry_run [expr {[info exists ::env(DRY_RUN)] && $::env(DRY_RUN)}]
read_db $build/$checkpoint
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# shapes of a net's wire as {layer xMin yMin xMax yMax}; a via counts on each of its layers with its
# whole outline
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend shapes [list [$layer getName] {*}$box]
        }
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {[$layer getType] eq "CUT"} {
            lappend shapes [list [$layer getName] {*}$box]
          }
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] {*}$box]
      }
    }
  }
  return $shapes
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# the signal layers by name, bottom to top
regexp {M(\d+)-M(\d+)} $signal_layers -> low high
set routing_layers {}
for {set level $low} {$level <= $high} {incr level} {
  lappend routing_layers M$level
}

# notch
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
set band [expr {round($notch_band * $dbu)}]
set notch [list $inner_x $inner_y [$die xMax] [$die yMax]]
set notch_zone [list [expr {$inner_x - $band}] [expr {$inner_y - $band}] [$die xMax] [$die yMax]]
puts [format "notch from x %.3f and y %.3f um, band %.3f um" [expr {double($inner_x) / $dbu}] \
  [expr {double($inner_y) / $dbu}] $notch_band]

global_route -start_incremental

# the band's pieces on each layer: west of the notch, and south of it less each pin on the layer
set pins_on [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == $inner_y && [$box xMin] >= $inner_x} {
        dict lappend pins_on [[$box getTechLayer] getName] [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set band_boxes {}
foreach layer_name $routing_layers {
  set layer [$tech findLayer $layer_name]
  lappend band_boxes [list $layer_name [expr {$inner_x - $band}] [expr {$inner_y - $band}] $inner_x [$die yMax]]
  set from $inner_x
  if {[dict exists $pins_on $layer_name]} {
    set space [$layer getSpacing]
    foreach span [lsort -integer -index 0 [dict get $pins_on $layer_name]] {
      lassign $span x0 x1
      if {$x0 - $space > $from} {
        lappend band_boxes [list $layer_name $from [expr {$inner_y - $band}] [expr {$x0 - $space}] $inner_y]
      }
      set from [expr {$x1 + $space}]
    }
  }
  if {$from < [$die xMax]} {
    lappend band_boxes [list $layer_name $from [expr {$inner_y - $band}] [$die xMax] $inner_y]
  }
}
# the band must not cover a supply shape, which the floorplan keeps clear of the notch
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach piece $band_boxes {
        if {[lindex $piece 0] eq [[$box getTechLayer] getName] && [overlaps [lrange $piece 1 end] $shape]} {
          error "the notch's band on [lindex $piece 0] covers a shape of [$net getName] at $shape"
        }
      }
    }
  }
}
puts "notch band: [llength $band_boxes] pieces on [llength $routing_layers] layers"

# rail stacks, and the zones around them where a signal shape may conflict: each added shape grown by its
# layer's spacing and 20 nm
set added [add_rail_stacks $block $dry_run]
set stack_zones {}
foreach shape $added {
  lassign $shape layer_name x0 y0 x1 y1
  set grow [expr {[[$tech findLayer $layer_name] getSpacing] + round(0.02 * $dbu)}]
  lappend stack_zones [list $layer_name [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
}
set stack_bound {}
foreach zone $stack_zones {
  lassign $zone -> x0 y0 x1 y1
  if {![llength $stack_bound]} {
    set stack_bound [list $x0 $y0 $x1 $y1]
  } else {
    lassign $stack_bound bx0 by0 bx1 by1
    set stack_bound [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
  }
}

# nets to route again
proc nets_in_conflict {} {
  global block notch notch_zone stack_zones stack_bound
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
      set box [lrange $shape 1 end]
      if {[overlaps $box $notch_zone]} {
        dict set found [$net getName] [expr {[overlaps $box $notch] ? "notch" : "band"}]
        break
      }
      if {[llength $stack_bound] && [overlaps $box $stack_bound]} {
        set hit 0
        foreach zone $stack_zones {
          if {[lindex $zone 0] eq [lindex $shape 0] && [overlaps $box [lrange $zone 1 end]]} {
            set hit 1
            break
          }
        }
        if {$hit} {
          dict set found [$net getName] stack
          break
        }
      }
    }
  }
  return $found
}
set conflicts [nets_in_conflict]
set counts [dict create notch 0 band 0 stack 0]
dict for {name why} $conflicts {
  dict incr counts $why
}
puts "route eco: [dict size $conflicts] nets to route again: [dict get $counts notch] in the notch,\
 [dict get $counts band] in the band, [dict get $counts stack] beside a new stack"
dict for {name why} $conflicts {
  if {$why eq "notch"} {
    puts "route eco: $name has a wire in the notch"
  }
}
if {$dry_run} {
  exit
}

foreach piece $band_boxes {
  lassign $piece layer_name x0 y0 x1 y1
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
}
dict for {name why} $conflicts {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_route_eco.rpt

# The router can stop with DRT-1231 on a pin of a net that it was not asked to route, which then has no
# access point (on run 22's database u_blend_dispatch.fragments[11]'s D input, far from the notch and the
# stacks). That net's wire is taken up as well and the routing runs again, up to five times.
set start [clock seconds]
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {tee -variable route_log [list detailed_route -output_drc $reports/route_eco_drc.rpt \
    -save_guide_updates -droute_end_iter $eco_route_last_round -verbose 1]} message]
  if {!$failed} {
    break
  }
  set pins {}
  foreach {-> pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    lappend pins $pin
  }
  set nets {}
  foreach pin [lsort -unique $pins] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "route eco: no net found for the pin $pin of DRT-1231"
    }
    lappend nets [$iterm getNet]
  }
  if {$message ne "DRT-1231" || ![llength $nets] || $attempt == 5} {
    error "route eco: detailed routing failed in attempt $attempt ($message)"
  }
  global_route -start_incremental
  foreach net [lsort -unique $nets] {
    puts "route eco: DRT-1231 on [$net getName], its wire taken up"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_route_eco.rpt
}
puts "detailed_route: [expr {[clock seconds] - $start}] s, $attempt attempts"
check_antennas -report_file $reports/antenna_route_eco.rpt

# every net is routed, and none has a wire in the notch
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set inside {}
dict for {name why} [nets_in_conflict] {
  if {$why eq "notch"} {
    lappend inside $name
  }
}
puts "route eco: [llength $unrouted] nets without a wire, [llength $inside] with a wire in the notch"
if {[llength $unrouted] || [llength $inside]} {
  error "route eco: unrouted [lrange $unrouted 0 9], in the notch [lrange $inside 0 9]"
}
write_db $build/route_eco.odb
