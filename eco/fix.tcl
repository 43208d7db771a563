# Last setup misses of the routed ECO, on its extracted wires
# Cells on paths under the target swap from LVT to SLVT. The footprint and pins stay, so the
# wiring and the SPEF stay valid and nothing is routed again.
source flow/common.tcl
set_thread_count $::env(THREADS)
read_libraries
read_db $build_dir/final.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}
read_constraints
set_propagated_clock [all_clocks]

# Instances once each, by name: a plain lsort would order the handles by address, which differs
# from run to run.
proc by_name {insts} {
  set named [dict create]
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

set setup_target 2.0
set swapped 0
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_target]
  if {![llength $ends]} break
  set cells {}
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      lappend cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
  }
  set count 0
  foreach inst [by_name $cells] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|HB)} $master] || [regexp {^(clkbuf|delaybuf|clkload)} [$inst getName]]
        || ![string match *_ASAP7_75t_L $master]} continue
    set faster [$db findMaster [string range $master 0 end-1]SL]
    if {$faster eq "NULL"} continue
    $inst swapMaster $faster
    puts "eco fix: [$inst getName] $master to [$faster getName]"
    incr count
  }
  incr swapped $count
  puts "eco fix: round $round, [llength $ends] endpoints under $setup_target ps, $count cells to SLVT"
  if {!$count} break
}
puts "eco fix: $swapped cells to SLVT,\
  setup SS [sta::format_time [sta::worst_slack_scene [sta::find_scene SS] max] 1] ps,\
  hold FF [sta::format_time [sta::worst_slack_scene [sta::find_scene FF] min] 1] ps"

# Slew on the routed scan wires of the new flops
# A hold delay cell of the release can now drive a scan wire to a new flop across the stage, and
# signoff holds every pin to 320 ps at SS. Drivers of pins over 290 ps go to SLVT as well.
set_max_transition 290 [current_design]
report_check_types -max_slew -violators > $report_dir/eco_fix_slew.rpt
set file [open $report_dir/eco_fix_slew.rpt]
set report [read $file]
close $file
set drivers {}
foreach line [split $report "\n"] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet [string map {\\ {} [ \\[ ] \\]} $name]]
  if {![llength $pin]} {
    error "eco fix: pin $name of the slew report not found"
  }
  if {[get_property $pin direction] eq "output"} {
    lappend drivers [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  } else {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    }
  }
}
foreach inst [by_name $drivers] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG)} $master] || ![string match *_ASAP7_75t_L $master]} continue
  set faster [$db findMaster [string range $master 0 end-1]SL]
  if {$faster eq "NULL"} continue
  $inst swapMaster $faster
  puts "eco fix: [$inst getName] $master to [$faster getName] for slew"
  incr swapped
}
puts "eco fix: slew over 290 ps at [llength [by_name $drivers]] drivers,\
  hold FF after the swaps [sta::format_time [sta::worst_slack_scene [sta::find_scene FF] min] 1] ps"

write_db $build_dir/final.odb
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/final.v
report_stage eco_fixed extracted
