source flow/common.tcl
set_thread_count $::env(THREADS)
read_libraries
set release_dir $::env(RELEASE_DIR)
read_db $release_dir/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $build_dir/cones/edits.tcl

foreach corner $corners {
  read_spef -corner $corner $release_dir/final.spef
}
read_constraints
set_propagated_clock [all_clocks]
report_stage eco_release extracted

# Setup slack of the released nets that new cells and changed endpoints tap, before the edit
set tapped [dict create]
foreach ref [concat \
    [lmap cell $eco_cells {lindex $cell 2}] [lmap flop $eco_flops {lindex $flop 2}] \
    [lmap endpoint $eco_endpoints {list D [lindex $endpoint 2]}]] {
  foreach {pin net_ref} $ref {
    lassign $net_ref kind name
    if {$kind eq "old"} {
      dict set tapped $name {}
    }
  }
}
set release_slack [dict create]
foreach name [dict keys $tapped] {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
      dict set release_slack $name [get_property $pin slack_max]
    }
  }
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Instances once each, by name: a plain lsort would order the handles by address, which differs
# from run to run.
proc by_name {insts} {
  set named [dict create]
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [plain [$inst getName]] $inst
}
set net_by_name [dict create]
foreach net [$block getNets] {
  dict set net_by_name [plain [$net getName]] $net
}

# Nets of every pin, to find the wires that the edits touch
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

set before [net_signatures $block]
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# new nets and cells
set new_nets [dict create]
foreach name $eco_nets {
  dict set new_nets $name [odb::dbNet_create $block $name]
}

proc eco_net {ref} {
  lassign $ref kind name
  if {$kind eq "old"} {
    if {![dict exists $::net_by_name $name]} {
      error "eco: released net $name not found"
    }
    return [dict get $::net_by_name $name]
  }
  return [dict get $::new_nets $name]
}

set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master pins patched_name
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin ref} $pins {
    [$inst findITerm $pin] connect [eco_net $ref]
  }
  lappend new_insts $inst
}

# New flops go in before the sweep, since some of their inputs may feed nothing else yet.
set flop_insts {}
set flop_gate [dict create]
foreach flop $eco_flops {
  lassign $flop name master pins gate
  set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] [escaped $name]]
  foreach {pin ref} $pins {
    [$inst findITerm $pin] connect [eco_net $ref]
  }
  lappend flop_insts $inst
  dict set flop_gate $inst [expr {$gate eq {} ? "free" : $gate}]
}

# Old nets at the changed endpoints lose their load; their drivers may then be dead.
set orphans {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin ref
  set iterm [[dict get $inst_by_name $name] findITerm $pin]
  lappend orphans [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $ref]
}

# Dead gates, swept back from the orphaned nets
proc is_logic {inst} {
  set master [[$inst getMaster] getName]
  return [expr {![regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP|fake)} $master]}]
}

