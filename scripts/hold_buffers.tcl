# Counts where the hold repair's buffers go: each chain of hold* buffers is followed to the pins that it
# finally drives, and those pins are counted by cell and pin (flops as flop/PIN, macros as macro).
# Run as: BUILD=<folder> FUNC_SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc THREADS=2 \
#         openroad -no_init -exit scripts/hold_buffers.tcl   (reads <folder>/cts_repair.odb)
source flow/load.tcl
read_db $build/cts_repair.odb
set block [ord::get_db_block]

proc final_sinks {net depth} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match hold* [$inst getName]] && $depth < 40} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend sinks {*}[final_sinks [$output getNet] [expr {$depth + 1}]]
        }
      }
    } elseif {[[$inst getMaster] isBlock]} {
      lappend sinks macro
    } else {
      lappend sinks "[regsub {_ASAP7.*} [[$inst getMaster] getName] {}]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

set classes {}
set buffers 0
set chains 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr buffers
  # a chain starts at a buffer that no hold buffer drives
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  set driver [$input getFirstOutput]
  if {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} continue
  incr chains
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set sinks [final_sinks [$iterm getNet] 0]
    }
  }
  foreach sink [lsort -unique $sinks] {
    dict incr classes [regsub {^(SDF\w+|DFF\w+|ICG\w+|DHL\w+)/} $sink {flop/}]
  }
}
if {!$buffers} {
  error "no hold buffers in $build/cts_repair.odb"
}
puts "hold buffers $buffers, chains $chains"
foreach {sink count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  puts [format "%-20s %6d" $sink $count]
}
