#!/usr/bin/env bash
# readback.sh LEVEL HANDOFF_DIR DATABASE reads each hand-off view of LEVEL back with the tool
# that consumes it, and checks it against the final DATABASE
set -uo pipefail
level="$1"
handoff="$2"
database="$3"
here="$(cd "$(dirname "$0")" && pwd)"
folder="$handoff/$level"
work="$handoff/work/$level/readback"
rm -rf "$work"
mkdir -p "$work"
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export HANDOFF_DIR="$handoff"
export HANDOFF_WORK="$work"
export HANDOFF_FACTS="$work/database.facts"
export HANDOFF_TECH_LEF="$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef"
verdicts="$work/verdicts.txt"
: >"$verdicts"

say() {
  echo "$1" | tee -a "$verdicts"
}

# run one tool session and show its verdicts; a view it names without a verdict fails
session() {
  local name="$1"
  local views="$2"
  shift 2
  "$@" >"$work/$name.log" 2>&1
  local status=$?
  grep -E "^(PASS|FAIL) |^note: " "$work/$name.log" | tee -a "$verdicts"
  local view
  while read -r view; do
    [ -n "$view" ] || continue
    if ! grep -qE "^(PASS|FAIL) $view:" "$work/$name.log"; then
      say "FAIL $view: no verdict, the session ended with exit $status, see $work/$name.log"
    elif [ "$status" -ne 0 ] && ! grep -q "^FAIL " "$work/$name.log"; then
      say "FAIL $view: the session ended with exit $status after its verdict, see $work/$name.log"
    fi
  done <<<"$views"
}

# facts of the final database
if [ ! -s "$database" ] || ! env HANDOFF_DATABASE="$database" openroad -no_init -exit "$here/database.tcl" >"$work/database.log" 2>&1 \
    || ! grep -q "^design $level$" "$HANDOFF_FACTS"; then
  say "FAIL database $database did not read as $level, see $work/database.log"
  say "HANDOFF FAIL $level"
  exit 1
fi

# every view present and not empty
declare -A files=(
  [gds]="$level.gds"
  [lef]="$level.lef"
  [ss]="${level}_slow.lib"
  [tt]="${level}_typical.lib"
  [ff]="${level}_fast.lib"
  [netlist]="$level.v"
  [spef]="$level.spef"
  [func]="${level}_func.sdc"
  [shift]="${level}_shift.sdc"
)
declare -A labels=(
  [gds]="gds" [lef]="lef" [ss]="liberty" [tt]="liberty" [ff]="liberty"
  [netlist]="netlist" [spef]="spef" [func]="sdc" [shift]="sdc"
)
declare -A present
for key in gds lef ss tt ff netlist spef func shift; do
  file="$folder/${files[$key]}"
  if [ ! -e "$file" ]; then
    say "FAIL ${labels[$key]} ${files[$key]}: missing from $folder"
  elif [ ! -s "$file" ]; then
    say "FAIL ${labels[$key]} ${files[$key]}: empty"
  else
    present[$key]=1
  fi
done

# layout by KLayout; the SRAM models have no layout, as GDS_ALLOW_EMPTY says in each level's config
if [ -n "${present[gds]:-}" ]; then
  session gds "gds ${files[gds]}" klayout -b -r "$here/gds.py" -rd gds="$folder/${files[gds]}" -rd facts_file="$HANDOFF_FACTS" \
    -rd tech="$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt" -rd allow_empty='fake.*'
fi

# abstract by OpenROAD
if [ -n "${present[lef]:-}" ]; then
  session lef "lef ${files[lef]}" env HANDOFF_LEF="$folder/${files[lef]}" openroad -no_init -exit "$here/lef.tcl"
fi

# timing models by OpenSTA, each corner alone
for key in ss tt ff; do
  if [ -n "${present[$key]:-}" ]; then
    session "liberty_$key" "liberty ${files[$key]}" env HANDOFF_LIBERTY="$folder/${files[$key]}" sta -no_init -exit "$here/liberty.tcl"
  fi
done
delays=()
for key in ss tt ff; do
  delays+=("$(sed -n 's/^RESULT clock_to_output \([0-9.]*\) .*/\1/p' "$work/liberty_$key.log" 2>/dev/null)")
done
if [ -n "${delays[0]}" ] && [ -n "${delays[1]}" ] && [ -n "${delays[2]}" ]; then
  order="worst clock-to-output SS ${delays[0]}, TT ${delays[1]}, FF ${delays[2]} ps"
  if awk -v ss="${delays[0]}" -v tt="${delays[1]}" -v ff="${delays[2]}" 'BEGIN { exit !(ss > tt && tt > ff) }'; then
    say "PASS liberty corners: $order"
  else
    say "FAIL liberty corners: $order, out of order, so a model took another corner's cells"
  fi
else
  say "FAIL liberty corners: a model gave no clock-to-output"
fi

# netlist and parasitics, then each mode's constraints, by OpenSTA on the linked netlist
if [ -n "${present[netlist]:-}" ]; then
  if [ -n "${present[spef]:-}" ]; then
    session netlist "netlist ${files[netlist]}
spef ${files[spef]}" env HANDOFF_NETLIST="$folder/${files[netlist]}" HANDOFF_SPEF="$folder/${files[spef]}" HANDOFF_CHECK=spef \
      sta -no_init -exit "$here/netlist.tcl"
  else
    session netlist "netlist ${files[netlist]}" env HANDOFF_NETLIST="$folder/${files[netlist]}" HANDOFF_CHECK=netlist \
      sta -no_init -exit "$here/netlist.tcl"
  fi
  for key in func shift; do
    if [ -n "${present[$key]:-}" ]; then
      session "sdc_$key" "sdc ${files[$key]}" env HANDOFF_NETLIST="$folder/${files[netlist]}" HANDOFF_SDC="$folder/${files[$key]}" \
        HANDOFF_CHECK=sdc sta -no_init -exit "$here/netlist.tcl"
    fi
  done
else
  for key in spef func shift; do
    [ -n "${present[$key]:-}" ] && say "FAIL ${labels[$key]} ${files[$key]}: not read, as the netlist is missing"
  done
fi

failures=$(grep -c "^FAIL " "$verdicts")
if [ "$failures" -ne 0 ]; then
  say "HANDOFF FAIL $level ($failures)"
  exit 1
fi
say "HANDOFF PASS $level"
