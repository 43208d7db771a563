source flow/common.tcl
set_thread_count $::env(THREADS)
read_libraries
read_db $build_dir/repair.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro clock pins off the tree
# The tree builder would give the macros a branch of their own, clocked well ahead of the flops
# that talk to them. They are hung on the nearest register-tree leaf once the tree stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set source {}
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set source [[$driver getInst] getName]
      }
    }
    if {$source eq ""} {
      set source [[lindex [$net getBTerms] 0] getName]
    }
    lappend macro_clocks [list $iterm $source]
    $iterm disconnect
  }
}
puts "macro clock pins off the tree: [llength $macro_clocks]"

# clock tree
# Clock nets are estimated on M5 rather than with the platform's average clock wire, which is
# nearly three times as resistive.
set_wire_rc -clock -layer M5
set start [clock seconds]
# The builder treats the 208 clock gates as macro sinks. Its default clusters of up to 84 um
# left 136 ps between the earliest and the latest gate, so their clusters are kept small.
# The macros block only M1 to M4, so the tree may cross them. Steered round the tap store, it
# clocked the gates north of it late and needed ten times the hold buffers.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -macro_clustering_size 4 \
  -macro_clustering_max_diameter 20 \
  -no_obstruction_aware
puts "clock_tree_synthesis: [expr {[clock seconds] - $start}] s"

# macro clock pins on the leaves
# A leaf is a clock net whose loads are all registers or clock gates. Each macro pin joins the leaf
# of its own source (the clock port or a clock gate) whose driver stands nearest to it. Leaves that
# feed clock gates come first: they arrive ahead of the gated flops, which keeps the macros' input
# hold, about 50 ps, off the repair.
proc leaves_below {net} {
  set leaves {}
  set buffered 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set buffered 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaves_below [$output getNet]]
        }
      }
    }
  }
  if {!$buffered} {
    lappend leaves $net
  }
  return $leaves
}

proc feeds_clock_gate {net} {
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

foreach entry $macro_clocks {
  lassign $entry iterm source
  set port [$block findBTerm $source]
  if {$port ne "NULL"} {
    set root [$port getNet]
  } else {
    foreach output [[$block findInst $source] getITerms] {
      if {[$output isOutputSignal]} {
        set root [$output getNet]
      }
    }
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set leaves [leaves_below $root]
  set gate_leaves [lmap leaf $leaves {expr {[feeds_clock_gate $leaf] ? $leaf : [continue]}}]
  if {[llength $gate_leaves]} {
    set leaves $gate_leaves
  }
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# timing with the tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# setup, then hold
# Hold repair may use the LVT delay cells, which the platform's list bars with the other xp cells.
# The margin covers the gap between the placement estimate and the extracted wires.
# Hold goes last: a setup pass after it removed buffers that hold needed. Hold repair must not
# cost setup, or it puts delay cells on the shared input nets of the packet decoder.
set start [clock seconds]
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10
puts "repair_timing: [expr {[clock seconds] - $start}] s"

detailed_placement
optimize_mirroring
check_placement

write_db $build_dir/cts.odb
report_stage cts
