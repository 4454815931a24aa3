#!/usr/bin/env bash
# the floorplan check must fail on a slice whose west regfiles are not mirrored, on a slice
# without one of its spare groups, and on a top whose revision pairs are broken apart or loose
# env: SLICE_ODB, TOP_ODB (the databases that CI checks)
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/ci/floorplan_fault
slice_odb="${SLICE_ODB:-build/trc_slice/placed.odb}"
top_odb="${TOP_ODB:-build/trc_top/placed.odb}"
rm -rf "$work"
mkdir -p "$work"
missed=0

# damage LEVEL DATABASE CASE PATTERN: the Tcl on stdin damages a copy of DATABASE, and the
# check on the copy must fail with a line matching PATTERN
damage() {
  local level="$1"
  local database="$2"
  local case="$3"
  local pattern="$4"
  {
    echo "read_db $database"
    echo "set block [ord::get_db_block]"
    cat
    echo "write_db $work/$case.odb"
  } >"$work/$case.tcl"
  if ! openroad -no_init -exit "$work/$case.tcl" >"$work/$case.damage.log" 2>&1 || [ ! -s "$work/$case.odb" ]; then
    echo "$case: could not write the bad database, see $work/$case.damage.log"
    missed=1
    return
  fi
  env LEVEL="$level" ODB="$work/$case.odb" CONFIG="flow/$level/config.mk" \
    openroad -no_init -exit scripts/check_floorplan.tcl >"$work/$case.log" 2>&1
  local status=$?
  grep -E "^FAIL" "$work/$case.log" | sed "s/^/  $case: /"
  if [ "$status" -ne 0 ] && grep -qE "$pattern" "$work/$case.log"; then
    echo "$case failed, as it must"
  else
    echo "$case did not fail as it must (exit $status)"
    missed=1
  fi
}

damage trc_slice "$slice_odb" turned "^FAIL macros/orientation" <<'TCL'
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}
TCL

# the chain is joined again around the removed flop, so that only the spare checks can see it
damage trc_slice "$slice_odb" spare_removed "^FAIL spares/count" <<'TCL'
[$block findNet spare_7_low] setDoNotTouch 0
set flop [$block findInst spare_7_flop]
set scan_in [[$flop findITerm SI] getNet]
set scan_out [[$flop findITerm QN] getNet]
set loads {}
foreach iterm [$scan_out getITerms] {
  if {[$iterm getInst] ne $flop} {
    lappend loads $iterm
  }
}
set ports [$scan_out getBTerms]
odb::dbInst_destroy $flop
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $scan_in
}
foreach bterm $ports {
  $bterm disconnect
  $bterm connect $scan_in
}
foreach inst [$block getInsts] {
  if {[string match spare_7_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
TCL

damage trc_top "$top_odb" revision_apart "^FAIL revision/pairs" <<'TCL'
set inst [$block findInst {u_register_core.g_revision\[3\].u_revision_bit.u_tie_low}]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 2160}] $y
$inst setPlacementStatus FIRM
TCL

damage trc_top "$top_odb" revision_loose "^FAIL revision/fixed" <<'TCL'
[$block findInst {u_register_core.g_revision\[5\].u_revision_bit.u_tie_high}] setPlacementStatus PLACED
TCL

exit $missed