set swept {}
while {[llength $orphans]} {
  set net [lindex $orphans end]
  set orphans [lrange $orphans 0 end-1]
  if {[$net getBTerms] ne {}} continue
  set driver {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq {} || ![is_logic $driver]} continue
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set other [$iterm getNet]
      if {[llength [$other getITerms]] > 1 || [$other getBTerms] ne {}} {
        set live 1
      }
    }
  }
  if {$live} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend swept [list [plain [$driver getName]] [[$driver getMaster] getName]]
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {![llength [$output getITerms]] && [$output getBTerms] eq {}} {
      odb::dbNet_destroy $output
    }
  }
  # once each, in pin order: a sort would order the handles by address, and the order in which
  # cells are destroyed decides the database numbers of the objects created after them
  set unique_inputs [dict create]
  foreach input $inputs {
    dict set unique_inputs $input 1
  }
  lappend orphans {*}[dict keys $unique_inputs]
}
puts "eco: [llength $new_insts] cells added, [llength $swept] dead cells swept"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# New loads on the add-compare-select loop
# The unscaled gap bits now run straight to released soft registers, up to 30 um across the stage.
# A tapped net with little setup slack in the release therefore hands its register inputs (changed
# released ones and new flops on a clock gate, which sit by their clock leaf) to one buffer next
# to the driver, and the loop sees only that buffer. New cells stay on the net, placed by it.
set isolate_slack 100.0
set changed_inputs [dict create]
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin ref
  dict set changed_inputs [[dict get $inst_by_name $name] findITerm $pin] 1
}
foreach inst $flop_insts {
  if {[dict get $flop_gate $inst] ne "free"} {
    dict set changed_inputs [$inst findITerm D] 1
  }
}
set isolate_insts {}
set isolate_targets [dict create]
set loop_nets [dict create]
dict for {name slack} $release_slack {
  if {$slack >= $isolate_slack} continue
  set net [dict get $net_by_name $name]
  dict set loop_nets $net 1
  set driver {}
  set moved_loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[dict exists $changed_inputs $iterm]} {
      lappend moved_loads $iterm
    }
  }
  if {$driver eq {} || ![llength $moved_loads]} continue
  set index [llength $isolate_insts]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] eco_isolate_$index]
  set output [odb::dbNet_create $block eco_isolate_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $moved_loads {
    $iterm disconnect
    $iterm connect $output
  }
  lappend isolate_insts $buffer
  lappend eco_nets eco_isolate_net_$index
  dict set new_nets eco_isolate_net_$index $output
  dict set isolate_targets [$buffer getName] [centre $driver]
  puts "eco isolate: $name ([format %.1f $slack] ps in the release), [llength $moved_loads] register inputs behind eco_isolate_$index"
}
puts "eco isolate: [llength $isolate_insts] buffers on tapped nets under [format %.0f $isolate_slack] ps"

# new flops
# A new flop is a scan flop on the clock that the patched netlist gives it: the free clock or one
# clock gate. Its clock pin joins the leaf net of the nearest released flop with the same root.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 30} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    if {[$net getBTerms] ne {}} {
      return free
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [plain [$driver getName]]
    }
    set input {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq {}} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}


# chains of the release
set chains [dict create]
set chain_of [dict create]
set chain_file [open $release_dir/scan_chains.txt]
while {[gets $chain_file line] >= 0} {
  if {[string match #* $line]} continue
  lassign $line chain position name
  dict lappend chains $chain $name
  dict set chain_of $name [list $chain $position]
}
close $chain_file

# Targets of new cells: the mean of the pins that they connect on old nets, then of their neighbours
proc net_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE"} continue
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
    incr count
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}] $count]
}


proc spread_targets {insts rounds skip {targets {}}} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $insts {
      set x 0
      set y 0
      set weight 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $skip $net]} continue
        # a tapped loop net pulls its new loads hard to its driver
        if {[dict exists $::loop_nets $net]} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              lassign [centre [$other getInst]] px py
              set x [expr {$x + 20 * $px}]
              set y [expr {$y + 20 * $py}]
              incr weight 20
            }
          }
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst} continue
          if {[$peer getPlacementStatus] ne "NONE"} {
            lassign [centre $peer] px py
          } elseif {[dict exists $targets [$peer getName]]} {
            lassign [dict get $targets [$peer getName]] px py
          } else {
            continue
          }
          set x [expr {$x + $px}]
          set y [expr {$y + $py}]
          incr weight
        }
      }
      if {$weight} {
        dict set targets [$inst getName] [list [expr {$x / $weight}] [expr {$y / $weight}]]
      }
    }
  }
  return $targets
}

