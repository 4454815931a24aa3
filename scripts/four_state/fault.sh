#!/usr/bin/env bash
# the four-state simulation must fail on a copy of the RTL whose reset leaves the root flags alone
set -uo pipefail
cd "$(dirname "$0")/../.."
work=build/scripts/four_state/fault
rm -rf "$work"
mkdir -p "$work"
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
  exit 0
fi
echo "the simulation did not fail on root flags without reset (exit $status)"
grep -E "^(PASS|FAIL)|^FOUR STATE" "$work/check.log"
exit 1
