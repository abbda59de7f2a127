# Final database, DEF and netlist, and the timing that their parasitics give

source flow/setup.tcl

set reports $build/reports
file mkdir $reports

# Write the database, the DEF and the netlist; the parasitics of the final
# database are extracted in sessions of their own before the timing part
if {[setting FINISH_PART write] eq "write"} {
  read_db [setting FINISH_IN $build/8_eco.odb]
  global_connect
  write_db $build/final.odb
  write_def $build/final.def
  write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_1} \
    $build/final.v
  stage_done finish
  exit
}

# Timing on the extracted parasitics, max rules at the slow corner and min at
# the fast one
read_db $build/final.odb
read_timing_views
set ::clock_tree_built 1
# Parasitics before the constraints, since the port budgets count from the
# mean clock arrival that the constraints measure when they are read
read_spef -corner slow $build/final_max.spef
read_spef -corner fast $build/final_min.spef
read_constraints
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
