# ECO on the routed database: timing repair on extracted parasitics, then
# placement and routing of what changed only

source flow/setup.tcl

read_db $build/7_route.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
# test_mode is held at 0 by the functional constraints, and repair_design
# leaves a net under case analysis alone, so free it while repairing: its net
# reaches every clock gate and reset bypass
unset_case_analysis [get_ports test_mode]
# It is static within every mode, so its paths are not timed here
set_false_path -from [get_ports test_mode]
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Routed parasitics at nominal, extracted in a session of their own, for both corners
read_spef -corner slow $build/7_route.spef
read_spef -corner fast $build/7_route.spef

proc timing_line {label} {
  set misses 0
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    puts [format "eco: %s, %s setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" \
      $label $corner $wns $tns $hold $hold_tns]
    if {$wns < 0 || $hold < 0} { incr misses }
  }
  return $misses
}
set misses [timing_line "routed"]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_eco_electrical_before.rpt
set file [open $reports/8_eco_electrical_before.rpt]
set electrical [regexp -all -line {VIOLATED} [read $file]]
close $file
puts "eco: $electrical electrical violations before the ECO"

if {$misses == 0 && $electrical == 0} {
  puts "eco: nothing to repair"
  write_db $build/8_eco.odb
  stage_done eco
  exit
}

# Each instance as it stands, to find afterwards what the repair changed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Repair with the fill and decap cells out of the way. remove_fillers leaves
# the decap cells, so every cell that filler_placement named goes.
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco: $fillers fill and decap cells removed"
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0.02 -repair_tns 100
repair_timing -hold -hold_margin [setting HOLD_MARGIN 0.05] -max_buffer_percent 5

# Legalise, then collect every cell that is new, resized or moved
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {500 100}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] x y master status
    lassign [$inst getLocation] now_x now_y
    if {$master eq [[$inst getMaster] getName] && $x == $now_x && $y == $now_y} continue
  }
  lappend changed $inst
}
puts "eco: [llength $changed] new, resized or moved cells"

# Route again. Rerouting only the nets of changed cells stopped the router
# on pins of untouched neighbours that had lost their access (DRT-1231), so
# every signal wire goes and the whole block is routed again from a fresh
# global route, with the routing stage's adjustments.
global_route -end_incremental
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: wires of $rerouted nets removed"
set_global_routing_layer_adjustment met1 [setting GRT_ADJUST_MET1 0.35]
set_global_routing_layer_adjustment met2 [setting GRT_ADJUST_MET2 0.30]
set_global_routing_layer_adjustment met3 [setting GRT_ADJUST_MET3 0.10]
set_global_routing_layer_adjustment met4 [setting GRT_ADJUST_MET4 0.10]
file delete -force $reports/8_eco_congestion.rpt
global_route -congestion_iterations 30 -congestion_report_file $reports/8_eco_congestion.rpt
if {[file exists $reports/8_eco_congestion.rpt]} {
  error "eco: global routing overflows, see $reports/8_eco_congestion.rpt; no detailed routing"
}
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# Fill before routing, as in the routing stage, which has no padding set
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

set_thread_count [setting ROUTE_THREADS 8]
set_routing_layers -signal met1-met4 -clock met3-met4
detailed_route -output_drc $reports/8_eco_drc.rpt -droute_end_iter [setting DROUTE_END_ITER 64] -or_seed 42 -verbose 1
set markers 0
if {[file exists $reports/8_eco_drc.rpt]} {
  set file [open $reports/8_eco_drc.rpt]
  set markers [llength [regexp -all -inline -line {violation type} [read $file]]]
  close $file
}
puts "eco: $markers router markers after detailed routing"

write_db $build/8_eco.odb
stage_done eco
