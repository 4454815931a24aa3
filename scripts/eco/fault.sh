#!/usr/bin/env bash
# the old flag flop check must fail on release 2.0's top, whose flag still feeds the read
# multiplexer, pass once that one pin is moved to a spare flop's output, fail again when the
# successor's scan input is cut as well, and stop only at gates that the held inputs block
# env: ODB (release 2.0's final top database), WORK
set -uo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
odb="${ODB:-build/trc_top/final.odb}"
work="${WORK:-build/scripts/eco/fault}"
rm -rf "$work"
mkdir -p "$work"
failed=0

cat >"$work/edit.tcl" <<'TCL'
read_db $::env(ODB)
set block [ord::get_db_block]
set flop [$block findInst {u_event_log.wrapped_q$_SDFF_PN0_}]
set successor [$block findInst {u_event_log.write_index_q\[0\]$_SDFF_PN0_}]
set mux [$block findInst _12198_]
set spare [$block findInst spare_0_flop]
foreach {name inst} [list "old flop" $flop successor $successor "read multiplexer" $mux "spare flop" $spare] {
  if {$inst eq "NULL"} {
    puts "no $name in $::env(ODB)"
    exit 1
  }
}
set flag [[$flop findITerm QN] getNet]
set pin [$mux findITerm B2]
if {[$pin getNet] ne $flag} {
  puts "_12198_/B2 is not on the old flag's net [$flag getName]"
  exit 1
}
$pin disconnect
$pin connect [[$spare findITerm QN] getNet]
puts "_12198_/B2 moved from [$flag getName] to [[[$spare findITerm QN] getNet] getName]"
write_db $::env(MOVED)
[$successor findITerm SI] disconnect
puts "[$successor getName]/SI cut from [$flag getName]"
write_db $::env(CUT)
TCL
env ODB="$odb" MOVED="$work/moved.odb" CUT="$work/cut.odb" \
  openroad -no_init -exit "$work/edit.tcl" >"$work/edit.log" 2>&1 || { echo "could not write the edited tops, see $work/edit.log"; exit 1; }
grep -E "moved|cut" "$work/edit.log"

for case in release moved cut; do
  source="$work/$case.odb"
  [ "$case" = release ] && source="$odb"
  scripts/scan_shift/netlist.sh "$source" "$work/$case.v" >/dev/null || { echo "could not write the $case netlist"; exit 1; }
  python3 scripts/eco/old_flop_fanout.py "$work/$case.v" >"$work/$case.log" 2>&1
  echo $? >"$work/$case.status"
done

status=$(cat "$work/release.status")
if [ "$status" -ne 0 ] && grep "^FAIL old_flop reaches u_register_core" "$work/release.log" | grep -qF "_12198_ (OAI22x1_ASAP7_75t_R) B2 to Y"; then
  echo "the check failed on release 2.0's top through the read multiplexer, as it must"
else
  echo "the check did not fail on release 2.0's top through the read multiplexer (exit $status)"
  grep -E "^(PASS|FAIL)|^OLD FLOP" "$work/release.log"
  failed=1
fi

status=$(cat "$work/moved.status")
if [ "$status" -eq 0 ] && grep -q "^OLD FLOP FANOUT PASS$" "$work/moved.log"; then
  echo "the check passed with the read multiplexer pin moved, as it must"
else
  echo "the check did not pass with the read multiplexer pin moved (exit $status)"
  grep -E "^(PASS|FAIL)|^OLD FLOP" "$work/moved.log"
  failed=1
fi

status=$(cat "$work/cut.status")
if [ "$status" -ne 0 ] && grep -q "^FAIL old_flop does not reach .*/SI, so its chain is broken" "$work/cut.log"; then
  echo "the check failed with the successor's scan input cut, as it must"
else
  echo "the check did not fail with the successor's scan input cut (exit $status)"
  grep -E "^(PASS|FAIL)|^OLD FLOP" "$work/cut.log"
  failed=1
fi
# A probe register behind an AND2 with the old flag on A: with B on scan_en the gate is held
# and the check must pass, with B on csr_req the probe is reached and it must fail.
for input in scan_en csr_req; do
  sed '/^endmodule/,$d' "$work/moved.v" >"$work/probe_$input.v"
  cat >>"$work/probe_$input.v" <<VERILOG
 AND2x2_ASAP7_75t_R probe_gate (.A(_00155_), .B($input), .Y(probe_net));
 DFFHQNx1_ASAP7_75t_R probe_flop (.CLK(clk), .D(probe_net), .QN());
endmodule
VERILOG
  grep -q "QN(_00155_)" "$work/probe_$input.v" || { echo "the old flag's net is not _00155_ in $work/moved.v"; exit 1; }
  python3 scripts/eco/old_flop_fanout.py "$work/probe_$input.v" >"$work/probe_$input.log" 2>&1
  echo $? >"$work/probe_$input.status"
done

status=$(cat "$work/probe_scan_en.status")
if [ "$status" -eq 0 ] && grep -q "^held by the constants: probe_gate (AND2x2_ASAP7_75t_R) A to Y" "$work/probe_scan_en.log"; then
  echo "the check stopped at a gate held by scan_en, as it must"
else
  echo "the check did not stop at a gate held by scan_en (exit $status)"
  grep -E "^(PASS|FAIL)|^held|^OLD FLOP" "$work/probe_scan_en.log"
  failed=1
fi

status=$(cat "$work/probe_csr_req.status")
if [ "$status" -ne 0 ] && grep -q "^FAIL old_flop reaches probe_flop/D" "$work/probe_csr_req.log"; then
  echo "the check failed on a probe register behind a gate on csr_req, as it must"
else
  echo "the check did not fail on a probe register behind a gate on csr_req (exit $status)"
  grep -E "^(PASS|FAIL)|^held|^OLD FLOP" "$work/probe_csr_req.log"
  failed=1
fi
exit $failed
