# Floorplan and scan check
#
# Seen failing on bad input, on the placed design of the first real netlist:
#   a copy of 3_place.odb with in_valid moved to the west edge (place_pin),
#   make check-floorplan CHECK_DB=build/ccic/bad_pin_moved.odb
#     -> MISS port in_valid on edge W, the pin order file gives N
#   make check-floorplan CORE_UTILIZATION=50
#     -> MISS setting CORE_UTILIZATION is 50, the plan gives 46
#   a floorplan of the speed-script netlist with CORE_WIDTH=5500
#     -> MISS core 5499.76 x 1093.44 um, the outline of the freeze gives 5,674.10 x 1,093.44 um
#     -> MISS utilisation of the synthesized netlist 47.6%, above the 46% that set the outline
# Both ended with FAIL and a non-zero exit.

source flow/setup.tcl

set db_path [setting CHECK_DB $build/3_place.odb]
read_db $db_path
puts "check_floorplan: $db_path"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
set misses 0
proc microns {value} { return [expr {$value / double($::dbu)}] }
proc miss {message} {
  puts "check_floorplan: MISS $message"
  incr ::misses
}
proc pass {message} {
  puts "check_floorplan: ok   $message"
}

# Settings
set expected {CORE_UTILIZATION 46 SIGNAL_LAYERS met1-met4 SCAN_CHAINS 8 MACRO_COLUMN_GAP 60}
dict for {name value} $expected {
  set actual [setting $name $value]
  if {$actual ne $value} {
    miss "setting $name is $actual, the plan gives $value"
  } else {
    pass "setting $name = $value"
  }
}
if {[setting DIE_MARGIN 12] < 10} {
  miss "setting DIE_MARGIN is [setting DIE_MARGIN 12] um, below 10 um"
}
set met5_width [expr {[setting MET5_STRAPS 7] * [setting MET5_STRAP_WIDTH 8.0]}]
if {$met5_width < 56} {
  miss "met5 carries $met5_width um a net, the drop budget needs 56 um"
} else {
  pass "met5 width $met5_width um a net"
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set least [microns [tcl::mathfunc::min {*}$margins]]
if {$least < 10} {
  miss "die extends only $least um beyond the core"
} else {
  pass "die margin at least $least um"
}
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
if {abs($core_width - 5674.10) > 0.01 || abs($core_height - 1093.44) > 0.01} {
  miss [format "core %.2f x %.2f um, the outline of the freeze gives 5,674.10 x 1,093.44 um" $core_width $core_height]
} else {
  pass [format "core %.2f x %.2f um, the outline of the freeze" $core_width $core_height]
}

# Utilisation: cells, taps and macros over the core
set record [dict create]
set file [open $build/floorplan.txt]
while {[gets $file line] >= 0} { dict set record {*}$line }
close $file
set tap_area 0.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match *tapvpwrvgnd* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set planned [expr {100 * ([dict get $record cell_area] + $tap_area + $macro_area) / $core_area}]
set placed [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
# The outline was set at 46% from the frozen netlist and stays, so a smaller
# netlist is reported below that figure; only a larger one misses
if {$planned > 47.0} {
  miss [format "utilisation of the synthesized netlist %.1f%%, above the 46%% that set the outline" $planned]
} else {
  pass [format "utilisation %.1f%% from the netlist (46%% at the freeze), %.1f%% as placed" $planned $placed]
}
if {$placed > 60} {
  miss [format "placed utilisation %.1f%% leaves too little for the tree and repair" $placed]
}

# Macros: on the grid, rows flush with the core edges, 60 um between columns,
# data edge facing the channel and control edge facing the engine
set engine_lx [dict get $record engine_lx]
set engine_ux [dict get $record engine_ux]
set engine_x [expr {($engine_lx + $engine_ux) / 2}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 8} {
  miss "[llength $macros] macros, 8 expected"
}
proc pin_centre {inst pattern} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set rows {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { miss "$name off the manufacturing grid" }
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box yMax] == [$core yMax]} {
    set row north
  } elseif {[$box yMin] == [$core yMin]} {
    set row south
  } else {
    miss "$name is flush with neither the north nor the south core edge"
    continue
  }
  set side [expr {[microns $centre_x] < $engine_x ? "west" : "east"}]
  dict lappend rows "$row $side" [list [$box xMin] [$box xMax]]
  lassign [pin_centre $inst dout0*] data_x data_y
  lassign [pin_centre $inst csb0] control_x control_y
  set faces_channel [expr {$row eq "north" ? $data_y < $centre_y : $data_y > $centre_y}]
  set faces_engine [expr {$side eq "west" ? $control_x > $centre_x : $control_x < $centre_x}]
  if {!$faces_channel || !$faces_engine} {
    miss "$name ([$inst getOrient]) has its data edge [expr {$faces_channel ? "to" : "away from"}] the channel and its control edge [expr {$faces_engine ? "to" : "away from"}] the engine"
  }
}
set gap [expr {round([setting MACRO_COLUMN_GAP 60] * $dbu)}]
dict for {key spans} $rows {
  set spans [lsort -integer -index 0 $spans]
  if {[llength $spans] != 2} {
    miss "$key row holds [llength $spans] macros"
    continue
  }
  set actual [expr {[lindex $spans 1 0] - [lindex $spans 0 1]}]
  if {abs($actual - $gap) > $grid} {
    miss "$key row has [microns $actual] um between its columns"
  }
}
pass "[llength $macros] macros in two 2 x 2 groups, orientation and spacing checked"

