# Detailed route of the functional ECO from eco_guided.odb, in which only the changed nets have no
# wiring. The settings are those of the route stage.
source flow/common.tcl
set_thread_count $::env(THREADS)
read_db $build_dir/eco_guided.odb

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $report_dir/eco_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter 10 \
  -verbose 1
write_db $build_dir/eco_routed.odb
