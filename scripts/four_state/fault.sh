#!/usr/bin/env bash
# the four-state simulation must fail on a copy of the RTL whose reset leaves the root flags alone,
# on a model whose ID_VALUE is not the one the RTL reads, and on a model without ID_VALUE
set -uo pipefail
cd "$(dirname "$0")/../.."
work=build/scripts/four_state/fault
rm -rf "$work"
mkdir -p "$work"
failed=0

cp -r rtl "$work/rtl"
sed -i "s/root_flag_q <= '0;/root_flag_q <= root_flag_q;/" "$work/rtl/top/trc_root_detector.sv"
if cmp -s rtl/top/trc_root_detector.sv "$work/rtl/top/trc_root_detector.sv"; then
  echo "could not remove the reset of the root flags"
  exit 1
fi
env RTL="$work/rtl" WORK="$work/run" scripts/four_state/run.sh >"$work/check.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q "^FAIL root_flag\[31\] unknown" "$work/check.log"; then
  echo "the simulation failed on root flags without reset, as it must"
else
  echo "the simulation did not fail on root flags without reset (exit $status)"
  grep -E "^(PASS|FAIL)|^FOUR STATE" "$work/check.log"
  failed=1
fi

# the RTL's own ID checked against the next revision, as a release with a stale model would be
rtl_id=$(sed -n "s/^ *localparam logic \[31:0\] ID_VALUE = 32'h\([0-9A-Fa-f_]*\);.*/\1/p" model/trc_model_pkg.sv | tr -d _)
[ -n "$rtl_id" ] || { echo "could not read ID_VALUE in model/trc_model_pkg.sv"; exit 1; }
wrong_id=$(printf '%08x' $(( 0x$rtl_id ^ 1 )))
cp -r model "$work/wrong_id"
sed -i "s/^\( *localparam logic \[31:0\] ID_VALUE = \)32'h[0-9A-Fa-f_]*;/\132'h$wrong_id;/" "$work/wrong_id/trc_model_pkg.sv"
if cmp -s model/trc_model_pkg.sv "$work/wrong_id/trc_model_pkg.sv"; then
  echo "could not change ID_VALUE in the model copy"
  exit 1
fi
env MODEL="$work/wrong_id" WORK="$work/wrong_id_run" scripts/four_state/run.sh >"$work/wrong_id.log" 2>&1
status=$?
grep "^expected ID" "$work/wrong_id.log"
if [ "$status" -ne 0 ] && grep -qi "^FAIL 0x0000 reads 0x$rtl_id, expected 0x$wrong_id" "$work/wrong_id.log"; then
  echo "the simulation failed on an expected ID of 0x$wrong_id, as it must"
else
  echo "the simulation did not fail on an expected ID of 0x$wrong_id (exit $status)"
  grep -E "^(PASS|FAIL)|^FOUR STATE" "$work/wrong_id.log"
  failed=1
fi

cp -r model "$work/no_id"
sed -i "/ID_VALUE = /d" "$work/no_id/trc_model_pkg.sv"
env MODEL="$work/no_id" WORK="$work/no_id_run" scripts/four_state/run.sh >"$work/no_id.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q "^FAIL four_state no ID_VALUE in $work/no_id/trc_model_pkg.sv" "$work/no_id.log"; then
  echo "the script failed on a model without ID_VALUE, as it must"
else
  echo "the script did not fail on a model without ID_VALUE (exit $status)"
  grep -E "^(PASS|FAIL)|^FOUR STATE" "$work/no_id.log"
  failed=1
fi
exit $failed
