#!/bin/bash
# Cold starts of one bench run over many random start states.
# Usage: tests/resets/cold_start_sweep.sh BENCH_BINARY [FIRST] [LAST] [TEST]
# BENCH_BINARY is the Verilator bench that the sign-off's bench check builds
# (OUT/bench/obj/bench, built with --x-initial unique). Each start state is
# +verilator+seed+N with +verilator+rand+reset+2, both resets at their minimum
# lengths (the testbench's cold start). Exits 1 if any start state fails, and
# 2 if a run ends without the testbench's verdict.
set -u
bench=${1:?bench binary}
first=${2:-1}
last=${3:-200}
test=${4:-ring}
root=$(cd "$(dirname "$0")/../.." && pwd)
[ -x "$bench" ] || { echo "cold_start_sweep: no bench binary at $bench"; exit 2; }
out=$(mktemp -d)
cd "$root"
seq "$first" "$last" | xargs -P "${JOBS:-4}" -I{} sh -c \
  "'$bench' +verilator+seed+{} +test=$test +seed=1 +cold_start +verilator+rand+reset+2 +verilator+seed+{} +period_ns=12.304 > '$out/{}.log' 2>&1"
pass=0; fail=0; undecided=0; failed=""
for n in $(seq "$first" "$last"); do
  if grep -q "BENCH FAIL" "$out/$n.log"; then
    fail=$((fail + 1)); failed="$failed $n"
  elif grep -q "BENCH PASS" "$out/$n.log"; then
    pass=$((pass + 1))
  else
    undecided=$((undecided + 1)); failed="$failed $n(no verdict)"
  fi
done
echo "cold_start_sweep: test $test, start states $first to $last: $pass pass, $fail fail, $undecided without a verdict${failed:+; failing:$failed}"
rm -rf "$out"
[ "$undecided" -eq 0 ] || exit 2
[ "$fail" -eq 0 ] || exit 1