# Keep-outs: no cell inside a macro's halo, a soft blockage at each channel mouth
set halo [expr {round([setting MACRO_HALO 5] * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      break
    }
  }
}
if {$intruders} {
  miss "$intruders cells inside a macro halo"
} else {
  pass "no cell inside the macro halos"
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
if {$soft < 4} {
  miss "$soft soft blockages, one at each of the four channel mouths expected"
} else {
  pass "$soft soft blockages at the channel mouths"
}

# Pins: sides and spans from the pin order file, layers met2 and met3
set edges [dict create]
set spans [dict create]
set file [open [setting PIN_ORDER flow/pin_order.cfg]]
set section ""
set signal_ports [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}}]
set port_names [lmap bterm $signal_ports {$bterm getName}]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[regexp {^#([NSEW])\s+(\S+)} $line -> edge span]} {
    set section [list $edge $span]
    continue
  }
  if {$line eq "" || [string index $line 0] eq "#"} continue
  foreach name [lsearch -all -inline -regexp $port_names "^(?:$line)\$"] {
    dict set edges $name [lindex $section 0]
    dict set spans $name [lindex $section 1]
  }
}
close $file
set wrong 0
foreach bterm $signal_ports {
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {![dict exists $edges $name]} {
    miss "port $name is not in the pin order file"
    incr wrong
    continue
  }
  if {[$box yMax] == [$die yMax]} {
    set edge N
  } elseif {[$box yMin] == [$die yMin]} {
    set edge S
  } elseif {[$box xMin] == [$die xMin]} {
    set edge W
  } elseif {[$box xMax] == [$die xMax]} {
    set edge E
  } else {
    set edge inside
  }
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$edge ne [dict get $edges $name]} {
    miss "port $name on edge $edge, the pin order file gives [dict get $edges $name]"
    incr wrong
  } elseif {[dict get $spans $name] eq "engine" && ($x < $engine_lx || $x > $engine_ux)} {
    miss "port $name at x = $x um, outside the engine's span"
    incr wrong
  } elseif {[regexp {^centre:([0-9.]+)$} [dict get $spans $name] -> width]
            && abs($x - $engine_x) > $width / 2.0 + 0.5} {
    miss "port $name at x = $x um, outside the $width um at the engine's middle"
    incr wrong
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if {$layer ni {met2 met3}} {
        miss "port $name on $layer"
        incr wrong
      }
    }
  }
}
set middle [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
foreach name {clk rst_n} {
  set box [[$block findBTerm $name] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {abs($x - $middle) > 0.03 * [microns [$die dx]]} {
    miss "$name at x = $x um, not at the middle of the north edge ($middle um)"
    incr wrong
  }
}
if {!$wrong} {
  pass "[llength $port_names] ports on the sides and spans of the pin order file"
}

# Scan: trace each chain back from its output through buffers
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst] [[$iterm getMTerm] getName]] }
  }
  return {}
}
proc through_buffers {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {[lindex $driver 0] ne "inst"} { return $driver }
    set inst [lindex $driver 1]
    if {[$inst findITerm SCD] ne "NULL"} { return $driver }
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![regexp {__(buf|clkbuf|dlygate|dlymetal)\w*_\d+$} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [$input getNet]
  }
  return {}
}
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [driver_of $net]
    if {[lindex $driver 0] eq "port"} { return [lindex $driver 1] }
    if {[lindex $driver 0] ne "inst"} { return "" }
    set inst [lindex $driver 1]
    set next "NULL"
    foreach pin {CLK A} {
      set next [$inst findITerm $pin]
      if {$next ne "NULL"} break
    }
    if {$next eq "NULL"} { return "" }
    set iterm $next
  }
  return ""
}

