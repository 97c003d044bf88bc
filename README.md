# Hemipode-MTR

Hemipode-MTR is the windowed rate-meter array of a switch ASIC, hardened as one
flat ASAP7 block (`mtr`). It polices 1,024 token-bucket and sliding-window
meters for one group of four ingress pipelines, at up to four updates per cycle
on a 900 MHz core clock. Eight banks each hold 128 meter words in a two-port
128x64 SRAM, sixteen profiles sit in flops, and the chip's register ring reads
and writes both on its own clock. The parser's 512-bit header bus crosses the
block on two register stages.

<img src="doc/units.png" alt="Placement by unit" width="440">

The picture shows the final placement with each unit in its own colour. The
header stages stand in columns at the west and east edges, the reorder buffers
along the north edge, and the eight banks around their four SRAM pairs. The
profiles lie along the south edge, and the top-level dispatch logic and the
ring units stand between the two lower SRAM pairs. `make units-picture` draws it from the final DEF.

## Release 1.0

This is release 1.0 of the block, built from commit `1a27948`. The release run
of the sign-off command on that commit gives **SIGNOFF PASS** at `mtr`, with
the leakage-recovery ECO checked against the routed layout (`[frozen]`), and
`signoff/pending` is empty. Every figure below comes from that commit's layout,
which `make signoff` rebuilds from a clean checkout. A recording run of the
sign-off command on the same commit (SIGNOFF PASS, 29 checks) wrote
`runs/signoff.csv`. The records of the runs are in [runs/](runs/index.rst),
and run 006 gives the release.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at `mtr` | release run: SIGNOFF PASS, 30 checks passed, `[frozen]` and `record` in | release run, `1a27948` |
| Core clock, setup at SS with 5% OCV | 1.111 ns, 33 ps uncertainty | +22.4 ps worst slack (func), +4,649 ps (shift) | sign-off `1a27948` |
| Hold at FF | 8 ps uncertainty | +7.1 ps worst slack in both modes (flow aims at 8 ps) | sign-off `1a27948` |
| Ring clock | 5.0 ns, asynchronous | timed at 4.444 ns, met | sign-off `1a27948` |
| Scan shift | 100 MHz, 16 chains within 10% | 16 chains of 1,151 to 1,152 flops; shift simulation passes | own checks, `1a27948` |
| Request to response, no contention | at most 14 cycles | 11 cycles | testbench `latency`, sign-off `1a27948` |
| Sustained throughput, uniform random | at least 3,500 per 1,000 cycles at depth 2 | 3,538 (sign-off seed); 3,515 to 3,548, mean 3,533.6, over seeds 1 to 8 | testbench `workload`, sign-off and `make workload-seeds`, `1a27948` |
| Queue depth | 2 to 6, nearest the planned size | 2 | First synthesis and the queue depth, `0997f2f` |
| Cells | about 50,000 placed (estimate) | 76,739 synthesized, 86,663 standard cells and 8 SRAMs after the tree and repair | sign-off `1a27948` |
| Outline | fixed at RTL freeze, die at most 29,190.3 um2 | 156.006 x 187.110 um (29,190.3 um2), 52.32% at start, 55.6% placed | sign-off `1a27948` |
| Header bus | exactly two register stages | 2 flops on every bit | own checks on the final netlist, `1a27948` |
| Static IR drop | at most 2% per rail | 1.70% on VDD, 1.69% on VSS | sign-off `1a27948` |
| DRC, LVS | clean | DRC passes (markers only in the 14 rules that stock blocks also break), LVS passes | sign-off `1a27948` |
| Vt mix after recovery | SLVT at most 35%, RVT at least 30% | SLVT 3.1%, LVT 11.9%, RVT 84.9% (before: 5.3%, 16.7%, 78.0%) | own checks and `make leakage`, `1a27948` |
| TT leakage of the standard cells | reported before and after recovery | 101.2 uW before, 70.3 uW after (the SRAM models add 1,031 uW, an estimate) | `make leakage`, `1a27948` |
| Leakage recovery as an ECO | only Vt swaps on the routed layout | 6,709 cells resized; 0 added, removed or moved; 0 nets rerouted | sign-off `frozen`, `1a27948` |
| Power on the workload at TT | reported | 92.0 mW, 54.4 mW of it in the SRAM models (an estimate) | sign-off `1a27948` |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.7% of lines, 99.6% of branches; 27 of 30, 15 of 20 | sign-off `1a27948` |


