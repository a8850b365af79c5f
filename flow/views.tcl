source flow/load.tcl
set corner $::env(CORNERS)
set view $::env(VIEW)
set views $build/views
set work $build/views_work
file mkdir $work
read_db $build/final.odb
if {$view ne "abstract"} {
  read_spef $views/${design}_$corner.spef
}
set ::clock_tree_built 1

# timing model
# The driving cell of the clock port would be counted into every arc of the model, so the model is
# written from a copy of the functional constraints without set_driving_cell, and the integrator's own
# drivers apply.
if {$view eq "liberty"} {
  set source [open $func_sdc]
  set model_sdc $work/func_model.sdc
  set target [open $model_sdc w]
  foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
  read_constraints $model_sdc
  write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
  exit
}

# constraints of each mode
if {$view eq "sdc"} {
  set mode $::env(MODE)
  read_constraints [set ${mode}_sdc]
  set path $views/${design}_$mode.sdc
  write_sdc -no_timestamp $path

  # write_sdc gives the macros' derates in no fixed order (run 13), so those lines are sorted in place.
  # Each sets the derate of one library cell, so their order does not matter.
  set channel [open $path]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel
  set pattern {^set_timing_derate .*get_lib_cells}
  set derates [lsort [lsearch -all -inline -regexp $lines $pattern]]
  set channel [open $path w]
  set index 0
  foreach line $lines {
    if {[regexp $pattern $line]} {
      set line [lindex $derates $index]
      incr index
    }
    puts $channel $line
  }
  close $channel
  exit
}

# abstract and netlists
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [$die xMax]
set notch_y [$die yMax]
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point getX] > [$die xMin] && [$point getX] < $notch_x} {
    set notch_x [$point getX]
  }
  if {[$point getY] > [$die yMin] && [$point getY] < $notch_y} {
    set notch_y [$point getY]
  }
}
if {$notch_x == [$die xMax] || $notch_y == [$die yMax]} {
  error "the die has no notch"
}

# Every signal pin must lie on an edge of the L, the notch's two inner edges included. The supply
# pins are the M9 straps over the block.
set off_edge {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set on_edge [expr {
        [$box xMin] == [$die xMin] || [$box yMin] == [$die yMin]
        || ([$box xMax] == [$die xMax] && [$box yMax] <= $notch_y)
        || ([$box yMax] == [$die yMax] && [$box xMax] <= $notch_x)
        || ([$box xMax] == $notch_x && [$box yMin] >= $notch_y)
        || ([$box yMax] == $notch_y && [$box xMin] >= $notch_x)}]
      if {!$on_edge} {
        lappend off_edge [$bterm getName]
      }
    }
  }
}
if {[llength $off_edge]} {
  error "[llength $off_edge] pins lie off the outline's edges: [lrange $off_edge 0 9]"
}
puts "$signal_ports signal ports, every pin on an edge of the outline"

# The notch belongs to the depth unit, so the abstract obstructs it on every routing and cut layer,
# including the layers that the block leaves empty there.
write_abstract_lef -bloat_occupied_layers $work/abstract.lef
set notch [format "%.3f %.3f %.3f %.3f" [expr {double($notch_x) / $dbu}] [expr {double($notch_y) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set obstructions {}
set layers 0
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    append obstructions "    LAYER [$layer getName] ;\n      RECT  $notch ;\n"
    incr layers
  }
}
set source [open $work/abstract.lef]
set text [read $source]
close $source
if {[regsub {\n  OBS\n} $text "\n  OBS\n$obstructions" text] != 1} {
  error "no OBS section in the abstract"
}
set target [open $views/$design.lef w]
puts -nonewline $target $text
close $target
puts "notch ($notch) obstructed on $layers layers"

# netlists
set fill_cells {}
foreach vt $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $views/$design.v
write_verilog $views/${design}_physical.v
