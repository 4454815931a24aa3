#!/usr/bin/env bash
# env: FROM (rtl, a stage database such as placed, or final for the sign-off netlists),
# SLICE_NETLIST and TOP_NETLIST (a .odb or .v that overrides FROM), SOURCE (folder with the
# rtl and model of the build checked), RTL and MODEL (override SOURCE), WORK
set -uo pipefail
cd "$(dirname "$0")/../.."

from="${FROM:-rtl}"
source="${SOURCE:-}"
rtl="${RTL:-${source:+$source/}rtl}"
model="${MODEL:-${source:+$source/}model}"
work="${WORK:-build/scripts/four_state/$from}"

fail() {
  echo "FAIL four_state $*"
  echo "FOUR STATE FAIL"
  exit 1
}

source_of() {
  if [ "$from" = final ]; then
    echo "build/signoff/$1/layout/final.v"
  else
    echo "build/$1/$from.odb"
  fi
}

for tool in iverilog vvp yosys; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
rm -rf "$work"
mkdir -p "$work"

# The expected ID is the model's ID_VALUE as slang elaborates it, so that each release is
# checked against its own revision and a model without the constant fails here.
printf 'module expected_id (output logic [31:0] value);\n  assign value = trc_model_pkg::ID_VALUE;\nendmodule\n' >"$work/expected_id.sv"
yosys -p "read_slang $model/trc_model_pkg.sv $work/expected_id.sv --top expected_id; write_verilog -noattr $work/expected_id.v" \
  >"$work/expected_id.log" 2>&1 || fail "no ID_VALUE in $model/trc_model_pkg.sv, see $work/expected_id.log"
expected_id=$(sed -n "s/^ *assign value = 32'd\([0-9]*\);$/\1/p" "$work/expected_id.v")
[ -n "$expected_id" ] || fail "ID_VALUE in $model/trc_model_pkg.sv is not a 32-bit constant"
expected_id=$(printf '%08x' "$expected_id")
echo "expected ID 0x$expected_id from $model/trc_model_pkg.sv"

# design, as RTL or as the slice and top netlists together
if [ "$from" = rtl ]; then
  sources=("$rtl"/common/*.sv "$rtl"/slice/*.sv "$rtl"/top/*.sv)
  [ -f "$rtl/top/trc_top.sv" ] || fail "no RTL in $rtl"
else
  command -v openroad >/dev/null || fail "openroad is not installed"
  scripts/scan_shift/netlist.sh "${SLICE_NETLIST:-$(source_of trc_slice)}" "$work/trc_slice.v" || fail "no slice netlist"
  scripts/scan_shift/netlist.sh "${TOP_NETLIST:-$(source_of trc_top)}" "$work/trc_top.v" || fail "no top netlist"
  sources=("$work/trc_slice.v" "$work/trc_top.v")
fi

# cell models, which the RTL needs too for its clock gates, muxes and shift clock flops
scripts/scan_shift/cells.sh "$work" || fail "no cell models"

started=$SECONDS
iverilog -g2012 -o "$work/sim.vvp" -s four_state_tb "$work/cells.v" "$work/clock_gates.v" "$model"/macros/*.sv \
  "${sources[@]}" scripts/four_state/four_state_tb.sv >"$work/build.log" 2>&1 \
  || fail "iverilog could not build the simulation, see $work/build.log"
echo "built in $((SECONDS - started)) s"

started=$SECONDS
timeout 1800 vvp -n "$work/sim.vvp" "+expected_id=$expected_id" >"$work/run.log" 2>&1
status=$?
echo "simulated in $((SECONDS - started)) s"
grep -E '^(PASS|FAIL)|^activity|^FOUR STATE' "$work/run.log"
[ "$status" -eq 0 ] || fail "the simulation ended with status $status, see $work/run.log"
grep -q '^FOUR STATE' "$work/run.log" || fail "the simulation printed no result"
grep -q '^FOUR STATE PASS$' "$work/run.log"
