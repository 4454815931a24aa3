#!/usr/bin/env bash
# the map must fail on a missing, cut, garbled or edited voltage file, and draw the run as it is
# env: RUN (a signoff --out folder with power and ir, default build/signoff/trc_slice), WORK
set -uo pipefail
cd "$(dirname "$0")/../.."

run="${RUN:-build/signoff/trc_slice}"
work="${WORK:-build/scripts/ir_map/fault}"
python="${PYTHON_EXE:-python3}"
net=VDD
csv="ir/$net.voltage.csv"

[ -f "$run/report.json" ] && [ -f "$run/$csv" ] || { echo "no power and ir run in $run"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

copy() {
  mkdir -p "$work/$1/ir"
  cp "$run/report.json" "$work/$1/"
  cp "$run/ir/$net.log" "$run/$csv" "$work/$1/ir/"
  if [ -f "$run/layout/final.def" ]; then
    mkdir -p "$work/$1/layout"
    ln -s "$(realpath "$run/layout/final.def")" "$work/$1/layout/final.def"
  fi
}

# the run as signoff left it
copy clean
"$python" scripts/ir_map/ir_map.py "$work/clean" "$net" "$work/clean.png" >"$work/clean.log" 2>&1
status=$?
cat "$work/clean.log"
if [ "$status" -ne 0 ] || [ ! -s "$work/clean.png" ]; then
  echo "the map failed on the undamaged run"
  exit 1
fi

# damaged copies
copy missing
rm "$work/missing/$csv"

copy empty
head -1 "$run/$csv" >"$work/empty/$csv"

copy header
sed -i 1d "$work/header/$csv"

copy cut
sed -i '100s/,[^,]*$//' "$work/cut/$csv"

copy garbled
sed -i '200s/,[^,]*$/,0.69x/' "$work/garbled/$csv"

copy outside
sed -i '300s/^\([^,]*,[^,]*,[^,]*\),[^,]*,/\1,99999.0,/' "$work/outside/$csv"

# 10 mV more at the worst pin, so the file no longer gives the drop that the report states
copy edited
worst=$(awk -F, 'NR > 1 && (best == "" || $6 < best) { best = $6; line = NR } END { print line }' "$run/$csv")
lowered=$(awk -F, -v line="$worst" 'NR == line { printf "%.6f", $6 - 0.01 }' "$run/$csv")
sed -i "${worst}s/,[^,]*\$/,$lowered/" "$work/edited/$csv"

missed=0
for fault in missing empty header cut garbled outside edited; do
  "$python" scripts/ir_map/ir_map.py "$work/$fault" "$net" "$work/$fault.png" >"$work/$fault.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q "^IR MAP FAIL" "$work/$fault.log" && [ ! -e "$work/$fault.png" ]; then
    echo "$fault: $(cat "$work/$fault.log")"
  else
    echo "$fault: the map did not fail (exit $status)"
    missed=1
  fi
done

if [ "$missed" -ne 0 ]; then
  echo "IR MAP FAULTS FAIL"
  exit 1
fi
echo "IR MAP FAULTS PASS"
