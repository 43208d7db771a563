source flow/common.tcl
set_thread_count $::env(THREADS)
read_libraries
read_db $build_dir/grt.odb

# detailed route
set start [clock seconds]
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
puts "detailed_route: [expr {[clock seconds] - $start}] s"

write_db $build_dir/route.odb
