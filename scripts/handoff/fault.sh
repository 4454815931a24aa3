#!/usr/bin/env bash
# the readback must pass on the slice's views as written, and fail on a truncated LEF, a Liberty
# without the hdr_valid port, a fast model that is the slow one, a netlist with an unknown cell,
# a SPEF without ten of its nets, an empty GDS and a missing shift SDC
# env: HANDOFF_DIR (views as written), DATABASE (the slice's final database), WORK
set -uo pipefail
cd "$(dirname "$0")/../.."
good="${HANDOFF_DIR:-build/handoff}"
database="${DATABASE:-build/trc_slice/final.odb}"
work="${WORK:-build/handoff_fault}"
rm -rf "$work"
mkdir -p "$work"
missed=0

# a copy of the slice's views, linked file by file, in which one view is then replaced
copy() {
  mkdir -p "$work/$1"
  cp -al "$good/trc_slice" "$work/$1/trc_slice"
}

# the readback of a case must end in failure with a FAIL line for the damaged view
expect() {
  local case="$1"
  local pattern="$2"
  scripts/handoff/readback.sh trc_slice "$work/$case" "$database" >"$work/$case.log" 2>&1
  local status=$?
  grep -E "^(FAIL|HANDOFF)" "$work/$case.log" | sed "s/^/  $case: /"
  if [ "$status" -ne 0 ] && grep -qE "$pattern" "$work/$case.log" && grep -q "^HANDOFF FAIL" "$work/$case.log"; then
    echo "$case failed, as it must"
  else
    echo "$case did not fail as it must (exit $status)"
    missed=1
  fi
}

copy clean
scripts/handoff/readback.sh trc_slice "$work/clean" "$database" >"$work/clean.log" 2>&1
if [ $? -eq 0 ] && grep -q "^HANDOFF PASS trc_slice" "$work/clean.log"; then
  echo "the views as written pass"
else
  echo "the views as written do not pass, see $work/clean.log"
  missed=1
fi

copy lef
view="$work/lef/trc_slice/trc_slice.lef"
rm "$view"
head -c "$(($(stat -c %s "$good/trc_slice/trc_slice.lef") / 2))" "$good/trc_slice/trc_slice.lef" >"$view"
expect lef "^FAIL lef trc_slice.lef:"

copy port
view="$work/port/trc_slice/trc_slice_slow.lib"
rm "$view"
sed '/^    pin("hdr_valid") {$/,/^    }$/d' "$good/trc_slice/trc_slice_slow.lib" >"$view"
expect port "^FAIL liberty trc_slice_slow.lib: .*no port hdr_valid"

copy corner
rm "$work/corner/trc_slice/trc_slice_fast.lib"
cp "$good/trc_slice/trc_slice_slow.lib" "$work/corner/trc_slice/trc_slice_fast.lib"
expect corner "^FAIL liberty corners:"

copy cell
view="$work/cell/trc_slice/trc_slice.v"
rm "$view"
sed -E '0,/^ [A-Za-z0-9]+_ASAP7_75t_[A-Z]+ /s// UNKNOWNx1_ASAP7_75t_R /' "$good/trc_slice/trc_slice.v" >"$view"
expect cell "^FAIL netlist trc_slice.v: .*UNKNOWNx1_ASAP7_75t_R"

copy spef
view="$work/spef/trc_slice/trc_slice.spef"
rm "$view"
awk '/^\*D_NET/ { nets++ } nets >= 1 && nets <= 10 { next } { print }' "$good/trc_slice/trc_slice.spef" >"$view"
expect spef "^FAIL spef trc_slice.spef: .*unannotated driver"

copy gds
rm "$work/gds/trc_slice/trc_slice.gds"
: >"$work/gds/trc_slice/trc_slice.gds"
expect gds "^FAIL gds trc_slice.gds: empty"

copy sdc
rm "$work/sdc/trc_slice/trc_slice_shift.sdc"
expect sdc "^FAIL sdc trc_slice_shift.sdc: missing"

if [ "$missed" -eq 0 ]; then
  echo "the readback failed on every damaged view, as it must"
  exit 0
fi
echo "the readback did not fail as it must"
exit 1
