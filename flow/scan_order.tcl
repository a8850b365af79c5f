source flow/load.tcl
read_db $build/cts.odb
set_layer_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $func_sdc
check_constraints
# as in the hold repair that follows, the shift paths are timed with the scan enable free
unset_case_analysis [get_ports {scan_en scan_in[*]}]

# Scan chains in clock-tree order
# The stitch after global placement orders each chain by place alone. Once the tree is built, a hop between
# flops on different branches is a hold path with the skew and the derates of both branches against it,
# and in run 08 the hold repair after the tree put 5,790 of its 6,778 buffer chains on such hops (SI pins).
# Only the branches' own parts count, since the common part's pessimism is removed. Here each chain keeps
# its flops and is ordered again depth first through the clock tree: the flops of one leaf buffer follow
# each other, and a chain moves on to the nearest branch of the same parent before a more distant one. At
# every node the branch nearest the chain's last flop comes next, and within a leaf the nearest flop. The
# last flop, which drives the scan-out port, stays last.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock tree's drivers from the port down to a flop's clock pin.
set clock_paths {}
proc clock_path {net} {
  global clock_paths
  set name [$net getName]
  if {[dict exists $clock_paths $name]} {
    return [dict get $clock_paths $name]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    if {![llength [$net getBTerms]]} {
      error "clock net $name has no driver"
    }
    set path [list [[lindex [$net getBTerms] 0] getName]]
  } else {
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "clock driver [$inst getName] has no input $input"
    }
    set path [concat [clock_path [$iterm getNet]] [list [$inst getName]]]
  }
  dict set clock_paths $name $path
  return $path
}

# Orders flops (entries of instance, clock path, x, y) depth first below the node at the given depth,
# starting from the point (x, y). Returns the order and the last point.
proc tree_order {entries depth x y} {
  set branches {}
  foreach entry $entries {
    set path [lindex $entry 1]
    set key [expr {$depth < [llength $path] ? [lindex $path $depth] : "flop:[[lindex $entry 0] getName]"}]
    dict lappend branches $key $entry
  }
  set ordered {}
  while {[dict size $branches]} {
    set best ""
    dict for {key members} $branches {
      set distance ""
      foreach member $members {
        set d [expr {abs([lindex $member 2] - $x) + abs([lindex $member 3] - $y)}]
        if {$distance eq "" || $d < $distance} {
          set distance $d
        }
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $key
        set best_distance $distance
      }
    }
    set members [dict get $branches $best]
    dict unset branches $best
    if {[string match flop:* $best]} {
      set member [lindex $members 0]
      lappend ordered [lindex $member 0]
      set x [lindex $member 2]
      set y [lindex $member 3]
    } else {
      lassign [tree_order $members [expr {$depth + 1}] $x $y] more x y
      lappend ordered {*}$more
    }
  }
  return [list $ordered $x $y]
}

# Counts the scan-input pins that miss hold by the repair's margin, at the corner loaded (FF in the flow).
proc si_hold_misses {} {
  global hold_margin_ps
  set misses 0
  set worst 1e9
  foreach pin [get_pins -hierarchical */SI] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack]} continue
    if {$slack < $hold_margin_ps} {
      incr misses
    }
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return [list $misses $worst]
}

# chains as stitched
set file [open $build/scan_chains.txt]
set chains {}
foreach line [split [string trim [read $file]] \n] {
  set space [string first " " $line]
  dict lappend chains [string range $line 0 [expr {$space - 1}]] [string range $line [expr {$space + 1}] end]
}
close $file

lassign [si_hold_misses] misses worst
puts [format "before: %d scan inputs under %.0f ps of hold slack, worst %.1f ps" $misses $hold_margin_ps $worst]

proc place_of {inst} {
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  return [list $x $y]
}

set order [open $build/scan_chains_ordered.txt w]
set report [open $reports/scan_order.txt w]
puts $report [format "%5s %6s %16s %6s %10s" chain flops "leaf hops before" "after" "length um"]
dict for {chain names} $chains {
  set insts {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan flop $name is not in the database"
    }
    lappend insts $inst
  }
  set head_net [[[lindex $insts 0] findITerm SI] getNet]
  set last [lindex $insts end]
  set body [lrange $insts 0 end-1]

  set entries {}
  foreach inst $body {
    lassign [place_of $inst] x y
    lappend entries [list $inst [clock_path [[$inst findITerm CLK] getNet]] $x $y]
  }
  lassign [[$head_net getFirstOutput] getAvgXY] found x y
  set ordered [lindex [tree_order $entries 0 $x $y] 0]
  lappend ordered $last

  # hops between leaves of the tree, before and after, and the length of the chain after
  set length 0.0
  foreach list [list $insts $ordered] kind {before after} {
    set hops_$kind 0
    for {set index 1} {$index < [llength $list]} {incr index} {
      set from [lindex $list [expr {$index - 1}]]
      set to [lindex $list $index]
      if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
        incr hops_$kind
      }
      if {$kind eq "after"} {
        lassign [place_of $from] x0 y0
        lassign [place_of $to] x1 y1
        set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
      }
    }
  }
  puts $report [format "%5d %6d %16d %6d %10.1f" $chain [llength $ordered] $hops_before $hops_after $length]

  # stitch
  set net $head_net
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    puts $order "$chain [$inst getName]"
  }
}
close $order
close $report

# Buffers that drove only scan inputs are left without a load and are removed.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || $output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
    if {[llength [$output getBTerms]]} continue
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set again 1
  }
}
puts "$removed buffers without a load removed"

estimate_parasitics -placement
lassign [si_hold_misses] misses worst
puts [format "after: %d scan inputs under %.0f ps of hold slack, worst %.1f ps" $misses $hold_margin_ps $worst]

write_db $build/scan_order.odb
