name,figure,value
mtr,bench_idle_latency_cycles,11
mtr,bench_updates_per_kcycle,3537
mtr,cell_area_um2,13344.1
mtr,core_area_um2,28453.8
mtr,die_area_um2,29190.3
mtr,hold_slack_ns,0.002396
mtr,period_ns,1.111
mtr,power_mw,91.6506
mtr,setup_slack_ns,0.03157
mtr,synth_cells,76342
mtr,wire_length_um,607886
