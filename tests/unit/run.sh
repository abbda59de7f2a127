#!/bin/sh
# Unit tests of the periphery, with the sky130 cell models of the PDK
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/periphery/unit
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
rtl=${RTL:-$root/rtl}
mkdir -p "$out"

echo "unit: building ring_node_tb"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
  --top-module ring_node_tb -Mdir "$out/ring_node" -o ring_node_tb \
  "$rtl/ccic_pkg.sv" "$rtl/ccic_sync.sv" "$rtl/ccic_reset_sync.sv" "$rtl/ccic_ring_node.sv" \
  "$rtl/sky130/ccic_clock_gate.sv" $cells "$root/tests/unit/ring_node_tb.sv" > "$out/ring_node.build.log" 2>&1

echo "unit: running ring_node_tb"
"$out/ring_node/ring_node_tb" | tee "$out/ring_node.log" | grep "ring_node_tb:"
grep -q "ring_node_tb: PASS" "$out/ring_node.log"

echo "unit: building config_cdc_tb"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
  --top-module config_cdc_tb -Mdir "$out/config_cdc" -o config_cdc_tb \
  "$rtl/ccic_pkg.sv" "$rtl/ccic_sync.sv" "$rtl/ccic_reset_sync.sv" "$rtl/ccic_config_cdc.sv" \
  "$rtl/sky130/ccic_clock_gate.sv" $cells "$root/tests/unit/config_cdc_tb.sv" > "$out/config_cdc.build.log" 2>&1

echo "unit: running config_cdc_tb"
"$out/config_cdc/config_cdc_tb" | tee "$out/config_cdc.log" | grep "config_cdc_tb:"
grep -q "config_cdc_tb: PASS" "$out/config_cdc.log"

echo "unit: building status_cdc_tb"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
  --top-module status_cdc_tb -Mdir "$out/status_cdc" -o status_cdc_tb \
  "$rtl/ccic_pkg.sv" "$rtl/ccic_sync.sv" "$rtl/ccic_reset_sync.sv" "$rtl/ccic_status_cdc.sv" \
  "$rtl/sky130/ccic_clock_gate.sv" $cells "$root/tests/unit/status_cdc_tb.sv" > "$out/status_cdc.build.log" 2>&1

echo "unit: running status_cdc_tb"
"$out/status_cdc/status_cdc_tb" | tee "$out/status_cdc.log" | grep "status_cdc_tb:"
grep -q "status_cdc_tb: PASS" "$out/status_cdc.log"

echo "unit: building sequencer_config_tb"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
  --top-module sequencer_config_tb -Mdir "$out/sequencer_config" -o sequencer_config_tb \
  "$rtl/ccic_pkg.sv" "$rtl/ccic_core_config.sv" "$rtl/ccic_sequencer.sv" \
  "$root/tests/unit/sequencer_config_tb.sv" > "$out/sequencer_config.build.log" 2>&1

echo "unit: running sequencer_config_tb"
"$out/sequencer_config/sequencer_config_tb" | tee "$out/sequencer_config.log" | grep "sequencer_config_tb:"
grep -q "sequencer_config_tb: PASS" "$out/sequencer_config.log"
