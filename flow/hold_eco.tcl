source flow/load.tcl
# Hold repair on the routed database, after the leakage recovery. A buffer added here would need new wires
# in a grid that the router has not cleared, and the ECO that added them detoured its reroutes (run 13
# record), so this stage only slows cells down: a data cell on a path that misses hold at SS or FF moves
# one threshold step up, with the same outline and pins, so no wire changes and the extraction still
# holds. The clock network keeps its cells, so the tree's balance stays as built.
#
# Each round takes every endpoint whose hold slack is under the target and, on its worst path, the data
# cell (the launching register included) with the most setup slack at SS. After the round, a swapped cell
# stays when its setup slack is still at least the leakage recovery's margin, or, for a cell that was
# already under the margin, when it lost at most the cost allowed below; otherwise it goes back and is
# not tried again. A register's setup slack is the worst over its data pins, its own D input included,
# so a launching register on a failing path can pay a few ps of its own input's slack; no cell within
# that cost of the worst setup slack is tried. The stage ends when no endpoint is under the target or no
# path has a cell left to slow; what is left is reported and judged by sign-off. It fails if the worst
# setup slack got worse by more than 0.5 ps.
set checkpoint vt_recover.odb
set spef $::env(SPEF_FILE)
set margin_ps $vt_recovery_margin_ps
# Endpoints under this hold slack at SS or FF are repaired, with a margin for TT, which the stage does not
# load, in at most this many rounds. The path search takes its slack bound in the libraries' unit, ps.
set target_ps 2.0
set rounds 10
set setup_cost_ps 10.0

source flow/vt_steps.tcl

lassign [timing_summary before] setup_before tns_before hold_before leak_before

set swapped [dict create]
set refused [dict create]
set setup_before_swap [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  set path_ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $target_ps]
  if {[llength $path_ends] == 0} {
    puts "round $round: no endpoint under $target_ps ps"
    break
  }
  # The path objects are only valid until timing is next brought up to date, so each path's data cells
  # are read first and judged afterwards.
  set worst [ps [[lindex $path_ends 0] slack]]
  set ends [llength $path_ends]
  set path_cells {}
  foreach path_end $path_ends {
    set names {}
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      foreach cell [get_cells -quiet -of_objects $pin] {
        lappend names [get_name $cell]
      }
    }
    lappend path_cells $names
  }
  unset path_ends
  set wns_round [ps [sta::worst_slack_cmd max]]
  set chosen {}
  set without 0
  foreach names $path_cells {
    set best ""
    set best_slack -1e9
    foreach name $names {
      if {[dict exists $refused $name] || [lsearch -exact $chosen $name] >= 0} continue
      set cell [get_cells $name]
      if {[step_up $cell] eq ""} continue
      set setup [cell_slack $cell slack_max]
      # a cell near the worst path could set a new worst slack with its cost
      if {$setup < $wns_round + $setup_cost_ps} continue
      if {$setup > $best_slack} {
        set best $name
        set best_slack $setup
      }
    }
    if {$best eq ""} {
      incr without
    } else {
      lappend chosen $best
      dict set setup_before_swap $best $best_slack
    }
  }
  foreach name $chosen {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    replace_cell $cell [lindex [get_lib_cells */[step_up $cell]] 0]
    # a cell that steps twice goes back to its first master
    if {![dict exists $swapped $name]} {
      dict set swapped $name $master
    }
  }
  # Slacks are read before any cell goes back, so that timing is brought up to date once a round.
  set back {}
  foreach name $chosen {
    set before [dict get $setup_before_swap $name]
    set after [cell_slack [get_cells $name] slack_max]
    if {$after < $margin_ps && ($before >= $margin_ps || $after < $before - $setup_cost_ps)} {
      lappend back $name
    }
  }
  foreach name $back {
    replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $swapped $name]] 0]
    dict unset swapped $name
    dict set refused $name 1
  }
  puts [format "round %d: %d endpoints under %.1f ps (worst %.2f ps), %d cells slowed, %d back, %d paths with no cell left" \
    $round $ends $target_ps $worst [llength $chosen] \
    [llength $back] $without]
  if {[llength $chosen] == 0} break
}
foreach name [lsort [dict keys $swapped]] {
  puts "slowed: $name [dict get $swapped $name] to [get_property [get_cells $name] ref_name]"
}
puts "[dict size $swapped] cells slowed by one or more threshold steps"

lassign [timing_summary after] setup_after tns_after hold_after leak_after
set left [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0]]
puts "endpoints under 0 ps of hold after: $left"
if {$setup_after < $setup_before - 0.5} {
  error [format "the hold repair worsened setup: %.1f to %.1f ps" $setup_before $setup_after]
}

write_db $build/hold_eco.odb
