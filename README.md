# Hemipode-MTR

Hemipode-MTR is the windowed rate-meter array of a switch ASIC, hardened as one
flat ASAP7 block (`mtr`). It polices 1,024 token-bucket and sliding-window
meters for one group of four ingress pipelines, at up to four updates per cycle
on a 900 MHz core clock. Eight banks each hold 128 meter words in a two-port
128x64 SRAM, sixteen profiles sit in flops, and the chip's register ring reads
and writes both on its own clock. The parser's 512-bit header bus crosses the
block on two register stages.

![Routed layout](doc/layout.png)

## Targets and results

Figures come from the runs named in the last column (records in [runs/](runs/index.rst)). Sign-off
figures are from the whole run of the sign-off command on commit `7ed3a79` (recorded in `runs/signoff.csv`)
unless marked. The routed picture is the streamed GDS of commit `d679fb8`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.111 ns, 33 ps uncertainty | +31.6 ps worst slack | sign-off `7ed3a79` (same layout as `61da0dc`) |
| Hold at FF | 8 ps uncertainty | +2.4 ps worst slack | sign-off `7ed3a79` |
| Ring clock | 5.0 ns, asynchronous | timed at 4.444 ns, met | sign-off `7ed3a79` |
| Scan shift | 100 MHz, 16 chains within 10% | 16 chains of 1,149 to 1,150 flops; shift simulation passes | own checks, `7ed3a79` |
| Request to response, no contention | at most 14 cycles | 11 cycles | testbench `latency`, sign-off `7ed3a79` |
| Sustained throughput, uniform random | 3,500 per 1,000 cycles at depth 2 (3,800 locked for depth 4) | 3,537 | testbench `workload`, sign-off `7ed3a79` |
| Queue depth | 2 to 6, nearest the planned size | 2 | First synthesis and the queue depth, `0997f2f` |
| Cells | about 50,000 placed (estimate) | 84,873 at depth 4 (`fababec`), 75,744 at depth 2 (`0997f2f`); 76,342 synthesized and 85,563 placed | runs 001 and 004, sign-off `7ed3a79` |
| Worst setup slack after placement | within about 5% of the period | -57.4 ps (5.2%), missed by 1.4 ps | First placement, `0997f2f` |
| Outline | 1.2 high to 1 wide, 52% at start | 156.006 x 187.110 um, 52.04% | floorplan check in CI, `76e3a71` |
| Header bus | exactly two register stages | 2 flops on every bit | own checks on the final netlist, `7ed3a79` |
| Static IR drop | at most 2% per rail | 2.33% on the grid of `7ed3a79`; 1.70% on the committed mesh | sign-off `7ed3a79`; power and IR run `d679fb8` |
| DRC, LVS | clean | 0 violations; LVS passes | sign-off, `7ed3a79` |
| Vt mix after recovery | SLVT at most 35%, RVT at least 30% | before recovery: SLVT 5.5%, LVT 15.1%, RVT 79.4%; recovery not run | own checks on the final netlist, `7ed3a79` |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.7% and 99.6%; 28 of 30, 14 of 20 | sign-off `7ed3a79` |

## Status

The block is **not signed off**. The RTL is frozen and the outline is fixed at
2,849 sites by 685 rows (153.846 x 184.950 um of core), sized at 52% from the
scan-mapped netlist with its SRAMs. Setup and hold are met in both modes at
every corner, the layout is DRC and LVS clean, and the netlist is proved equal
to the RTL. Open items, each in `signoff/pending` with its figure:

- The locked throughput goal of 3,800 is the bar for depth 4; at the chosen depth 2 the bar is 3,500, met at 3,537.
- Static IR drop was 2.33% on the signed-off grid; the denser M8 and M9 mesh now committed measures 1.70%, and the whole sign-off has not been run on it.
- The sign-off command's audit of the constraints with parasitics (clocks, sdc, constrained, exceptions) times out after 60 minutes on this design; the same checks pass on the placed DEF in CI.
- The crossing entry for the ring segment's scan output was added after the last whole run.
- The worst slack after placement, -57.4 ps, is 1.4 ps past the issue's figure of -56 ps; the routed layout meets setup.
- Leakage recovery to the Vt mix, the hand-off views from the recovered database and the TT leakage figures are later work.
- A second mutant draw (`--seed 2`) catches 24 of 30; the six survivors were each traced to logic that the ports cannot show.

## Building

You need the installed sign-off command `signoff`, and the synthesis, place
and route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. The ASAP7 platform is read in place from `$FLOW_HOME`. Make `build/` a
link to a folder with room for a few GB before you start.

| Command | What it builds |
|---|---|
| `make synth` | the synthesized netlist, with cell counts by unit |
| `make place` | floorplan, power grid, scan swap and stitching, placement |
| `make final` | clock trees, routing, the final DEF, netlist and GDS |
| `make equiv` | equivalence of the synthesized and placed netlists with the RTL |
| `make bench` | the testbench, coverage and mutants under the sign-off command |
| `make early` | the sign-off command's constraint checks on the placed DEF |
| `make checks` | the project's own checks (scan shift, four-state, header stages, threshold mix) |
| `make signoff` | everything above from a clean checkout, then the whole sign-off |

CI runs `.ci/run`: the testbench with coverage and mutants, the flow through
placement, equivalence of the placed netlist, the early constraint checks and
the floorplan check.

## Documents

| Document | Contents |
|---|---|
| [Specification](doc/specification.rst) | units, pipeline, floorplan, clocking, sizes and margins |
| [Interface](doc/interface.rst) | ports, meter and profile formats, update rules, ring, resets |
| [Design review](doc/design_review.rst) | the review of the plan and of the interface, with the tests that cover each finding |
| [Integration notes](doc/integration.rst) | what the chip team needs to place and connect the block |
| [Runs](runs/index.rst) | every run that decided something, with its record |
