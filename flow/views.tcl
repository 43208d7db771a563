# DEF and hand-off views of kainji_eq, one view a session

source flow/common.tcl
set_thread_count $::env(THREADS)
set view $::env(VIEW)
set view_file $::env(VIEW_FILE)

# Parasitics come ahead of the SDC, because at_mean_arrival measures the tree as it reads.
# With several corners loaded, the SPEF is read once for each (flow/eco.tcl).
proc read_timing {sdc {corners {}}} {
  global platform_dir
  if {$::env(VIEWS_ROUTED)} {
    if {[llength $corners]} {
      foreach corner $corners { read_spef -corner $corner $::env(VIEWS_SPEF) }
    } else {
      read_spef $::env(VIEWS_SPEF)
    }
    set ::clock_tree_built 1
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
  }
  read_sdc $sdc
  if {$::env(VIEWS_ROUTED)} { set_propagated_clock [all_clocks] }
}

read_db $::env(VIEWS_DB)

switch $view {
  def {
    write_def $view_file
  }

  lef {
    write_abstract_lef -bloat_occupied_layers $view_file
  }

  verilog {
    # Taps, fill and decap have no signal pins, so they stay out of the netlist.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical [$master getName] }
      }
    }
    write_verilog -remove_cells $physical $view_file
  }

  sdc {
    # write_sdc fixes the reference pin that at_mean_arrival chose on this tree, so the copy
    # needs neither /opt/signoff nor a measurement at the reader's end.
    read_libraries
    read_timing $::env(FLOW_SDC) $corners
    write_sdc -no_timestamp $view_file
  }

  lib {
    # One corner a session. With several loaded, the fast model takes the slow clock-to-output.
    set corner $::env(VIEW_CORNER)
    suppress_message STA 1212
    suppress_message STA 1140
    foreach vt $vt_flavours {
      foreach lib [cell_libs $corner $vt] { read_liberty $lib }
    }
    foreach name $macro_cells { read_liberty [macro_lib $name] }
    read_timing constraints/views.sdc
    write_timing_model -library_name ${design}_$corner -cell_name $design $view_file
  }

  spef {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
    }
    if {!$routed} { error "$design has no routed signal net, so there is nothing to extract" }
    puts "routed signal nets: $routed"

    # The platform gives M8 and M9 no resistance, which stops any later drop analysis (PSM-0021).
    # We set the extraction rules' values. Without Liberty loaded, the units must be named.
    set_cmd_units -resistance kohm -distance um
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $view_file
  }

  default {
    error "unknown view $view"
  }
}
