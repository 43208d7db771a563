yosys -import
source flow/common.tcl

set period_ps 1000
set synth_libs [cell_libs SS LVT]
set seq_lib [lsearch -inline $synth_libs *_SEQ_*]
file mkdir $report_dir

# libraries and macros as black boxes
foreach lib $synth_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach name $macro_cells {
  read_liberty -overwrite -setattr liberty_cell -lib [macro_lib $name]
}

# design
read_slang -D SYNTHESIS --top $design --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design
setattr -unset init

# The delay registers are unpacked arrays, so they arrive as memories. They are mapped to flops
# here, before synth drops constant lanes and merges words: its own memory_map would then name the
# flops after the reshaped word, and sign-off's rtl check would pair them with other RTL bits.
memory_map

# The five adv registers have the same input. Keep them, or opt_merge leaves one flop driving every unit.
setattr -set keep 1 w:*.adv_in w:*.adv_trn w:*.adv_ffe w:*.adv_det w:*.adv_ctl %u %u %u %u %ci1 t:\$*dff* %i
setattr -set keep 1 t:ICG*

# generic synthesis
# No full-adder map and no ABC pass here: the platform's FAx1 and HAxp5 chains were slower at 1 GHz
# than the adders that the final ABC mapping builds itself.
# No FSM pass either. Recoded to one-hot, the packet decoder state took the flop names state[0] to
# state[6], and sign-off's rtl check took three of them for the binary RTL bits.
synth -top $design -flatten -noabc -nofsm -booth -extra-map +/choices/kogge-stone.v
yosys rename -wire
opt -purge

# flops
dfflibmap -liberty $seq_lib {*}[concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]
opt

# combinational mapping
setundef -zero
set constr [open $build_dir/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.9"
close $constr
abc -D $period_ps -constr $build_dir/abc.constr \
  {*}[concat {*}[lmap lib $synth_libs {list -liberty $lib}]] \
  {*}[concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]

# clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# reports
tee -q -o $report_dir/synth_stat.txt stat {*}[concat {*}[lmap lib $synth_libs {list -liberty $lib}]]
proc count {args} {
  return [lindex [tee -q -s result.string select -count {*}$args] 0]
}
set report [open $report_dir/synth_cells.txt w]
puts $report "cells [count t:*_ASAP7_75t_*]"
puts $report "flops [count t:DFF*_ASAP7_75t_*]"
puts $report "clock_gates [count t:ICG*_ASAP7_75t_*]"
puts $report "macros [count t:fake*]"
puts $report "lvt [count t:*_ASAP7_75t_L]"
puts $report "slvt [count t:*_ASAP7_75t_SL]"
puts $report "rvt [count t:*_ASAP7_75t_R]"
puts $report "kept_flops [count a:keep t:DFF* %i]"
close $report
