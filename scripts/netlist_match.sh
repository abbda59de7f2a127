#!/usr/bin/env bash
# Workload on the IHP and sky130 netlists
#
# Passes on build/ccic_ihp/synth.v against build/ccic/synth.v and against a
# netlist written from build/ccic/4_repair.odb, in about 6 to 7 minutes.
#
# Verilator runs the whole workload with random start values in every flop
# and RAM word. Icarus then runs the first carriers with the kits' own cell
# and SRAM models and X: flops without a synchronous reset start at X, and
# those with one get random start values (scripts/netlist_match/
# sync_reset_start.py says why).
#
# Seen failing on bad input, each time with FAIL and exit 1:
#   a copy of build/ccic/synth.v in which the a22oi that drives out_weight[5]
#   drives a new net instead, inverted onto the port
#     -> sky130 stream against out.hex, 11254 of 11254 outputs differ
#   a copy of build/ccic_ihp/synth.v with A_DOUT[8] of g_macro[3]
#   (macro_data[200]) left unconnected
#     -> ihp stream against out.hex, 11243 of 11254 outputs differ
#   a copy of build/ccic_ihp/synth.v with out_valid inverted after its flop
#     -> ihp: no output for 20000 cycles, 21 of 11254 outputs seen
#   a copy of build/ccic_ihp/synth.v without its last 3,000 characters
#     -> ihp: verilator exit 1 (syntax error, unexpected end of file)
#   NETLIST_MATCH_TIMEOUT=3 -> ihp: time-out after 3 s
#   no build/ccic/final.v yet -> missing build/ccic/final.v
#   NETLIST_MATCH_CARRIERS=300
#     -> short run, only the first 300 of 11254 carriers were compared
#   the IHP netlist of e73939c's RTL without the start values of
#   sync_reset_start.py (run r9, before they were added)
#     -> FAIL ihp: in Icarus, no output for 20000 cycles, 0 of 100 outputs
#        seen, 2 carriers taken; u_input.read_pointer stays X through its reset

set -u -o pipefail
cd "$(dirname "$0")/.." || exit 1

fail() {
  echo "netlist_match: FAIL $*"
  exit 1
}

ihp_netlist=${1:-build/ccic_ihp/synth.v}
sky130_netlist=${2:-build/ccic/final.v}
out=${NETLIST_MATCH_OUT:-build/netmatch}

# NETLIST_MATCH_CARRIERS=N runs only the first N carriers, for trials, and
# such a run never passes. NETLIST_MATCH_KIT_CARRIERS=0 skips the Icarus run
# with the kit's models.
carriers=${NETLIST_MATCH_CARRIERS:-0}
kit_carriers=${NETLIST_MATCH_KIT_CARRIERS:-100}
seed=${NETLIST_MATCH_SEED:-1}
time_limit=${NETLIST_MATCH_TIMEOUT:-900}
cases=tests/cases/workload
helpers=scripts/netlist_match
start=$(date +%s)

# Check inputs and tools
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sky130_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sky130_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sky130_sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
ihp_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ihp_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ihp_sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$ihp_netlist" "$sky130_netlist" $cases/in.hex $cases/out.hex $cases/config.hex $cases/counts.hex \
    $helpers/netlist_match_tb.sv $helpers/kit_cells.v $helpers/sky130_sram.v $helpers/ihp_sram.v \
    "$sky130_lib" "$sky130_models/primitives.v" "$sky130_models/sky130_fd_sc_hd.v" "$sky130_sram" \
    $helpers/sync_reset_start.py "$ihp_lib" "$ihp_models/sg13g2_udp.v" "$ihp_models/sg13g2_stdcell.v" \
    "$ihp_sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$ihp_sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"; do
  [ -f "$file" ] || fail "missing $file"
done
for tool in yosys verilator iverilog vvp timeout python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[[ "$carriers" =~ ^[0-9]+$ && "$kit_carriers" =~ ^[0-9]+$ ]] || fail "carrier counts must be whole numbers"
mkdir -p "$out" || fail "cannot create $out"

# Write the expected stream
total=$(grep -cv '^//' $cases/out.hex)
[ "$total" -gt 0 ] || fail "no rows in $cases/out.hex"
length=$total
if [ "$carriers" -gt 0 ] && [ "$carriers" -lt "$total" ]; then
  length=$carriers
  echo "netlist_match: short run of $length of $total carriers, which never passes"
fi
grep -v '^//' $cases/out.hex | head -n "$length" | tr 'A-F' 'a-f' >"$out/expected.hex"
expected_errors=$(grep -v '^//' $cases/counts.hex | sed -n 1p | tr 'A-F' 'a-f')
expected_clamps=$(grep -v '^//' $cases/counts.hex | sed -n 2p | tr 'A-F' 'a-f')
[[ "$expected_errors" =~ ^[0-9a-f]{4}$ && "$expected_clamps" =~ ^[0-9a-f]{4}$ ]] \
  || fail "counts.hex does not start with two 4-digit counts"
