#!/usr/bin/env bash
# Scan shift simulation
#
# Seen to fail on 4_repair.odb with TEST_MODE=0. The reset synchronisers then
# act, a 0 shifted into them resets the chains, and the run ends with
# "scan_shift: FAIL 8 of 8 chains wrong". On a netlist copy with one SCD pin
# tied low, chains.py stops with "chain 3 is cut after 264 registers".

set -u -o pipefail
cd "$(dirname "$0")/.."

out=build/scan
database=${1:-build/ccic/4_repair.odb}
test_mode=${TEST_MODE:-1}
seed=${SEED:-1}
kit=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
helpers=scripts/scan_shift
start=$(date +%s)

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

# Check inputs and tools
[ -f "$database" ] || fail "no database $database"
[ -f "$kit/sky130_fd_sc_hd.v" ] || fail "no kit cell models in $kit"
for tool in openroad verilator iverilog vvp python3; do
  command -v $tool >/dev/null || fail "no $tool"
done
mkdir -p $out
rm -f $out/ccic_scan.v $out/chains.svh $out/simulation.log $out/icarus.vvp $out/icarus.log

# Write the netlist
echo "scan_shift: writing the netlist of $database"
SCAN_DB=$database SCAN_NETLIST=$out/ccic_scan.v \
  openroad -no_init -no_splash -exit -threads 1 $helpers/write_netlist.tcl >$out/write_netlist.log 2>&1 \
  || { tail -5 $out/write_netlist.log; fail "write_verilog, see $out/write_netlist.log"; }
grep '^scan_shift' $out/write_netlist.log
[ -s $out/ccic_scan.v ] || fail "no netlist written"

# Trace the chains
python3 $helpers/chains.py $out/ccic_scan.v $out/chains.svh | tee $out/chains.log \
  || fail "chain tracing: $(tail -1 $out/chains.log | sed 's/^scan_shift: //')"

# Build the simulation
python3 $helpers/kit_cells.py $kit/sky130_fd_sc_hd.v $helpers/sequential_cells.v $out/kit_cells.v \
  || fail "kit cell models"
echo "scan_shift: verilating"
rm -rf $out/obj
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module scan_shift_tb \
  --x-assign unique --x-initial unique \
  -I$out -Mdir $out/obj -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  $kit/primitives.v $out/kit_cells.v $helpers/sequential_cells.v $helpers/sram_stub.v \
  $out/ccic_scan.v $helpers/scan_shift_tb.sv >$out/verilate.log 2>&1 \
  || { grep '^%Error' $out/verilate.log | head -5; fail "verilator, see $out/verilate.log"; }
echo "scan_shift: built in $(( $(date +%s) - start )) s"

# Shift
# Initial state is random, since Verilator has no X: a register that the
# pattern never reaches shows up as wrong bits.
$out/obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+$seed +test_mode=$test_mode \
  2>&1 | tee $out/simulation.log
status=$?
[ $status -eq 0 ] || fail "simulation exited with $status"
grep -q '^scan_shift: every chain shifts correctly' $out/simulation.log \
  || fail "$(grep '^scan_shift: .* chains wrong' $out/simulation.log | sed 's/^scan_shift: //' || echo 'simulation ended early')"

# Repeat in Icarus, whose four states show any X that reaches scan_out
echo "scan_shift: repeating in Icarus"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s scan_shift_tb -I$out -o $out/icarus.vvp \
  $kit/primitives.v $out/kit_cells.v $helpers/sequential_cells.v $helpers/sram_stub.v \
  $out/ccic_scan.v $helpers/scan_shift_tb.sv >$out/icarus_build.log 2>&1 \
  || { grep -v warning $out/icarus_build.log | head -5; fail "iverilog, see $out/icarus_build.log"; }
vvp -n $out/icarus.vvp +test_mode=$test_mode 2>&1 | tee $out/icarus.log
status=$?
[ $status -eq 0 ] || fail "Icarus exited with $status"
grep -q '^scan_shift: every chain shifts correctly' $out/icarus.log \
  || fail "in Icarus, $(grep '^scan_shift: .* chains wrong' $out/icarus.log | sed 's/^scan_shift: //' || echo 'simulation ended early')"

echo "scan_shift: done in $(( $(date +%s) - start )) s"
echo "scan_shift: PASS"
