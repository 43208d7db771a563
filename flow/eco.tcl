source flow/common.tcl
set_thread_count $::env(THREADS)
read_libraries
read_db $build_dir/route.odb
set ::clock_tree_built 1
set block [ord::get_db_block]

# timing on extracted wires
# extract_parasitics drops the router's patches from the database in memory (run r07), and a
# repair routed after it in the same session met 1.8 million markers at 80% of the router's
# first pass. The extraction therefore runs in a session of its own, and this one reads its SPEF.
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr
# The SPEF is read once for each corner: read once with three corners loaded, it left hold at FF
# 1.8 ps worse than sign-off's on r13's final database (u_ffe.h0[2] at -1.2 ps against +0.6), and
# read for each corner it gave sign-off's +0.6. It comes ahead of the SDC, since at_mean_arrival
# measures the tree as it reads.
foreach corner $corners {
  read_spef -corner $corner $build_dir/route.spef
}
read_constraints
set_propagated_clock [all_clocks]
report_stage eco_before extracted

# Hold target on extracted wires, in ps. Flat timing of a block inside its top has read hold
# 4 to 6 ps worse than the block alone, and rerouting the whole block moved single hold paths by
# up to 6 ps in run r13 (1% of endpoints by more than 2.5 ps), so endpoints under 10 ps are mended.
set hold_target 10

# Clock slew at the register clock pins, in ps. Sign-off holds them to 60 ps at TT, and the
# limit is applied here at SS, the slower of the loaded corners.
set clock_slew_limit 60

# The SRAM macros, which sign-off leaves out of this limit, keep their own clock buffers.
proc slow_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $::macro_cells} continue
    if {[get_property $pin slew_max] > $::clock_slew_limit} {
      lappend pins $pin
    }
  }
  return $pins
}

# Flop skew, in ps at SS with the derates in place. The own clock check holds the spread of flop
# clock arrivals to 60 ps at every corner with the derates off, which is 63 ps here, and 58 ps
# leaves room for the reroute.
set flop_skew_target 58

# flop clock arrivals at SS, latest first
proc flop_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $::macro_cells} continue
    lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
  }
  return [lsort -real -decreasing -index 0 $arrivals]
}

proc flop_skew {} {
  set arrivals [flop_arrivals]
  return [expr {[lindex $arrivals 0 0] - [lindex $arrivals end 0]}]
}

proc violations {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  return [expr {$setup < 0 || $hold < $::hold_target || [llength [slow_clock_pins]]
    || [flop_skew] > $::flop_skew_target}]
}

# Buffers on slow clock leaves. The tree of run r22 left one leaf buffer 99 um of wire from its
# five flops, which read 94 ps of clock slew at TT. Each leaf net with a register clock pin over
# the limit gets a buffer halfway between its driver and the centre of those pins, which then
# hang on the buffer, so that each half of the wire is short.
proc clock_slew_buffers {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cell [lindex [get_lib_cells */BUFx12_ASAP7_75t_L] 0]
  set leaves [dict create]
  foreach pin [slow_clock_pins] {
    set net [get_nets -of_objects $pin]
    dict lappend leaves [get_full_name $net] [list $pin [get_property $pin slew_max]]
  }
  set count 0
  dict for {net_name entries} $leaves {
    set pins [lmap entry $entries {lindex $entry 0}]
    set worst [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set net [get_nets -of_objects [lindex $pins 0]]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] driver_x driver_y
    set count_pins [llength $pins]
    set x [expr {($driver_x + double($sum_x) / $count_pins) / 2.0 / $dbu}]
    set y [expr {($driver_y + double($sum_y) / $count_pins) / 2.0 / $dbu}]
    set name eco_clock_[incr count]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    puts [format "eco clock: %s, %d register pins up to %.1f ps, %s at (%.2f, %.2f) um" \
      $net_name $count_pins $worst $name $x $y]
  }
  puts "eco clock: $count leaf buffers"
}

# Buffers on early clock leaves. The clock tree stage can leave a few small leaves so far ahead of
# the latest flop that the flop skew passes its target, and no setup or hold repair mends skew.
# Each leaf net with a flop earlier than the latest flop less the target gets buffers in series
# ahead of its flops, one for each 15 ps short, which is less than a BUFx12 adds at SS. The later
# clock takes setup slack from the paths that leave those flops and gives it to the paths that
# reach them, and the setup and hold repairs that follow mend whichever of them it breaks.
proc clock_skew_buffers {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cell [lindex [get_lib_cells */BUFx12_ASAP7_75t_L] 0]
  set arrivals [flop_arrivals]
  set floor [expr {[lindex $arrivals 0 0] - $::flop_skew_target}]
  set early [dict create]
  set flops [dict create]
  foreach entry $arrivals {
    lassign $entry arrival pin
    set net_name [get_full_name [get_nets -of_objects $pin]]
    dict lappend flops $net_name $pin
    if {$arrival < $floor} {
      dict set early $net_name $arrival
    }
  }
  set count 0
  dict for {net_name earliest} $early {
    # only the flops move behind the buffers, so a net that also feeds buffers or gates keeps them
    set pins [dict get $flops $net_name]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {double($sum_x) / [llength $pins] / $dbu}]
    set y [expr {double($sum_y) / [llength $pins] / $dbu}]
    set stages [expr {int(ceil(($floor - $earliest) / 15.0))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name eco_skew_[incr count]
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
    }
    puts [format "eco skew: %s, %d pins, earliest %.1f ps against %.1f, %d buffers" \
      $net_name [llength $pins] $earliest $floor $stages]
  }
  puts [format "eco skew: %d buffers, flop skew %.1f ps before" $count \
    [expr {[lindex $arrivals 0 0] - [lindex $arrivals end 0]}]]
}