set chains [setting SCAN_CHAINS 8]
set stitched [dict create]
set lengths {}
for {set index 0} {$index < $chains} {incr index} {
  set out [$block findBTerm "scan_out\[$index\]"]
  set clock [expr {$index < $chains - 1 ? "clk" : "ring_clk"}]
  set driver [through_buffers [$out getNet]]
  set count 0
  set last [lindex $driver 1]
  if {[lindex $driver 0] eq "inst" && [string match *first_stage* [$last getName]]} {
    miss "chain $index ends on the synchroniser stage [$last getName]"
  }
  while {[lindex $driver 0] eq "inst"} {
    set inst [lindex $driver 1]
    if {[$inst findITerm SCD] eq "NULL"} {
      miss "chain $index passes [$inst getName], which is no scan register"
      break
    }
    if {[dict exists $stitched [$inst getName]]} {
      miss "[$inst getName] is on two chains"
      break
    }
    dict set stitched [$inst getName] $index
    set port [clock_port [$inst findITerm CLK]]
    if {$port ne $clock} {
      miss "chain $index holds [$inst getName] on $port, not $clock"
    }
    set enable [through_buffers [[$inst findITerm SCE] getNet]]
    if {$enable ne {port scan_en}} {
      miss "[$inst getName] has its scan enable from $enable"
    }
    incr count
    set driver [through_buffers [[$inst findITerm SCD] getNet]]
  }
  if {$driver ne [list port "scan_in\[$index\]"]} {
    miss "chain $index starts at '$driver', not scan_in\[$index\]"
  }
  lappend lengths $count
  puts "check_floorplan: chain $index, $count registers on $clock"
}
set scan_registers 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { incr scan_registers }
}
if {$scan_registers != [dict size $stitched]} {
  miss "[expr {$scan_registers - [dict size $stitched]}] scan registers on no chain"
}
set core_lengths [lrange $lengths 0 end-1]
set spread [expr {([tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]) / double([tcl::mathfunc::max {*}$core_lengths])}]
if {$spread > 0.02} {
  miss [format "clk chains differ by %.1f%%" [expr {100 * $spread}]]
} else {
  pass [format "%d chains, %d registers, clk chains within %.2f%%" $chains $scan_registers [expr {100 * $spread}]]
}

if {$misses} {
  puts "check_floorplan: FAIL, $misses misses"
  exit 1
}
puts "check_floorplan: PASS"
