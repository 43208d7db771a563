name,figure,value
kainji_eq,bench_latency_advances,281
kainji_eq,bench_latency_spread_advances,0
kainji_eq,bench_recall_advances,1
kainji_eq,bench_symbols_per_advance,16
kainji_eq,cell_area_um2,12455.6
kainji_eq,core_area_um2,24760.6
kainji_eq,die_area_um2,26169.1
kainji_eq,excepted_endpoints,4
kainji_eq,exceptions,6
kainji_eq,hold_slack_ns,0.007067
kainji_eq,latency_spread_across_runs,0
kainji_eq,max_delays_ns,1
kainji_eq,period_ns,1
kainji_eq,power_mw,82.9543
kainji_eq,setup_slack_ns,0.00926
kainji_eq,synth_cells,76905
kainji_eq,timed_endpoints,45663
kainji_eq,wire_length_um,411628
kainji_eq_eco,bench_latency_advances,281
kainji_eq_eco,bench_latency_spread_advances,0
kainji_eq_eco,bench_recall_advances,1
kainji_eq_eco,bench_symbols_per_advance,16
kainji_eq_eco,cell_area_um2,12425.5
kainji_eq_eco,core_area_um2,24636.7
kainji_eq_eco,die_area_um2,26041
kainji_eq_eco,excepted_endpoints,4
kainji_eq_eco,exceptions,6
kainji_eq_eco,hold_slack_ns,0.007082
kainji_eq_eco,latency_spread_across_runs,0
kainji_eq_eco,max_delays_ns,1
kainji_eq_eco,period_ns,1
kainji_eq_eco,power_mw,82.5721
kainji_eq_eco,setup_slack_ns,0.007515
kainji_eq_eco,synth_cells,76729
kainji_eq_eco,timed_endpoints,45647
kainji_eq_eco,wire_length_um,410122
