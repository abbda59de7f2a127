# Scan netlist for simulation

read_db $::env(SCAN_DB)

# Drop cells that carry no logic
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    set name [$cell getName]
    if {[regexp {__(tapvpwrvgnd|fill|decap|diode|fakediode|tap)} $name]} {
      lappend physical $name
    }
  }
}
puts "scan_shift: leaving out [llength $physical] physical-only masters"

# Rename nets that carry a port's name but not its pin. The Verilog writer
# would join them to the port, and the dangling tie buffers left behind by
# the scan stitching would then drive scan_out.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set pins [llength [$net getITerms]]
    puts "scan_shift: net [$net getName] is not on its port ($pins pins), renamed"
    $net rename "[$net getName]_detached"
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan_shift: wrote $::env(SCAN_NETLIST)"
