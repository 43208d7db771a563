source flow/common.tcl
set_thread_count $::env(THREADS)
read_db $build_dir/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and tap straps
# M8 runs parallel to the rails, so its straps sit in the gap between two rails. Any M8 over a rail
# would cut that rail off from the M9 via stacks.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width 0.08 -spacing 0.19 -pitch 0.54 -offset 0.135
add_pdn_stripe -grid core -layer M9 -width 0.16 -spacing 2.54 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9}
# Default V8 arrays break the gds wire rules, so space the cuts out.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M9 mesh
# The mesh is a grid of its own, so that its wide straps land only on M8. A stack from the rails
# under every strap would close the vertical tracks of M3, M5 and M7 beneath it.
define_pdn_grid -name mesh -pins {M9}
add_pdn_stripe -grid mesh -layer M9 -width 0.48 -spacing 0.1 -pitch 1.16 -offset 0.2
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# macros
define_pdn_grid -name macros -macro -cells $macro_cells -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M9}

# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021).
# These values from the extraction rules are kept in the database.
set_cmd_units -time ps -capacitance fF -resistance kohm -distance um
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

pdngen -failed_via_report $report_dir/pdn_failed_vias.rpt
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