# Nets that carry only the scale code (the outputs of the code flops, which are the new flops on
# the free clock, and what new cells derive from them alone) span every detector stage. They are
# left out of the targets, so that each lane's soft logic stays by its gap nets and the code flops
# by the write side, and are buffered afterwards.
set static_nets [dict create]
foreach inst $flop_insts {
  if {[dict get $flop_gate $inst] eq "free"} {
    dict set static_nets [[$inst findITerm QN] getNet] 1
  }
}
set grown 1
while {$grown} {
  set grown 0
  foreach inst $new_insts {
    set static 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![dict exists $static_nets [$iterm getNet]]} {
        set static 0
      }
    }
    if {!$static} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![dict exists $static_nets [$iterm getNet]]} {
        dict set static_nets [$iterm getNet] 1
        set grown 1
      }
    }
  }
}
# A new flop on a clock gate sits at the middle of the leaf net of its gate nearest to its gap
# bit's driver, so that its clock pin hangs on a short wire. Run r17 put these flops at the driver
# and read up to 186 ps of clock slew at TT on their pins.
set leaf_sinks [dict create]
foreach other [$block getInsts] {
  if {![string match SDFH* [[$other getMaster] getName]]} continue
  set root [clock_root $other]
  if {$root eq {} || $root eq "free"} continue
  dict lappend leaf_sinks $root [list [[$other findITerm CLK] getNet] {*}[centre $other]]
}
foreach inst $flop_insts {
  set gate [dict get $flop_gate $inst]
  if {$gate eq "free"} continue
  set driver_at {}
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[dict exists $isolate_targets [$driver getName]]} {
        set driver_at [dict get $isolate_targets [$driver getName]]
      } else {
        set driver_at [centre $driver]
      }
    }
  }
  if {$driver_at eq {} || ![dict exists $leaf_sinks $gate]} {
    error "eco place: no driver or no clock leaf for [$inst getName]"
  }
  lassign $driver_at dx dy
  set leaves [dict create]
  foreach sink [dict get $leaf_sinks $gate] {
    lassign $sink net x y
    dict lappend leaves $net [list $x $y]
  }
  set best {}
  set best_distance 1e18
  dict for {net points} $leaves {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance < $best_distance} {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  dict set isolate_targets [$inst getName] $best
}
set spread_insts [lmap inst [concat $new_insts $flop_insts] {
  expr {[dict exists $isolate_targets [$inst getName]] ? [continue] : $inst}
}]
set targets [spread_targets $spread_insts 20 $static_nets $isolate_targets]
set unplaced [lmap inst [concat $new_insts $flop_insts] {
  expr {[dict exists $targets [$inst getName]] ? [continue] : $inst}
}]
set targets [spread_targets $unplaced 20 {} $targets]
set new_insts [concat $new_insts $isolate_insts]
puts "eco place: [dict size $static_nets] nets carry only the scale code"

# Scan: the chains must end within one flop of each other, so every chain takes its share of the
# new flops. A new flop goes between two members whose scan net is a net of its own, from a hold
# delay cell to the next member's scan input only, so that no functional net of the release takes
# the new scan load. Pairs are taken by distance to the next member, first up to the shorter final
# length and then one more for the longer chains.
set released_flops {}
set clock_flops [dict create]
foreach other [$block getInsts] {
  if {![string match SDFH* [[$other getMaster] getName]]} continue
  lappend released_flops $other
  set root [clock_root $other]
  if {$root ne {}} {
    dict lappend clock_flops $root $other
  }
}

set total [llength $flop_insts]
dict for {chain names} $chains {
  incr total [llength $names]
}
set chain_count [dict size $chains]
set low [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
set need [dict create]
dict for {chain names} $chains {
  set missing [expr {$low - [llength $names]}]
  if {$missing < 0} {
    error "eco scan: chain $chain has [llength $names] flops, more than the $low that balance allows"
  }
  dict set need $chain $missing
}

set scan_links [dict create]
dict for {chain names} $chains {
  for {set position 0} {$position < [llength $names] - 1} {incr position} {
    set next [dict get $inst_by_name [lindex $names [expr {$position + 1}]]]
    set net [[$next findITerm SI] getNet]
    set own 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          set own 0
        }
      } elseif {[[$iterm getMTerm] getName] ne "SI"} {
        set own 0
      }
    }
    if {$own} {
      dict set scan_links [lindex $names $position] $next
    }
  }
}
puts "eco scan: [dict size $scan_links] links of the release have a scan net of their own"

