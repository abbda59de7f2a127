# Placement with scan

source flow/setup.tcl

read_db $build/2_pdn.odb
read_timing_views
read_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Swap every flop for its scan twin
set_dft_config -max_chains [setting SCAN_CHAINS 8] -clock_mixing no_mix
scan_replace

# Tie cells beside some cells break npc.2, so give them room
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Global placement, timing-driven. The landing checks place without the
# timing-driven mode (PLACE_TIMING_DRIVEN = 0, make ci), which takes 90 s
# instead of 22 minutes: they judge constraints, macros, supplies, scan
# chains and taps, which the mode does not decide. Every other run keeps it.
set timing_driven [setting PLACE_TIMING_DRIVEN 1]
if {$timing_driven ni {0 1}} {
  error "place: PLACE_TIMING_DRIVEN must be 0 or 1, not $timing_driven"
}
global_placement -density [setting PLACE_DENSITY 0.60] {*}[expr {$timing_driven ? {-timing_driven} : {}}] \
  -pad_left [setting CELL_PAD 1] -pad_right [setting CELL_PAD 1]

# The SRAMs' capture registers and write registers stand beside the macro pins
# that they read or drive, in the channel between the macro rows: the read pins
# allow 27.6 fF, about 150 um of wire. Each is moved next to its pin and the
# legaliser then finds it a site there.
# Timing-driven placement buffers these nets, so take those buffers out first;
# the repair stage buffers again what the new places need.
proc macro_data_buffers {} {
  set names {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match {dout0*} $pin] && ![string match {din0*} $pin]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[string match sky130_fd_sc_hd__buf_* [[$cell getMaster] getName]]} { lappend names [$cell getName] }
      }
    }
  }
  return [lsort -unique $names]
}
for {set round 0} {$round < 8} {incr round} {
  set names [macro_data_buffers]
  if {![llength $names]} break
  puts "place: removing [llength $names] buffers on the macros' data pins"
  remove_buffers {*}$names
}
set beside 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] macro_x macro_y
  set macro_box [$inst getBBox]
  set macro_mid [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match {dout0*} $pin] && ![string match {din0*} $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] ok pin_x pin_y
    # into the channel, away from the macro's body
    set offset [expr {$pin_y < $macro_mid ? -10 * $dbu : 10 * $dbu}]
    foreach other [$net getITerms] {
      set register [$other getInst]
      if {$register eq $inst || [[$register getMaster] isBlock]} continue
      set other_pin [[$other getMTerm] getName]
      if {[string match {dout0*} $pin] && $other_pin ne "D"} continue
      if {[string match {din0*} $pin] && $other_pin ne "Q"} continue
      $register setLocation $pin_x [expr {$pin_y + $offset}]
      incr beside
    }
  }
}
puts "place: $beside capture and write registers moved beside their macro pins"

# Clock domain of a register: follow its clock pin back through buffers,
# inverters and clock gates to a port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} { set next $candidate; break }
    }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}

# Collect the scan registers by clock
set registers [dict create clk {} ring_clk {}]
set unknown 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} { set clock_pin [$inst findITerm CLK_N] }
  set port [clock_port $clock_pin]
  if {![dict exists $registers $port]} {
    puts "place: [$inst getName] is clocked from '$port'"
    incr unknown
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend registers $port [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
if {$unknown} {
  error "place: $unknown scan registers on no known clock"
}

# Order registers by location: columns from west to east, each column walked
# south to north or back, so that each hop is short
proc by_location {entries column_width} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set column [expr {int($x / $column_width)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $entry]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# A chain must not end on the first stage of a synchroniser, whose output
# would then reach a port
proc move_end {chain} {
  set last [lindex $chain end]
  if {![string match *first_stage* [[lindex $last 0] getName]]} { return $chain }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $chain $index 0] getName]]} {
      set other [lindex $chain $index]
      lset chain $index $last
      lset chain end $other
      return $chain
    }
  }
  error "place: a chain holds only synchroniser first stages"
}

# Chains 0 to 6 on clk: bands of equal count from south to north, each walked
# from west to east. Chain 7 on ring_clk.
set core_registers [lsort -real -index 2 [dict get $registers clk]]
set core_chains [expr {[setting SCAN_CHAINS 8] - 1}]
set total [llength $core_registers]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [move_end [by_location [lrange $core_registers $first $last] 20.0]]
}
lappend chains [move_end [by_location [dict get $registers ring_clk] 20.0]]

# Nets of the scan ports. The RTL ties scan_out low, so free each output from
# its tie net first.
proc remove_dead_drivers {net} {
  # Remove the cells that drove a net which now has no load, and then those
  # that drove their inputs, so that no tie or buffer is left driving nothing
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq ""} { return }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    set driven [list]
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { lappend driven [$iterm getNet] }
    }
    if {[llength $driven]} { return }
    puts "place: removing [$driver getName] ([[$driver getMaster] getName]), which drove only [$net getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "place: no port $name" }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      remove_dead_drivers $old
    }
    set net [odb::dbNet_create $::block "scan_out_net_[string map {[ _ ] {}} $name]"]
    $bterm connect $net
    return $net
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# Stitch
set enable [port_net scan_en]
set index 0
set lengths {}
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach entry $chain {
    set inst [lindex $entry 0]
    attach [$inst findITerm SCE] $enable
    attach [$inst findITerm SCD] $previous
    set previous [output_net $inst]
  }
  set out [port_net "scan_out\[$index\]"]
  set driver [lindex $chain end 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$index"]
  attach [$buffer findITerm A] $previous
  attach [$buffer findITerm X] $out
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend lengths [llength $chain]
  puts [format "place: chain %d, %d registers on %s, ends at %s" $index [llength $chain] \
    [expr {$index < $core_chains ? "clk" : "ring_clk"}] [$driver getName]]
  incr index
}
set core_lengths [lrange $lengths 0 end-1]
set spread [expr {([tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]) / double([tcl::mathfunc::max {*}$core_lengths])}]
puts [format "place: clk chains within %.2f%%" [expr {100 * $spread}]]
global_connect

# One tie cell for each tied pin, beside it, so that no tie net crosses the
# die (the SRAMs' port-1 pins are tied on their outer edges)
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
set ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} { incr ties }
}
puts "place: $ties tie cells"
global_connect

# Legalise
detailed_placement
check_placement -verbose

write_db $build/3_place.odb
stage_done place
