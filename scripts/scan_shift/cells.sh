#!/usr/bin/env bash
# writes DIR/cells.v from the kit's Liberty and DIR/clock_gates.v, which the Liberty models leave out
set -uo pipefail
export TMPDIR=/tmp
dir="$1"
mkdir -p "$dir"

library=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=""
reads=""
for vt in LVT RVT SLVT; do
  for name in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
              SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    file=$library/asap7sc7p5t_$name
    if [ ! -f "$file" ]; then
      echo "FAIL cells $file is missing"
      exit 1
    fi
    libraries="$libraries $file"
    reads="$reads read_liberty -ignore_miss_func -ignore_miss_dir $file;"
  done
done
if ! yosys -q -p "$reads write_verilog -noattr $dir/cells.v" >"$dir/cells.log" 2>&1; then
  echo "FAIL cells yosys could not read the Liberty, see $dir/cells.log"
  exit 1
fi

# The latch is open while CLK is low, so the gated clock cannot glitch.
for cell in $(zcat -f $libraries | sed -n 's/^ *cell *( *"\?\(ICG[A-Za-z0-9_]*\)"\? *).*/\1/p' | sort -u); do
  printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  reg open;\n  always_latch if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;\nendmodule\n' "$cell"
done >"$dir/clock_gates.v"
if ! grep -q ICGx1_ASAP7_75t_R "$dir/clock_gates.v"; then
  echo "FAIL cells no clock gate model written"
  exit 1
fi
