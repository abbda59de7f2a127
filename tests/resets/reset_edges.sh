#!/bin/sh
# Core reset timing of the whole block, in rising edges of clk after rst_n rises
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/resets/edges}
# The engine test's behavioural clock gate stands in for the kit's cell
rtl=$(python3 -c "import json; print(' '.join(f for f in json.load(open('$root/designs/ccic.json'))['files'] if not f.endswith('ccic_clock_gate.sv')))")
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$out"
cd "$root"

echo "reset_edges: building"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module reset_edges_tb -Mdir "$out/obj" -o reset_edges_tb \
  $rtl tests/engine/ccic_clock_gate_model.sv "$sram" tests/resets/reset_edges_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

echo "reset_edges: running"
"$out/obj/reset_edges_tb" | tee "$out/run.log" | grep "reset_edges_tb:"
grep -q "reset_edges_tb: PASS" "$out/run.log"
