# Detailed route of the functional ECO from eco_guided.odb, in which only the changed nets have
# no wiring. The settings are those of the route stage.
source flow/common.tcl
set_thread_count $::env(THREADS)
read_db $build_dir/eco_guided.odb
set block [ord::get_db_block]

# Nets whose pins had no access point in an earlier attempt lose their wires too. On a reloaded
# routed block the router stops with DRT-1231 at such a pin (runs r11 to r13), even when no edit
# touched its net.
set unheld_file $report_dir/eco_unheld_nets.txt
set unheld {}
if {[file exists $unheld_file]} {
  set file [open $unheld_file]
  set unheld [split [string trim [read $file]] "\n"]
  close $file
}
foreach name $unheld {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: net $name not found"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco route: [llength $unheld] nets unwired for pin access"

set_routing_layers -signal M2-M7 -clock M4-M7
if {[catch {
  detailed_route \
    -output_drc $report_dir/eco_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter 10 \
    -verbose 1
} message]} {
  if {![regexp {Pin (\S+) does not have access point} $message -> pin]} {
    error $message
  }
  regexp {^(.*)/([^/]+)$} $pin -> inst_name term
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco route: $message, and instance $inst_name not found"
  }
  set net [[$inst findITerm $term] getNet]
  set file [open $unheld_file a]
  puts $file [$net getName]
  close $file
  puts "eco route: no access point at $pin, net [$net getName] to be unwired"
  exit 3
}
write_db $build_dir/eco_routed.odb
