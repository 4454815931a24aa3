#!/usr/bin/env bash
# the target check must fail on a slice turned to SLVT with 6,000 added hold buffers and a core
# 10% shorter at the floorplan, and on a top whose last slice stands 8 um further east
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/scripts/check_targets_fault
rm -rf "$work"
mkdir -p "$work"

cat >"$work/shorten.tcl" <<'TCL'
read_db build/trc_slice/floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set shorter [odb::Rect]
$shorter init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - [$core dy] / 10}]
$block setCoreArea $shorter
write_db build/scripts/check_targets_fault/floorplan.odb
TCL
openroad -no_init -exit "$work/shorten.tcl" >"$work/shorten.log" 2>&1 || { echo "could not write the bad floorplan"; exit 1; }

cat >"$work/damage.tcl" <<'TCL'
read_db build/trc_slice/placed.odb
set db [ord::get_db]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regsub {_(L|R)$} [[$inst getMaster] getName] _SL name]} {
    set master [$db findMaster $name]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
for {set index 1} {$index <= 6000} {incr index} {
  odb::dbInst_create $block $buffer hold$index
}
write_db build/scripts/check_targets_fault/placed.odb
TCL
openroad -no_init -exit "$work/damage.tcl" >"$work/damage.log" 2>&1 || { echo "could not write the bad slice"; exit 1; }

cat >"$work/move.tcl" <<'TCL'
read_db build/trc_top/placed.odb
set slice [[ord::get_db_block] findInst u_slice_3]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + 8 * [[ord::get_db_block] getDefUnits]}] $y
write_db build/scripts/check_targets_fault/top.odb
TCL
openroad -no_init -exit "$work/move.tcl" >"$work/move.log" 2>&1 || { echo "could not write the bad top"; exit 1; }

env LEVEL=trc_slice ODB="$work/placed.odb" FLOORPLAN_ODB="$work/floorplan.odb" \
  openroad -no_init -exit scripts/check_targets.tcl >"$work/slice.log" 2>&1
slice_status=$?
env LEVEL=trc_top ODB="$work/top.odb" openroad -no_init -exit scripts/check_targets.tcl >"$work/top.log" 2>&1
top_status=$?
grep -hE "^(PASS|FAIL)" "$work/slice.log" "$work/top.log"

missed=0
for target in slvt hold_buffers utilization; do
  grep -q "^FAIL $target " "$work/slice.log" || { echo "the $target check did not fail"; missed=1; }
done
grep -q "^FAIL channels " "$work/top.log" || { echo "the channels check did not fail"; missed=1; }
if [ "$slice_status" -ne 0 ] && [ "$top_status" -ne 0 ] && [ "$missed" -eq 0 ]; then
  echo "the target check failed on every damaged target, as it must"
  exit 0
fi
echo "the target check did not fail as it must (exits $slice_status and $top_status)"
exit 1
