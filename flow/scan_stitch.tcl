source flow/load.tcl
read_db $build/global_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follows a clock net back through buffers, inverters and clock gates to its input port.
proc clock_port {net} {
  global clock_ports
  set start $net
  while {![dict exists $clock_ports [$net getName]]} {
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      dict set clock_ports [$net getName] $port
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  set port [dict get $clock_ports [$net getName]]
  dict set clock_ports [$start getName] $port
  return $port
}

# synchronizer flops
set file [open $build/synchronizers.txt]
set synchronizers [split [string trim [read $file]] \n]
close $file
proc is_synchronizer {name} {
  global synchronizers
  foreach path $synchronizers {
    if {[string first $path. $name] == 0} {
      return 1
    }
  }
  return 0
}

# flops by clock
set clock_ports {}
set flops {clk {} reg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $port]} {
    error "[$inst getName] is clocked from $port"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $x $y $inst]
}

# chain order
# The core flops are cut into vertical slabs of equal count, west to east, one chain a slab,
# each running south to north. The register-port flops form the last chain.
set chains {}
set core_flops [lsort -integer -index 0 [dict get $flops clk]]
set core_chains 15
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [lsort -integer -index 1 [lrange $core_flops $first $last]]
}
lappend chains [lsort -integer -index 1 [dict get $flops reg_clk]]

# A chain must not end on a synchronizer, nor on a flop that already drives a port,
# so the last flop that is neither is moved to the end.
proc free_end {inst} {
  if {[is_synchronizer [$inst getName]]} {
    return 0
  }
  return [expr {[llength [[[$inst findITerm QN] getNet] getBTerms]] == 0}]
}

# stitching
set report [open $reports/scan_chains.txt w]
set order [open $build/scan_chains.txt w]
set tie_nets {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members {}
  foreach entry [lindex $chains $chain] {
    lappend members [lindex $entry 2]
  }
  if {![llength $members]} {
    error "scan chain $chain has no flops"
  }
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {[free_end [lindex $members $index]]} break
  }
  if {$index < 0} {
    error "scan chain $chain has no flop that may end it"
  }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    puts $order "$chain [$inst getName]"
  }

  # The RTL ties scan_out low, and the chain's last flop takes over the port.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    lappend tie_nets $tie_net
  }
  $scan_out connect $net

  set clock [expr {$chain < $core_chains ? "clk" : "reg_clk"}]
  puts $report [format "chain %2d  %-7s %5d flops  first %s  last %s" $chain $clock [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
close $order

# Tie cells left without a load are removed.
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getBTerms]] > 0} continue
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

write_db $build/scan_stitch.odb
