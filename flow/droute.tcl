# Filler, then detailed routing on met1 to met4. It runs only from a global
# route without overflow.

source flow/setup.tcl

read_db $build/6_grt.odb
set reports $build/reports
file mkdir $reports

# The global routing stage counts the congested edges; refuse to start with any
set file [open $build/logs/grt.log]
set summary [regexp -all -inline -line {^grt: ([0-9]+) congested edges in the last report} [read $file]]
close $file
if {![llength $summary]} {
  error "droute: the global routing log has no overflow count"
}
set overflow [lindex $summary end]
if {$overflow != 0} {
  error "droute: global routing left $overflow congested edges; no detailed routing"
}

# Decap and fill cells in every free site, before routing, so that the router
# sees their rails
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

set_thread_count [setting ROUTE_THREADS 8]
set_routing_layers -signal met1-met4 -clock met3-met4
detailed_route -output_drc $reports/7_route_drc.rpt -droute_end_iter [setting DROUTE_END_ITER 64] \
  -or_seed 42 -verbose 1

# Markers left by the router, one "violation type" entry each in its report
set markers 0
if {[file exists $reports/7_route_drc.rpt]} {
  set file [open $reports/7_route_drc.rpt]
  set markers [llength [regexp -all -inline -line {violation type} [read $file]]]
  close $file
}
puts "droute: $markers router markers after detailed routing"

write_db $build/7_route.odb
stage_done droute
