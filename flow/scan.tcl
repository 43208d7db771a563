source flow/common.tcl
set_thread_count $::env(THREADS)

# views and netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach name $macro_cells {
  read_lef [macro_lef $name]
}
read_libraries
read_verilog $build_dir/synth.v
link_design $design

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan flop replacement
# Each DFFHQNx<n> becomes SDFHx<n> of the same drive, keeping its name and nets. The reset
# synchronizer stays out of scan, so that no chain passes through its first stage.
set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master_name -> drive flavour]} continue
  set name [$inst getName]
  if {[string match u_reset_sync.* $name]} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr replaced
}
puts "scan flop replacement: $replaced flops, kept out of scan: [join $kept {, }]"
if {[llength $kept] != 2} {
  error "expected the two reset synchronizer flops outside scan, found [llength $kept]"
}

# Chains are stitched by location after global placement, so the scan inputs stay open here.
set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left != 2} {
  error "$left flops were not replaced"
}

write_db $build_dir/scan.odb
