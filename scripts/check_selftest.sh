#!/bin/bash
# Usage: scripts/check_selftest.sh BUILD
set -u
build=${1:?build folder}
work=$(mktemp -d /tmp/rop_selftest.XXXXXX)
export TMPDIR=/tmp THREADS=${THREADS:-4} UTILIZATION=${UTILIZATION:-54} PLACE_MODE=wirelength
export BUILD=$build FUNC_SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc
missed=0

for file in "$build/scan.odb" "$build/scan_stitch.odb" "$build/synchronizers.txt" "$build/reports/synth_stat.txt"; do
  if [ ! -f "$file" ]; then
    echo "missing $file" >&2
    exit 1
  fi
done

# Writes a copy of a database with one change, given as Tcl on the loaded block.
mutate() {
  local source=$1 target=$2 change=$3
  cat > "$work/mutate.tcl" <<EOF
source flow/config.tcl
read_db $source
set block [ord::get_db_block]
set dbu [\$block getDbUnitsPerMicron]
$change
write_db $target
EOF
  openroad -no_init -exit "$work/mutate.tcl" > "$work/mutate.log" 2>&1 || { tail -n 5 "$work/mutate.log"; exit 1; }
}

# Runs a command that must fail and print a line matching the pattern.
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log="$work/$name.log"
  if env "$@" > "$log" 2>&1; then
    echo "MISS $name: the run passed"
    missed=1
  elif line=$(grep -m 1 -E "$pattern" "$log"); then
    echo "fails $name: $line"
  else
    echo "MISS $name: failed without the expected line, see $log"
    missed=1
  fi
}

# gates of the flow
gate() {
  local name=$1
  mkdir -p "$work/$name/logs" "$work/$name/reports"
  echo "$work/$name"
}

case_build=$(gate sdc_unmatched)
ln -s "$(realpath "$build/scan.odb")" "$case_build/scan.odb"
cp constraints/func.sdc "$work/unmatched.sdc"
echo 'set_input_delay -max 400 -clock clk [get_ports quad_vaild]' >> "$work/unmatched.sdc"
expect_failure sdc_unmatched "did not read cleanly" \
  BUILD="$case_build" FUNC_SDC="$work/unmatched.sdc" openroad -no_init -exit flow/global_place.tcl

case_build=$(gate sdc_unconstrained)
ln -s "$(realpath "$build/scan.odb")" "$case_build/scan.odb"
grep -v "quad_ready" constraints/func.sdc > "$work/unconstrained.sdc"
expect_failure sdc_unconstrained "check_setup found unconstrained" \
  BUILD="$case_build" FUNC_SDC="$work/unconstrained.sdc" openroad -no_init -exit flow/global_place.tcl

case_build=$(gate macro_rotated)
mutate "$build/scan.odb" "$case_build/scan.odb" '
foreach inst [$block getInsts] {
  if {[string match *u_pool3_hi* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
}'
expect_failure macro_rotated "illegal macros" \
  BUILD="$case_build" openroad -no_init -exit flow/global_place.tcl

case_build=$(gate macro_off_grid)
mutate "$build/scan.odb" "$case_build/scan.odb" '
foreach inst [$block getInsts] {
  if {[string match *u_mask.* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - 10}] $y
  }
}'
expect_failure macro_off_grid "illegal macros" \
  BUILD="$case_build" openroad -no_init -exit flow/global_place.tcl

case_build=$(gate supply_open)
mutate "$build/scan.odb" "$case_build/scan.odb" '
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}'
expect_failure supply_open "supply pins off their net" \
  BUILD="$case_build" openroad -no_init -exit flow/global_place.tcl

# floorplan and scan checks
check() {
  local name=$1
  shift
  expect_failure "check_$name" "^check $name +FAIL" CHECK_DB="$work/$name.odb" BUILD="$build" "$@" \
    openroad -no_init -exit scripts/check_floorplan.tcl
}

stitched="$build/scan_stitch.odb"

mutate "$stitched" "$work/outline.odb" '
set die [$block getDieArea]
$block setDieArea [odb::new_Rect 0 0 [$die xMax] [$die yMax]]'
check outline

cp "$stitched" "$work/utilization.odb"
check utilization UTILIZATION=60

mutate "$stitched" "$work/macros.odb" '
foreach inst [$block getInsts] {
  if {[string match *u_pool3_hi* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
  }
}'
check macros

mutate "$stitched" "$work/macro_channels.odb" '
foreach inst [$block getInsts] {
  if {[string match *u_plane0_hi* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 75 * 54}] $y
    $inst setPlacementStatus FIRM
  }
}'
check macro_channels

mutate "$stitched" "$work/keepouts.odb" '
foreach inst [$block getInsts] {
  if {[string match *u_staging* [$inst getName]]} {
    set macro [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set core [$block getCoreArea]
    set x [expr {[$core xMin] + (([$macro xMax] - [$core xMin]) / 54 + 2) * 54}]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {[$macro yMin] + 10 * 270}]
    $inst setPlacementStatus FIRM
    break
  }
}'
check keepouts

mutate "$stitched" "$work/notch.odb" '
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$die xMax] - 20000}] [expr {[$die yMax] - 20000}]
    $inst setPlacementStatus FIRM
    break
  }
}'
check notch

mutate "$stitched" "$work/pin_sides.odb" '
place_pin -pin_name l2_req_valid -layer M4 -location {0.2 100.0} -pin_size {0.4 0.064}'
check pin_sides

mutate "$stitched" "$work/routing_layers.odb" '
set bterm [$block findBTerm quad_valid]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
place_pin -pin_name quad_valid -layer M8 -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
  [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -pin_size {0.4 0.4}'
check routing_layers

mutate "$stitched" "$work/slvt_share.odb" '
set db [ord::get_db]
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name] || ![string match *_ASAP7_75t_L $name]} continue
  if {[incr index] % 3} continue
  set fast [$db findMaster [string range $name 0 end-1]SL]
  if {$fast ne "NULL"} {
    $inst swapMaster $fast
  }
}'
check slvt_share

mutate "$stitched" "$work/scan_chains.odb" '
set file [open $build/scan_chains.txt]
gets $file first
close $file
[[$block findInst [string range $first [expr {[string first " " $first] + 1}] end]] findITerm SI] disconnect'
check scan_chains

rm -rf "$work"
exit $missed
