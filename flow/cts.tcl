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

# The builder drops its buffers over placed cells, and legalizing them only at the end of the stage
# moved some by up to 8 um and made their branches 20 ps late. They are legalized before the
# macros join the tree and the gates are balanced.
detailed_placement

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

set macro_loads [dict create]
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
  dict lappend macro_loads [list [$iterm getInst] $best] $iterm
  puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# macro clock buffers
# A macro clock pin loads 25 fF, as much as a dozen clock gates, and two of them on a leaf held back
# the gates beside them by 30 ps and more. Each macro gets a buffer of its own, fed from the input
# of the leaf driver, so that the macro keeps about the lead that it had on the leaf.
dict for {key pins} $macro_loads {
  lassign $key inst leaf
  set leaf_driver ""
  foreach driver [$leaf getITerms] {
    if {[$driver isOutputSignal]} {
      set leaf_driver [$driver getInst]
    }
  }
  if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} continue
  lassign [$leaf_driver getLocation] x y
  set loads [lmap pin $pins {get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}]
  set net_option [expr {[llength $loads] > 1 ? [list -net [$leaf getName]] : {}}]
  set buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L {*}$net_option -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_macro -net_name clknet_macro]
  set upper_net [[$leaf_driver findITerm A] getNet]
  set buffer_input [[sta::sta_to_db_inst $buffer] findITerm A]
  $buffer_input disconnect
  $buffer_input connect $upper_net
  puts "[$inst getName]: [llength $pins] clock pins behind [get_full_name $buffer] on [$upper_net getName]"
}

# leaf slew
# The builder hangs some leaves over most of the die's width: the window registers of the
# feed-forward equalizer, which every lane reads, share one gated clock. On run r11 the far flops
# of two such leaves read 70 ps of clock slew at SS on this stage's estimate and 67.7 ps at TT
# once routed, against the specification's 60 ps at TT; every other clock pin stayed under 47 ps
# at SS. The loads of a leaf with a clock pin over the bound below are binned in squares of
# 20 um, and each bin is driven by a BUFx4 at its own centre. The other leaves below the same
# clock gate are binned too, so that every flop of the gate gains one buffer and the group stays
# balanced in itself: binning the two slow leaves alone spread the group's flops over 51 ps at SS
# (39 ps of flop skew before, 49.9 after, on run r11's repaired database). The gate balancing
# below then moves the whole group. Clock wires are estimated on M5, as when the tree was built.
set leaf_slew_limit 50.0
set leaf_bin 20.0
proc worst_clock_slews {limit} {
  set slews [dict create]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ DFF* || ref_name =~ SDF*" *] \
      -filter "lib_pin_name == CLK"] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {![dict exists $slews $net] || [dict get $slews $net] < $slew} {
      dict set slews $net $slew
    }
  }
  return $slews
}
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slow_leaves [worst_clock_slews $leaf_slew_limit]
puts "leaf slew: [dict size $slow_leaves] leaves with a clock pin over $leaf_slew_limit ps at SS"
# Walks up from a leaf through the tree's buffers to the net of its clock gate or clock port.
proc clock_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}
set binned [dict create]
dict for {net slew} $slow_leaves {
  set root [clock_root $net]
  set leaves [expr {[llength [$root getBTerms]] ? [list $net] : [leaves_below $root]}]
  puts [format "%s: %.1f ps; %d leaves below %s" [$net getName] $slew [llength $leaves] [$root getName]]
  foreach leaf $leaves {
    dict set binned $leaf $slew
  }
}
dict for {net slew} $binned {
  set bins [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set key [list [expr {int($x / ($leaf_bin * $dbu))}] [expr {int($y / ($leaf_bin * $dbu))}]]
    dict lappend bins $key [list $iterm $x $y]
  }
  puts [format "  %s: loads in %d bins" [$net getName] [dict size $bins]]
  dict for {key group} $bins {
    set cx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group] * $dbu)}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group] * $dbu)}]
    set pins [lmap load $group {
      set iterm [lindex $load 0]
      get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [list $cx $cy] \
      -buffer_name clkbuf_leaf -net_name clknet_leaf
  }
}
detailed_placement
estimate_parasitics -placement
set slow_leaves [worst_clock_slews $leaf_slew_limit]
puts "leaf slew after binning: [dict size $slow_leaves] leaves with a clock pin over $leaf_slew_limit ps at SS"
dict for {net slew} $slow_leaves {
  puts [format "  %s: %.1f ps" [$net getName] $slew]
}

