#!/usr/bin/env bash
# the global-placement check must fail on constraints that miss a port and name one that does not exist
set -uo pipefail
cd "$(dirname "$0")/.."
level="${1:-trc_slice}"
work="build/ci/gpl_fault"
mkdir -p "$work"
sed -e '/^set_output_delay .*north_outputs$/d' -e 's/hdr_valid/hdr_valid_missing/' "sdc/${level}_func.sdc" > "$work/broken.sdc"
make --no-print-directory -f "$FLOW_HOME/Makefile" run \
  DESIGN_CONFIG="$PWD/flow/$level/config.mk" DESIGN_NICKNAME="$level" WORK_HOME="$PWD/build/$level/orfs" \
  NUM_CORES="${NUM_CORES:-8}" RUN_SCRIPT="$PWD/flow/lib/gpl_check.tcl" RUN_LOG_NAME_STEM=gpl_fault \
  CHECK_DATABASE="$PWD/build/$level/gpl.odb" CHECK_SDC="$PWD/$work/broken.sdc" CHECK_FREE_PORTS=scan_en \
  >"$work/check.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q "^FAIL constraints" "$work/check.log" && grep -q "STA-0366" "$work/check.log"; then
  echo "the check failed on the broken constraints, as it must"
  exit 0
fi
echo "the check did not fail on the broken constraints (exit $status)"
grep -E "^(PASS|FAIL)|STA-0" "$work/check.log"
exit 1
