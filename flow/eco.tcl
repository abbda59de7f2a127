# ECO on the routed database: timing repair on extracted parasitics (max
# rules at the slow corner, min at the fast one), legalisation of what
# changed only, and routing of the nets whose pins changed or moved. Every
# other cell stays where it is, and every other wire stays as the detailed
# router left it.

source flow/setup.tcl

set eco_in [setting ECO_IN $build/7_route.odb]
set eco_out [setting ECO_OUT $build/8_eco.odb]
set spef_base [file rootname $eco_in]
set label [file rootname [file tail $eco_out]]
read_db $eco_in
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

proc timing_line {what} {
  set misses 0
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    puts [format "eco: %s, %s setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" \
      $what $corner $wns $tns $hold $hold_tns]
    if {$wns < 0 || $hold < 0} { incr misses }
  }
  return $misses
}
proc electrical_count {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set f [open $file]
  set count [regexp -all -line {VIOLATED} [read $f]]
  close $f
  return $count
}

# Routed parasitics, extracted in sessions of their own. A net that the
# repair changes loses its SPEF and falls back to wire load models, under
# which a clone or buffer far from its driver looks free (first trial of
# this stage: -0.141 ns before the route, -3.758 ns extracted after it, on
# a clone 520 um from its driver). So the setup repair only sizes cells and
# swaps pins, which adds no net; with global-route estimates
# instead the repair stopped on buffers that it had added (RSZ-0074).
read_spef -corner slow ${spef_base}_max.spef
read_spef -corner fast ${spef_base}_min.spef
# The port budgets count from the mean clock arrival, which the constraints
# measure when they are read, so read them again on the extracted parasitics
read_constraints
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
set misses [timing_line "extracted"]
set electrical [electrical_count $reports/${label}_electrical_before.rpt]
puts "eco: $electrical electrical violations before the ECO"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 -corner slow > $reports/${label}_setup_before.rpt

# Each instance as it stands, to find afterwards what the repair changed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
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
# Every change from here on is routed incrementally
global_route -start_incremental

# Size in passes, each on the extracted parasitics read again: a resized
# cell's nets lose their SPEF until then, and with wire load models the
# first pass of eco-3 read -0.074 ns where the route gave -0.212 ns
for {set pass 1} {$pass <= 3} {incr pass} {
  read_spef -corner slow ${spef_base}_max.spef
  read_spef -corner fast ${spef_base}_min.spef
  timing_line "sizing pass $pass, extracted"
  repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN 0.15] -repair_tns 100 \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal
}

# Slew on the extracted parasitics, after the sizing, so that it sees the
# loads that the sizing enlarged. repair_design served neither way here: in
# this session it stops on RSZ-0074 (no tree from the global routes), and
# on placement estimates it saw 7 of close-1's 183 pins. The driver of each
# net over the limit takes the next stronger cell of its kind, which adds no
# net, so the extracted parasitics stay valid. A driver with no stronger
# cell (r1: a register_file flip-flop, sdfxtp_4, and _126677_, a31oi_4) gets
# a buffer beside it that takes its loads.
proc stronger_master {name} {
  if {![regexp {^(.*)_([0-9]+)$} $name -> base size]} { return "" }
  foreach next {1 2 3 4 6 8 12 16} {
    if {$next <= $size} continue
    set master [[ord::get_db] findMaster ${base}_$next]
    if {$master ne "NULL"} { return $master }
  }
  return ""
}
proc limit_drivers {check file} {
  report_check_types -$check -violators -corner slow > $file
  set drivers [dict create]
  set f [open $file]
  set unparsed 0
  foreach line [split [read $f] "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} { incr unparsed; continue }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq "" && [regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      # A bus pin of a macro: the instance's name escaped, the pin's as it is
      set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $inst_name]/$pin_name"]
    }
    if {$pin eq ""} { set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]] }
    if {$pin eq ""} { incr unparsed; continue }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { incr unparsed; continue }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      # The clock tree's cells are sized by its balancing, so leave them
      if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
      dict set drivers [$inst getName] [list $inst $net]
    }
  }
  close $f
  if {$unparsed} { error "eco: $check: $unparsed lines of $file not understood" }
  return $drivers
}
# Pick the buffer by the net's extracted capacitance at ss. From the
# Liberty tables, buf_4 reaches 0.40 ns at 0.09 pF and buf_8 0.45 ns at
# 0.18 pF, which leaves room for the wire's own delay.
proc split_buffer {net} {
  global reports label
  report_net -corner slow -digits 4 [get_full_name $net] > $reports/${label}_split_net.rpt
  set f [open $reports/${label}_split_net.rpt]
  set found [regexp {Total capacitance: [0-9.]+-?([0-9.]*)} [read $f] cap_text cap]
  close $f
  if {!$found} { error "slew: no capacitance for [get_full_name $net]" }
  if {$cap eq ""} { regexp {([0-9.]+)$} $cap_text -> cap }
  if {$cap <= 0.09} { return sky130_fd_sc_hd__buf_4 }
  if {$cap <= 0.18} { return sky130_fd_sc_hd__buf_8 }
  return sky130_fd_sc_hd__buf_16
}
proc repair_slew {file} {
  set drivers [limit_drivers max_slew $file]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set upsized 0
  set split {}
  set kept {}
  dict for {name entry} $drivers {
    lassign $entry inst net
    set master [$inst getMaster]
    set next [expr {[$master isBlock] ? "" : [stronger_master [$master getName]]}]
    if {$next ne ""} {
      $inst swapMaster $next
      incr upsized
      continue
    }
    # Leave the SRAM outputs and the clock tree's cells as they are
    if {[$master isBlock] || [regexp {clk} [$master getName]]} {
      lappend kept $name
      continue
    }
    # Name the buffer and its net, with the round in the name: left to
    # choose, insert_buffer crashed in dbBlock::makeNewInstName (signal 11,
    # first trial on r1's route)
    lassign [$inst getLocation] x y
    set index [incr ::slew_buffers]
    insert_buffer -net $net -buffer_cell [split_buffer $net] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name slew_buffer_${::label}_$index -net_name slew_net_${::label}_$index
    lappend split $name
  }
  puts "eco: slew: [dict size $drivers] drivers of nets over [format %.3f $::slew_check_limit] ns at ss, $upsized upsized, [llength $split] split by a buffer ([join [lrange $split 0 9] {, }]), [llength $kept] kept ([join [lrange $kept 0 9] {, }])"
  return [expr {$upsized + [llength $split]}]
}

