# Antenna ratios of every clock net on a routed database, one
# check_antennas -verbose report a net, for scripts/tree_antenna.py.
# Settings by environment: ANTENNA_DB (routed database), ANTENNA_OUT (folder).
read_db $::env(ANTENNA_DB)
set out $::env(ANTENNA_OUT)
file mkdir $out
set list [open $out/nets.txt w]
set count 0
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set name [$net getName]
  # A net that only joins a port to a pin inside the block has no gate
  # to protect and no wire of its own to judge
  if {[llength [$net getITerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "tree_antenna: unrouted clock net $name"
    incr unrouted
    continue
  }
  incr count
  set file [format %05d.rpt $count]
  puts $list "$file $name"
  check_antennas -verbose -net $name -report_file $out/$file
}
close $list
puts "tree_antenna: $count routed clock nets reported, $unrouted unrouted"
puts "tree_antenna: done"
