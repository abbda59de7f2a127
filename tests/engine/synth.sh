#!/bin/sh
# Engine cell count with the flow's synthesis settings, sky130hd slow corner
set -e
cd "$(dirname "$0")/../.."
out=${OUT:-build/engine}
mkdir -p "$out"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sources="rtl/ccic_pkg.sv rtl/ccic_slot_pkg.sv rtl/ccic_engine_ctrl.sv rtl/ccic_state_regs.sv
  rtl/ccic_cmac_lane.sv rtl/ccic_block_sum.sv rtl/ccic_recip.sv rtl/ccic_engine.sv rtl/ccic_combiner.sv
  rtl/sky130/ccic_clock_gate.sv"
tops=${*:-"ccic_engine ccic_combiner"}
terms=${TERMS:-5}

# ADDER_MAP=1 maps full adders to the kit's adder cells, as the stock platform does
adder_steps=""
if [ "${ADDER_MAP:-0}" = 1 ]; then
  adder_steps="extract_fa
techmap -map ${ADDER_MAP_FILE:-$flow_home/platforms/sky130hd/cells_adders_hd.v}
techmap
opt -fast -purge"
fi

# ABC_SCRIPT=speed takes the flow's speed script (ABC_AREA=0), ABC_SCRIPT=delay ABC's own mapping
case "${ABC_SCRIPT:-area}" in
  speed) abc_script="-script $flow_home/scripts/abc_speed.script" ;;
  delay) abc_script="" ;;
  *) abc_script="-script $flow_home/scripts/abc_area.script" ;;
esac

# ABC constraints as the flow writes them
printf 'set_driving_cell sky130_fd_sc_hd__buf_1\nset_load 5\n' > "$out/abc.constr"

for top in $tops; do
  echo "synth: $top"
  parameters=""
  if [ "$top" = ccic_block_sum ]; then
    parameters="-G TERMS=$terms"
  fi
  cat > "$out/synth_$top.ys" <<SCRIPT
read_liberty -lib $liberty
read_slang -D SYNTHESIS --no-implicit-memories $(echo $sources) --top $top $parameters
hierarchy -top $top
synth -flatten -top $top -noabc -extra-map $flow_home/platforms/common/lcu_kogge_stone.v
opt -purge
$adder_steps
dfflibmap -liberty $liberty -dont_use *probe* -dont_use *lpflow*
opt
setundef -zero
abc $abc_script -liberty $liberty -dont_use *lpflow* -constr $out/abc.constr -D 12304
opt_clean -purge
tee -o $out/stat_$top.txt stat -liberty $liberty
write_verilog -noattr $out/$top.v
SCRIPT
  yosys -q -l "$out/synth_$top.log" "$out/synth_$top.ys" > /dev/null
  grep -E "cells$" "$out/stat_$top.txt" | head -1
done