# Capacitance over the limit: the driver takes a stronger cell of its kind,
# and a driver without one, such as an SRAM output, gets a small buffer at
# its pin that takes the net (r2: dout0[2] of g_macro[7] at 31.8 fF against 27.6 fF,
# routed over 148 um to a buffer 34 um away)
proc repair_capacitance {file} {
  set drivers [limit_drivers max_capacitance $file]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set upsized 0
  set buffered {}
  dict for {name entry} $drivers {
    lassign $entry inst net
    set master [$inst getMaster]
    set next [expr {[$master isBlock] ? "" : [stronger_master [$master getName]]}]
    if {$next ne ""} {
      $inst swapMaster $next
      incr upsized
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    set location ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm getInst] eq $inst && [$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} { set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] }
      }
    }
    if {$location eq ""} { error "eco: capacitance: no pin of $name on [$db_net getName]" }
    set index [incr ::capacitance_buffers]
    insert_buffer -net $net -buffer_cell sky130_fd_sc_hd__buf_2 -location $location \
      -buffer_name capacitance_buffer_${::label}_$index -net_name capacitance_net_${::label}_$index
    lappend buffered "$name [$db_net getName]"
  }
  puts "eco: capacitance: [dict size $drivers] drivers over their limit at ss, $upsized upsized, [llength $buffered] buffered at the pin ([join $buffered {, }])"
  return [expr {$upsized + [llength $buffered]}]
}

# The slew limit less a margin for what follows the repair: the diodes of
# the antenna rounds and the routes of the changed nets. In r1 these took
# nets that no repair had touched from 0.66 to 0.76 ns (_004136_, an
# o21ai_1 whose net got a diode), 0.74 to 0.76 and 0.73 to 0.75 ns.
set slew_margin 0.15
report_check_types -max_slew -corner slow > $reports/${label}_slew_limit.rpt
set f [open $reports/${label}_slew_limit.rpt]
set found [regexp -line {^\s*\S+\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+} [read $f] -> slew_limit]
close $f
if {!$found} { error "eco: no slew limit in $reports/${label}_slew_limit.rpt" }
set slew_check_limit [expr {$slew_limit * (1 - $slew_margin)}]
set slew_buffers 0
set_max_transition $slew_check_limit [current_design]
for {set pass 1} {$pass <= 3} {incr pass} {
  read_spef -corner slow ${spef_base}_max.spef
  read_spef -corner fast ${spef_base}_min.spef
  if {[repair_slew $reports/${label}_slew_$pass.rpt] == 0} break
}
set_max_transition $slew_limit [current_design]

set capacitance_buffers 0
read_spef -corner slow ${spef_base}_max.spef
read_spef -corner fast ${spef_base}_min.spef
repair_capacitance $reports/${label}_capacitance.rpt

read_spef -corner slow ${spef_base}_max.spef
read_spef -corner fast ${spef_base}_min.spef
repair_timing -hold -hold_margin [setting HOLD_MARGIN 0.05] -max_buffer_percent 5
timing_line "repaired, before routing"

