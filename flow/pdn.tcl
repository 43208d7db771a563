source flow/common.tcl
set_thread_count $::env(THREADS)
read_db $build_dir/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails, taps and mesh
# The rails climb to thin M7 taps. M8 and M9 then form two dense meshes of 0.48 um straps, just
# under the width at which the wide-metal spacing of 0.5 um applies. With M8 only between the
# rails, the SoC connection points fed the cells through thin M8, and the static drop reached 4.7%.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.16 -spacing 2.54 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 0.1 -pitch 1.16 -offset 0.2
add_pdn_stripe -grid core -layer M9 -width 0.48 -spacing 0.1 -pitch 1.16 -offset 0.2
add_pdn_connect -grid core -layers {M1 M2}
# The default stacks put V6 cuts 34 nm apart, and the deck wants 45.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.1
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.1
# Default V8 arrays break the gds wire rules, so space the cuts out.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# The M4 pins join a few M5 straps, which climb to an M8 mesh over the macro. Stacks from every
# pin to every M9 strap left no room for signal wires across the north macros.
define_pdn_grid -name macros -macro -cells $macro_cells -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 1.2 -pitch 2.64 -offset 0.6
add_pdn_stripe -grid macros -layer M8 -width 0.48 -spacing 0.1 -pitch 1.16 -offset 0.2
add_pdn_connect -grid macros -layers {M4 M5} -cut_pitch 0.1
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.1 -max_rows 2 -max_columns 2
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021).
# These values from the extraction rules are kept in the database.
set_cmd_units -time ps -capacitance fF -resistance kohm -distance um
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

pdngen -failed_via_report $report_dir/pdn_failed_vias.rpt
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