set pairs {}
foreach inst $flop_insts {
  lassign [dict get $targets [$inst getName]] fx fy
  set nearest [dict create]
  foreach other $released_flops {
    set key [plain [$other getName]]
    if {![dict exists $chain_of $key]} continue
    if {![dict exists $scan_links $key]} continue
    lassign [dict get $chain_of $key] chain position
    lassign [centre [dict get $scan_links $key]] ox oy
    set distance [expr {abs($ox - $fx) + abs($oy - $fy)}]
    if {![dict exists $nearest $chain] || $distance < [lindex [dict get $nearest $chain] 0]} {
      dict set nearest $chain [list $distance $key]
    }
  }
  dict for {chain entry} $nearest {
    lappend pairs [list {*}$entry $chain $inst]
  }
}
set pairs [lsort -real -index 0 $pairs]
set taken [dict create]
set placed_in [dict create]
foreach phase {fill longer} {
  foreach pair $pairs {
    lassign $pair distance member chain inst
    if {[dict exists $taken $inst]} continue
    set count [expr {[dict exists $placed_in $chain] ? [llength [dict get $placed_in $chain]] : 0}]
    set limit [expr {[dict get $need $chain] + ($phase eq "longer")}]
    if {$count >= $limit} continue
    dict set taken $inst [list $chain $member $distance]
    dict lappend placed_in $chain $inst
  }
}
if {[dict size $taken] != [llength $flop_insts]} {
  error "eco scan: [expr {[llength $flop_insts] - [dict size $taken]}] new flops found no chain"
}

set scan_next {}
set inserted 0
foreach inst $flop_insts {
  lassign [dict get $taken $inst] chain member distance
  set names [dict get $chains $chain]
  set index [lsearch -exact $names $member]
  # behind new flops that went after the same member already
  while {[lsearch -exact $flop_insts [dict get $inst_by_name [lindex $names [expr {$index + 1}]]]] >= 0} {
    incr index
  }
  set next_name [lindex $names [expr {$index + 1}]]
  set next [dict get $inst_by_name $next_name]
  set name [plain [$inst getName]]
  dict set chains $chain [linsert $names [expr {$index + 1}] $name]
  dict set inst_by_name $name $inst
  lappend scan_next $next

  # the next flop's scan input now comes from the new flop
  set si_net [[$next findITerm SI] getNet]
  [$inst findITerm SI] connect $si_net
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[[dict get $inst_by_name $member] findITerm SE] getNet]

  # clock from the nearest released flop on the same root
  set root [dict get $flop_gate $inst]
  if {![dict exists $clock_flops $root]} {
    error "eco scan: no released flop is clocked from $root"
  }
  lassign [dict get $targets [$inst getName]] fx fy
  set clock_best {}
  set clock_distance 1e18
  foreach other [dict get $clock_flops $root] {
    lassign [centre $other] ox oy
    set gap [expr {abs($ox - $fx) + abs($oy - $fy)}]
    if {$gap < $clock_distance} {
      set clock_best $other
      set clock_distance $gap
    }
  }
  [$inst findITerm CLK] connect [[$clock_best findITerm CLK] getNet]
  incr inserted
  puts "eco scan: $name into chain $chain after $member\
    ([format %.1f [expr {double($distance) / $dbu}]] um), clock [[[$clock_best findITerm CLK] getNet] getName]"
}
set lengths [lsort -integer -unique [lmap {chain names} $chains {llength $names}]]
puts "eco scan: $inserted new flops in $chain_count chains, lengths $lengths"

# chain file of the ECO database
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain position instance, position 0 next to scan_in, names as in the netlist without escapes"
dict for {chain names} $chains {
  set position 0
  foreach name $names {
    puts $chain_file "$chain $position $name"
    incr position
  }
}
close $chain_file

