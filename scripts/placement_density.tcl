# Cell area and pin count of a placed database (DB) in square bins, north at the top.
set bin [expr {[info exists ::env(BIN)] ? $::env(BIN) : 10.0}]
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set columns [expr {int(ceil([$die dx] / double($dbu) / $bin))}]
set rows [expr {int(ceil([$die dy] / double($dbu) / $bin))}]
array set area {}
array set pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set key "[expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $bin)}],[expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $bin)}]"
  if {![info exists area($key)]} {
    set area($key) 0.0
    set pins($key) 0
  }
  set area($key) [expr {$area($key) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr pins($key) [llength [$inst getITerms]]
}

foreach {title table scale} [list "cell area, percent of the bin" area 100.0 "pins per 10 um2" pins 10.0] {
  puts "$title, $bin um bins, lower left corner of each bin in um"
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "%5.0f" [expr {$row * $bin}]]
    for {set column 0} {$column < $columns} {incr column} {
      set key "$column,$row"
      if {[info exists ${table}($key)]} {
        append line [format "%4.0f" [expr {[set ${table}($key)] * $scale / ($bin * $bin)}]]
      } else {
        append line "   ."
      }
    }
    puts $line
  }
}
