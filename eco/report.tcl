# Timing at the ECO's changed endpoints and through its new cells, on extracted wires. The same
# endpoints are read on release 1.2's database (REPORT_DB, REPORT_SPEF) for the before column.
source flow/common.tcl
set_thread_count $::env(THREADS)
read_libraries
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
source $build_dir/cones/edits.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(REPORT_SPEF)
}
read_constraints
set_propagated_clock [all_clocks]
set label $::env(REPORT_LABEL)

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# endpoints of the changed cones, in both databases
set endpoints {}
foreach endpoint $eco_endpoints {
  lassign $endpoint inst pin
  lappend endpoints [get_pins [escaped $inst]/$pin]
}
set out [open $report_dir/eco_endpoints_$label.txt w]
set worst_setup 1e9
set worst_hold 1e9
foreach pin $endpoints {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts $out "[get_full_name $pin] [format %.1f $setup] [format %.1f $hold]"
}
close $out
puts "eco report $label: [llength $endpoints] changed endpoints, worst setup [format %.1f $worst_setup] ps,\
  worst hold [format %.1f $worst_hold] ps"
puts "eco report $label: block setup SS [sta::format_time [sta::worst_slack_scene [sta::find_scene SS] max] 1] ps,\
  hold FF [sta::format_time [sta::worst_slack_scene [sta::find_scene FF] min] 1] ps"

# paths through the new cells, in the ECO database only
if {$label eq "eco"} {
  set outputs {}
  foreach cell $eco_cells {
    set inst [get_cells -quiet [escaped [lindex $cell 0]]]
    if {[llength $inst]} {
      lappend outputs {*}[get_pins -of_objects $inst -filter "direction == output"]
    }
  }
  foreach flop $eco_flops {
    lappend outputs {*}[get_pins -of_objects [get_cells [escaped [lindex $flop 0]]] -filter "direction == output"]
  }
  set report $report_dir/eco_paths.rpt
  report_checks -path_delay max -through $outputs -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -through $outputs -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 >> $report
  report_checks -path_delay max -to $endpoints -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
  puts "eco report: paths through [llength $outputs] new cell outputs in $report"
}
