#!/bin/sh
# Take wait and take-to-leave latency of the whole block around re-initialisations
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/resets/latency}
# The engine test's behavioural clock gate stands in for the kit's cell
rtl=$(python3 -c "import json; print(' '.join(f for f in json.load(open('$root/designs/ccic.json'))['files'] if not f.endswith('ccic_clock_gate.sv')))")
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$out"
cd "$root"

echo "latency: building"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique --x-assign unique \
  --top-module latency_tb -Mdir "$out/obj" -o latency_tb \
  $rtl tests/engine/ccic_clock_gate_model.sv "$sram" tests/resets/latency_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

for variant in plain same_group; do
  echo "latency: running, $variant"
  "$out/obj/latency_tb" +$variant | tee "$out/$variant.log" | grep -E "latency_tb: (PASS|FAIL|.*worst)"
  grep -q "latency_tb: PASS" "$out/$variant.log"
done
