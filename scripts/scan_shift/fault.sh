#!/usr/bin/env bash
# the scan shift simulation must fail on a slice with one flop left off its chain,
# on a top whose slice 1 shifts on phase 0, at either level on a flop whose scan
# enable follows a functional input, and on a top without the lockup latch of chain 7
# env: FROM (placed or another stage, or final for the sign-off databases), WORK, THREADS
set -uo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
from="${FROM:-placed}"
work="${WORK:-build/scripts/scan_shift/fault}"
rm -rf "$work"
mkdir -p "$work"
failed=0

database_of() {
  if [ "$from" = final ]; then
    echo "build/signoff/$1/layout/final.odb"
  else
    echo "build/$1/$from.odb"
  fi
}

cat >"$work/skip.tcl" <<'TCL'
read_db $::env(ODB)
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
write_db $::env(OUT)
TCL
env ODB="$(database_of trc_slice)" OUT="$work/skipped.odb" \
  openroad -no_init -exit "$work/skip.tcl" >"$work/skip.log" 2>&1 || { echo "could not write the bad slice"; exit 1; }
grep "left off" "$work/skip.log"
env LEVEL=trc_slice FROM="$from" SLICE_NETLIST="$work/skipped.odb" WORK="$work/slice" scripts/scan_shift/run.sh >"$work/slice.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -qE "^FAIL chains hold [0-9]+ flops, the netlist has [0-9]+ scan flops" "$work/slice.log"; then
  echo "the simulation failed on the slice with a flop off its chain, as it must"
else
  echo "the simulation did not fail on the slice with a flop off its chain (exit $status)"
  grep -E "^(PASS|FAIL)|^SCAN" "$work/slice.log"
  failed=1
fi

cat >"$work/phase.tcl" <<'TCL'
read_db $::env(ODB)
set block [ord::get_db_block]
set clock [[[$block findInst u_slice_0] findITerm clk] getNet]
set pin [[$block findInst u_slice_1] findITerm clk]
$pin disconnect
$pin connect $clock
write_db $::env(OUT)
TCL
env ODB="$(database_of trc_top)" OUT="$work/phase.odb" \
  openroad -no_init -exit "$work/phase.tcl" >"$work/phase.log" 2>&1 || { echo "could not write the bad top"; exit 1; }
env LEVEL=trc_top FROM="$from" TOP_NETLIST="$work/phase.odb" WORK="$work/top" scripts/scan_shift/run.sh >"$work/top.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q "^FAIL scan1_out changed on test clock pulse" "$work/top.log"; then
  echo "the simulation failed on the top with slice 1 on phase 0, as it must"
else
  echo "the simulation did not fail on the top with slice 1 on phase 0 (exit $status)"
  grep -E "^(PASS|FAIL)|^SCAN" "$work/top.log"
  failed=1
fi

# The SE pin of the first scan flop by name is driven through a new inverter from one
# functional input, so the flop captures D whenever that input is high. With the inputs
# at 0 it shifts as before, and the rerun with +quiet_inputs must pass, so the failure
# comes from the random inputs alone.
cat >"$work/enable.tcl" <<'TCL'
read_db $::env(ODB)
set block [ord::get_db_block]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] fault_se_inverter]
set enable [odb::dbNet_create $block fault_se]
[$inverter findITerm A] connect [[$block findBTerm $::env(INPUT)] getNet]
[$inverter findITerm Y] connect $enable
set pin [$flop findITerm SE]
$pin disconnect
$pin connect $enable
puts "[$flop getName] shifts only while $::env(INPUT) is low"
write_db $::env(OUT)
TCL

# reruns a built simulation with the functional inputs held at 0
quiet_run() {
  local dir="$1"
  local bench="$2"
  local slice_flops
  slice_flops=$(grep -cE '^ *SDF[HL]x[0-9]+_ASAP7_75t_' "$dir/trc_slice.v")
  local plusargs=("+slice_flops=$slice_flops" "+flush=$(( 2 * ((slice_flops + 7) / 8) + 16 ))" +quiet_inputs)
  if [ -f "$dir/trc_top.v" ]; then
    plusargs+=("+top_flops=$(grep -cE '^ *SDF[HL]x[0-9]+_ASAP7_75t_' "$dir/trc_top.v")")
  fi
  timeout 1800 "$dir/obj/V$bench" +verilator+rand+reset+2 "${plusargs[@]}" >"$dir/quiet.log" 2>&1 &&
    grep -q "^chains shifted with every functional input held at 0" "$dir/quiet.log" &&
    grep -q "^SCAN SHIFT PASS$" "$dir/quiet.log"
}

for level in trc_slice trc_top; do
  if [ "$level" = trc_slice ]; then
    input=hdr_valid
    bench=slice_shift_tb
    chains="scan_in"
    netlist=SLICE_NETLIST
  else
    input=csr_req
    bench=top_shift_tb
    chains="scan_top_in"
    netlist=TOP_NETLIST
  fi
  case="$level, a flop that shifts only while $input is low"
  env ODB="$(database_of $level)" OUT="$work/${level}_enable.odb" INPUT="$input" \
    openroad -no_init -exit "$work/enable.tcl" >"$work/${level}_enable.log" 2>&1 || { echo "could not write the bad $level"; exit 1; }
  grep "shifts only" "$work/${level}_enable.log"
  env LEVEL="$level" FROM="$from" "$netlist=$work/${level}_enable.odb" WORK="$work/${level}_enable" \
    scripts/scan_shift/run.sh >"$work/${level}_enable_run.log" 2>&1
  status=$?
  grep "^chains shifted" "$work/${level}_enable_run.log"
  if [ "$status" -ne 0 ] && grep -qE "^FAIL chain ${chains}\[[0-7]\]" "$work/${level}_enable_run.log"; then
    echo "the simulation failed on $case, as it must"
  else
    echo "the simulation did not fail on $case (exit $status)"
    grep -E "^(PASS|FAIL)|^SCAN" "$work/${level}_enable_run.log"
    failed=1
  fi
  if quiet_run "$work/${level}_enable" "$bench"; then
    echo "with the functional inputs held at 0 it passes on $case"
  else
    echo "with the functional inputs held at 0 it did not pass on $case, see $work/${level}_enable/quiet.log"
    failed=1
  fi
done

# a top whose chain 7 passes to the register-port tree without its lockup latch
cat >"$work/lockup.tcl" <<'TCL'
read_db $::env(ODB)
set block [ord::get_db_block]
set latch [$block findInst scan_lockup_top]
set data [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach load [$output getITerms] {
  if {[$load getInst] eq $latch} continue
  $load disconnect
  $load connect $data
}
odb::dbInst_destroy $latch
odb::dbNet_destroy $output
puts "scan_lockup_top is bypassed"
write_db $::env(OUT)
TCL
env ODB="$(database_of trc_top)" OUT="$work/lockup.odb" \
  openroad -no_init -exit "$work/lockup.tcl" >"$work/lockup.log" 2>&1 || { echo "could not write the bad top"; exit 1; }
env LEVEL=trc_top FROM="$from" TOP_NETLIST="$work/lockup.odb" WORK="$work/lockup" scripts/scan_shift/run.sh >"$work/lockup_run.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -qE "^FAIL scan_shift the top netlist has 32 lockup latches" "$work/lockup_run.log"; then
  echo "the simulation failed on the top without its chain 7 lockup latch, as it must"
else
  echo "the simulation did not fail on the top without its chain 7 lockup latch (exit $status)"
  failed=1
fi
exit $failed
