# Clock tree: the designed spine of the core clock, local trees below its taps,
# then timing repair with propagated clocks at both corners

source flow/setup.tcl

read_db $build/4_repair.odb
read_timing_views
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {int(round($value * $::dbu))}] }
proc at_um {dbu_value} { return [expr {$dbu_value / double($::dbu)}] }

# Spine cells
set spine_buffer sky130_fd_sc_hd__clkbuf_16
set gate_masters {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}

# Geometry from the database: the core, the centre line of the macro channel,
# and the engine between the two macro groups
set core [$block getCoreArea]
set core_x0 [at_um [$core xMin]]
set core_x1 [at_um [$core xMax]]
set core_y0 [at_um [$core yMin]]
set core_y1 [at_um [$core yMax]]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]
set west_group_x1 $core_x0
set east_group_x0 $core_x1
set west_group_x0 $core_x1
set east_group_x1 $core_x0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [at_um [$box xMin]]
  set x1 [at_um [$box xMax]]
  if {$x1 < $centre_x} {
    set west_group_x1 [expr {max($west_group_x1, $x1)}]
    set west_group_x0 [expr {min($west_group_x0, $x0)}]
  } else {
    set east_group_x0 [expr {min($east_group_x0, $x0)}]
    set east_group_x1 [expr {max($east_group_x1, $x1)}]
  }
}
puts [format "cts: engine from x = %.1f to %.1f um, centre line y = %.1f um" $west_group_x1 $east_group_x0 $centre_y]

# Sinks of a net: every input pin on it
proc sinks {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {![$iterm isOutputSignal]} { lappend result $iterm }
    }
  }
  return $result
}
proc iterm_x {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
  return [at_um $x]
}

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# Clock-gate cloning. A gate with many registers gets copies, one for each
# cluster of nearby registers, so that each copy drives a small, compact net
# directly and hangs on the tap of its own place. A gate's registers are split by
# halving the longer side of their bounding box until a part holds at most
# GATE_CLUSTER registers within GATE_DIAMETER um. The copies share the enable and the test enable, so
# the function is unchanged.
proc bisect {entries limit diameter} {
  if {[llength $entries] < 2} { return [list $entries] }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $entries] <= $limit && max($width, $height) <= $diameter} { return [list $entries] }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $diameter] \
    [bisect [lrange $sorted $half end] $limit $diameter]]
}
set gate_cluster [setting GATE_CLUSTER 16]
set gate_diameter [expr {[setting GATE_DIAMETER 80] * $dbu}]
set core_gate [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set clones 0
set cloned_gates 0
foreach iterm [sinks $clock_net] {
  set inst [$iterm getInst]
  if {[lsearch $gate_masters [[$inst getMaster] getName]] < 0} continue
  # Every gate of the core clock drives its registers itself, so it is the
  # strongest of its kind
  $inst swapMaster $core_gate
  set gated [[$inst findITerm GCLK] getNet]
  set entries {}
  foreach sink [sinks $gated] {
    lassign [$sink getAvgXY] ok x y
    if {!$ok} { lassign [[$sink getInst] getLocation] x y }
    lappend entries [list $sink $x $y]
  }
  set clusters [bisect $entries $gate_cluster $gate_diameter]
  if {[llength $clusters] == 1} continue
  set name [$inst getName]
  set number 0
  foreach cluster $clusters {
    if {$number == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $core_gate "${name}_copy_$number"]
      set net [odb::dbNet_create $block "[$gated getName]_copy_$number"]
      $net setSigType CLOCK
      foreach pin {CLK GATE SCE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm GCLK] connect $net
      foreach entry $cluster {
        set sink [lindex $entry 0]
        $sink disconnect
        $sink connect $net
      }
      incr clones
    }
    set xs [lmap entry $cluster {lindex $entry 1}]
    set ys [lmap entry $cluster {lindex $entry 2}]
    $gate setLocation [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}] \
      [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
    $gate setPlacementStatus PLACED
    incr number
  }
  incr cloned_gates
}
puts "cts: $cloned_gates clock gates over $gate_cluster registers or [setting GATE_DIAMETER 80] um got $clones copies"

