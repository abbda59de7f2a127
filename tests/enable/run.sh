#!/bin/sh
# Enable proof: the engine's registered clock-gate enables against the phase logic
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/tests/enable}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# prove NAME ENGINE CTRL writes its result to $out/NAME/status. The slot
# control's assertions of the issue rules are removed, so that the engine's
# enable assertions must hold for any sequence of issues, errors, loads and
# resets. The keep attributes go too, which leaves only the assertions' cone,
# and the x constants of the mapped shifts become free values.
prove() {
  cat > "$out/$1.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_slang -U SYNTHESIS --no-implicit-memories ccic_pkg.sv ccic_slot_pkg.sv ccic_engine_ctrl.sv ccic_state_regs.sv ccic_cmac_lane.sv ccic_block_sum.sv ccic_recip.sv ccic_engine.sv clock_gate.sv enable_check.sv --top enable_check
prep -top enable_check
setattr -unset keep
opt_clean
chformal -remove t:\$check a:src=*ccic_engine_ctrl.sv* %i
techmap
opt -fast
setundef -anyseq

[files]
$root/rtl/ccic_pkg.sv
$root/rtl/ccic_slot_pkg.sv
ccic_engine_ctrl.sv $3
$root/rtl/ccic_state_regs.sv
$root/rtl/ccic_cmac_lane.sv
$root/rtl/ccic_block_sum.sv
$root/rtl/ccic_recip.sv
ccic_engine.sv $2
$root/tests/lane/clock_gate.sv
$root/tests/enable/enable_check.sv
SBY
  sby -f -d "$out/$1" "$out/$1.sby" > "$out/$1.log" 2>&1 || true
  grep -h "DONE" "$out/$1.log" | tail -1
}

echo "enable: proving the engine's enables"
prove engine "$root/rtl/ccic_engine.sv" "$root/rtl/ccic_engine_ctrl.sv"
if ! grep -q "^PASS" "$out/engine/status"; then
  echo "enable: FAILED, see $out/engine.log"
  exit 1
fi

# broken FILE WHAT EDIT proves a copy of rtl/FILE changed by the sed EDIT and
# fails unless the proof fails
broken() {
  name=broken_$(echo "$3" | md5sum | cut -c1-6)
  engine=$root/rtl/ccic_engine.sv
  ctrl=$root/rtl/ccic_engine_ctrl.sv
  sed "s/$3/" "$root/rtl/$1" > "$out/$name.sv"
  if cmp -s "$out/$name.sv" "$root/rtl/$1"; then
    echo "enable: FAILED, the edit for $2 changes nothing in $1"
    exit 1
  fi
  if [ "$1" = ccic_engine.sv ]; then
    engine=$out/$name.sv
  else
    ctrl=$out/$name.sv
  fi
  echo "enable: proving a copy of $1 with $2"
  prove "$name" "$engine" "$ctrl"
  if ! grep -q "^FAIL" "$out/$name/status"; then
    echo "enable: FAILED, the broken copy was not caught, see $out/$name.log"
    exit 1
  fi
}

# Each broken copy must fail
broken ccic_engine.sv "issue_live ignoring issue_error" \
  "issue_live = issue_valid \&\& !issue_error/issue_live = issue_valid"
broken ccic_engine_ctrl.sv "no end-row clear in context_next" \
  "context_next\[phase\] = 1'b0/context_next[phase] = active[phase] \&\& !error[phase]"
broken ccic_engine.sv "the lanes' enables reset to zero" \
  "enable <= enable_parts(2'(lane_entry('0, lane).*$/enable <= '0;"
broken ccic_engine.sv "the issue part taken from row instead of next_row" \
  "context_next, next_row)/context_next, row)"
echo "enable: all checks passed"
