# Hemipode-MTR sign-off configuration of the 1.0 GHz grade

include = "signoff/mtr_1ghz.limits.toml"
design = "grades/mtr_1ghz/design.json"

# The audit of the constraints on the extracted layout runs on one thread and had not finished within three times
# the usual time-out at 85,000 cells.
patience = 6

[files]
synth = "build/mtr_1ghz/synth/mtr.v"
def = "build/mtr_1ghz/layout/6_final.def"
gds = "build/mtr_1ghz/layout/6_final.gds"

# Leakage recovery only swaps threshold-voltage flavours on the routed layout
[frozen]
start = "build/mtr_1ghz/layout/5_route.def"
keep = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/mtr_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtr_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Scan ports in functional use, a fifth of the period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# Every port while shifting at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each reset pin reaches only the reset synchronizers of both clocks, which assert at once and release after two edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_request", "u_ring_access.access_acknowledge", "u_timebase.core_running"]
reason = "the ring handshake's request and acknowledge levels and the core-ready level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_write", "u_ring_node.access_space", "u_ring_node.access_index", "u_ring_node.access_data", "u_ring_access.access_status", "u_ring_access.access_read_data"]
reason = "the flit and the answer are held from the edge that raises their level until the other side's level returns"

[[crossing]]
scheme = "other"
from = ["u_ring_node.*"]
to = ["scan_out*"]
reason = "the chain that holds the ring-domain segment ends on a ring-domain flop; its scan output carries data only while shifting, when both clocks come from the tester in phase"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains and the lockup latch are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "the lockup latch that keeps the ring-domain segment of a scan chain from racing the core-clock flops"

[[coverage.exclude]]
module = "mtr_ring_access"
text = ["default: begin"]
reason = "the state register holds seven encodings and is never assigned the eighth"