# The spine. The port at the middle of the north edge drives an entry cell
# beside it, which drives four roots on the centre line. Each engine root
# drives the column drivers of its half of the engine, and each group root a
# repeater in the middle of its macro group's channel. An inverter is about
# half a buffer's delay on a long wire but loads its own input two to five
# times as much. Inverters therefore drive the nets whose loads are few or
# small: the entry, the group roots and repeaters, and the region drivers,
# whose leaves are small buffers and clock gates. Every path passes two or
# four of them, which the stage checks.
set engine_width [expr {$east_group_x0 - $west_group_x1}]
set columns [setting ENGINE_COLUMNS 10]
set west_channel_x [expr {($west_group_x0 + $west_group_x1) / 2.0}]
set east_channel_x [expr {($east_group_x0 + $east_group_x1) / 2.0}]
set buffer sky130_fd_sc_hd__clkbuf_16
set inverter sky130_fd_sc_hd__clkinv_16
set entry_cell [setting ENTRY_CELL $inverter]
set group_root_cell [setting GROUP_ROOT_CELL $inverter]
set repeater_cell [setting REPEATER_CELL $inverter]
set engine_root_cell [setting ENGINE_ROOT_CELL $buffer]
set column_cell [setting COLUMN_CELL $buffer]
set spine [list \
  clk_spine_entry       port                  $entry_cell      $centre_x [expr {$core_y1 - 10.0}] \
  clk_spine_west        clk_spine_entry       $group_root_cell [expr {$centre_x - 20.0}] $centre_y \
  clk_spine_east        clk_spine_entry       $group_root_cell [expr {$centre_x + 20.0}] $centre_y \
  clk_spine_west_1      clk_spine_west        $repeater_cell   $west_channel_x $centre_y \
  clk_spine_east_1      clk_spine_east        $repeater_cell   $east_channel_x $centre_y]
set engine_roots [setting ENGINE_ROOTS 2]
for {set root 0} {$root < $engine_roots} {incr root} {
  lappend spine clk_spine_engine_$root clk_spine_entry $engine_root_cell \
    [expr {$centre_x + 20.0 * ($root - ($engine_roots - 1) / 2.0)}] [expr {$centre_y + 10.0}]
}
# Each column has two drivers on the centre line, one for the taps south of
# it and one for those north of it. With one driver, the middle columns'
# clkbuf_16 drove 16 taps over the core's height (about 430 fF) with 0.44 ns
# of slew at its own pin and 0.73 to 0.79 ns at the far taps on extraction
# (runs r2 and r3, trial tr5), over the 0.75 ns limit. With two (trial tr6
# on r3's placement) the tree's largest slew was 0.603 ns and the spread
# 0.567 ns, extracted.
for {set column 0} {$column < $columns} {incr column} {
  set root clk_spine_engine_[expr {$column * $engine_roots / $columns}]
  set x [expr {$west_group_x1 + ($column + 0.5) * $engine_width / $columns}]
  lappend spine clk_column_${column}s $root $column_cell $x [expr {$centre_y - 5.0}]
  lappend spine clk_column_${column}n $root $column_cell $x [expr {$centre_y + 5.0}]
}

# Output pin of a tree cell
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "cts: [$inst getName] has no output"
}

foreach {name parent master x y} $spine {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block "${name}_out"]
  $out setSigType CLOCK
  [output_of $inst] connect $out
  if {$parent eq "port"} {
    set in_net $clock_net
  } else {
    set in_net [$block findNet ${parent}_out]
  }
  [$inst findITerm A] connect $in_net
  puts [format "cts: %s (%s) at (%.1f, %.1f) um, fed from %s" $name [string range $master 16 end] $x $y [$in_net getName]]
}

# The spine keeps the default width and spacing. With a rule of twice both
# (close-1), the detailed router left five of the seven spine nets open and
# with min-area errors on met3 and met4, though it reported no marker.

