# Platform paths and library lists, shared by the Yosys and OpenROAD stages

set design kainji_eq
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set lib_dir $build_dir/lib
set report_dir $build_dir/reports

# views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_cells {fakeregfile_128x64 fakeram_256x64}
set site asap7sc7p5t

# Flops go to DFFHQN, which has a scan twin in SDFH. DFFHQx4 has none.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# SS for setup, FF for hold
set corners {SS FF}
set vt_flavours {LVT SLVT}

proc cell_libs {corner vt} {
  global lib_dir
  set files {}
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend files {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]]
  }
  return $files
}

proc macro_lef {name} {
  global platform_dir
  return $platform_dir/lef/$name.lef
}

proc macro_lib {name} {
  global platform_dir
  return $platform_dir/lib/NLDM/$name.lib
}

# OpenROAD sessions
proc read_libraries {} {
  global corners vt_flavours macro_cells
  # Output-pin timing groups in the SIMPLE libraries, and macro libraries read once a corner
  suppress_message STA 1212
  suppress_message STA 1140
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $vt_flavours {
      foreach lib [cell_libs $corner $vt] {
        read_liberty -corner $corner $lib
      }
    }
    foreach name $macro_cells {
      read_liberty -corner $corner [macro_lib $name]
    }
  }
}

proc read_constraints {} {
  global platform_dir dont_use_cells
  read_sdc $::env(FLOW_SDC)
  # The flow leaves scan_en free, so that the shift paths get hold repair. The sign-off modes hold it.
  unset_case_analysis [get_ports scan_en]
  # scan_en changes only in shift, which sign-off times at 10 ns in its own mode. Ten cycles here
  # keep its 11,000-pin tree buffered without sizing it for 1 GHz.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

# Paths that the architecture depends on: the adv registers into the clock gates and macro
# enables, the broadcast taps into the FFE lanes, and the ACS stages.
set named_paths {
  adv_to_enables {-from {u_smp_input.adv_*} -to {*/ENA */wen_in */ren_in */ce_in */we_in}}
  tap_broadcast {-from {u_ffe.g_coeff*.u_update.tap*}}
  trainer_broadcast {-from {u_trainer.g_coeff*.u_update.tap*}}
  acs_stages {-from {u_mlse.g_stage*} -to {u_mlse.g_stage*}}
}

proc report_stage {stage {parasitics placement}} {
  global report_dir named_paths
  file mkdir $report_dir
  set report $report_dir/${stage}_timing.rpt

  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  set summary [open $report_dir/${stage}_summary.txt w]
  foreach corner {SS FF} {
    puts $summary "wns_setup_$corner [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] max] 1]"
    puts $summary "tns_setup_$corner [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max] 1]"
    puts $summary "wns_hold_$corner [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] min] 1]"
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set counts [dict create cells 0 lvt 0 slvt 0 flops 0 buffers 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name] || [$master isBlock]} continue
    dict incr counts cells
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    } elseif {[string match *_ASAP7_75t_L $name]} {
      dict incr counts lvt
    }
    if {[string match DFF* $name] || [string match SDF* $name]} { dict incr counts flops }
    if {[string match BUF* $name]} { dict incr counts buffers }
  }
  dict for {key value} $counts {
    puts $summary "$key $value"
  }
  puts $summary [format "slvt_share %.2f%%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
  set core [$block getCoreArea]
  puts $summary [format "utilization %.1f%%" [expr {100.0 * $area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]
  close $summary

  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  dict for {label arguments} $named_paths {
    set from [get_cells -quiet [dict get $arguments -from]]
    set to {}
    if {[dict exists $arguments -to]} {
      set to [concat [get_pins -quiet [dict get $arguments -to]] [get_cells -quiet [dict get $arguments -to]]]
    }
    set fh [open $report a]
    puts $fh "\n==== $label"
    close $fh
    if {![llength $from]} {
      set fh [open $report a]
      puts $fh "no cells match [dict get $arguments -from]"
      close $fh
      continue
    }
    if {[llength $to]} {
      report_checks -path_delay max -from $from -to $to -digits 1 -fields {fanout} >> $report
    } else {
      report_checks -path_delay max -from $from -digits 1 -fields {fanout} >> $report
    }
  }
}
