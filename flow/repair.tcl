source flow/common.tcl
set_thread_count $::env(THREADS)
read_libraries
read_db $build_dir/place.odb
read_constraints

# setup repair, with SLVT allowed
estimate_parasitics -placement
set start [clock seconds]
repair_timing -setup -repair_tns 100
puts "repair_timing: [expr {[clock seconds] - $start}] s"

detailed_placement
optimize_mirroring
check_placement

write_db $build_dir/repair.odb
report_stage repair

# Congestion estimate only. The routes are not kept.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $report_dir/repair_congestion.rpt
