source flow/common.tcl
set_thread_count $::env(THREADS)
read_libraries
read_db $build_dir/pdn.odb
read_constraints

# SLVT waits for timing repair.
set_dont_use {*_ASAP7_75t_SL}

# ties beside their loads
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# global placement
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set start [clock seconds]
global_placement -timing_driven -density 0.60
puts "global placement: [expr {[clock seconds] - $start}] s"

# reset synchronizer among the port-clocked registers
# Left beside rst_n on the south edge, the two flops shared a clock branch with registers 100 um
# to the north and saw 76 ps of clock slew. They go to the median place of the other registers
# that the clock port drives directly, and the placer legalizes them below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
set synchronizer {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match u_reset_sync.* [$inst getName]]} {
    lappend synchronizer $inst
    continue
  }
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
if {[llength $synchronizer] != 2 || [llength $xs] == 0} {
  error "reset synchronizer: [llength $synchronizer] flops, [llength $xs] port-clocked registers"
}
set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
set row_height [expr {round(0.27 * $dbu)}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $synchronizer] {
  $inst setLocation $x $y
  puts [format "%s to (%.2f, %.2f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr y $row_height
}

# scan chains by location
# The flops are cut into 16 vertical stripes of equal count. Each chain climbs the west half of
# its stripe and comes down the east half, so that both of its ends lie on the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set chain_count 16
set flop_count [llength $flops]
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain position instance, position 0 next to scan_in, names as in the netlist without escapes"
set bottom_pins {}
foreach port {clk rst_n scan_en} {
  lappend bottom_pins [[[lindex [[$block findBTerm $port] getBPins] 0] getBBox] xMin]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set stripe [lrange $flops $first $last]
  set middle [expr {[llength $stripe] / 2}]
  set order [concat \
    [lsort -integer -increasing -index 2 [lrange $stripe 0 [expr {$middle - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $stripe $middle end]]]

  set input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $previous
  }
  set position 0
  foreach entry $order {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
    puts $chain_file "$chain $position [string map {\\ {}} [$flop getName]]"
    incr position
  }

  # The RTL drives scan_out low. Its tie and buffer go, and the port moves to the last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  while {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
    set driver [lindex [$tied getITerms] 0]
    set next NULL
    if {$driver ne ""} {
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $tied
    set tied $next
  }

  # scan pins below the chain ends, on free M5 tracks
  foreach {name entry} [list "scan_in\[$chain\]" [lindex $order 0] "scan_out\[$chain\]" [lindex $order end]] {
    set x [expr {round(([lindex $entry 1] / double($dbu) - 0.012) / 0.048) * 0.048 + 0.012}]
    set clear 0
    while {!$clear} {
      set clear 1
      foreach taken $bottom_pins {
        if {abs($taken / double($dbu) - $x) < 0.2} {
          set x [expr {$x + 0.048}]
          set clear 0
          break
        }
      }
    }
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.240} -force_to_die_boundary
    lappend bottom_pins [expr {round($x * $dbu)}]
  }
}
close $chain_file
puts "scan chains: $flop_count flops in $chain_count chains"

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# legal placement
detailed_placement
optimize_mirroring
check_placement
puts "placement: [expr {[clock seconds] - $start}] s"

write_db $build_dir/place.odb
report_stage place