# clock gate balancing
# The builder balances the clock gates only in steps of a whole delay buffer. It left the gates on
# five leaves south of the middle 35 ps ahead of the rest and put up to three delay buffers ahead
# of others. The flops below each gate are taken as one group. A group later than the window moves
# up past the buffer that drives its gate, and a group earlier than the window gets a BUFx2, about
# 25 ps at SS, ahead of its gate. The window is put where the fewest groups have to change, and a
# move up counts three times, since it also shifts the gates that share the upper net. The derates
# are off meanwhile, so that the window is in plain SS picoseconds, and clock wires take the
# platform's values again, as in the rest of the flow.
proc clock_loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[clock_loads [$output getNet]]
        }
      }
    } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [get_pins "[$inst getName]/CLK"]
    }
  }
  return $pins
}

proc arrival_span {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set_propagated_clock [all_clocks]
unset_timing_derate
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set gates [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pins [clock_loads [[$inst findITerm GCLK] getNet]]
  if {[llength $pins]} {
    dict set gates $inst $pins
  }
}
set free_pins [clock_loads [[$block findBTerm clk] getNet]]
set window 38.0
set step 25.0
for {set pass 1} {$pass <= 5} {incr pass} {
  estimate_parasitics -placement
  lassign [arrival_span $free_pins] free_early free_late
  set spans [dict map {gate pins} $gates {arrival_span $pins}]
  set spread_early [tcl::mathfunc::min $free_early {*}[lmap span [dict values $spans] {lindex $span 0}]]
  set spread_late [tcl::mathfunc::max $free_late {*}[lmap span [dict values $spans] {lindex $span 1}]]
  puts [format "gate balancing pass %d: flops %.1f to %.1f ps" $pass $spread_early $spread_late]
  if {$pass == 5} break

  # window
  if {$pass == 1} {
    set best_cost -1
    foreach candidate [lsort -real [concat $free_late [lmap span [dict values $spans] {lindex $span 1}]]] {
      if {$candidate < $free_late || $candidate - $window > $free_early} continue
      set cost 0
      foreach span [dict values $spans] {
        lassign $span early late
        if {$late > $candidate} {
          incr cost 3
        } elseif {$early < $candidate - $window} {
          incr cost
        }
      }
      if {$best_cost < 0 || $cost < $best_cost} {
        set best_cost $cost
        set latest $candidate
      }
    }
    puts [format "gate balancing window: %.1f to %.1f ps" [expr {$latest - $window}] $latest]
  }

  # Buffers go in first. The moves below rewire the database directly, which leaves the
  # estimated parasitics stale until the next pass, and insert_buffer refuses to work on them.
  set delayed 0
  dict for {gate span} $spans {
    lassign $span early late
    if {$early < $latest - $window && $late + $step <= $latest + 5.0} {
      lassign [$gate getLocation] x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins "[$gate getName]/CLK"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkbuf_gate -net_name clknet_gate
      incr delayed
    }
  }

  # Late gates move up in the first two passes only, so that none climbs the whole tree.
  set moved 0
  dict for {gate span} $spans {
    lassign $span early late
    if {$late <= $latest || $pass > 2} continue
    set clock_pin [$gate findITerm CLK]
    set clock_net [$clock_pin getNet]
    set driver_inst ""
    foreach driver [$clock_net getITerms] {
      if {[$driver isOutputSignal]} {
        set driver_inst [$driver getInst]
      }
    }
    if {$driver_inst eq "" || ![string match BUF* [[$driver_inst getMaster] getName]]} continue
    set upper_net [[$driver_inst findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper_net
    puts [format "%s moved up from %s to %s, flops %.1f to %.1f ps" [$gate getName] \
      [$clock_net getName] [$upper_net getName] $early $late]
    incr moved
    # A buffer left with no load but the builder's dummy inverters goes, and they with it.
    set loads {}
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    set dummies [lmap load $loads {expr {[string match INV* [[$load getMaster] getName]]
      && [[$load findITerm Y] getNet] eq "NULL" ? $load : [continue]}}]
    if {[llength $dummies] == [llength $loads]} {
      foreach dummy $dummies {
        odb::dbInst_destroy $dummy
      }
      odb::dbInst_destroy $driver_inst
      odb::dbNet_destroy $clock_net
    }
  }
  puts "gate balancing pass $pass: $moved gates moved up, $delayed delayed"
  if {$moved + $delayed == 0} break
  detailed_placement
}

# timing with the tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# scan chain ends near the mean clock arrival
# A chain's first and last flops are port registers, which sign-off holds within 50 ps of the
# mean arrival over all flops. Each chain is turned round so that it starts and ends at two
# neighbouring flops whose arrivals lie near that mean at SS and at FF, as close to the south
# edge as such a pair can be found.
set arrival_window_ss 15.0
set arrival_window_ff 10.0
set late {}
set early {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ DFF* || ref_name =~ SDF*" *] \
    -filter "lib_pin_name == CLK"] {
  set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
  dict set late $name [get_property $pin arrival_max_rise]
  dict set early $name [get_property $pin arrival_min_rise]
}
set mean_late [expr {[tcl::mathop::+ {*}[dict values $late]] / [dict size $late]}]
set mean_early [expr {[tcl::mathop::+ {*}[dict values $early]] / [dict size $early]}]
puts [format "mean flop clock arrival: %.1f ps (SS), %.1f ps (FF)" $mean_late $mean_early]

# Walks from a net through buffers to the scan inputs that it reaches.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[string match BUF* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $loads
}

proc arrival_ok {inst} {
  global late early mean_late mean_early arrival_window_ss arrival_window_ff
  set name [$inst getName]
  return [expr {abs([dict get $late $name] - $mean_late) <= $arrival_window_ss
    && abs([dict get $early $name] - $mean_early) <= $arrival_window_ff}]
}

proc pin_x {inst} {
  return [expr {round(([lindex [$inst getLocation] 0] / double($::dbu) - 0.012) / 0.048) * 0.048 + 0.012}]
}

set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain position instance, position 0 next to scan_in, names as in the netlist without escapes"
for {set chain 0} {$chain < 16} {incr chain} {
  # chain order from the netlist
  set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set net $input_net
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} break
    if {[llength $loads] != 1} {
      error "scan chain $chain: [llength $loads] scan inputs after [llength $order] flops"
    }
    set flop [lindex $loads 0]
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
  }
  set count [llength $order]
  if {$count < 2} {
    error "scan chain $chain: $count flops"
  }

  # the pair nearest the south edge, the present ends first
  set best -1
  if {[arrival_ok [lindex $order 0]] && [arrival_ok [lindex $order end]]} {
    set best 0
  } else {
    set best_y 0
    for {set head 1} {$head < $count} {incr head} {
      set tail [lindex $order [expr {$head - 1}]]
      set first [lindex $order $head]
      if {![arrival_ok $first] || ![arrival_ok $tail]} continue
      set y [expr {[lindex [$first getLocation] 1] + [lindex [$tail getLocation] 1]}]
      if {$best < 0 || $y < $best_y} {
        set best $head
        set best_y $y
      }
    }
  }
  if {$best < 0} {
    error "scan chain $chain: no neighbouring flops within the arrival window"
  }

  # turn the chain round at the chosen pair
  if {$best > 0} {
    set first [lindex $order $best]
    set old_first [lindex $order 0]
    set old_last [lindex $order end]
    set tail_net [[$first findITerm SI] getNet]
    set first_si [$old_first findITerm SI]
    set first_net [$first_si getNet]
    set last_net [[$old_last findITerm QN] getNet]
    # The output port, or its buffer, moves from the old last flop to the new one.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq $last_net} {
      $port disconnect
      $port connect $tail_net
    } else {
      # QN also drives the flop's own logic, so only the buffer whose output is the port moves.
      set moved 0
      foreach iterm [$last_net getITerms] {
        if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] eq $port_net} {
            $iterm disconnect
            $iterm connect $tail_net
            set moved 1
          }
        }
      }
      if {!$moved} {
        error "scan chain $chain: no path from its last flop to scan_out"
      }
    }
    [$first findITerm SI] disconnect
    [$first findITerm SI] connect $first_net
    $first_si disconnect
    $first_si connect $last_net
    set order [concat [lrange $order $best end] [lrange $order 0 [expr {$best - 1}]]]
  }
  set head [lindex $order 0]
  set tail [lindex $order end]
  puts [format "scan chain %d: %d flops, turned at %d, head %s %.1f/%.1f ps, tail %s %.1f/%.1f ps" \
    $chain $count $best [$head getName] [dict get $late [$head getName]] [dict get $early [$head getName]] \
    [$tail getName] [dict get $late [$tail getName]] [dict get $early [$tail getName]]]

  # scan pins below the new ends
  foreach {name inst} [list "scan_in\[$chain\]" $head "scan_out\[$chain\]" $tail] {
    set x [pin_x $inst]
    set taken {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getName] eq $name || [llength [$bterm getBPins]] == 0} continue
      set box [[lindex [$bterm getBPins] 0] getBBox]
      if {[$box yMin] == 0} {
        lappend taken [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
    set clear 0
    while {!$clear} {
      set clear 1
      foreach other $taken {
        if {abs($other - $x) < 0.2} {
          set x [expr {$x + 0.048}]
          set clear 0
          break
        }
      }
    }
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.240} -force_to_die_boundary
  }

  set position 0
  foreach flop $order {
    puts $chain_file "$chain $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
}
close $chain_file

# The port buffers follow their pins.
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]] || [$bterm getName] eq "scan_en"} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setLocation [$box xMin] [expr {round(2.16 * $dbu)}]
    }
  }
}
estimate_parasitics -placement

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
