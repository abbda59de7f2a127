# Clock tree balancing

# Size steps, each slower than the one before it at light loads. The
# low-power inverters come after clkinv_1; above about 15 fF clkinvlp_4 is
# the faster of the two, and the search below then goes on to clkinvlp_2.
set balance_smaller {
  sky130_fd_sc_hd__clkinv_16       sky130_fd_sc_hd__clkinv_8
  sky130_fd_sc_hd__clkinv_8        sky130_fd_sc_hd__clkinv_4
  sky130_fd_sc_hd__clkinv_4        sky130_fd_sc_hd__clkinv_2
  sky130_fd_sc_hd__clkinv_2        sky130_fd_sc_hd__clkinv_1
  sky130_fd_sc_hd__clkinv_1        sky130_fd_sc_hd__clkinvlp_4
  sky130_fd_sc_hd__clkinvlp_4      sky130_fd_sc_hd__clkinvlp_2
  sky130_fd_sc_hd__clkbuf_16       sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_8        sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_4        sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_2        sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}

proc tree_pin {inst} {
  return [sta::find_pin "[$inst getName]/[[[output_of $inst] getMTerm] getName]"]
}
proc tree_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} { set input [$inst findITerm CLK] }
  return $input
}

# Edge at a tree cell's output for a rising edge at the port
proc tree_edge {inst} {
  set inverted 0
  while {$inst ne "NULL"} {
    if {[string match *clkinv* [[$inst getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set driver [[[tree_input $inst] getNet] getFirstOutput]
    set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  }
  return [expr {$inverted ? "fall" : "rise"}]
}
proc tree_arrival {inst} {
  return [get_property [tree_pin $inst] arrival_max_[tree_edge $inst]]
}

# Slew of a tree net, at its driver and at every pin it drives, since on a
# long net the far pins see the slowest edge
proc tree_slew {inst} {
  set slew 0.0
  foreach iterm [[[output_of $inst] getNet] getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    foreach edge {rise fall} {
      set value [get_property $pin slew_max_$edge]
      if {$value ne "" && [string is double -strict $value]} { set slew [expr {max($slew, $value)}] }
    }
  }
  return $slew
}

# Clock wire RC of the tree's own nets by area at ss, kohm/um and pF/um.
# On routed trial tr3's max-rule extraction the nets between tree cells in
# the macro groups had 0.84 of their estimated wire capacitance (26 nets) and
# those in the engine 1.04 (432 nets): the engine's signal wiring on met3 and
# met4 runs beside the clock wires, the channels between the SRAMs carry
# little of it. With one clock RC for both, the group branches came out 0.15
# to 0.19 ns early and the middle engine columns up to 0.18 ns late against
# the estimates that the balancing used. Capacitance is each area's ratio of
# sums times the flow's value; resistance is fitted on wire delay from two
# trial resistances, as scripts/wire_rc.sh fits it (the engine's value is
# pulled up by its high-fanout column nets, whose routes run longer than
# their estimates). The spine's nets keep the flow's clock RC.
set tree_wire_rc [dict create \
  group  [split [setting CTS_GROUP_WIRE_RC 0.216e-3,0.168e-3] ,] \
  engine [split [setting CTS_ENGINE_WIRE_RC 0.758e-3,0.2075e-3] ,]]

# Slew limit of a driver above the leaves. In the macro groups the inner
# limit binds before the size steps reach the engine's arrival: in release
# run r3's tree stage every group tap and region stopped at it (0.53 to
# 0.92 ns one size smaller), and the groups' registers arrived about 0.1 ns
# before the engine's on the balancing's estimates. Group nets extract with
# less capacitance than the engine's, and the groups take a higher limit,
# still 0.15 ns below the 0.75 ns of the specification at ss.
proc slew_limit_of {inst limit} {
  if {[regexp {^clk_(spine_west_1|spine_east_1|tap_west|tap_east|region_west|region_east)} [$inst getName]]} {
    return [expr {max($limit, [setting CTS_GROUP_SLEW 0.6])}]
  }
  return $limit
}

# Area of a net driven by a tree cell, from the driver's branch
proc tree_net_area {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set name [[$driver getInst] getName]
  if {[regexp {^clk_(spine_west_1|spine_east_1|tap_west|tap_east|region_west|region_east|leaf_west|leaf_east)} $name]} {
    return group
  }
  if {[regexp {^clk_(spine_engine|column|tap_engine|region_engine|leaf_engine)} $name]} { return engine }
  return ""
}

# Estimate one net, a tree net with its area's clock wire RC. Setting the
# wire RC leaves the other nets' estimates as they are, so the flow's values
# come back after each net.
proc estimate_net {net} {
  set area [tree_net_area $net]
  if {$area ne ""} {
    lassign [dict get $::tree_wire_rc $area] resistance capacitance
    set_wire_rc -corner slow -clock -resistance $resistance -capacitance $capacitance
  }
  est::estimate_parasitic_net [sta::find_net [$net getName]]
  if {$area ne ""} {
    set_wire_rc -corner slow -clock -resistance [lindex $::clock_wire_rc 0] -capacitance [lindex $::clock_wire_rc 1]
  }
}

# Estimate every tree net with its area's RC; the delays are computed again
# at the next query
proc estimate_tree_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [tree_net_area $net] eq ""} continue
    estimate_net $net
    incr count
  }
  sta::delays_invalid
  puts "cts: $count tree nets estimated with their area's clock wire RC"
}

# Estimate a resized cell's nets again, since resizing drops their estimates
proc estimate_cell_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    estimate_net $net
  }
}

