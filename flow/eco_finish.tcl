# Last step of the ECO stage: supplies, final database, extraction and report
source flow/common.tcl
set_thread_count $::env(THREADS)
read_libraries
read_db $build_dir/eco_routed.odb
set ::clock_tree_built 1

# Decaps and fillers went in ahead of the reroute (flow/eco.tcl).
global_connect
check_placement

write_db $build_dir/final.odb
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
# OpenSTA does not see the extraction until its SPEF is read: run r13's report without this line
# read setup +59.0 ps and hold -17.3 ps where the database with its SPEF read +12.0 and -1.2 ps.
# As in flow/eco.tcl, the SPEF is read for each corner and ahead of the SDC.
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}
read_constraints
set_propagated_clock [all_clocks]
report_stage eco extracted
