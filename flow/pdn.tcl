# Power grid

source flow/setup.tcl

read_db $build/1_floorplan.odb

# Global connections
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# met5 along the strip. Seven straps of 8 um on each net give the 56 um of
# width that the drop budget asks for, fed from the west and east edges.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set strap_width [setting MET5_STRAP_WIDTH 8.0]
set strap_count [setting MET5_STRAPS 7]
set strap_pitch [expr {floor($core_height / $strap_count / 0.2) * 0.2}]
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set strap_offset [expr {($strap_pitch / 2 - $strap_width) / 2}]

# Standard-cell grid: met1 rails, met4 straps, met5 straps
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $strap_pitch \
  -spacing $strap_spacing -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: their met4 vccd1 and vssd1 pins join the met5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Every supply pin on its net, and both nets whole
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "pdn: $unconnected supply pins on no net"
}
puts [format "pdn: met5 %d straps of %.1f um a net, pitch %.2f um" $strap_count $strap_width $strap_pitch]

write_db $build/2_pdn.odb
stage_done pdn
