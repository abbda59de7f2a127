#!/usr/bin/env bash
# Four-state reset check
#
# Seen failing on bad input, with the netlist from make synth:
#   a copy of build/ccic/synth.v in which pin A1 of the a21oi _136529_, the
#   reset input (\u_core_reset.synced_n) of the gate that feeds the D pin of
#   the out_valid flop, was tied to the HI net _067016_,
#   FOUR_STATE_OUT=build/four_state/bad \
#     scripts/four_state.sh build/four_state/bad/synth_cut_reset.v
#     -> MISS at 36.912 ns: out_valid is x (in_ready also x), 3 misses
#   FOUR_STATE_OUT=build/four_state/no_clocks \
#     scripts/four_state.sh build/ccic/synth.v +no_clocks
#     -> MISS at 1000.000 ns: only 0 clk edges while rst_n was low, 6 misses
#   a copy of the netlist cut off after 200,000 characters
#     -> FAIL iverilog exit 2
# Each ended with FAIL and exit 1.

cd "$(dirname "$0")/.." || exit 1

fail() {
  echo "four_state: FAIL $*"
  exit 1
}

netlist=${1:-build/ccic/synth.v}
shift $(( $# > 0 ? 1 : 0 ))
out=${FOUR_STATE_OUT:-build/four_state}
testbench=scripts/four_state/four_state_tb.sv

# Find the kit models
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in "$netlist" "$testbench" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
  [ -f "$file" ] || fail "missing $file"
done
for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done
mkdir -p "$out" || fail "cannot create $out"
echo "four_state: netlist $netlist"

# Copy the SRAM model with mem declared ahead of its first use
# Icarus cannot bind mem[addr0_reg] and mem[addr1_reg] in the $display calls
# of the register blocks, because the model declares mem after them. Moving
# that one line is the only change.
declaration='reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];'
sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];$/d' \
    -e "/^  reg  csb0_reg;\$/i\\  $declaration" "$sram" >"$out/sram_model.v"
changes=$(diff "$sram" "$out/sram_model.v" | grep -c '^[<>]')
[ "$changes" = 2 ] || fail "SRAM model not as expected, $changes lines changed instead of 2"
echo "four_state: SRAM model copied to $out/sram_model.v, mem declaration moved above the register blocks"

# Compile
# The testbench goes first so that its timescale also covers the SRAM model,
# which has none of its own.
echo "four_state: compiling with $(iverilog -V 2>&1 | head -n 1)"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s four_state_tb -o "$out/sim.vvp" \
  "$testbench" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/sram_model.v" "$netlist" \
  >"$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -n 20 "$out/compile.log"
  fail "iverilog exit $status, log in $out/compile.log"
fi

# Simulate
# Only the testbench's own lines are shown. The SRAM model reports every
# access, and those lines stay in the log.
echo "four_state: simulating, log in $out/sim.log"
timeout 600 vvp -n "$out/sim.vvp" "$@" 2>&1 | tee "$out/sim.log" | grep --line-buffered -E '^four_state:|ERROR|[Ee]rror'
status=${PIPESTATUS[0]}
[ $status -eq 0 ] || fail "vvp exit $status, log in $out/sim.log"

# Report
summary=$(grep -E '^four_state: [0-9]+ misses$' "$out/sim.log" | tail -n 1)
[ -n "$summary" ] || fail "the testbench did not finish, log in $out/sim.log"
misses=$(echo "$summary" | awk '{print $2}')
[ "$misses" = 0 ] || fail "$misses misses, log in $out/sim.log"
echo "four_state: PASS"
