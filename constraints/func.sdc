# Mission mode of kainji_eq. Times in ps, capacitance in fF.

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in mission mode. The clock gates' test enable is held low with it.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so they get twice the margin: on their clock-to-output
# delays, and on their setup times (late) and hold times (early), each raised by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# samples, west
set_input_delay {*}$outside -min 0 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$outside -max 400 [get_ports {smp_valid smp_data[*]}]

# decisions, east
set_output_delay {*}$outside -min 0 [get_ports {dec_valid dec_data[*] dec_soft[*] dec_first dec_last}]
set_output_delay {*}$outside -max 450 [get_ports {dec_valid dec_data[*] dec_soft[*] dec_first dec_last}]

# packets and responses, north
set_input_delay {*}$outside -min 0 [get_ports {pkt_valid pkt_data[*] pkt_last rsp_ready}]
set_input_delay {*}$outside -max 550 [get_ports {pkt_valid pkt_data[*] pkt_last rsp_ready}]
set_output_delay {*}$outside -min 0 [get_ports {pkt_ready rsp_valid rsp_data[*] rsp_last}]
set_output_delay {*}$outside -max 550 [get_ports {pkt_ready rsp_valid rsp_data[*] rsp_last}]

# scan, south
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]

# reset, south
# rst_n is asynchronous and enters through the two-flop synchronizer, so only its wire delay
# to the first flop is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer absorbs any arrival of rst_n, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