# slack at the changed endpoints, the new flops and the scan inputs after them
proc endpoint_report {label} {
  set slacks {}
  foreach endpoint $::eco_endpoints {
    set pin [get_pins -of_objects [get_cells [escaped [lindex $endpoint 0]]] -filter "name == [lindex $endpoint 1]"]
    lappend slacks [list [format %.1f [get_property $pin slack_max]] [format %.1f [get_property $pin slack_min]] [lindex $endpoint 0]]
  }
  foreach inst $::flop_insts {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
    lappend slacks [list [format %.1f [get_property $pin slack_max]] [format %.1f [get_property $pin slack_min]] [plain [$inst getName]]]
  }
  set slacks [lsort -real -index 0 $slacks]
  puts "eco $label: worst setup at changed endpoints [lindex $slacks 0]"
  foreach entry [lrange $slacks 0 9] {
    puts "  setup $entry"
  }
  foreach inst $::scan_next {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == SI"]
    lappend slacks [list [format %.1f [get_property $pin slack_max]] [format %.1f [get_property $pin slack_min]] [plain [$inst getName]]/SI]
  }
  set slacks [lsort -real -index 1 $slacks]
  puts "eco $label: worst hold at changed endpoints [lindex $slacks 0]"
  foreach entry [lrange $slacks 0 4] {
    puts "  hold $entry"
  }
}

# placement
# The fill is out, every released cell is locked, and the legalizer places only the new cells. The
# fill goes back afterwards in the same order as in the release, so it changes only near them.
foreach inst [concat $new_insts $flop_insts] {
  lassign [dict get $targets [$inst getName]] x y
  set master [$inst getMaster]
  set x [expr {int($x - [$master getWidth] / 2)}]
  set y [expr {int($y - [$master getHeight] / 2)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0 || [lsearch -exact $flop_insts $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# buffering of the new nets
# The scale code fans out to the shift selects of every soft lane across the detector. Only new
# nets may get buffers: every released cell and net is dont_touch for the repair, so the loop
# nets that the new cones tap keep their drivers and wires.
endpoint_report placed_unestimated
estimate_parasitics -placement
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach name $eco_nets {
  set net [get_nets -quiet $name]
  if {[llength $net]} {
    unset_dont_touch $net
  }
}
foreach inst [concat $new_insts $flop_insts] {
  unset_dont_touch [get_cells [$inst getName]]
}
# Released cells with a pin on a new net (scan inputs after new flops, changed register inputs)
# must be free as loads, or the repair stops at them (ODB-1211). Their own nets stay dont_touch.
foreach name $eco_nets {
  foreach iterm [[dict get $new_nets $name] getITerms] {
    unset_dont_touch [get_cells [[$iterm getInst] getName]]
  }
}
# The scan nets of the release that feed a new flop carry nothing else and may be buffered.
foreach inst $flop_insts {
  unset_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells [$inst getName]] -filter "name == SI"]]
}
repair_design

unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# Hold on the new paths: the changed register inputs, the new flops, their scan inputs and the
# scan inputs after them. A new flop can sit on a later branch of the tree than its scan neighbour.
# repair_timing with the released cells dont_touch stops at a new flop whose loads are all released
# (RSZ-3009), so each such input under the release's target of 10 ps gets a delay cell of its own.
set hold_target 10.0
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L}]
set hold_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
set hold_pins {}
foreach iterm [dict keys $changed_inputs] {
  lappend hold_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
foreach inst $flop_insts {
  lappend hold_pins [list [$inst getName] D] [list [$inst getName] SI]
}
foreach inst $scan_next {
  lappend hold_pins [list [$inst getName] SI]
}
set hold_pins [lsort -unique $hold_pins]
set hold_count 0
for {set round 1} {$round <= 4} {incr round} {
  set short {}
  foreach entry $hold_pins {
    lassign $entry name term
    set pin [get_pins -of_objects [get_cells $name] -filter "name == $term"]
    set slack [get_property $pin slack_min]
    if {$slack < $hold_target} {
      lappend short [list $pin $name $term $slack]
    }
  }
  if {![llength $short]} break
  foreach entry $short {
    lassign $entry pin name term slack
    set location [[$block findInst $name] getLocation]
    set buffer eco_hold_[incr hold_count]
    set hold_cell [lindex [get_lib_cells [expr {$slack < -15.0 ? "*/HB4xp67_ASAP7_75t_L" : "*/HB1xp67_ASAP7_75t_L"}]] 0]
    insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -location [lmap c $location {expr {double($c) / $dbu}}] -buffer_name $buffer -net_name ${buffer}_net
    puts "eco hold: $name/$term at [format %.1f $slack] ps, $buffer"
  }
  estimate_parasitics -placement
}
puts "eco hold: $hold_count delay cells"

# Setup on the loop
# The new loads still cost the loop's tapped nets a few ps. Released logic cells on paths under
# 5 ps swap to SLVT, which keeps footprint and pins, so no cell moves and no wire changes.
set swapped [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 5.0]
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
    if {![dict exists $placed_before [$inst getName]] || [regexp {^(SDF|DFF|ICG|HB)} $master]
        || [regexp {^(clkbuf|delaybuf|clkload)} [$inst getName]] || ![string match *_ASAP7_75t_L $master]} continue
    set faster [$db findMaster [string range $master 0 end-1]SL]
    if {$faster eq "NULL"} continue
    $inst swapMaster $faster
    dict set swapped [$inst getName] $master
    incr count
  }
  puts "eco swap: round $round, [llength $ends] endpoints under 5 ps, $count cells to SLVT"
  if {!$count} break
  estimate_parasitics -placement
}
puts "eco swap: [dict size $swapped] released cells to SLVT"
set buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $placed_before [$inst getName]] && [lsearch -exact $new_insts $inst] < 0
      && [lsearch -exact $flop_insts $inst] < 0} {
    lappend buffers $inst
  }
}
puts "eco repair: [llength $buffers] buffers and delay cells on new nets"
if {[llength $buffers]} {
  # the repair may also have resized new cells, so every new cell is legalized again
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set new_insts [concat $new_insts $buffers]
}

