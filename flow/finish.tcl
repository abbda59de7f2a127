# Final database, DEF, netlist and SPEF, with the timing they give

source flow/setup.tcl

read_db $build/8_eco.odb
global_connect
set reports $build/reports
file mkdir $reports

# Write the database and the DEF before extraction, which drops the router's
# patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_1} \
  $build/final.v

# Parasitics by the platform's extraction rules, at nominal
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $build/final.spef

# Timing on the extracted parasitics, both corners
read_timing_views
set ::clock_tree_built 1
read_constraints
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
  puts [format "finish: %s setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns (extracted)" \
    $corner $wns $tns $hold $hold_tns]
}
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/final_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -digits 3 > $reports/final_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area
stage_done finish
