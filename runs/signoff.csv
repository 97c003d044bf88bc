name,figure,value
mtr,bench_idle_latency_cycles,11
mtr,bench_updates_per_kcycle,3538
mtr,cell_area_um2,13443.3
mtr,core_area_um2,28453.8
mtr,die_area_um2,29190.3
mtr,excepted_endpoints,17671
mtr,exceptions,19
mtr,hold_slack_ns,0.007124
mtr,max_delays_ns,15.555
mtr,period_ns,1.111
mtr,power_mw,92.0056
mtr,setup_slack_ns,0.022436
mtr,synth_cells,76739
mtr,timed_endpoints,76275
mtr,wire_length_um,610438
mtr_1ghz,bench_idle_latency_cycles,11
mtr_1ghz,bench_updates_per_kcycle,3541
mtr_1ghz,cell_area_um2,13664.2
mtr_1ghz,core_area_um2,28453.8
mtr_1ghz,die_area_um2,29190.3
mtr_1ghz,excepted_endpoints,17767
mtr_1ghz,exceptions,19
mtr_1ghz,hold_slack_ns,0.007023
mtr_1ghz,max_delays_ns,16
mtr_1ghz,period_ns,1
mtr_1ghz,power_mw,101.456
mtr_1ghz,setup_slack_ns,0.019396
mtr_1ghz,synth_cells,77323
mtr_1ghz,timed_endpoints,76403
mtr_1ghz,wire_length_um,630476
mtr_tick,bench_idle_latency_cycles,11
mtr_tick,bench_updates_per_kcycle,3538
mtr_tick,cell_area_um2,13485.9
mtr_tick,core_area_um2,28453.8
mtr_tick,die_area_um2,29190.3
mtr_tick,excepted_endpoints,17771
mtr_tick,exceptions,19
mtr_tick,hold_slack_ns,0.007124
mtr_tick,max_delays_ns,15.555
mtr_tick,period_ns,1.111
mtr_tick,power_mw,92.2149
mtr_tick,setup_slack_ns,0.013838
mtr_tick,synth_cells,76443
mtr_tick,timed_endpoints,76403
mtr_tick,wire_length_um,616574
