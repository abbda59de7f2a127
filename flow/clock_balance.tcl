# Balancing of the core clock's tree by resizing its cells, on placement
# estimates, sourced by the tree stage.
#
# The tree is balanced from the roots down. A driver whose sinks arrive
# earlier on average than those of its level's latest driver is made
# smaller, then a clock delay cell of the same drive (after clkinv_1, the
# slower low-power inverters), until it is within 20 ps, as long as none of
# its sinks ends later than the level's latest sink. The sinks' arrival, not
# the driver's output, is compared, since a smaller driver's slower edge
# also slows the cells below it. The lower
# levels get a second pass, because a smaller cell loads its parent less. A
# smaller clock gate is no slower at these loads, so gates keep their size.
# Nets to register clock pins keep their slew within 0.22 ns at ss: the slew
# at tt is about 0.63 of that at ss, and the specification allows 150 ps.
# The slew of a net is taken at its driver and at every pin it drives.
#
# A resized cell's nets are estimated again, since resizing drops their
# estimates.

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
set balance_gate_master sky130_fd_sc_hd__sdlclkp_4

proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "balance: [$inst getName] has no output"
}
proc tree_pin {inst} {
  return [sta::find_pin "[$inst getName]/[[[tree_output $inst] getMTerm] getName]"]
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
# Slew of a tree cell's net: at its output and at every pin it drives, since
# on a long net the far pins see the slowest edge
proc tree_slew {inst} {
  set slew 0.0
  set out [tree_output $inst]
  foreach iterm [[$out getNet] getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    foreach edge {rise fall} {
      set value [get_property $pin slew_max_$edge]
      if {$value ne "" && [string is double -strict $value]} { set slew [expr {max($slew, $value)}] }
    }
  }
  return $slew
}
proc estimate_cell_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}
# Register and macro clock pins below a tree cell
proc subtree_pins {inst} {
  set pins {}
  set cells [list $inst]
  while {[llength $cells]} {
    set cell [lindex $cells 0]
    set cells [lrange $cells 1 end]
    foreach iterm [[[tree_output $cell] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if {[string match clk_* [$sink getName]] || [string match *sdlclkp* $master]} {
        lappend cells $sink
      } else {
        lappend pins [sta::find_pin "[$sink getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}
# Mean arrival at the clock pins below a tree cell
proc subtree_arrival {inst} {
  set sum 0.0
  set pins [dict get $::subtree $inst]
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}
# Latest arrival at the clock pins below a tree cell
proc subtree_latest {inst} {
  set latest 0.0
  foreach pin [dict get $::subtree $inst] { set latest [expr {max($latest, [get_property $pin arrival_max_rise])}] }
  return $latest
}
proc balance {label insts slew_limit} {
  global balance_smaller
  set db [ord::get_db]
  foreach inst $insts {
    if {![dict exists $::subtree $inst]} { dict set ::subtree $inst [subtree_pins $inst] }
  }
  set arrivals [lmap inst $insts {subtree_arrival $inst}]
  set target [tcl::mathfunc::max {*}$arrivals]
  # No clock pin may end later than the latest one does now: balancing by
  # the mean alone pushed the pins of a wide subtree past it (first trial on
  # tr1's extraction: the latest pin from 3.281 to 3.432 ns)
  set cap [tcl::mathfunc::max {*}[lmap inst $insts {subtree_latest $inst}]]
  set tolerance 0.02
  set changed 0
  foreach inst $insts arrival $arrivals {
    if {$arrival >= $target - $tolerance} continue
    set best [$inst getMaster]
    set best_error [expr {$target - $arrival}]
    set master [$best getName]
    while {[dict exists $balance_smaller $master]} {
      set master [dict get $balance_smaller $master]
      $inst swapMaster [$db findMaster $master]
      estimate_cell_nets $inst
      set value [subtree_arrival $inst]
      if {$value > $target + $tolerance / 2 || [subtree_latest $inst] > $cap + 0.005 ||
          [tree_slew $inst] > $slew_limit} break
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
    if {[$best getName] ne [dict get $::tree_masters [$inst getName]]} { incr changed }
  }
  set after [lmap inst $insts {subtree_arrival $inst}]
  puts [format "balance: %-6s %4d drivers by their sinks' mean, %.3f to %.3f ns before, %.3f to %.3f ns after, %d changed" \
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
# Balance every level of clk's tree
proc balance_clock_tree {inner_slew leaf_slew} {
  set gate_copies {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::balance_gate_master} continue
    if {![string match clk_region_* [[[$inst findITerm CLK] getNet] getName]]} continue
    lappend gate_copies $inst
  }
  set ::subtree [dict create]
  set ::tree_masters [dict create]
  foreach inst [concat [tree_cells {clk_*}] $gate_copies] {
    dict set ::tree_masters [$inst getName] [[$inst getMaster] getName]
  }
  balance root   [tree_cells {clk_spine_west clk_spine_east clk_spine_engine_*}] $inner_slew
  balance branch [tree_cells {clk_spine_west_1 clk_spine_east_1 clk_column_*}] $inner_slew
  balance tap    [tree_cells {clk_tap_*}] $inner_slew
  balance region [tree_cells {clk_region_*}] $inner_slew
  balance region [tree_cells {clk_region_*}] $inner_slew
  balance leaf   [tree_cells {clk_leaf_*}] $leaf_slew
  balance leaf   [tree_cells {clk_leaf_*}] $leaf_slew
}
