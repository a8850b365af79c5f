source flow/config.tcl
set_thread_count $::env(THREADS)
file mkdir $reports

# The kit's Liberty has timing groups on output pins that OpenSTA skips with a warning each.
suppress_message STA 1212

# Stages from the clock tree on repair at SS and FF together. The macros have one view, read at each.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [cell_liberty $corner $vt_tags] $macro_libs] {
      read_liberty -corner $corner $file
    }
  }
} else {
  foreach file [concat [cell_liberty $corners $vt_tags] $macro_libs] {
    read_liberty $file
  }
}

# Any warning while the constraints are read, such as a name that matches nothing, stops the run.
proc read_constraints {sdc} {
  tee -variable log [list read_sdc $sdc]
  if {[regexp {WARNING|ERROR} $log]} {
    error "$sdc did not read cleanly"
  }
}

# Every endpoint must be constrained, and every port has its delay and clock.
proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "check_setup found unconstrained or unclocked logic"
  }
}

# Every macro must be in R0 or MY, on the site and row grid, inside the L and clear of the other macros.
proc check_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [$block getRows]
  set site [[lindex $rows 0] getSite]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set points [[$block getDieAreaPolygon] getPoints]
  set notch_x [$die xMax]
  set notch_y [$die yMax]
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    if {[$point getX] > [$die xMin] && [$point getX] < $notch_x} {
      set notch_x [$point getX]
    }
    if {[$point getY] > [$die yMin] && [$point getY] < $notch_y} {
      set notch_y [$point getY]
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set wrong {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend wrong "$name is not placed"
      continue
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend wrong "$name is in [$inst getOrient]"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
      lappend wrong [format "%s at (%.3f, %.3f) is off the site grid" $name \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
        || [$box yMax] > [$core yMax]} {
      lappend wrong "$name lies outside the core"
    }
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      lappend wrong "$name reaches into the notch"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend wrong "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $wrong]} {
    error "illegal macros: [join $wrong {; }]"
  }
  puts "[llength $macros] macros legal"
}

# Every supply pin must be on a net of its own kind, and each grid must reach all of its pins.
proc check_supply {} {
  set block [ord::get_db_block]
  set wrong {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend wrong "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $wrong]} {
    error "[llength $wrong] supply pins off their net: [lrange $wrong 0 9]"
  }
  foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
      error "no $net net"
    }
    check_power_grid -net $net
  }
  puts "supply pins connected, grids VDD and VSS whole"
}

proc set_layer_parasitics {} {
  global platform
  source $platform/setRC.tcl
  # The kit gives M8 and M9 no resistance, and the grid's own drop analysis stops without it.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# The kit's barred cells stay out of buffering and sizing. SLVT is kept for setup
# repair alone, which holds its share of the instances down, and RVT for the leakage recovery.
proc restrict_cells {} {
  global dont_use fast_vt slow_vt
  foreach pattern $dont_use {
    set_dont_use [get_lib_cells */$pattern]
  }
  set_dont_use [get_lib_cells */*_ASAP7_75t_$fast_vt]
  set_dont_use [get_lib_cells */*_ASAP7_75t_$slow_vt]
}
