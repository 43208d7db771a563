source flow/common.tcl
set_thread_count $::env(THREADS)

read_libraries
read_db $build_dir/scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# With 2.16 um margins the core is 3598 sites by 472 rows. The height is 59 steps of eight rows, so
# that macros flush with the north edge keep their pins on M4 tracks, and the next step would pass
# the die-area goal at 1.5:1. The width is the widest that stays within half a percent of 1.5:1,
# which brings the netlist to 52.9% of the core.
set die_width 198.612
set die_height 131.76
set margin 2.16
set site_width 0.054
set row_height 0.27
set core_llx $margin
set core_lly $margin
set core_urx [expr {$die_width - $margin}]
set core_ury [expr {$die_height - $margin}]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# tracks
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# macro roles from the data flow
proc upstream {inst pin_pattern depth} {
  set ports {}
  set macros {}
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[string match $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen [dict create]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[[$driver getMaster] isBlock]} {
          lappend macros $driver
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [list $ports [lsort -unique $macros]]
}

set delay_macros {}
set tap_store {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend delay_macros $inst }
    fakeram_256x64 { lappend tap_store $inst }
  }
}
if {[llength $delay_macros] != 4 || [llength $tap_store] != 1} {
  error "expected four fakeregfile_128x64 and one fakeram_256x64"
}

# Both ranks of a half-word are written with the same bits, so the macros pair up by the sample
# bits upstream of their write data. The pair that holds lane 0 is the low half-word.
set pairs {}
foreach inst $delay_macros {
  lassign [upstream $inst wdata_in* 8] ports sources
  set bits {}
  foreach port $ports {
    if {[regexp {^smp_data\[(\d+)\]$} $port -> bit]} {
      lappend bits $bit
    }
  }
  if {![llength $bits]} {
    error "[$inst getName]: no sample bits reach its write data"
  }
  dict lappend pairs [lsort -integer -unique $bits] $inst
}
if {[dict size $pairs] != 2} {
  error "delay line: expected two half-words, found [dict size $pairs] groups of write data"
}
set half {}
foreach bits [lsort -command {apply {{a b} {expr {[lindex $a 0] - [lindex $b 0]}}}} [dict keys $pairs]] \
    lane_half {low high} {
  set ranks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $pairs $bits]]
  if {[llength $ranks] != 2} {
    error "delay line: the $lane_half half-word has [llength $ranks] macros"
  }
  dict set half $lane_half west [lindex $ranks 0]
  dict set half $lane_half east [lindex $ranks 1]
  puts "delay line $lane_half half-word, smp_data\[[lindex $bits 0]\] to \[[lindex $bits end]\]:\
    [join [lmap inst $ranks {$inst getName}] {, }]"
}

# macro placement
set halo 2.0
set min_row 14.0
set ram_width 8.36
set ram_height 33.6
set store_width 16.72
set store_height 42.0

# The first rank sits west of the channel with its pins turned east, the second east of it with pins west.
# The channel lies just west of the middle, where placement puts the read capture and the FFE
# window. At 30% of the width the east ranks had their logic behind them. The channel is 24 um
# wide, so that the SoC's middle column of bump pads (20 um) lies between the ranks with 2 um to spare.
set channel_west 77.16
set channel_east 101.16
set west_rank_x [expr {$channel_west - $ram_width}]
set east_rank_x $channel_east
set store_x 133.88
if {$store_x + $store_width + $halo + $min_row > $core_urx} {
  error "core too narrow for the north edge: [format %.2f $core_width] um"
}
if {$core_height < 2 * $ram_height + 2 * $halo + 4 * $row_height} {
  error "core too low for the delay-line ranks: [format %.2f $core_height] um"
}

place_macro -macro_name [[dict get $half low west] getName] -location [list $west_rank_x $core_lly] -orientation MY
place_macro -macro_name [[dict get $half low east] getName] -location [list $east_rank_x $core_lly] -orientation R0
place_macro -macro_name [[dict get $half high west] getName] \
  -location [list $west_rank_x [expr {$core_ury - $ram_height}]] -orientation MY
place_macro -macro_name [[dict get $half high east] getName] \
  -location [list $east_rank_x [expr {$core_ury - $ram_height}]] -orientation R0
place_macro -macro_name [[lindex $tap_store 0] getName] \
  -location [list $store_x [expr {$core_ury - $store_height}]] -orientation R0

foreach inst [concat $delay_macros $tap_store] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at %.3f %.3f %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  set core [$block getCoreArea]
  if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] was snapped outside the core"
  }
}

# rows around the macros, taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# pins
set north_from [expr {$east_rank_x + $ram_width + $halo}]
set north_to [expr {$store_x - $halo}]
set_io_pin_constraint -pin_names [get_ports {smp_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {dec_*}] -region right:*
set_io_pin_constraint -pin_names [get_ports {pkt_* rsp_*}] -region top:$north_from-$north_to
set_io_pin_constraint -pin_names [get_ports {rst_n scan_*}] -region bottom:*

# Clock in the middle of the south edge, on an M5 track.
set clk_x [expr {round(($die_width / 2 - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $clk_x 0] -pin_size {0.024 0.240} -force_to_die_boundary

# The placer's minimum distance holds only among the pins that it places, so the edge is closed to
# it for one pin pitch (0.24 um, five M5 tracks) either side of the clock pin.
set pin_pitch 0.24
set clk_keepout [format "bottom:%.3f-%.3f" [expr {$clk_x - $pin_pitch + 0.001}] [expr {$clk_x + $pin_pitch - 0.001}]]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.2 -exclude $clk_keepout

write_db $build_dir/floorplan.odb
