source flow/common.tcl
set_thread_count $::env(THREADS)
read_libraries
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# global route
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set start [clock seconds]
global_route -verbose -congestion_report_file $report_dir/grt_congestion.rpt
puts "global_route: [expr {[clock seconds] - $start}] s"

# repair on global-route parasitics
estimate_parasitics -global_routing
report_stage grt_before_repair global_routing
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L}]
# A scan input at FF lost 7.4 ps of hold between this estimate and the extracted route, so the
# margin covers that.
repair_timing -hold -hold_margin 12
detailed_placement
optimize_mirroring
global_route -end_incremental -congestion_report_file $report_dir/grt_incremental_congestion.rpt
check_placement

# filler and decap
# Decaps go in first, ahead of detailed routing, so that the router sees them.
# Each flavour needs its own fillers, since the SLVT cells stand on their own implant.
filler_placement [concat {*}[lmap flavour {L SL} {
  lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {string cat $cell _ASAP7_75t_ $flavour}
}]]
global_connect
check_placement

write_db $build_dir/grt.odb
report_stage grt global_routing
