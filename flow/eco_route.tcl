# Detailed route of the ECO stage's changed nets, from eco_guided.odb (see flow/eco.tcl).
# Exits 0 with eco_routed.odb written, 3 when the router stopped on pins without an access point
# (their nets' wires are then removed from eco_guided.odb for the next attempt), 1 otherwise.
source flow/common.tcl
set_thread_count $::env(THREADS)
read_db $build_dir/eco_guided.odb
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7
utl::teeStringBegin
set failed [catch {
  detailed_route \
    -output_drc $report_dir/eco_drc.rpt \
    -droute_end_iter 10 \
    -verbose 1
} message]
set log [utl::teeStringEnd]
if {!$failed} {
  write_db $build_dir/eco_routed.odb
  exit 0
}

set nets {}
foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    puts "eco route: no instance for pin $pin"
    exit 1
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "eco route: no net on pin $pin"
    exit 1
  }
  lappend nets [$iterm getNet]
}
if {![llength $nets]} {
  puts "eco route: detailed_route failed: $message"
  exit 1
}
foreach net [lsort -unique $nets] {
  puts "eco route: [$net getName] loses its wire"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $build_dir/eco_guided.odb
exit 3