# Delay cells on extracted wires. repair_timing estimates the wires of every net that it touches:
# in run r13 it left u_ffe.h0[2] at +6.6 ps on such estimates without changing a cell of its path,
# and the path read -1.2 ps once routed again. Here each endpoint under the target gets a delay
# cell at the input pin of its shortest path that has the most setup slack, so the added delay is
# a cell's own and the rest of the path keeps its extracted wires. A pin needs 100 ps of setup
# slack, three times the slowest delay cell's delay at SS, or the endpoint is left to repair_timing.
proc hold_delay_cells {block rounds} {
  set dbu [$block getDbUnitsPerMicron]
  set cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
  set count 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # Path ends do not outlive an edit, so the pins are chosen before the first insertion. Pins are
    # kept as objects, since a name with brackets is a pattern to get_pins.
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [expr {$::hold_target - 1e-3}]]
    if {![llength $ends]} break
    # A pin's setup slack is asked only once every path end is read: asking it first ended the
    # session with a segmentation fault in the next path end's properties.
    set paths {}
    foreach path_end $ends {
      set pins {}
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
          lappend pins $pin
        }
      }
      lappend paths [list [get_full_name [get_property $path_end endpoint]] \
        [format %.1f [get_property $path_end slack]] $pins]
    }
    set chosen [dict create]
    foreach path $paths {
      lassign $path endpoint hold pins
      set best {}
      set best_slack 100.0
      foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack > $best_slack} {
          set best $pin
          set best_slack $slack
        }
      }
      if {$best eq {}} {
        puts "eco hold: $endpoint at $hold ps has no pin with 100 ps of setup slack"
      } elseif {![dict exists $chosen [get_full_name $best]]} {
        dict set chosen [get_full_name $best] [list $best "$endpoint at $hold ps, setup [format %.1f $best_slack] ps at"]
      }
    }
    set ends {}
    dict for {pin_name entry} $chosen {
      lassign $entry pin text
      set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
      set name eco_hold_[incr count]
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [lmap c $location {expr {double($c) / $dbu}}] -buffer_name $name -net_name ${name}_net
      puts "eco hold: $text $pin_name, $name"
    }
    puts "eco hold: round $round, [dict size $chosen] delay cells"
    if {![dict size $chosen]} break
  }
  puts "eco hold: $count delay cells, worst hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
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
# Fillers come out so that new and resized cells can be legalized.
set before [net_signatures $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
clock_slew_buffers $block
clock_skew_buffers $block
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L}]
hold_delay_cells $block 3
repair_timing -hold -hold_margin $hold_target

# Cells that the repair left alone are locked while the new and resized ones are legalized.
# Otherwise the placer also resets the orientation of every mirrored cell, and half the nets
# would need new wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# Decaps and fillers go back before the router runs, with the list of the global route stage,
# so that the router sees the decaps as it did there. Run r13 filled with fillers alone after its
# reroute, and its final database had none of the 53,000 decaps of its routed one.
filler_placement [concat {*}[lmap flavour {L SL} {
  lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {string cat $cell _ASAP7_75t_ $flavour}
}]]
check_placement
set after [net_signatures $block]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend touched $name
  }
}
puts "eco: [llength $touched] nets changed"

# Every signal net loses its wires and the router routes the block again from the guides: the
# changed nets from new ones, the rest from those of the global route stage. Keeping the unchanged
# wiring does not work on this block. Run r12's repair changed ten nets, but the router, reading
# the routed database back, stopped with DRT-1231 on scan pins that no edit had touched and held
# about 1,250 markers (M1 and M2 spacing) over two whole passes. The same router run on r12's
# route.odb with nothing changed met about 800 markers at 60% of its first pass and stopped with
# DRT-1231 on the same scan-enable pin as in r11 and r12: pin access on the reloaded database finds
# no access point where the wiring around a pin is already in place. From the guides, with no
# wiring, pin access is that of the route stage, which ended with no marker.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# On run r12 the incremental global route of ten changed nets ended with GRT-0116 (congestion),
# where the block's own global route had no overflow. The detailed router has the last word on
# those nets, so the congestion is allowed here.
global_route -end_incremental -allow_congestion
write_db $build_dir/eco_guided.odb

# detailed route, in a session of its own
set start [clock seconds]
if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    flow/eco_route.tcl >@ stdout 2>@ stderr} message]} {
  puts "eco detailed_route stopped: $message"
  exit 1
}
puts "eco detailed_route: [expr {[clock seconds] - $start}] s"
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/eco_finish.tcl >@ stdout 2>@ stderr
