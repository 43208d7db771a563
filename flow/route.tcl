source flow/common.tcl
set_thread_count $::env(THREADS)
read_libraries
read_db $build_dir/grt.odb

# detailed route
set start [clock seconds]
# The router stops after its eleventh pass at the latest. Over the macros' old grid of stacks from
# every M4 pin to every M9 strap, the markers hung between 10 and 37 for forty passes; with the
# M5 straps there, five passes left one.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter 10 \
  -verbose 1
puts "detailed_route: [expr {[clock seconds] - $start}] s"

write_db $build_dir/route.odb
