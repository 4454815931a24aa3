#!/usr/bin/env bash
# the floorplan check must fail on a slice whose west regfiles are not mirrored
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/ci/floorplan_fault
mkdir -p "$work"
cat > "$work/turn.tcl" <<'TCL'
read_db build/trc_slice/placed.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}
write_db build/ci/floorplan_fault/turned.odb
TCL
openroad -no_init -exit "$work/turn.tcl" >"$work/turn.log" 2>&1 || { echo "could not write the bad database"; exit 1; }
env LEVEL=trc_slice ODB="$work/turned.odb" CONFIG=flow/trc_slice/config.mk \
  openroad -no_init -exit scripts/check_floorplan.tcl >"$work/check.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q "^FAIL macros/orientation" "$work/check.log"; then
  echo "the check failed on the turned regfiles, as it must"
  exit 0
fi
echo "the check did not fail on the turned regfiles (exit $status)"
cat "$work/check.log"
exit 1
