source flow/load.tcl
read_db $build/placed.odb
read_constraints $func_sdc
set_layer_parasitics
restrict_cells

# The platform's clock wire estimate is the thin layers' resistance, and the tree runs on M5 and above.
set_wire_rc -clock -layer M5

# macros off the tree
# The tree builder would give the macros a tree of their own, clocked well ahead of the flops. They are
# taken off their clock nets here and hung on the register tree's leaves afterwards.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "[llength $macro_clocks] macro clock pins taken off the clock nets"

# clock gates
# A gate's flops are split into groups of at most gate_group_size by their places, and each group gets
# a clone of the gate at its centre. One gate of run 10 drove 1,001 flops through a four-level tree of
# its own, which the tree builder balanced against the free flops with chains of delay buffers, and
# that balance did not hold on routed wires.
set gate_group_size 48
proc gate_groups {points count} {
  set step [expr {max(1, [llength $points] / $count)}]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lrange [lindex $points [expr {$index * $step}]] 1 2]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point pin x y
      set best 0
      set best_distance ""
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set centres {}
    foreach group $groups {
      if {![llength $group]} {
        lappend centres {0 0}
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
      }
      lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }
  return [list $groups $centres]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set count [expr {int(ceil([llength $points] / double($gate_group_size)))}]
  if {$count < 1} continue
  lassign [gate_groups $points $count] groups centres
  set master [$gate getMaster]
  set index -1
  foreach group $groups centre $centres {
    incr index
    if {![llength $group]} continue
    lassign $centre x y
    if {$index == 0} {
      set clone $gate
      set clone_output $output
    } else {
      set name [$gate getName]_clone$index
      set clone [odb::dbInst_create $block $master $name]
      set clone_output [odb::dbNet_create $block ${name}_gclk]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $clone_output
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $clone_output
      }
      incr clones
    }
    $clone setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
    $clone setPlacementStatus PLACED
  }
}
puts "[llength $gates] clock gates, $clones clones, at most $gate_group_size flops a gate"
global_connect
detailed_placement

# tree
# The tree builder's dummy loads are left out. On run 13's placement it hung 972 of them, up to BUFx12 and
# CKINVDCx10, on the leaf nets to even out their loads, and they switch on every edge that reaches them:
# with the data inputs quiet and every gate open, the clock network drew 15.5 mW at SS with them and
# 14.0 mW without, and the setup skew that OpenSTA reports over the tree (clock gates included) was
# 261.2 ps with them and 251.5 ps without (flow/cts.tcl on run 13's placed database, both ways).
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_$primary_vt \
  -buf_list [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt BUFx12_ASAP7_75t_$primary_vt] \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# macros onto the nearest ungated leaf of their clock
proc ungated_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
      return ""
    }
    set input_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    if {$input_net eq "" || $input_net eq "NULL"} {
      return ""
    }
    set net $input_net
  }
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {!$sinks} continue
  set root [ungated_root $net]
  if {$root eq ""} continue
  lassign [$driver getAvgXY] found x y
  dict lappend leaves $root [list $net $x $y]
}

# The macros get a small tree of their own: a net five levels above the nearest leaf drives a trunk
# buffer among the macros, and that drives a buffer beside each macro's clock pins. Hung on a leaf
# instead, the long wires to the macros slow the leaf and its flops. Five levels clock the macros about
# 30 ps ahead of the flops, which their 50 ps input hold needs more than their input setup, and their
# read paths gain it.
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no input"
}

proc add_clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $output
}

set dbu [$block getDbUnitsPerMicron]
set macro_trunk_levels 5
set macro_pins {}
foreach entry $macro_clocks {
  lassign $entry iterm root
  dict lappend macro_pins [[$iterm getInst] getName] $entry
}
set groups {}
dict for {name entries} $macro_pins {
  lassign [lindex $entries 0] iterm root
  if {![dict exists $leaves $root]} {
    error "no ungated leaf of $root for $name"
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set trunk_source $best
  for {set level 0} {$level < $macro_trunk_levels} {incr level} {
    set driver [$trunk_source getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set trunk_source [input_net [$driver getInst]]
  }
  # one trunk for each unit's macros, since the staging buffer lies far from the cache row
  set unit [lindex [split $name .] 0]
  dict lappend groups [list [$trunk_source getName] $unit] [list $name $entries $x $y]
}

set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_$primary_vt]
set trunk_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_$primary_vt]
set index 0
dict for {key members} $groups {
  set source [lindex $key 0]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 2]}]
    set sum_y [expr {$sum_y + [lindex $member 3]}]
  }
  set count [llength $members]
  set trunk [add_clock_buffer macro_clktrunk_$index $trunk_buffer [$block findNet $source] \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  foreach member $members {
    lassign $member name entries x y
    set iterm [lindex $entries 0 0]
    # beside the pin edge, outside the halo
    set box [[$iterm getInst] getBBox]
    set gap [expr {int(($macro_halo + 1.0) * $dbu) + [$macro_buffer getWidth]}]
    set buffer_x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $gap : [$box xMax] + $gap}]
    set net [add_clock_buffer macro_clkbuf_[regsub -all {\W} $name _] $macro_buffer $trunk $buffer_x $y]
    foreach entry $entries {
      [lindex $entry 0] connect $net
    }
  }
  puts "[llength $members] macros clocked from $source through macro_clktrunk_$index"
  incr index
}
global_connect
detailed_placement
check_placement -verbose

write_db $build/cts.odb
