#!/bin/sh
# Status registers after a core reset with ring_clk stopped, in ring_clk edges after the restart
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/resets/stopped_ring}
# The engine test's behavioural clock gate stands in for the kit's cell
rtl=$(python3 -c "import json; print(' '.join(f for f in json.load(open('$root/designs/ccic.json'))['files'] if not f.endswith('ccic_clock_gate.sv')))")
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$out"
cd "$root"

echo "stopped_ring: building"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module stopped_ring_tb -Mdir "$out/obj" -o stopped_ring_tb \
  $rtl tests/engine/ccic_clock_gate_model.sv "$sram" tests/resets/stopped_ring_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# Leave out the SRAM model's line for every access. Restarts 1 us after rst_n
# rises, after the core's first snapshot, and 5 ns after it, before the
# snapshot, where the reset figures come six edges later (interface page,
# Registers)
for run in "1000 5" "5 11"; do
  set -- $run
  echo "stopped_ring: running, restart $1 ns after rst_n rises"
  "$out/obj/stopped_ring_tb" +restart=$1 +fresh=$2 | grep -v -E '^ +[0-9]+ (Reading|Writing) ' \
    | tee "$out/run_$1.log" | grep "stopped_ring_tb:"
  grep -q "stopped_ring_tb: PASS" "$out/run_$1.log"
done