expected_status=$(( 0x$expected_errors != 0 ? 3 : 1 ))
echo "netlist_match: $length carriers of $cases, IHP $ihp_netlist, sky130 $sky130_netlist"

# Compare a stream with a reference, row by row
compare() {
  local name=$1 stream=$2 reference=$3 rows
  [ -f "$stream" ] || fail "$name: no stream written"
  rows=$(wc -l <"$stream")
  [ "$rows" -gt 0 ] || fail "$name: empty stream"
  [ "$rows" -eq "$(wc -l <"$reference")" ] || fail "$name: $rows outputs, expected $(wc -l <"$reference")"
  if ! cmp -s "$stream" "$reference"; then
    paste -d ' ' "$stream" "$reference" | awk -v name="$name" '
      $1 != $2 { if (++count <= 5) printf "netlist_match: %s output %d is %s, expected %s\n", name, NR - 1, $1, $2 }
      END { printf "netlist_match: %s, %d of %d outputs differ\n", name, count, NR }'
    fail "$name differs"
  fi
  echo "netlist_match: $name, all $rows outputs match"
}

# Simulate one netlist in Verilator, then its first carriers in Icarus
run_netlist() {
  local kit=$1 netlist=$2 lib=$3 macro=$4 sram_model=$5
  local dir=$out/$kit status counts words doubled
  shift 5
  mkdir -p "$dir"
  rm -rf "$dir/obj" "$dir/icarus"
  rm -f "$dir"/*.log "$dir/stream.hex"
  grep -q "^ *$macro " "$netlist" || fail "$netlist instantiates no $macro"

  # Write the cell models
  # Liberty gives every cell except the clock gates, whose models are in
  # kit_cells.v. Merging the flops' duplicate registers leaves Q_N = ~Q.
  yosys -q -l "$dir/cells.log" -p "read_liberty -ignore_miss_func $lib; opt_merge; opt_clean -purge;
    write_verilog -noattr $dir/cells.v" >/dev/null 2>&1 || fail "$kit: yosys could not write the cell models, see $dir/cells.log"
  echo "netlist_match: $kit: $(grep -c '^module' "$dir/cells.v") cell models written from $(basename "$lib")"

  # Build
  echo "netlist_match: $kit: verilating $netlist"
  timeout 1800 verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module netlist_match_tb --x-assign unique --x-initial unique -Mdir "$dir/obj" \
    $helpers/netlist_match_tb.sv "$dir/cells.v" $helpers/kit_cells.v "$sram_model" "$netlist" \
    >"$dir/verilate.log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    grep '^%Error' "$dir/verilate.log" | head -n 5
    fail "$kit: verilator exit $status, see $dir/verilate.log"
  fi
  echo "netlist_match: $kit: built at $(( $(date +%s) - start )) s"
  doubled=$(grep -o "^%Warning-MULTIDRIVEN: $netlist:[0-9:]* Bit \[[0-9]*\] of signal '[^']*'" "$dir/verilate.log" \
    | sed "s/^.*Bit \(.*\) of signal '\(.*\)'/\2\1/" | paste -s -d ' ')
  [ -z "$doubled" ] || echo "netlist_match: $kit: note, two drivers in the netlist on $doubled"

  # Run the workload
  # The initial state of every register and RAM word is random, as there is
  # no X in Verilator.
  timeout "$time_limit" "$dir/obj/Vnetlist_match_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +cases=$cases/ +carriers="$carriers" +stream="$dir/stream.hex" 2>&1 \
    | tee "$dir/simulation.log" | grep --line-buffered '^netlist_match:' | sed -u "s/^netlist_match: /netlist_match: $kit: /"
  status=${PIPESTATUS[0]}
  [ $status -ne 124 ] || fail "$kit: time-out after $time_limit s, log in $dir/simulation.log"
  [ $status -eq 0 ] || fail "$kit: simulation exit $status, log in $dir/simulation.log"
  ! grep -q '^netlist_match: ERROR' "$dir/simulation.log" \
    || fail "$kit: $(grep -m 1 '^netlist_match: ERROR' "$dir/simulation.log" | sed 's/^netlist_match: ERROR //')"
  grep -q '^netlist_match: finished' "$dir/simulation.log" || fail "$kit: the testbench did not finish"
  compare "$kit stream against out.hex" "$dir/stream.hex" "$out/expected.hex"

  # Check the core's counts
  counts=$(grep -m 1 '^netlist_match: counts' "$dir/simulation.log")
  read -r -a words <<<"$counts"
  [ "${words[3]:-}" = "$expected_errors" ] && [ "${words[5]:-}" = "$expected_clamps" ] \
    || fail "$kit: ERRORS ${words[3]:-none} CLAMPS ${words[5]:-none}, expected $expected_errors and $expected_clamps"
  [[ "${words[7]:-}" =~ ^[0-9a-f]{4}$ ]] && [ $(( 0x${words[7]} )) -eq "$expected_status" ] \
    || fail "$kit: STATUS ${words[7]:-none}, expected $expected_status"

  # Repeat the first carriers with the kit's own models
  # This checks the Liberty models and the SRAM cycle model above against the
  # kit's models, with X, on the same netlist.
  [ "$kit_carriers" -gt 0 ] || return 0
  mkdir -p "$dir/icarus"
  echo "netlist_match: $kit: first $kit_carriers carriers in Icarus with the kit's models"
  # Random start values for the flops with a synchronous reset (see
  # sync_reset_start.py): a four-state simulator cannot take some of them out
  # of X through the logic that synthesis folds their reset into
  python3 $helpers/sync_reset_start.py "$netlist" "$dir/icarus/start.v" "$seed" >"$dir/icarus/start.log" 2>&1 \
    || fail "$kit: $(tail -n 1 "$dir/icarus/start.log")"
  echo "netlist_match: $kit: $(tail -n 1 "$dir/icarus/start.log")"
  iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s netlist_match_tb -s netlist_match_start -o "$dir/icarus/sim.vvp" \
    $helpers/netlist_match_tb.sv "$dir/icarus/start.v" "$@" "$netlist" >"$dir/icarus/compile.log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    grep -iv 'warning\|sorry' "$dir/icarus/compile.log" | head -n 5
    fail "$kit: iverilog exit $status, see $dir/icarus/compile.log"
  fi
  timeout "$time_limit" vvp -n "$dir/icarus/sim.vvp" +cases=$cases/ +carriers="$kit_carriers" +progress=1000 \
    +stream="$dir/icarus/stream.hex" >"$dir/icarus/simulation.log" 2>&1
  status=$?
  [ $status -ne 124 ] || fail "$kit: Icarus time-out after $time_limit s, log in $dir/icarus/simulation.log"
  [ $status -eq 0 ] || fail "$kit: vvp exit $status, log in $dir/icarus/simulation.log"
  ! grep -q '^netlist_match: ERROR' "$dir/icarus/simulation.log" \
    || fail "$kit: in Icarus, $(grep -m 1 '^netlist_match: ERROR' "$dir/icarus/simulation.log" | sed 's/^netlist_match: ERROR //')"
  grep -q '^netlist_match: start values given' "$dir/icarus/simulation.log" \
    || fail "$kit: the Icarus run gave no start values"
  grep -q '^netlist_match: finished' "$dir/icarus/simulation.log" || fail "$kit: the Icarus run did not finish"
  head -n "$kit_carriers" "$out/expected.hex" >"$dir/icarus/expected.hex"
  compare "$kit in Icarus against out.hex" "$dir/icarus/stream.hex" "$dir/icarus/expected.hex"
  echo "netlist_match: $kit: done at $(( $(date +%s) - start )) s"
}

# Copy the sky130 SRAM model with mem declared ahead of its first use
# Icarus cannot bind mem[addr0_reg] in the register blocks' $display calls,
# because the model declares mem after them. Moving that line is the only
# change.
declaration='reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];'
sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];$/d' \
    -e "/^  reg  csb0_reg;\$/i\\  $declaration" "$sky130_sram" >"$out/sky130_sram_kit.v"
changes=$(diff "$sky130_sram" "$out/sky130_sram_kit.v" | grep -c '^[<>]')
[ "$changes" = 2 ] || fail "sky130 SRAM model not as expected, $changes lines changed instead of 2"

# Simulate both netlists
run_netlist ihp "$ihp_netlist" "$ihp_lib" RM_IHPSG13_1P_512x64_c2_bm_bist $helpers/ihp_sram.v \
  "$ihp_models/sg13g2_udp.v" "$ihp_models/sg13g2_stdcell.v" \
  "$ihp_sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$ihp_sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
run_netlist sky130 "$sky130_netlist" "$sky130_lib" sky130_sram_2kbyte_1rw1r_32x512_8 $helpers/sky130_sram.v \
  "$sky130_models/primitives.v" "$sky130_models/sky130_fd_sc_hd.v" "$out/sky130_sram_kit.v"

# Compare the two netlists
compare "sky130 stream against the IHP stream" "$out/sky130/stream.hex" "$out/ihp/stream.hex"
echo "netlist_match: done in $(( $(date +%s) - start )) s"
[ "$length" -eq "$total" ] || fail "short run, only the first $length of $total carriers were compared"
echo "netlist_match: PASS"
