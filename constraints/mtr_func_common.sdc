# Hemipode-MTR functional mode: the interface constraints of every speed grade
# A grade's own file sets the two periods and sources this one: mtr_core_period, the core clock's period in ps,
# and mtr_ring_period, the period at which the ring clock is timed. Every bound that follows either period is
# derived here from them.

if {![info exists mtr_core_period] || ![info exists mtr_ring_period]} {
  error "the grade's constraints set mtr_core_period and mtr_ring_period before they source this file"
}

# Core clock
create_clock -name clk -period $mtr_core_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock, at the period that the grade's file gives
create_clock -name ring_clk -period $mtr_ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
# The SRAM has only a typical view, so it gets twice the derate of the cells.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Scan enable is low in functional use
set_case_analysis 0 [get_ports scan_en]

# Drive and load at every port
# The hand-off timing models are written with mtr_port_drivers set to 0 and ideal drivers, since a model would
# count the clock port's driving cell into every arc.
if {![info exists mtr_port_drivers] || $mtr_port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Request ports, ready included
set requests [get_ports {req*_valid req*_index* req*_length* req*_seq*}]
set_input_delay {*}$core -max 500 $requests
set_input_delay {*}$core -min 0 $requests
set_output_delay {*}$core -max 500 [get_ports req*_ready]
set_output_delay {*}$core -min 0 [get_ports req*_ready]

# Response ports
set_output_delay {*}$core -max 500 [get_ports rsp*]
set_output_delay {*}$core -min 0 [get_ports rsp*]

# Header bus
set_input_delay {*}$core -max 610 [get_ports hdr_in*]
set_input_delay {*}$core -min 0 [get_ports hdr_in*]
set_output_delay {*}$core -max 610 [get_ports hdr_out*]
set_output_delay {*}$core -min 0 [get_ports hdr_out*]

# Register ring
set_input_delay {*}$ring -max 2000 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 2000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# Scan ports
# The chains carry no functional data, but their ends get a fifth of the period so that no endpoint is left
# unconstrained once they are stitched.
set scan_budget [expr {round($mtr_core_period / 5.0)}]
set_input_delay {*}$core -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Resets
# A reset pin asserts its synchronizers at once, and their outputs force ready, response valid, header valid
# and ring valid low in the same cycle. The asynchronous set arcs are timed so that this path is seen, and it
# is bounded by one period of the clock that it stops. Hold is not checked, because the release is
# resynchronized to each clock.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay $mtr_core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $mtr_ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring to core crossing
# The request level goes through a two-flop synchronizer, and the flit that it qualifies is held from the
# same ring edge until the acknowledge returns. A bound of one core period lets the flit settle before the
# synchronized request can read it. Hold is not checked across the unrelated clocks.
set ring_launch [get_cells -hierarchical {*access_request* *access_write* *access_space* *access_index* *access_data*}]
set_max_delay $mtr_core_period -ignore_clock_latency -from $ring_launch -to [get_clocks clk]
set_false_path -hold -from $ring_launch -to [get_clocks clk]

# Core to ring crossing
# The acknowledge and the running flag are levels for two-flop synchronizers, and the status and read data
# are held with the acknowledge until the request falls. The same bound applies for the same reason.
set core_launch [get_cells -hierarchical {*access_acknowledge* *core_running* *access_status* *access_read_data*}]
set_max_delay $mtr_core_period -ignore_clock_latency -from $core_launch -to [get_clocks ring_clk]
set_false_path -hold -from $core_launch -to [get_clocks ring_clk]

# Scan paths between the clocks
# The ring-domain flops form one segment of a chain behind a lockup latch clocked by clk, and that chain ends
# on a ring-domain flop. With scan_en held low no data crosses on these paths in functional use. The path into
# the segment is a crossing like any other and keeps a bound of one ring period; the chain's end at its scan
# output is cut. The shift mode times both, with both clocks at 100 MHz together.
set ring_scan_inputs [get_pins -hierarchical u_ring_node.*/SI]
set_max_delay $mtr_ring_period -ignore_clock_latency -from [get_clocks clk] -to $ring_scan_inputs
set_false_path -hold -from [get_clocks clk] -to $ring_scan_inputs
set_false_path -from [get_clocks ring_clk] -to [get_ports scan_out*]