# moves of the new cells from their targets
set moves {}
foreach inst [concat $new_insts $flop_insts] {
  if {![dict exists $targets [$inst getName]]} continue
  lassign [dict get $targets [$inst getName]] x y
  lassign [centre $inst] cx cy
  lappend moves [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
}
set moves [lsort -real $moves]
puts "eco place: legalizing moved new cells by [format %.1f [lindex $moves [expr {[llength $moves] / 2}]]] um\
  (median), [format %.1f [lindex $moves end]] um (most)"


estimate_parasitics -placement
report_stage eco_placed
endpoint_report placed
set clock_slews {}
foreach inst $flop_insts {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  lappend clock_slews [list [format %.1f [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]] \
    [plain [$inst getName]]]
}
set clock_slews [lsort -real -decreasing -index 0 $clock_slews]
puts "eco placed: worst clock slew at new flops [lindex $clock_slews 0] (all corners, estimated)"
puts "eco placed: setup SS [sta::format_time [sta::worst_slack_scene [sta::find_scene SS] max] 1] ps,\
  hold FF [sta::format_time [sta::worst_slack_scene [sta::find_scene FF] min] 1] ps"

write_db $build_dir/eco_placed.odb

# fill, in the release's order of masters
filler_placement [concat {*}[lmap flavour {L SL} {
  lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {string cat $cell _ASAP7_75t_ $flavour}
}]]
global_connect
check_placement

# The 1.3 LEF gives clk as USE CLOCK.
[$block findBTerm clk] setSigType CLOCK

# changes against the release
set after [net_signatures $block]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend touched $name
  }
}
set removed_nets 0
dict for {name pins} $before {
  if {![dict exists $after $name]} {
    incr removed_nets
  }
}
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} {
    incr added
    continue
  }
  lassign [dict get $placed_before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    if {![regexp {^(FILLER|DECAP)} $master]} {
      puts "eco: released cell $name resized from $master to [[$inst getMaster] getName]"
    }
  } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
set removed [expr {[dict size $placed_before] + $added - [llength [$block getInsts]]}]
puts "eco: instances added $added, removed $removed, moved $moved, resized $resized (fill included)"
puts "eco: [llength $touched] nets changed, $removed_nets nets removed"
set touched_file [open $build_dir/reports/eco_touched_nets.txt w]
foreach name [lsort $touched] {
  puts $touched_file [plain $name]
}
close $touched_file

# Only the changed nets lose their wires, and global route gives them new guides.
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
write_db $build_dir/eco_guided.odb
