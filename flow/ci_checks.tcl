# Checks after global placement

source flow/setup.tcl

set mode [setting CI_MODE func]
read_db [setting CHECK_DB $build/3_place.odb]
read_timing_views
read_sdc [setting CHECK_SDC constraints/sky130/$mode.sdc]
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0
proc fail {message} {
  puts "ci_checks: FAIL $message"
  incr ::failures
}

# Every endpoint constrained, every register clocked. The SRAMs' port 1 is
# unused and its clock pin tied low, so those clock pins alone are let pass.
proc tied_port_one {line} {
  if {![regexp {^\s+(\S+)/clk1$} $line -> name]} { return 0 }
  set cell [get_cells -quiet $name]
  return [expr {[llength $cell] == 1 && [get_property $cell ref_name] eq $::sram}]
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks
set report [split [string trim [sta::redirect_string_end]] "\n"]
set kept {}
set header ""
set items {}
set listed 0
foreach line [concat $report [list "END"]] {
  if {![string match " *" $line]} {
    if {$header ne "" && ([llength $items] || !$listed)} { lappend kept $header {*}$items }
    set header $line
    set items {}
    set listed 0
  } else {
    incr listed
    if {![tied_port_one $line]} { lappend items $line }
  }
}
if {[llength $kept]} {
  puts [join $kept "\n"]
  fail "$mode: check_setup reports the lines above"
} else {
  puts "ci_checks: $mode: every endpoint constrained"
}

# Macros inside the core, on the grid, apart, and fixed
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}
puts "ci_checks: [llength $boxes] macros checked"
if {[catch {check_placement} message]} {
  fail "placement is not legal: $message"
}

# Every supply pin on its net and both nets whole
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  fail "$loose supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net: $message"
  }
}
puts "ci_checks: supplies checked"

if {$failures} {
  error "ci_checks: $failures failures in $mode"
}
puts "ci_checks: $mode: PASS"
