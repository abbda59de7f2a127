#!/bin/sh
# Run-time kit views
set -eu
out=${1:-build/ccic/kit}
sram=sky130_sram_2kbyte_1rw1r_32x512_8
views=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$out"

# Drop the SRAM's 0.04 ns pin slew limit, which no cell meets at ss and which stops
# repair_design. The SDC sets a limit on the same pins instead.
sed -e '/max_transition *: *0\.04 *;/d' "$views/lib/${sram}_TT_1p8V_25C.lib" >"$out/${sram}_TT_1p8V_25C.lib"
if grep -q 'max_transition *: *0\.04' "$out/${sram}_TT_1p8V_25C.lib"; then
  echo "kit_views: slew limit still in $out/${sram}_TT_1p8V_25C.lib" >&2
  exit 1
fi

# Give every SRAM input an antenna gate area, which the shipped LEF lacks, so
# that the router's antenna repair sees the nets into the macro
awk '
  /^ *PIN / { pin = 1 }
  pin && /DIRECTION INPUT/ { print; print "      ANTENNAGATEAREA 0.06 ;"; pin = 0; next }
  /^ *PORT/ { pin = 0 }
  { print }
' "$views/lef/$sram.lef" >"$out/$sram.lef"
count=$(grep -c 'ANTENNAGATEAREA' "$out/$sram.lef")
inputs=$(grep -c 'DIRECTION INPUT' "$out/$sram.lef")
if [ "$count" -ne "$inputs" ]; then
  echo "kit_views: $count antenna areas for $inputs inputs" >&2
  exit 1
fi
echo "kit_views: $out ($inputs SRAM inputs with antenna area, slew limit removed)"