# Below the branches every register is three cells down: a tap, a region
# buffer, then a leaf buffer or a clock-gate copy, so that a gate takes the
# place of a leaf buffer. Each sink belongs to the branch of its part of the
# strip: the channel repeater of its macro group, or the column driver of
# its tenth of the engine and its side of the centre line.
# An engine register that the placer put in a macro group's strip hangs on
# the nearest column instead. The groups' long nets come out of extraction
# earlier than any estimate and vary from route to route (about 0.18 ns early
# in the west in r3 and trial tr6), and in r3 and tr6 every setup miss was a
# path from the engine into the 28 to 33 lane registers just inside the west
# group's strip.
proc branch_of {x y {engine 0}} {
  global west_group_x1 east_group_x0 engine_width columns dbu centre_y
  set x [expr {$x / double($dbu)}]
  if {!$engine && $x < $west_group_x1} { return clk_spine_west_1 }
  if {!$engine && $x > $east_group_x0} { return clk_spine_east_1 }
  set column [expr {max(0, min($columns - 1, int(floor($columns * ($x - $west_group_x1) / $engine_width))))}]
  return clk_column_${column}[expr {$y / double($dbu) < $centre_y ? "s" : "n"}]
}
proc short_name {branch} {
  return [string map {clk_spine_west_1 west clk_spine_east_1 east clk_column_ engine_} $branch]
}
proc centre_of {entries} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  return [list [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}] \
    [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]]
}
# Drive each cluster of pins from a new buffer at the cluster's centre
proc drive_clusters {clusters master prefix} {
  global block
  set drivers {}
  set number 0
  foreach cluster $clusters {
    set name ${prefix}_$number
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block "${name}_out"]
    $out setSigType CLOCK
    [output_of $inst] connect $out
    foreach entry $cluster {
      set pin [lindex $entry 0]
      $pin disconnect
      $pin connect $out
    }
    lassign [centre_of $cluster] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend drivers [list [$inst findITerm A] $x $y]
    incr number
  }
  return $drivers
}

# Sort the port net's sinks by branch: registers and macros, and gate copies
set register_pins [dict create]
set leaf_pins [dict create]
set macro_pins {}
foreach sink [sinks $clock_net] {
  set inst [$sink getInst]
  if {[string match clk_spine_entry [$inst getName]]} continue
  lassign [$sink getAvgXY] ok x y
  if {!$ok} { lassign [$inst getLocation] x y }
  set tap [branch_of $x $y [string match u_engine.* [$inst getName]]]
  if {[$inst getMaster] eq $core_gate} {
    dict lappend leaf_pins $tap [list $sink $x $y]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend macro_pins [list $sink $x $y $tap]
  } else {
    dict lappend register_pins $tap [list $sink $x $y]
  }
}

# Leaf buffers: ungated registers in clusters of at most LEAF_CLUSTER within
# LEAF_DIAMETER um, and one for each macro beside its clock pin
set leaf_master [$db findMaster [setting LEAF_BUFFER sky130_fd_sc_hd__clkbuf_8]]
set leaf_cluster [setting LEAF_CLUSTER 16]
set leaf_diameter [expr {[setting LEAF_DIAMETER 50] * $dbu}]
set leaves 0
dict for {tap pins} $register_pins {
  set clusters [bisect $pins $leaf_cluster $leaf_diameter]
  set drivers [drive_clusters $clusters $leaf_master clk_leaf_[short_name $tap]]
  foreach driver $drivers { dict lappend leaf_pins $tap $driver }
  incr leaves [llength $drivers]
}
set number 0
foreach macro $macro_pins {
  lassign $macro sink x y tap
  set drivers [drive_clusters [list [list [list $sink $x $y]]] $leaf_master clk_leaf_macro_$number]
  dict lappend leaf_pins $tap [lindex $drivers 0]
  incr leaves
  incr number
}
puts "cts: $leaves leaf buffers for [expr {[llength [sinks $clock_net]] - 1}] sinks"

