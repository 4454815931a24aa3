#!/usr/bin/env bash
# copies a netlist, or writes it from a database: netlist.sh SOURCE OUT
set -uo pipefail
source="$1"
out="$2"
if [ ! -f "$source" ]; then
  echo "FAIL netlist $source is missing"
  exit 1
fi
case "$source" in
  *.odb)
    if ! env ODB="$source" NETLIST="$out" openroad -no_init -exit "$(dirname "$0")/netlist.tcl" >"$out.log" 2>&1 || [ ! -s "$out" ]; then
      echo "FAIL netlist could not be written from $source, see $out.log"
      exit 1
    fi
    ;;
  *.v)
    cp "$source" "$out"
    ;;
  *)
    echo "FAIL netlist $source is neither a database nor a netlist"
    exit 1
    ;;
esac
echo "netlist $out from $source"
