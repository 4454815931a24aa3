#!/usr/bin/env bash
# flat timing must fail in setup on a slice whose first register has 60 buffers in front of its D pin
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/scripts/flat_timing_fault
rm -rf "$work"
mkdir -p "$work"

cat >"$work/delay.tcl" <<'TCL'
read_db build/trc_slice/placed.odb
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    break
  }
}
set pin [$inst findITerm D]
set net [$pin getNet]
$pin disconnect
for {set index 1} {$index <= 60} {incr index} {
  set delay [odb::dbInst_create $block $buffer delay$index]
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block delay_net$index]
  [$delay findITerm Y] connect $net
}
$pin connect $net
puts "60 buffers in front of [$inst getName]/D"
write_db build/scripts/flat_timing_fault/delayed.odb
TCL
openroad -no_init -exit "$work/delay.tcl" >"$work/delay.log" 2>&1 || { echo "could not write the bad slice"; exit 1; }
grep "buffers in front" "$work/delay.log"

env SLICE_NETLIST="$work/delayed.odb" MODES=func WORK="$work/run" sta -no_init -exit scripts/flat_timing.tcl >"$work/check.log" 2>&1
status=$?
grep -E "^(PASS|FAIL) setup" "$work/check.log"
if [ "$status" -ne 0 ] && grep -qE "^FAIL setup func SS worst slack -.* at u_slice_" "$work/check.log"; then
  echo "flat timing failed on the delayed slice register, as it must"
else
  echo "flat timing did not fail on the delayed slice register (exit $status)"
  exit 1
fi

# With parasitics, the port budgets count from the reference pins of the top's sign-off run:
# a run folder without its effective constraints must fail the sessions.
mkdir -p "$work/no_run"
env FROM=final MODES=func TOP_RUN="$work/no_run" TOP_SPEF=build/signoff/trc_top/parasitics/CORNER.spef \
  WORK="$work/run_reference" sta -no_init -exit scripts/flat_timing.tcl >"$work/reference.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q "effective.sdc is missing" "$work/run_reference/func_SS.log"; then
  echo "flat timing failed without the top's effective constraints, as it must"
  exit 0
fi
echo "flat timing did not fail without the top's effective constraints (exit $status)"
exit 1
