#!/bin/sh
# Antenna ratios of the clock tree's nets after detailed routing, by level,
# against the ECO's repair margin (design review T31).
# Usage: scripts/tree_antenna.sh ROUTED_DB [MARGIN]
# Seen failing, each time with FAIL and exit 1: on run r6's tree-stage
# database (2,613 clock nets without wires), on r6's final database with a
# margin of 0.5 (10 region nets over it), and on copies of its reports with
# one ratio raised to 0.95 of its limit, with a required ratio deleted, with
# the listing naming another net, and with no tree net left.
set -u
db=${1:?routed database}
margin=${2:-0.9}
[ -f "$db" ] || { echo "tree_antenna: FAIL no database $db"; exit 1; }
out=${TREE_ANTENNA_OUT:-build/ccic/tree_antenna}
rm -rf "$out"
mkdir -p "$out"
ANTENNA_DB=$db ANTENNA_OUT=$out \
  timeout 1800 openroad -no_init -no_splash -exit -threads "${FLOW_THREADS:-4}" scripts/tree_antenna.tcl \
  >"$out/tree_antenna.log" 2>&1
rc=$?
grep '^tree_antenna:' "$out/tree_antenna.log" | grep -v 'unrouted clock net'
if [ $rc -ne 0 ] || ! grep -q '^tree_antenna: done' "$out/tree_antenna.log"; then
  echo "tree_antenna: FAIL (exit $rc, log $out/tree_antenna.log)"
  grep -E 'ERROR|^Error' "$out/tree_antenna.log" | head -5
  exit 1
fi
if grep -q '^tree_antenna: unrouted clock net' "$out/tree_antenna.log"; then
  grep '^tree_antenna: unrouted clock net' "$out/tree_antenna.log" | head -3
  echo "tree_antenna: FAIL clock nets without wires: not a routed database"
  exit 1
fi
python3 scripts/tree_antenna.py "$out" "$margin"
