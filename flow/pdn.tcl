source flow/common.tcl
set_thread_count $::env(THREADS)
read_db $build_dir/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and mesh
# Signals own M3 to M7, so the rails climb straight to M9 through via stacks. M8 runs parallel
# to the rails, so its straps sit in the gaps between them: pdngen builds no stack through an M8
# strap, even of its own net. The stacks are held to two cuts wide, since a stack as wide as an
# M9 strap would close every vertical track of M3, M5 and M7 beneath it.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M8 fills the gap between the stack landings of the rails, 45 nm from each.
add_pdn_stripe -grid core -layer M8 -width 0.14 -spacing 0.13 -pitch 0.54 -offset 0.135
# The M9 pitch and offset follow the delay-line macros of flow/floorplan.tcl: a VDD strap
# straddles the channel-side edge of each macro and a VSS strap its outer edge, with at least
# 0.6 um on either side of the edge. These straps join the core M8 to the macro M8 (see the
# macro grid below), so moving the macros calls for a new pitch and offset. Straps of 1 um and
# wider need 1 um spacing.
add_pdn_stripe -grid core -layer M9 -width 1.95 -spacing 1.0 -pitch 5.9 -offset 1.525
add_pdn_connect -grid core -layers {M1 M2}
# The default stacks put V6 cuts 34 nm apart, and the deck wants 45.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.1 -max_columns 2
# Default V8 arrays break the gds wire rules, so space the cuts out.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# An M8 strap lies over every M4 supply pin, joined to it by stacks of single cuts along the pin.
# A single stack in the middle of each pin read 40 mV at the macro node, full arrays 32 mV
# (run r09 variants). pdngen dropped arrays of four cuts on the register file's pins.
# The M4 pins run along the macro at 0.384 um, so full arrays left a band of M5, M6 and M7 over
# every pin: no vertical signal track crossed a macro, and run r09's detailed route ended with 443
# markers over the macros, 271 of them shorts to VDD or VSS on M7. Split cuts stand 0.384 um apart
# along the pin, eight M5 and six M7 tracks, and leave the tracks between them free.
# A macro's M8 and the core M8 meet only on an M9 strap that both reach. With a 2 um halo all
# round that happened only in the rows above and below the macro, so the macro current ran
# along the M9 straps over the macro: 40 mV at the macro node on r08's routed block, 30 mV of it
# in M8 and M9. Without a halo at the sides the core M8 runs to the macro edge and lands on the
# straddling straps, which the macro straps reach too. No rows lie within 2 um of a macro, so no
# rail loses a stack. With no side halo at all the core M8 began 40 nm from the macro edge, and
# on the straddling VSS strap its V8 array stood 57 nm from the macro's (run r11, 23 V8.S.1-2
# errors at the east rank). A 0.2 um side halo holds the two arrays apart and still leaves the
# core M8 over 1 um of that strap.
define_pdn_grid -name macros -macro -cells $macro_cells -halo {0.2 2.0 0.2 2.0}
add_pdn_stripe -grid macros -layer M8 -width 0.3 -spacing 0.084 -pitch 0.768 -offset 0.048
# pdngen's own M5-M6 via has a 46 x 54 nm M6 landing, which breaks the M6 width table and the
# spacing to the tracks beside it, and it placed that via only once a pin, at the macro's middle.
# Run r10's route kept 20 markers along those middles. The kit's VIA56 goes in at every cut.
add_pdn_connect -grid macros -layers {M4 M8} -cut_pitch 0.1 \
  -split_cuts {M5 0.384 M6 0.384 M7 0.384} -fixed_vias {VIA56}
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021).
# These values from the extraction rules are kept in the database.
set_cmd_units -time ps -capacitance fF -resistance kohm -distance um
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

pdngen -failed_via_report $report_dir/pdn_failed_vias.rpt

# M6 landings of the macro stacks
# For its minimum area pdngen fills each M6 landing out to 54 x 54 nm, a width that the M6 width
# table forbids and that closes the tracks beside it. The fill is redrawn 70 x 32 nm, along M6.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set fills {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6 || [$box getWireShapeType] ne "DRCFILL"} continue
      if {[$box getDX] == 54 && [$box getDY] == 54} {
        lappend fills [list $swire $box [expr {[$box xMin] + 27}] [expr {[$box yMin] + 27}]]
      }
    }
  }
}
foreach fill $fills {
  lassign $fill swire box x y
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $m6 [expr {$x - 35}] [expr {$y - 16}] [expr {$x + 35}] [expr {$y + 16}] DRCFILL
}
puts "M6 landings redrawn: [llength $fills]"
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
