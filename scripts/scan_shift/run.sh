#!/usr/bin/env bash
# env: LEVEL (trc_slice, trc_top, or trc_top_log_wrap_clear for release 2.1's top on release 2.0's
# slice), FROM (a stage database such as placed or cts, or final for the sign-off netlists),
# SLICE_NETLIST and TOP_NETLIST (a .odb or .v that overrides FROM), WORK, THREADS
set -uo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

level="${LEVEL:-trc_slice}"
from="${FROM:-placed}"
work="${WORK:-build/scripts/scan_shift/$level}"
threads="${THREADS:-4}"

fail() {
  echo "FAIL scan_shift $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

source_of() {
  if [ "$from" = final ]; then
    echo "build/signoff/$1/layout/final.v"
  else
    echo "build/$1/$from.odb"
  fi
}

for tool in openroad yosys verilator; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
case "$level" in
  trc_slice|trc_top|trc_top_log_wrap_clear) ;;
  *) fail "unknown level $level" ;;
esac
rm -rf "$work"
mkdir -p "$work"

scan_flops() {
  grep -cE '^ *SDF[HL]x[0-9]+_ASAP7_75t_' "$1"
}

# netlists, written from a database where one is given
scripts/scan_shift/netlist.sh "${SLICE_NETLIST:-$(source_of trc_slice)}" "$work/trc_slice.v" || fail "no slice netlist"
slice_flops=$(scan_flops "$work/trc_slice.v")
[ "$slice_flops" -gt 0 ] || fail "the slice netlist has no scan flops"
netlists=("$work/trc_slice.v")
plusargs=("+slice_flops=$slice_flops")
if [ "$level" != trc_slice ]; then
  scripts/scan_shift/netlist.sh "${TOP_NETLIST:-$(source_of "$level")}" "$work/trc_top.v" || fail "no top netlist"
  grep -qE '^ *trc_slice ' "$work/trc_top.v" || fail "the top netlist instantiates no trc_slice"
  top_flops=$(scan_flops "$work/trc_top.v")
  [ "$top_flops" -gt 0 ] || fail "the top netlist has no scan flops"
  spare_flops=$(grep -cE '^ *SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ +spare_[0-9]+_flop ' "$work/trc_top.v")
  echo "top scan flops: $top_flops, spare flops among them: $spare_flops"
  # one lockup latch where top chain 7 passes to the register-port tree, and one at each slice scan input
  lockups=$(grep -cE '^ *DLLx[0-9]+_ASAP7_75t_[A-Z]+ +scan_lockup_(top|[0-3]_[0-7]) ' "$work/trc_top.v")
  [ "$lockups" -eq 33 ] || fail "the top netlist has $lockups lockup latches, expected 33"
  echo "lockup latches: $lockups"
  netlists+=("$work/trc_top.v")
  plusargs+=("+top_flops=$top_flops")
  bench=top_shift_tb
else
  bench=slice_shift_tb
fi

# The flush must be longer than any chain, and twice the balanced length leaves room for a long one.
flush=$(( 2 * ((slice_flops + 7) / 8) + 16 ))
plusargs+=("+flush=$flush")

# cell models
scripts/scan_shift/cells.sh "$work" || fail "no cell models"

# build and run
started=$SECONDS
verilator --binary --timing -j "$threads" --top-module "$bench" -Mdir "$work/obj" \
  -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  "$work/cells.v" "$work/clock_gates.v" model/macros/*.sv "${netlists[@]}" \
  scripts/scan_shift/scan_chains.sv "scripts/scan_shift/$bench.sv" \
  >"$work/build.log" 2>&1 || fail "verilator could not build the simulation, see $work/build.log"
echo "built in $((SECONDS - started)) s"

started=$SECONDS
timeout 1800 "$work/obj/V$bench" +verilator+rand+reset+2 "${plusargs[@]}" >"$work/run.log" 2>&1
status=$?
echo "simulated in $((SECONDS - started)) s"
grep -E '^(PASS|FAIL)|^chains|^SCAN SHIFT' "$work/run.log"
[ "$status" -eq 0 ] || fail "the simulation ended with status $status, see $work/run.log"
grep -q '^SCAN SHIFT' "$work/run.log" || fail "the simulation printed no result"
grep -q '^SCAN SHIFT PASS$' "$work/run.log"
