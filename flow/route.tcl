source flow/common.tcl
set_thread_count $::env(THREADS)
read_libraries
read_db $build_dir/grt.odb

# detailed route
set start [clock seconds]
# The router stops after its fifth pass. In the first full route the markers fell from 19,440
# to 37 in five passes, then hung between 10 and 37 beside the north macros' power stacks on M5
# and M6 for forty more, at up to seven minutes a pass.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter 4 \
  -verbose 1
puts "detailed_route: [expr {[clock seconds] - $start}] s"

write_db $build_dir/route.odb
