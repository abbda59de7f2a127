#!/bin/sh
# Core reset timing over the phase of ring_clk, in rising edges of clk after rst_n rises
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/resets/phase}
[ $# -eq 0 ] || shift
# The engine test's behavioural clock gate stands in for the kit's cell
rtl=$(python3 -c "import json; print(' '.join(f for f in json.load(open('$root/designs/ccic.json'))['files'] if not f.endswith('ccic_clock_gate.sv')))")
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$out"
cd "$root"

echo "reset_phase: building"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module reset_phase_tb -Mdir "$out/obj" -o reset_phase_tb \
  $rtl tests/engine/ccic_clock_gate_model.sv "$sram" tests/resets/reset_phase_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# Leave out the SRAM model's line for every access
echo "reset_phase: running"
"$out/obj/reset_phase_tb" "$@" | grep -v -E '^ +[0-9]+ (Reading|Writing) ' > "$out/run.log"
grep -E "reset_phase_tb: (quiet|commit):|FAIL|PASS" "$out/run.log"
grep -q "reset_phase_tb: PASS" "$out/run.log"
