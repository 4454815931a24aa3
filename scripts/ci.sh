#!/usr/bin/env bash
# runs each CI step, keeps going after a failure, and ends with the count
set -uo pipefail
cd "$(dirname "$0")/.."
cores="${NUM_CORES:-8}"
passed=0
failed=0
missed=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  local started=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "=== $name FAILED in $((SECONDS - started)) s"
  fi
}

# a signoff run passes on PASS, OPEN or PARTIAL; its exit code says so
verdict() {
  local config="$1"
  local out="$2"
  shift 2
  signoff run "$config" -j "$cores" --out "$out" "$@"
}

step lock signoff lock
# the four-state simulation of the RTL (about 10 s), so that a stale expected value shows here
step four-state make four-state
step slice-function verdict signoff/trc_slice.toml build/ci/slice-function --only lock,design,bench,coverage,mutants

# The top's function checks run beside the slice's placement, on half the cores.
mkdir -p build/ci
top_log=build/ci/top-function.log
signoff run signoff/trc_top.toml -j "$(( (cores + 1) / 2 ))" --out build/ci/top-function \
  --only lock,design,bench,coverage,mutants >"$top_log" 2>&1 &
top_pid=$!
step slice-placement make NUM_CORES="$cores" ci-gpl-trc_slice
step gpl-check-fails-on-bad-input scripts/check_gpl_fault.sh trc_slice
step slice-early verdict signoff/trc_slice.toml build/ci/slice-early --early build/trc_slice/gpl.odb
step slice-detailed-placement make NUM_CORES="$cores" place-trc_slice
step slice-floorplan-check env LEVEL=trc_slice ODB=build/trc_slice/placed.odb CONFIG=flow/trc_slice/config.mk \
  openroad -no_init -exit scripts/check_floorplan.tcl

# The top stands on views of the placed slice. Its own build stops at detailed placement,
# since global placement leaves repair buffers in the channels between the slices.
step slice-views make NUM_CORES="$cores" VIEWS_FROM=placed views-trc_slice
step top-placement make NUM_CORES="$cores" place-trc_top
step top-floorplan-check env LEVEL=trc_top ODB=build/trc_top/placed.odb CONFIG=flow/trc_top/config.mk \
  openroad -no_init -exit scripts/check_floorplan.tcl
step floorplan-check-fails-on-bad-input env SLICE_ODB=build/trc_slice/placed.odb TOP_ODB=build/trc_top/placed.odb \
  scripts/check_floorplan_fault.sh
step top-early verdict signoff/trc_top.toml build/ci/top-early --early build/trc_top/placed.odb

top_function() {
  wait "$top_pid"
  local status=$?
  cat "$top_log"
  return "$status"
}
step top-function top_function

# release 2.1's patched testbench on the patched RTL, applied to a copy of the sources
step eco-function-source make source-log-wrap-clear
step eco-function verdict signoff/trc_top_log_wrap_clear.toml build/ci/eco-function --only lock,design,bench

echo "failed steps: ${missed[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