# Legalise the new and resized cells only: every cell that was there and
# kept its master is locked where it stands. A cell may move 40 um at first,
# so that no buffer lands away from the net it serves; a buffer that repair
# put over a macro needs more, up to half a macro's width.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] x y master
  if {$master ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach limit {{40 20} {120 60} {250 120}} {
  if {![catch {detailed_placement -max_displacement $limit} message]} break
  puts "eco: legalisation within $limit um failed: $message"
}
# The check goes without the padding: in a second round, diodes that the
# first round's antenna repair put beside a tie cell stand there legally but
# inside its padding (DPL-0011 on 4 cells, trial on close-1's ECO result)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
if {![catch {check_placement} message]} {
  puts "eco: new and resized cells legal within $limit um"
} else {
  error "eco: legalisation failed: $message"
}
foreach inst $locked { $inst setPlacementStatus PLACED }
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] x y master
    lassign [$inst getLocation] now_x now_y
    if {$master eq [[$inst getMaster] getName] && $x == $now_x && $y == $now_y} continue
  }
  lappend changed $inst
}
puts "eco: [llength $changed] new, resized or moved cells, [llength $locked] held in place"

# Wires of every net with a pin on a changed cell go; the global router
# routes those nets again, and the detailed router routes them, leaving
# every other wire
set dirty [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set dirty [$net getName] $net
  }
}

# Nets whose pins lost their access point in an earlier start of this round
set access_file ${eco_out}.access
set access_nets {}
if {[file exists $access_file]} {
  set file [open $access_file]
  set access_nets [split [string trim [read $file]] \n]
  close $file
}
foreach name $access_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name of $access_file is not in the database"
  }
  dict set dirty $name $net
}
if {[llength $access_nets] > 0} {
  puts "eco: [llength $access_nets] untouched nets routed again for pin access: [join $access_nets { }]"
}
set destroyed 0
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $dirty] nets to route again, $destroyed of them had wires"
# The detailed router settles what the incremental global route leaves
# congested: in the release run's second round the 71 changed nets met an
# edge that the first round's routing had filled (GRT-0116), and the router's
# markers are counted below
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${label}_congestion.rpt
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0

set_thread_count [setting ROUTE_THREADS 8]
set_routing_layers -signal met1-met4 -clock met3-met4
proc route {tag} {
  global reports label
  file delete -force $reports/${label}_drc.rpt
  # The router's messages are kept (and still printed) so that a stop on a
  # pin without access point can name its pin
  tee -variable ::route_log [list detailed_route -output_drc $reports/${label}_drc.rpt -droute_end_iter [setting DROUTE_END_ITER 64] -or_seed 42 -verbose 1]
  set markers 0
  if {[file exists $reports/${label}_drc.rpt]} {
    set file [open $reports/${label}_drc.rpt]
    set markers [llength [regexp -all -inline -line {violation type} [read $file]]]
    close $file
  }
  puts "eco: $tag, $markers router markers"
  return $markers
}


# An untouched net can lose its pin access beside a moved cell (DRT-1231,
# which stops the router at its first such pin). A stop leaves the router's
# markers behind for later routes in the same session (run r9's first round:
# the 680 markers of its stop stayed through the named net's route, through
# the route of the 519 nets in them and into a route of every net), so the
# named net is written to the access file and the round starts again in a
# new session (flow/flow.mk), which routes that net with the changed ones.
# A pin that cannot be found or is named twice sends every signal wire away
# instead, and all nets are routed again on the guides they have.
set routed 0
if {![catch {route "detailed routing of the changed nets"} message]} {
  set routed 1
} else {
  puts "eco: detailed routing of the changed nets stopped: $message"
  set net_name ""
  if {[regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $::route_log -> pin]} {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set net_name [[$iterm getNet] getName]
      }
    }
    if {$net_name eq ""} {
      puts "eco: pin $pin is not in the database"
    } elseif {$net_name in $access_nets} {
      puts "eco: pin $pin of net $net_name still has no access point"
      set net_name ""
    }
  } else {
    puts "eco: the stop names no pin without access point"
  }
  if {$net_name ne ""} {
    set file [open $access_file a]
    puts $file $net_name
    close $file
    puts "eco: pin $pin has no access point: net $net_name written to $access_file, the round starts again"
    exit 3
  }
}

if {!$routed} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "eco: wires of $rerouted nets removed, routing on the kept guides"
  route "detailed routing of every net"
}

# Antennas of the new wires and of any the routing stage left: diodes, then
# a routing pass, three times at most (close-1: 217, 9 and then 4 nets after
# two rounds)
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $reports/${label}_antenna_$round.rpt]
  if {![string is integer -strict $violations]} {
    error "eco: check_antennas gave no count"
  }
  puts "eco: antenna round $round, $violations nets break a rule"
  if {$violations == 0} break
  if {![repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10]} {
    puts "eco: antenna round $round inserted no diode"
    break
  }
  route "antenna round $round"
}
set violations [check_antennas -report_file $reports/${label}_antenna.rpt]
puts "eco: $violations nets break an antenna rule after the ECO"

# Fill and decap where the cells left room
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $eco_out
stage_done eco
