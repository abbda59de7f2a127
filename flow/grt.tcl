# Global routing, timing repair on routed estimates, and antenna repair

source flow/setup.tcl

read_db $build/5_cts.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
# test_mode is held at 0 by the functional constraints, and repair_design
# leaves a net under case analysis alone, so free it while repairing: its net
# reaches every clock gate and reset bypass
unset_case_analysis [get_ports test_mode]
# It is static within every mode, so its paths are not timed here
set_false_path -from [get_ports test_mode]

# Room kept on each layer for the detailed router: met1 is the cells' own
# layer and met2 takes their pin access, so those two keep the most
set_global_routing_layer_adjustment met1 [setting GRT_ADJUST_MET1 0.35]
set_global_routing_layer_adjustment met2 [setting GRT_ADJUST_MET2 0.30]
set_global_routing_layer_adjustment met3 [setting GRT_ADJUST_MET3 0.10]
set_global_routing_layer_adjustment met4 [setting GRT_ADJUST_MET4 0.10]

# Swap any probe buffer that an earlier repair placed for the plain buffer of
# the same strength, and legalise
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^sky130_fd_sc_hd__probec?_p_8$} [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
    incr swapped
  }
}
puts "grt: $swapped probe buffers swapped for buf_8"
if {$swapped} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
}

set reports $build/reports
file mkdir $reports
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
file delete -force $reports/6_grt_congestion.rpt
# Resistance-aware, so that the tree's long nets get met3 and met4 first.
# The clock layer range alone did not hold them there: a global route of
# r2's tree laid an engine root's net on 1,031 um of met1, and on tr1's route
# the east group root's net ran 969 um on met1 (2,340 ohm against the west
# root's 646 ohm), which moved the two macro groups 0.3 ns apart. The range
# stays a soft limit where no track is free on its layers.
global_route -congestion_iterations 30 -congestion_report_file $reports/6_grt_congestion.rpt \
  -allow_congestion -verbose -resistance_aware

proc timing_line {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    puts [format "grt: %s, %s setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" \
      $label $corner $wns $tns $hold $hold_tns]
  }
}
estimate_parasitics -global_routing
timing_line "after global routing"

# A buffer that cuts a long wire over an SRAM can land on the macro, beyond
# the legaliser's default reach of 500 sites (230 um) and 100 rows (272 um)
# from a free site (trial t1: DPL-0036 on wire48739), so the legalisations
# here may move a cell up to 1,500 um across and 400 um up or down.
set legal_reach {1500 400}

# Legalise with the incremental router listening, so that it routes again
# every net whose cell moves. In r1 the listener started after the
# legaliser, and 478 nets kept routes that ended more than a gcell from
# their pins. Two wire buffers moved 330 um, and the detailed router carried
# their nets on 700 um of met1 to the new places, where no diode could
# protect the met1 (net45759, net46356, antenna ratio 662 against 400).
proc legalise_and_route {} {
  global reports legal_reach
  global_route -start_incremental
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement -max_displacement $legal_reach
  check_placement -verbose
  file delete -force $reports/6_grt_congestion.rpt
  global_route -end_incremental -congestion_report_file $reports/6_grt_congestion.rpt -resistance_aware
}

# First repair on the routed estimates, wires cut at MAX_WIRE_LENGTH
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length [setting MAX_WIRE_LENGTH 500]
repair_timing -setup -setup_margin [setting GRT_SETUP_MARGIN 0.0] -repair_tns 100
timing_line "after the first repair"
legalise_and_route

# Antennas, with a margin on the ratio, by layer jumps and diodes. They come
# before the last repair, so that it sees the diodes' load (in r1 the diodes
# came last and took the slow corner from -0.230 to -0.465 ns).
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
legalise_and_route

# Estimate again only after the diodes. estimate_parasitics attaches the
# estimator to the database, which then records every net that a diode
# joins, and a global route estimate does not clear that record, so the next
# repair stops with EST-0104 (inconsistent parasitics state), as it did in
# trial t1. A repair detaches the estimator when it ends, so no estimate may
# stand between the first repair and the diodes.
estimate_parasitics -global_routing
timing_line "after the diodes"

# Last repair, on the diodes' load
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length [setting MAX_WIRE_LENGTH 500]
repair_timing -setup -setup_margin [setting GRT_SETUP_MARGIN 0.0] -repair_tns 100
repair_timing -hold -hold_margin [setting HOLD_MARGIN 0.05] -max_buffer_percent 20
legalise_and_route

# Antennas of the last repair's wires by layer jumps only, which add no load
repair_antennas -jumper_only -iterations 3 -ratio_margin 30

check_antennas -report_file $reports/6_grt_antenna.rpt

# Overflow left after the last routing. The router writes its congestion
# report only when some edge overflows, one "violation type" entry an edge.
set overflow 0
if {[file exists $reports/6_grt_congestion.rpt]} {
  set file [open $reports/6_grt_congestion.rpt]
  set overflow [llength [regexp -all -inline -line {^violation type} [read $file]]]
  close $file
  if {$overflow == 0} { error "grt: a congestion report with no entry that can be read" }
}
puts "grt: $overflow congested edges in the last report"

estimate_parasitics -global_routing
timing_line "final"
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/6_grt_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -digits 3 > $reports/6_grt_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_grt_electrical.rpt
report_design_area

write_db $build/6_grt.odb
stage_done grt