# Region buffers: each branch's leaf buffers and gate copies in clusters of
# at most REGION_CLUSTER within REGION_DIAMETER um. Taps: each branch's region
# buffers in clusters of at most TAP_CLUSTER within TAP_DIAMETER um, so that
# every tap and region drives about as much as the others of its level.
set region_master [$db findMaster [setting REGION_CELL sky130_fd_sc_hd__clkinv_8]]
set tap_master [$db findMaster [setting TAP_CELL $buffer]]
set region_cluster [setting REGION_CLUSTER 10]
set region_diameter [expr {[setting REGION_DIAMETER 300] * $dbu}]
set tap_cluster [setting TAP_CLUSTER 6]
set tap_diameter [expr {[setting TAP_DIAMETER 400] * $dbu}]
dict for {branch pins} $leaf_pins {
  set regions [drive_clusters [bisect $pins $region_cluster $region_diameter] $region_master \
    clk_region_[short_name $branch]]
  set taps [drive_clusters [bisect $regions $tap_cluster $tap_diameter] $tap_master \
    clk_tap_[short_name $branch]]
  foreach tap $taps {
    [lindex $tap 0] connect [$block findNet ${branch}_out]
  }
  puts "cts: $branch drives [llength $taps] taps over [llength $regions] regions and [llength $pins] leaves"
}

# Remove the branches without sinks
foreach {name parent master x y} $spine {
  if {![string match clk_column_* $name] || [dict exists $leaf_pins $name]} continue
  odb::dbInst_destroy [$block findInst $name]
  odb::dbNet_destroy [$block findNet ${name}_out]
  puts "cts: $name has no sinks and is removed"
}
set spine [concat {*}[lmap {name parent master x y} $spine {
  expr {[$block findInst $name] eq "NULL" ? [continue] : [list $name $parent $master $x $y]}
}]]

