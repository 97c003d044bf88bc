# Hemipode-MTR rate-meter array, 1.0 GHz speed grade: the specification's limits

kind = "block"
kit = "asap7"

# planned size, about 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.8

# core clock, 1.0 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

# ring clock, 200 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# request ports, ready included
[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# response ports
[[timing.port]]
name = "rsp*"
modes = ["func"]
output_ns = [0.0, 0.5]

# header bus, two blocks from the parser
[[timing.port]]
name = "hdr_in*"
modes = ["func"]
input_ns = [0.0, 0.61]

[[timing.port]]
name = "hdr_out*"
modes = ["func"]
output_ns = [0.0, 0.61]

# register ring
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

# sustained uniform random workload at the chosen queue depth of 2
[[goal]]
figure = "bench_updates_per_kcycle"
min = 3500

# request to response without contention
[[goal]]
figure = "bench_idle_latency_cycles"
max = 14

# the released outline, 156.006 x 187.110 um, so that either grade fits the same slot
[[goal]]
figure = "die_area_um2"
max = 29190.3