# Register and macro clock pins below a tree cell
proc subtree_pins {inst} {
  set pins {}
  set cells [list $inst]
  while {[llength $cells]} {
    set cell [lindex $cells 0]
    set cells [lrange $cells 1 end]
    foreach iterm [[[output_of $cell] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if {[string match *__diode_* $master]} continue
      if {[string match clk_* [$sink getName]] || [string match *sdlclkp* $master]} {
        lappend cells $sink
      } else {
        lappend pins [sta::find_pin "[$sink getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}
proc subtree_arrival {inst} {
  set sum 0.0
  set pins [dict get $::subtree $inst]
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}
proc subtree_latest {inst} {
  set latest 0.0
  foreach pin [dict get $::subtree $inst] { set latest [expr {max($latest, [get_property $pin arrival_max_rise])}] }
  return $latest
}

# Slow the early drivers of one level towards its latest mean. A driver
# stops before any pin below it would end after the level's latest pin,
# since balancing by the mean alone pushed wide subtrees past it (trial eco1:
# the latest pin from 3.281 to 3.432 ns).
proc balance {label insts slew_limit} {
  global balance_smaller
  set db [ord::get_db]
  foreach inst $insts {
    if {![dict exists $::subtree $inst]} { dict set ::subtree $inst [subtree_pins $inst] }
  }
  set arrivals [lmap inst $insts {subtree_arrival $inst}]
  set target [tcl::mathfunc::max {*}$arrivals]
  set cap [tcl::mathfunc::max {*}[lmap inst $insts {subtree_latest $inst}]]
  set tolerance 0.02
  set changed 0
  foreach inst $insts arrival $arrivals {
    if {$arrival >= $target - $tolerance} continue
    set original [[$inst getMaster] getName]
    set best [$inst getMaster]
    set best_error [expr {$target - $arrival}]
    set master $original
    while {[dict exists $balance_smaller $master]} {
      set master [dict get $balance_smaller $master]
      $inst swapMaster [$db findMaster $master]
      estimate_cell_nets $inst
      set value [subtree_arrival $inst]
      if {$value > $target + $tolerance / 2 || [subtree_latest $inst] > $cap + 0.005 ||
          [tree_slew $inst] > [slew_limit_of $inst $slew_limit]} break
      if {abs($target - $value) < $best_error} {
        set best [$inst getMaster]
        set best_error [expr {abs($target - $value)}]
      }
      if {$best_error < $tolerance} break
    }
    if {[$inst getMaster] ne $best} {
      $inst swapMaster $best
      estimate_cell_nets $inst
    }
    if {[$best getName] ne $original} { incr changed }
  }
  set after [lmap inst $insts {subtree_arrival $inst}]
  puts [format "cts: balanced %-6s %4d drivers by their sinks' mean, %.3f to %.3f ns before, %.3f to %.3f ns after, %d smaller" \
    $label [llength $insts] [tcl::mathfunc::min {*}$arrivals] $target \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $changed]
}

proc tree_cells {patterns} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} { lappend result $inst; break }
    }
  }
  return $result
}

# Balance every level from the roots down; the lower levels get a second
# pass, because a smaller cell loads its parent less
proc balance_clock_tree {inner_slew leaf_slew} {
  set ::subtree [dict create]
  estimate_tree_nets
  balance root   [tree_cells {clk_spine_west clk_spine_east clk_spine_engine_*}] $inner_slew
  balance branch [tree_cells {clk_spine_west_1 clk_spine_east_1 clk_column_*}] $inner_slew
  balance tap    [tree_cells {clk_tap_*}] $inner_slew
  balance region [tree_cells {clk_region_*}] $inner_slew
  balance region [tree_cells {clk_region_*}] $inner_slew
  balance leaf   [tree_cells {clk_leaf_*}] $leaf_slew
  balance leaf   [tree_cells {clk_leaf_*}] $leaf_slew
}
