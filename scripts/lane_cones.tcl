# Where each blend lane lies: the result flops of a lane and their combinational fan-in cone, up to the
# flops, gates and macros that feed it, with the middle 80% of their places. Reads DB.
source flow/load.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sequential {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  return [expr {[$master isBlock] || [string match SDF* $name] || [string match DFF* $name] || [string match ICG* $name]}]
}

for {set lane 0} {$lane < 4} {incr lane} {
  set members [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    if {[string first "g_lane\\\[$lane\\\].u_blend_lane.result" [$inst getName]] != 0} continue
    dict set members [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  set flops [dict size $members]
  if {!$flops} {
    error "no result flops of lane $lane"
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $members [$inst getName]] || [sequential $inst]} continue
    dict set members [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  set xs {}
  set ys {}
  dict for {name inst} $members {
    lassign [$inst getLocation] x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set count [llength $xs]
  set low [expr {$count / 10}]
  set high [expr {9 * $count / 10}]
  puts [format "lane %d: %d result flops, %d cells, x %.1f to %.1f um, y %.1f to %.1f um" $lane $flops \
    [expr {$count - $flops}] [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]]
}