# Every sink must see the port's sense: an even number of inverters above it
set odd 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "clk0" : "CLK"}]]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [$clock_pin getNet]
  set inverted 0
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    if {[string match *clkinv* [[$cell getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set input [$cell findITerm A]
    if {$input eq "NULL"} { set input [$cell findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  if {$net eq $clock_net && $inverted} { incr odd }
}
if {$odd} { error "cts: $odd clock pins of clk see an odd number of inverters" }

# Legalise the spine, the tree and the gate copies
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach {name parent master x y} $spine {
  [$block findInst $name] setPlacementStatus FIRM
}

# The ring clock's tree and the trees below its gates come from the tree
# builder; the core clock's tree is complete here
set ring_net [[$block findBTerm ring_clk] getNet]
set tree_nets [list [$ring_net getName]]
foreach iterm [sinks $ring_net] {
  set inst [$iterm getInst]
  if {[lsearch $gate_masters [[$inst getMaster] getName]] < 0} continue
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
puts "cts: [llength $tree_nets] nets of ring_clk get trees"

set_wire_rc -clock -layer met4
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size [setting CTS_CLUSTER_SIZE 30] \
  -sink_clustering_max_diameter [setting CTS_CLUSTER_DIAMETER 80] \
  -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# A register, gate or macro that the tree builder hung on a net that also
# feeds the tree's own buffers sees that net's slow edge (285 ps at tt on
# the first routed layout, over the 150 ps limit for clock pins): such sinks get a
# leaf buffer of their own at their centre
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match clk_* [$net getName]]} continue
  set buffers 0
  set others {}
  foreach iterm [sinks $net] {
    if {[string match sky130_fd_sc_hd__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    } else {
      lappend others $iterm
    }
  }
  if {$buffers == 0 || [llength $others] == 0} continue
  set xs {}
  set ys {}
  foreach iterm $others {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set name "ring_leaf_[incr leaves]"
  set inst [odb::dbInst_create $block $leaf_master $name]
  set out [odb::dbNet_create $block "${name}_out"]
  $out setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $out
  }
  $inst setLocation [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}] \
    [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
  $inst setPlacementStatus PLACED
  puts "cts: $name drives [llength $others] sinks that shared [$net getName] with $buffers tree buffers"
}

# A diode at the input of every tree cell above the leaves. In release run
# r3 the ECO's antenna repair, which works with a 10% margin, put two diodes
# on engine column 5's net and routed the net again without the
# resistance-aware option (review row T17): its tap inputs went from 0.731
# to 0.78 ns of slew at ss. With a diode at each input from the start, no
# antenna repair has a reason to route a tree net again.
set diode_master [$db findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
foreach inst [$block getInsts] {
  if {![regexp {^clk_(spine|column|tap|region)_} [$inst getName]]} continue
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { error "cts: [$inst getName] has no connected input A" }
  set diode [odb::dbInst_create $block $diode_master "ANTENNA_tree_[$inst getName]"]
  [$diode findITerm DIODE] connect [$input getNet]
  lassign [$inst getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "cts: $diodes diodes at the inputs of the tree's cells above the leaves"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Propagated clocks: port budgets follow the tree, so read the constraints
# again, and again once the tree is balanced
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  # test_mode is held at 0 by the functional constraints, and repair_design
  # leaves a net under case analysis alone, so free it while repairing: its
  # net reaches every clock gate and reset bypass
  unset_case_analysis [get_ports test_mode]
  # It is static within every mode, so its paths are not timed here
  set_false_path -from [get_ports test_mode]
  estimate_parasitics -placement
}
read_tree_constraints

proc clock_report {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    puts [format "cts: %s, %s setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" \
      $label $corner $wns $tns $hold $hold_tns]
  }
}
# Balance the tree by resizing its drivers. Leaf nets keep 0.22 ns at ss,
# since the slew at tt is about 0.63 of that at ss and the specification
# allows 150 ps at clock pins. A smaller clock gate is no slower at these
# loads, so gate copies keep their size.
source flow/clock_balance.tcl
balance_clock_tree [setting CTS_INNER_SLEW 0.5] 0.22
read_tree_constraints

clock_report "after the tree"

# Arrival at each level of the core clock's tree at the slow corner
proc level_report {label} {
  set levels {
    entry    {clk_spine_entry}
    root     {clk_spine_west clk_spine_east clk_spine_engine_*}
    branch   {clk_spine_west_1 clk_spine_east_1 clk_column_*}
    tap      {clk_tap_*}
    region   {clk_region_*}
    leaf     {clk_leaf_*}
  }
  foreach {level patterns} $levels {
    set values [lmap inst [tree_cells $patterns] {tree_arrival $inst}]
    level_line $level $label $values
  }
  set gates [dict create]
  set free {}
  set gated {}
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1 && [string match *GCLK [get_full_name $driver]]} {
      dict set gates [get_full_name $driver] $driver
      lappend gated $pin
    } else {
      lappend free $pin
    }
  }
  foreach {level pins} [list gate [dict values $gates] free $free gated $gated] {
    set values {}
    foreach pin $pins {
      set value [get_property $pin arrival_max_rise]
      if {$value ne "" && [string is double -strict $value] && abs($value) < 1e6} { lappend values $value }
    }
    level_line $level $label $values
  }
}
proc level_line {level label values} {
  if {![llength $values]} { puts "cts: level $level, $label, no timed pin"; return }
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  puts [format "cts: level %-6s %s, %5d pins, arrival at ss min %.3f mean %.3f max %.3f ns" \
    $level $label [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}
level_report "after the tree"
# The tree before repair, kept for the clock reports
write_db $build/5_cts_tree.odb
if {[setting CTS_TREE_ONLY 0]} { stage_done cts; exit }

# Timing repair with propagated clocks at both corners, then hold with a margin
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length [setting MAX_WIRE_LENGTH 500]
repair_timing -setup -setup_margin [setting CTS_SETUP_MARGIN 0.3] -repair_tns 100
repair_timing -hold -hold_margin [setting HOLD_MARGIN 0.05] -max_buffer_percent 20
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
clock_report "after repair"

# Reports
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/5_cts_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -digits 3 > $reports/5_cts_hold_fast.rpt
report_clock_skew -digits 3 > $reports/5_cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt
report_design_area

write_db $build/5_cts.odb
stage_done cts
