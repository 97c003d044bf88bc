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
figures are from the whole run of the sign-off command on commit `5844b4f` (recorded in
`runs/signoff.csv`), the layout after leakage recovery, unless marked. The picture is the streamed GDS of
that commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.111 ns, 33 ps uncertainty | +22.0 ps worst slack | sign-off `5844b4f` |
| Hold at FF | 8 ps uncertainty | +2.2 ps worst slack | sign-off `5844b4f` |
| Ring clock | 5.0 ns, asynchronous | timed at 4.444 ns, met | sign-off `5844b4f` |
| Scan shift | 100 MHz, 16 chains within 10% | 16 chains of 1,151 to 1,152 flops; shift simulation passes | own checks, `5844b4f` |
| Request to response, no contention | at most 14 cycles | 11 cycles | testbench `latency`, sign-off `5844b4f` |
| Sustained throughput, uniform random | 3,500 per 1,000 cycles at depth 2 (3,800 locked for depth 4) | 3,538 | testbench `workload`, sign-off `5844b4f` |
| Queue depth | 2 to 6, nearest the planned size | 2 | First synthesis and the queue depth, `0997f2f` |
| Cells | about 50,000 placed (estimate) | 76,747 synthesized (76,739 as the sign-off command counts), 85,763 standard cells and 8 SRAMs after the tree and repair | run 005, sign-off `5844b4f` |
| Worst setup slack after placement | within about 5% of the period | -30.8 ps (2.8%) | run 005, `5844b4f` |
| Outline | 1.2 high to 1 wide, 52% at start | 156.006 x 187.110 um, 52.32% | floorplan check, `5844b4f` |
| Header bus | exactly two register stages | 2 flops on every bit | own checks on the final netlist, `5844b4f` |
| Static IR drop | at most 2% per rail | 1.70% on VDD, 1.69% on VSS | sign-off `5844b4f` |
| DRC, LVS | clean | DRC passes (markers only in the rules that stock blocks also break), LVS passes | sign-off `5844b4f` |
| Vt mix after recovery | SLVT at most 35%, RVT at least 30% | SLVT 3.2%, LVT 12.3%, RVT 84.6% (before: 5.4%, 16.9%, 77.7%) | own checks on the final netlist, `5844b4f` |
| TT leakage of the standard cells | reported before and after recovery | 101.2 uW before, 70.5 uW after (SRAM models add 1,031 uW, an estimate) | `make leakage`, `5844b4f` |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.7% of lines, 99.6% of branches; 27 of 30, 15 of 20 | sign-off `5844b4f` |

## Status

The block is **not signed off**. The whole sign-off of commit `5844b4f` gives SIGNOFF OPEN: 27 checks pass, the constraint audit (clocks, sdc, constrained, exceptions) included, and only the locked throughput goal is open. The RTL was frozen and then changed
for the second review of the plan, and the outline stays at 2,849 sites by 685
rows (153.846 x 184.950 um of core). Setup and hold are met in both modes at
every corner after leakage recovery, the layout is DRC and LVS clean, and the
netlist is proved equal to the RTL. The one open item, in `signoff/pending`
with its figure:

- The locked throughput goal of 3,800 is the bar for depth 4; at the chosen depth 2 the bar is 3,500, met at 3,538.

These pass but are worth knowing:

- The sign-off command's audit of the constraints with parasitics runs on one thread for about 90 minutes at this size, so `signoff/mtr.toml` sets `patience = 6`; a whole run takes about 112 minutes.
- Hold at FF is met by only a few picoseconds.
- Eight mutants survive the testbench in the sign-off's draw; run 005's record gives the reason for each.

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
| `make final` | clock trees, routing, leakage recovery, the final DEF, netlist and GDS |
| `make handoff` | the above, and every hand-off view in `build/handoff` with a manifest, the timing of both modes at SS and FF, and a readback check of the LEF and Liberty |
| `make leakage` | cells and TT leakage by Vt flavour before and after recovery |
| `make equiv` | equivalence of the synthesized and placed netlists with the RTL |
| `make bench` | the testbench, coverage and mutants under the sign-off command |
| `make early` | the sign-off command's constraint checks on the placed DEF |
| `make checks` | the project's own checks (scan shift, four-state, reset views, header stages, threshold mix) |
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
