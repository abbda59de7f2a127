# Utilization as the floorplan defines it: standard cells, tap cells and macros
# over the core area. Fill and decap cells are left out. Settings by
# environment: CHECK_DB (the database), CHECK_LABEL (a name for the report).
# Seen failing with a DEF given as CHECK_DB: read_db stops ("database file is
# not an OpenDB Database") and make utilization ends with "utilization: FAIL final".

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set label $::env(CHECK_LABEL)
proc microns {value} { return [expr {$value / double($::dbu)}] }

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$core_area <= 0} {
  puts "utilization: FAIL $label has no core area"
  exit 1
}
set areas [dict create cells 0.0 taps 0.0 macros 0.0 filler 0.0]
set counts [dict create cells 0 taps 0 macros 0 filler 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match *tapvpwrvgnd* $name]} {
    set kind taps
  } elseif {[string match *__fill_* $name] || [string match *__decap_* $name] || [$master getType] eq "CORE_SPACER"} {
    set kind filler
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
}
if {[dict get $counts cells] == 0 || [dict get $counts macros] == 0} {
  puts "utilization: FAIL $label holds no standard cells or no macros"
  exit 1
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
puts [format "utilization: %s core %.2f x %.2f um, %d cells %.0f um2, %d taps %.0f um2, %d macros %.0f um2" \
  $label [microns [$core dx]] [microns [$core dy]] [dict get $counts cells] [dict get $areas cells] \
  [dict get $counts taps] [dict get $areas taps] [dict get $counts macros] [dict get $areas macros]]
puts [format "utilization: %s %.2f%% (%d fill and decap cells left out)" $label [expr {100.0 * $used / $core_area}] [dict get $counts filler]]
