source flow/common.tcl
set_thread_count $::env(THREADS)
read_libraries
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set rcx_rules $platform_dir/rcx_patterns.rules

# timing on extracted wires
proc extract {name} {
  global build_dir rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
}
define_process_corner -ext_model_index 0 X
extract route
report_stage eco_before extracted

proc violations {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  return [expr {$setup < 0 || $hold < 0}]
}

# Each net's pins and their places, to find the nets that an edit touched
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc write_final {} {
  global build_dir
  write_db $build_dir/final.odb
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/final.v
}

if {![violations]} {
  puts "eco: no setup or hold violation, database unchanged"
  write_final
  exit
}

# repair round
# Fillers come out so that new and resized cells can be legalized. Wires are destroyed only on
# nets whose pins changed or moved, and the router then mends those.
set before [net_signatures $block]
remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L}]
repair_timing -hold -hold_margin 3
detailed_placement
set after [net_signatures $block]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: $touched nets rerouted"
global_route -end_incremental

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $report_dir/eco_drc.rpt \
  -verbose 1
# Only fillers go back after routing, since decaps carry M1 shapes that could crowd new wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_final
extract final
report_stage eco extracted
