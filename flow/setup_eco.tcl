source flow/load.tcl
# Setup repair by threshold swaps on the routed database, ahead of the leakage recovery. Every cell of the
# kit has the same outline and pins in each of its threshold voltages, so a swap changes no wire and the
# extraction still holds; a buffer or a larger cell would need new wires in a grid that the router has not
# cleared, and the ECO that added them detoured its reroutes (run 13 record).
#
# Each round takes every endpoint whose setup slack at SS or FF is under the target and moves every data
# cell on its worst path one threshold step down (RVT to LVT, LVT to SLVT). The clock network keeps its
# cells, so the tree's balance stays as built. A swapped cell whose hold slack falls below both its own
# hold slack before the swap and the flow's hold margin goes back and is not tried again. Trial 21S on
# run 20's routed database: two rounds took setup at SS from -421.3 to -362.7 ps and TNS from -428.4 to
# -277.3 ns for 0.52 mW more leakage at SS; two more rounds gave 0.1 ps and 3.7 ns for another 0.05 mW,
# so the stage stops after two. The leakage recovery that follows moves back up every cell that keeps its
# margin.
set checkpoint routed.odb
set spef $::env(SPEF_FILE)
set target_ps 0.0
set rounds 2

source flow/vt_steps.tcl

# A cell's master one threshold step down (RVT to LVT, LVT to SLVT), or nothing for the clock network,
# the physical cells and the cells that have no such step.
set vt_down [dict create $slow_vt $primary_vt $primary_vt $fast_vt]
proc step_down {cell} {
  global clock_cells vt_down
  if {[dict exists $clock_cells [[sta::sta_to_db_inst $cell] getName]]} {
    return ""
  }
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} [get_property $cell ref_name] -> base vt]
      || ![dict exists $vt_down $vt]} {
    return ""
  }
  if {[regexp {^(TAPCELL|FILLER|TIEHI|TIELO|DECAP)} $base]} {
    return ""
  }
  set target ${base}_ASAP7_75t_[dict get $vt_down $vt]
  if {[llength [get_lib_cells -quiet */$target]] == 0} {
    return ""
  }
  return $target
}

lassign [timing_summary before] setup_before tns_before hold_before leak_before
puts "cells by threshold before: [vt_counts]"

set swapped [dict create]
set refused [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  set path_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $target_ps]
  set ends [llength $path_ends]
  if {$ends == 0} {
    puts "round $round: no endpoint under $target_ps ps"
    break
  }
  # The path objects are only valid until timing is next brought up to date, so each path's cells are
  # read first and swapped afterwards.
  set names [dict create]
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      foreach cell [get_cells -quiet -of_objects $pin] {
        dict set names [get_name $cell] 1
      }
    }
  }
  unset path_ends
  set chosen {}
  set hold_before_cell [dict create]
  foreach name [lsort [dict keys $names]] {
    if {[dict exists $refused $name]} continue
    set cell [get_cells $name]
    set target [step_down $cell]
    if {$target eq ""} continue
    dict set hold_before_cell $name [cell_slack $cell slack_min]
    lappend chosen [list $name [get_property $cell ref_name] $target]
  }
  foreach item $chosen {
    lassign $item name master target
    replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
    # a cell that steps twice keeps its first master as the one to go back to
    if {![dict exists $swapped $name]} {
      dict set swapped $name $master
    }
  }
  # Slacks are read before any cell goes back, so that timing is brought up to date once a round.
  set back {}
  foreach item $chosen {
    set name [lindex $item 0]
    set hold [cell_slack [get_cells $name] slack_min]
    if {$hold < min([dict get $hold_before_cell $name], $hold_margin_ps)} {
      lappend back $item
    }
  }
  foreach item $back {
    lassign $item name master target
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    if {[get_property [get_cells $name] ref_name] eq [dict get $swapped $name]} {
      dict unset swapped $name
    }
    dict set refused $name 1
  }
  puts [format "round %d: %d endpoints under %.1f ps, %d cells on their paths, %d stepped down, %d back for hold" \
    $round $ends $target_ps [dict size $names] [llength $chosen] [llength $back]]
  timing_summary "after round $round"
  if {[llength $chosen] == [llength $back]} break
}
puts "[dict size $swapped] cells moved down one or more threshold steps"
puts "cells by threshold after: [vt_counts]"
lassign [timing_summary after] setup_after tns_after hold_after leak_after
# A faster cell can only load its drivers a little more, so the stage fails if either worst slack got worse
# by more than 0.5 ps.
if {$setup_after < $setup_before - 0.5 || $hold_after < min($hold_before, 0.0) - 0.5} {
  error [format "the setup repair worsened timing: setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
    $setup_before $setup_after $hold_before $hold_after]
}
puts [format "leakage at SS %.3f to %.3f mW" $leak_before $leak_after]

write_db $build/setup_eco.odb
