#!/usr/bin/env bash
# the scan shift simulation must fail on a slice with one flop left off its chain,
# and on a top whose slice 1 shifts on phase 0
set -uo pipefail
cd "$(dirname "$0")/../.."
work=build/scripts/scan_shift/fault
rm -rf "$work"
mkdir -p "$work"
failed=0

cat >"$work/skip.tcl" <<'TCL'
read_db build/trc_slice/placed.odb
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach load [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "SI"} {
      set next $load
      break
    }
  }
  if {[info exists next]} {
    $next disconnect
    $next connect [[$inst findITerm SI] getNet]
    puts "[$inst getName] is left off its chain"
    break
  }
}
write_db build/scripts/scan_shift/fault/skipped.odb
TCL
openroad -no_init -exit "$work/skip.tcl" >"$work/skip.log" 2>&1 || { echo "could not write the bad slice"; exit 1; }
grep "left off" "$work/skip.log"
env LEVEL=trc_slice SLICE_NETLIST="$work/skipped.odb" WORK="$work/slice" scripts/scan_shift/run.sh >"$work/slice.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q "^FAIL chains hold 5385 flops" "$work/slice.log"; then
  echo "the simulation failed on the slice with a flop off its chain, as it must"
else
  echo "the simulation did not fail on the slice with a flop off its chain (exit $status)"
  grep -E "^(PASS|FAIL)|^SCAN" "$work/slice.log"
  failed=1
fi

cat >"$work/phase.tcl" <<'TCL'
read_db build/trc_top/placed.odb
set block [ord::get_db_block]
set clock [[[$block findInst u_slice_0] findITerm clk] getNet]
set pin [[$block findInst u_slice_1] findITerm clk]
$pin disconnect
$pin connect $clock
write_db build/scripts/scan_shift/fault/phase.odb
TCL
openroad -no_init -exit "$work/phase.tcl" >"$work/phase.log" 2>&1 || { echo "could not write the bad top"; exit 1; }
env LEVEL=trc_top TOP_NETLIST="$work/phase.odb" WORK="$work/top" scripts/scan_shift/run.sh >"$work/top.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q "^FAIL scan1_out changed on test clock pulse" "$work/top.log"; then
  echo "the simulation failed on the top with slice 1 on phase 0, as it must"
else
  echo "the simulation did not fail on the top with slice 1 on phase 0 (exit $status)"
  grep -E "^(PASS|FAIL)|^SCAN" "$work/top.log"
  failed=1
fi
exit $failed
