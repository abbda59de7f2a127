#!/bin/sh
# Cell counts of a netlist
set -eu
netlist=$1
awk '
  /^ *(sky130_|sg13g2_|RM_IHPSG13)[A-Za-z0-9_]* +[^ ]+ *\(/ {
    cell = $1
    total++
    if (cell ~ /^RM_IHPSG13|sky130_sram/) { macros++; next }
    if (cell ~ /(__|_)(buf|clkbuf|bufbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$/) { buffers++; next }
    if (cell ~ /(__conb_|_tiehi|_tielo)/) { ties++; next }
    if (cell ~ /(df|sdf|dl|edf)[a-z]*_[0-9]+$/ && cell !~ /dlclkp|dlygate|dlymetal|lgcp|slgcp/) flops++
    logic++
  }
  END {
    printf "cells %d\nmacros %d\nbuffers %d\nties %d\nlogic_cells %d\nflops %d\n", total, macros, buffers, ties, logic, flops
  }
' "$netlist"
if [ $# -gt 1 ] && [ -f "$2" ]; then
  grep -m1 -E 'Chip area' "$2" || true
fi