## Status

The block is **signed off** at release 1.0. Closed with this release:

- The throughput goal, which the limits now set at 3,500 for the chosen queue
  depth of 2, and the die-area goal of the fixed outline.
- A wider hold margin (8 ps on extracted wires), so that hold at FF is met by
  7.1 ps at sign-off, where it was 2.2 ps.
- Leakage recovery checked by the sign-off as an ECO on the routed layout.
- The hand-off views in one folder with a manifest and a readback check.

Open or worth knowing, none of which the sign-off judges:

- Eight mutants survive the testbench in the sign-off's draw (a reset
  synchronizer's first stage, two clock-gate pins, the refresh scheduling, a
  window-number bit reached only after 8,192 windows, and write lanes 2 and 3,
  which queue depth 2 never uses). Run 005's record gives the reason for each.
- The `profile_drain` run does not catch a profile write that drains only some
  bank queues, because the write also waits for every bank to go idle.
- The reset-view assertion needs probes inside the design, so it runs in
  `make check-reset-views` and not in the sign-off's bench.
- The lowest of eight workload seeds clears the throughput bar by 0.4% (3,515).
- The SRAM has a typical-only model, so timing, power and IR drop at its pins
  are estimates.
- The header bus's stage-to-stage wires are left to the router and are not
  forced onto M6.
- The sign-off command's audit of the constraints runs on one thread for about
  95 minutes at this size, so `signoff/mtr.toml` sets `patience = 6`.

## Building

You need the installed sign-off command `signoff`, and the synthesis, place
and route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. The ASAP7 platform is read in place from `$FLOW_HOME`. Make `build/` a
link to a folder with room for a few GB before you start.

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the testbench with coverage and mutants, the flow through
placement, the equivalence of the placed netlist, the early constraint checks
and the floorplan check, goes on past a failed step, and fails if any step
failed. It takes 13 to 14 minutes.

| Command | What it builds |
|---|---|
| `make ci` | the five steps of continuous integration |
| `make synth` | the synthesized netlist, with cell counts by unit |
| `make place` | floorplan, power grid, scan swap and stitching, placement |
| `make final` | clock trees, routing, leakage recovery, the final DEF, netlist and GDS |
| `make handoff` | the above, and every hand-off view in `build/handoff` with a manifest, the timing of both modes at SS and FF, and a readback check of the LEF and Liberty |
| `make leakage` | cells and TT leakage by Vt flavour before and after recovery, and the cells that recovery left by unit and reason |
| `make equiv` | equivalence of the synthesized and placed netlists with the RTL |
| `make bench` | the testbench, coverage and mutants under the sign-off command |
| `make workload-seeds` | the workload figure on seeds 1 to 8 |
| `make early` | the sign-off command's constraint checks on the placed DEF |
| `make checks` | the project's own checks (scan shift, four-state, reset views, header stages, threshold mix) |
| `make check-cases` | each own check on a planted fault, which it must fail |
| `make units-picture` | the picture above, from the final DEF |
| `make signoff` | everything from synthesis to the hand-off views, then the whole sign-off and the own checks |

`make signoff` from a clean clone, with `build/` linked to an empty folder,
took 2 hours 10 minutes on 15 cores for the release run of `1a27948`: 13
minutes from synthesis to the hand-off views, 1 hour 56 minutes for the
sign-off command (whose constraint audit runs on one thread for about 95 of
them) and 1 minute for the own checks. `SIGNOFF_JOBS` defaults to 8, and a
recording run shared the machine for the first 90 minutes. The release run is
`make signoff SIGNOFF_FLAGS=--release`. The sign-off command records its
figures only in a run of its own (`signoff run signoff/mtr.toml --record`).

## Documents

| Document | Contents |
|---|---|
| [Specification](doc/specification.rst) | units, pipeline, floorplan, clocking, sizes and margins |
| [Interface](doc/interface.rst) | ports, meter and profile formats, update rules, ring, resets |
| [Design review](doc/design_review.rst) | the review of the plan and of the interface, with the tests that cover each finding |
| [Integration notes](doc/integration.rst) | what the chip team needs to place and connect the block |
| [Runs](runs/index.rst) | every run that decided something, with its record |
