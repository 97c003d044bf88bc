# Hemipode-MTR scan shift mode

# Shift clocks
# Both clocks come from the tester in phase at 100 MHz, so the ring segment and the core segments of a chain
# are timed together across the lockup latch.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
# The SRAM has only a typical view, so it gets twice the derate of the cells.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Scan enable is high while shifting
set_case_analysis 1 [get_ports scan_en]

# Drive and load at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Port delays, a fifth of the period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set core_inputs [get_ports {req*_valid req*_index* req*_length* req*_seq* hdr_in* scan_in*}]
set core_outputs [get_ports {req*_ready rsp* hdr_out* scan_out*}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 2000 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 2000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# Resets
# The reset pins stay asynchronous while shifting. Their set arcs are timed as in functional mode and
# bounded by one shift period, and hold is not checked because the release is resynchronized.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring to core crossing
# The handshake levels and the held flit cross between the clocks as in functional mode, and they stay
# asynchronous while shifting, because only the chains are meant to be in step. Each keeps a bound of one shift
# period, and hold is not checked across them.
set ring_launch [get_cells -hierarchical {*access_request* *access_write* *access_space* *access_index* *access_data*}]
set_max_delay 10000 -ignore_clock_latency -from $ring_launch -to [get_clocks clk]
set_false_path -hold -from $ring_launch -to [get_clocks clk]

# Core to ring crossing
# The same holds for the acknowledge, the running flag and the held answer.
set core_launch [get_cells -hierarchical {*access_acknowledge* *core_running* *access_status* *access_read_data*}]
set_max_delay 10000 -ignore_clock_latency -from $core_launch -to [get_clocks ring_clk]
set_false_path -hold -from $core_launch -to [get_clocks ring_clk]
