source flow/common.tcl
set_thread_count $::env(THREADS)
read_libraries
read_db $build_dir/pdn.odb
read_constraints

# SLVT waits for timing repair.
set_dont_use {*_ASAP7_75t_SL}

# ties beside their loads
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# global placement
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set start [clock seconds]
global_placement -timing_driven -density 0.60
puts "global placement: [expr {[clock seconds] - $start}] s"

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
# buffer_ports skips scan_en, which case analysis holds constant.
foreach port {scan_en} {
  insert_buffer -net [get_nets $port] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name ${port}_buffer
}
repair_design

# legal placement
detailed_placement
optimize_mirroring
check_placement
puts "placement: [expr {[clock seconds] - $start}] s"

write_db $build_dir/place.odb
report_stage place
