source flow/common.tcl
set_thread_count $::env(THREADS)
read_libraries
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# timing on extracted wires
# extract_parasitics drops the router's patches from the database in memory (run r07), and a
# repair routed after it in the same session met 1.8 million markers at 80% of the router's
# first pass. The extraction therefore runs in a session of its own, and this one reads its SPEF.
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr
read_spef $build_dir/route.spef
report_stage eco_before extracted

# On the routed database of run r06, this stage read the worst hold slack as -3.2 ps where
# sign-off read -2.4, so a slack of zero is taken as met.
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
# Fillers come out so that new and resized cells can be legalized.
set before [net_signatures $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5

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
