# Hemipode-MTR

Hemipode-MTR is the windowed rate-meter array of a switch ASIC, hardened as one
flat ASAP7 block (`mtr`). It polices 1,024 token-bucket and sliding-window
meters for one group of four ingress pipelines, at up to four updates per cycle
on a 900 MHz core clock. Eight banks each hold 128 meter words in a two-port
128x64 SRAM, sixteen profiles sit in flops, and the chip's register ring reads
and writes both on its own clock. The parser's 512-bit header bus crosses the
block on two register stages. Release 1.1 adds a programmable tick period,
made as a functional ECO on the routed database of release 1.0 and signed off
as the level `mtr_tick`. Release 1.2 adds a second speed grade, `mtr_1ghz`,
for a core clock of 1.0 GHz in the same outline and pins, and mends the ring
access across a short core reset at all three levels.

## Releases

| Release | Commit | Levels | Verdict | Run |
|---|---|---|---|---|
| 1.0 | `1a27948` | `mtr` | SIGNOFF PASS, 30 checks passed | release run on `1a27948` (run 006) |
| 1.1 | `63212b8` | `mtr`, `mtr_tick` | SIGNOFF PASS at both, 30 checks passed at each | release run on `63212b8` (run 007) |
| 1.2 | `28da551` | `mtr`, `mtr_tick`, `mtr_1ghz` | `mtr`: SIGNOFF PASS, 30 checks passed; `mtr_tick`: SIGNOFF PASS, 30 checks passed; `mtr_1ghz`: not signed off, SIGNOFF FAIL with 26 checks passed, failing only on the listed bench miss | release run on `28da551` (run 011) |

A release is named by its commit. A clone of main carries no tags.

Releases 1.0 and 1.1 carry a fault of the ring access: a ring write that the
block answers "core in reset" around a short core reset can still be
performed during the clear that follows, so a meter word, a profile or the
tick period holds the written value after `reqP_ready` rises. Release 1.2
mends it at all three levels (run 011). On a part of release 1.0 or 1.1,
write every profile, the tick period and every meter word that matters again
after each core reset, once the ring answers "ok".

<img src="doc/units.png" alt="Placement by unit" width="440">

The picture shows the final placement of release 1.2 at `mtr` with each unit
in its own colour. The header stages stand in columns at the west and east edges, the
reorder buffers along the north edge, and the eight banks around their four
SRAM pairs. The profiles lie along the south edge with the ring units. The
picture colours every top-level cell like the dispatch: the block below the
south SRAM pairs is the profile read ports, which synthesis left at the top
level, and the dispatch itself lies north of the north pairs, under the
ingress (the specification's floorplan section gives the nets). `make
units-picture` draws it from the final DEF.

## Release 1.2

Release 1.2 has three levels, each signed off on its own: `mtr` (the block at
900 MHz), `mtr_tick` (the tick period, as a functional ECO on `mtr`) and
`mtr_1ghz` (a second speed grade at 1.0 GHz). It makes two changes to the
block of release 1.1.

- **The ring access across a short core reset is mended.** A hop-0 ring write
  that met a short `rst_n` pulse was answered "core in reset" and still
  performed during the clear. The core side now performs no request level
  before the core runs, and a node that has seen the core reset never raises
  its request (*Hemipode-MTR specification*, section Register ring). The
  testbench's `reset_cross` run reads back every write that it sends across a
  0.3 ns `rst_n` pulse. The change is in `rtl/`, so every level is laid out
  again, in release 1.0's outline, pins and supply straps. Releases 1.0 and
  1.1 keep their layouts at their own commits. Run 011 gives the record.
- **The 1.0 GHz grade `mtr_1ghz`.** It takes the RTL with the tick period,
  synthesized whole for the new period, and lays it out in release 1.0's
  outline, with the same pins, SRAM places and M9 supply straps, so the chip
  can take either grade in the same slot. The interface constraints are
  shared by both grades, and each grade's file sets the period and the bounds
  derived from it. The grade's own layout settings (`flow/mtr_1ghz.tcl`)
  strengthen the grid on M8, repair setup toward margins after placement,
  after the tree and on the global routes (again after hold repair there),
  and keep the queue credit path fast through recovery. A setting that only
  the grade reads leaves the 900 MHz grade's layout as it is. The
  specification's section *Release 1.2: the 1.0 GHz grade* gives the design,
  and runs 008 to 011 give the records.

Release 1.2 is commit `28da551`. Its release run (`make signoff
SIGNOFF_FLAGS=--release` from a clean clone, `build/` linked to an empty
folder, empty HOME) gave SIGNOFF PASS at `mtr` and at `mtr_tick`, 30 checks
passed at each, and SIGNOFF FAIL at `mtr_1ghz` on the listed bench miss alone.
The four runs before it, on `0960117`, `5f104d7`, `54bc340` and `ec504f7`,
each found one fault of the project's own scripts, mended in the next commit
(run 011); the layouts of `ec504f7` and `28da551` are the same.

`mtr_1ghz` is **not signed off**. Its layout meets every target, but one run
of the locked testbench, `+test=profile_drain`, fails at 1.0 ns (release run on
`28da551`: a ring read of meter 519 sees `0x5000000028000000` where the bench
expects `0x5000000029000000`), coverage and
mutants stop on it, and the gate-level runs repeat it on both netlists; the
four items stand in `signoff/pending`. A trace placed the fault in the
testbench's model, which predicts a profile write's window clock from the
cycle when `reqP_ready` falls and holds the written profile's meters for too
few cycles (the design review's finding G1). `make
mtr_1ghz-check-profile-drain-hold` shows the run failing as locked and passing
with the hold at 40 cycles. The testbench is locked, so it stays a listed
miss.

| Target | Specification | `mtr` | `mtr_tick` | `mtr_1ghz` |
|---|---|---|---|---|
| Sign-off, release run on `28da551` | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | SIGNOFF PASS, 30 checks passed | SIGNOFF FAIL: 26 checks passed; `bench`, `coverage`, `mutants` and `gatesim` fail on the listed `profile_drain` miss, which `--release` does not allow |
| Core clock, setup at SS with 5% OCV | 1.111 ns (1.000 ns at `mtr_1ghz`), 33 ps uncertainty | +21.8 ps (func), +4,700 ps (shift) | +14.6 ps (func), +4,700 ps (shift) | +13.6 ps (func), +4,687 ps (shift) |
| Hold at FF | 8 ps uncertainty | +5.9 ps | +5.9 ps | +6.4 ps |
| Mean clock arrival, `clk` and `ring_clk` at SS | reported | 280 and 284 ps | 281 and 285 ps | 280 and 299 ps |
| Static IR drop at TT | at most 2% per rail, 1.8 mW per SRAM | 1.70% on VDD, 1.69% on VSS | 1.70% on VDD, 1.69% on VSS | 1.66% on VDD, 1.75% on VSS |
| Power on the workload at TT | reported | 91.9 mW, of which 54.3 mW in the SRAM models (an estimate) | 92.1 mW, of which 54.4 mW in the SRAM models | 102.1 mW, of which 58.7 mW in the SRAM models |
| Cells | reported | 76,724 synthesized; 86,740 placed and 8 SRAMs, 55.8% of the core | 76,492 synthesized (the patched copy); 87,095 placed, 55.9%; 355 added by the ECO, none moved | 77,211 synthesized; 87,870 placed, 56.4% |
| Vt mix after recovery | SLVT at most 35%, RVT at least 30% | SLVT 2.8%, LVT 10.8%, RVT 86.4% | SLVT 2.8%, LVT 10.7%, RVT 86.4% | SLVT 7.9%, LVT 15.3%, RVT 76.8% |
| TT leakage of the standard cells | reported before and after recovery | 94.5 uW before, 65.7 uW after | 65.7 uW after the ECO | 183.7 uW before, 141.7 uW after |
| Throughput, latency | at least 3,500 per 1,000 cycles, at most 14 cycles | 3,538 and 11 cycles | 3,538 and 11 cycles, at the default period | 3,541 and 11 cycles |
| Testbench, gate level | every run passes | 16 of 16 bench runs; 24 of 24 netlist runs (`reset_cross` on both netlists from all four starts) | 16 of 16 bench runs; 24 of 24 netlist runs (`reset_cross` on both netlists from all four starts) | 15 of 16 bench runs and 22 of 24 netlist runs: `profile_drain` fails through the bench's model (listed); `reset_cross` passes |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.7% of lines, 99.6% of branches; 27 of 30, 15 of 20 | 99.7% of lines, 99.6% of branches; 27 of 30, 15 of 20 | not measured: both stop on the `profile_drain` miss |
| Scan shift | 16 chains within 10% | 16 chains of 1,151 to 1,152 flops | 1,151 to 1,184 (chain 8 takes the 32 new flops) | 1,153 to 1,154 |
| Own checks, equivalence | pass | scan shift, four-state, reset views, header at 2 flops, Vt mix, window wrap and clock gates pass; synthesized and placed netlists EQUIVALENT | the same checks pass; the ECO netlist EQUIVALENT in two steps | the same checks and the floorplan check against release 1.0's LEF pass; synthesized and placed netlists EQUIVALENT |
| DRC, LVS | clean | pass | pass | pass |

The figures are those of the release run on `28da551` (run 011), and for
the Vt mix and leakage those of the hand-off folders of the same build.

## Release 1.1

Release 1.1 adds the `tick_period` register: index 16 of the ring's profile
space sets how many cycles of `clk` a tick lasts, from 64 (the reset value and
release 1.0's fixed length) to 255. The interface's section *Tick period
(release 1.1)* gives its behaviour, and the specification's section *Release
1.1: tick period* the design and the ECO. It is a functional ECO on the routed
database of release 1.0, which commit `63212b8` rebuilds unchanged: the RTL and
testbench changes are patches in `eco/tick_period/`, and `flow/eco.tcl`
changes the released database, adding 379 cells and moving none. Run 007 gives
the record. The level `mtr_tick` has the same limits as `mtr`.

This is release 1.1 of the block, built from commit `63212b8`.
The release run of `make signoff SIGNOFF_FLAGS=--release` on that commit, from
a clean clone with `build/` linked to an empty folder, gives **SIGNOFF PASS**
at both levels, with 30 checks passed at `mtr` and 30 at `mtr_tick`
(`[frozen]`, the ECO's goals and `record` among them). It rebuilt release
1.0's `6_final.def` with the SHA-256 `515a5d94...` that a clean build of
`b525da6` gave, and the ECO's `7_eco.def` identical to the recorded one;
the own checks and the equivalence jobs passed at both levels. The run took
3 hours 44 minutes on 15 cores (run 007). A recording run on `127f96a` (SIGNOFF
PASS, 29 checks) wrote the ECO level's figures to `runs/signoff.csv`; from
`127f96a` to `63212b8` only the Makefile's sign-off and equivalence targets,
the equivalence macros and the documents changed, and the release run gave
the same figures.

| Target at `mtr_tick` | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at `mtr` and `mtr_tick` | release run: SIGNOFF PASS at both, 30 checks passed at each; recording run at `mtr_tick`: SIGNOFF PASS, 29 checks | release run, `63212b8`; recording run, `127f96a` |
| Equivalence of the ECO netlist | equal to the patched RTL | proved in two steps through the synthesized patched copy; the one-step job ends with no answer (listed) | `make eco-equiv`, `make eco-equiv-layout`, release run `63212b8` |
| Core clock, setup at SS with 5% OCV | 1.111 ns, 33 ps uncertainty | +13.8 ps worst slack (func), +4,648 ps (shift); +22.4 and +4,649 ps in release 1.0 | sign-off `127f96a` |
| Hold at FF | 8 ps uncertainty | +7.1 ps worst slack in both modes, as in release 1.0 | sign-off `127f96a` |
| Tick period | 64 to 255 cycles, 64 after a core reset, kept through a ring reset | as specified; the twelve bench runs check range, answers, boundaries and both resets | testbench at `mtr_tick`, sign-off `127f96a` |
| ECO, `[frozen]` against the released `6_final.def` | placement, pins, pin order and outline kept | 379 cells added, 0 removed, 6 resized (flavour only), 0 moved, 785 nets rerouted; no exception | sign-off `frozen` and `goals`, `127f96a` |
| Cells | reported | 87,042 standard cells and 8 SRAMs; 379 added to release 1.0: 352 patch cells (32 flops), a scan-enable buffer and 26 repair cells | sign-off `127f96a`, run 007 |
| Scan shift | 16 chains within 10% | 16 chains of 1,151 to 1,184 flops (chain 8 took the 32 new flops); shift simulation passes | own checks, `127f96a` |
| Vt mix, TT leakage | SLVT at most 35%, RVT at least 30% | SLVT 3.1%, LVT 11.9%, RVT 85.0%; 70.7 uW (70.3 uW in release 1.0) | own checks and `make eco-handoff`, `127f96a` |
| Throughput, latency | at least 3,500 per 1,000 cycles, at most 14 cycles | 3,538 and 11, measured at the default period | testbench at `mtr_tick`, sign-off `127f96a` |
| Static IR drop, power | at most 2% per rail; reported | 1.70% on VDD; 92.2 mW on the workload at TT | sign-off `127f96a` |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.7% of lines, 99.6% of branches; 27 of 30, 15 of 20, no survivor in the new logic | sign-off `127f96a` |

## Release 1.0

This is release 1.0 of the block, built from commit `1a27948`. The release run
of the sign-off command on that commit gives **SIGNOFF PASS** at `mtr`, with
the leakage-recovery ECO checked against the routed layout (`[frozen]`), and
`signoff/pending` is empty. Every figure below comes from that commit's layout,
which `make signoff` on that commit rebuilds from a clean checkout. A recording run of the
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

Release 1.0 is **signed off** at `mtr`, and release 1.1 at `mtr` and
`mtr_tick` (release run on `63212b8`); both carry the ring-access fault that
release 1.2 mends. Release 1.2 (`28da551`) is **signed off** at `mtr` and `mtr_tick`, and
`mtr_1ghz` is **not signed off** because of the listed miss of the locked
testbench (section Release 1.2).

Closed since release 1.0:

- The ring access across a short core reset (release 1.2): a ring write
  answered "core in reset" is never performed, and the bench's `reset_cross`
  run reads back every write that it sends across a 0.3 ns `rst_n` pulse, on
  the RTL and on both netlists of every level.

- The tick period of release 1.1, as a functional ECO with its own sign-off
  configuration, `[frozen]` table and targets, its hand-off views
  (`make eco-handoff`) and its tests in the patched testbench.
- A bench run that fails, or names an unknown test, now ends with exit
  status 1 in both simulators.
- `profile_drain` now saturates each bank in turn while the profile write
  arrives, and fails when the write waits for the queues and pipes of only
  some banks.
- `make check-window-wrap` drives a one-tick window and a token bucket through
  more than 65,536 windows and ticks against the model, and fails with bit 13
  of the window number held at 0. `make check-clock-gates` checks with probes
  that each bank's pipe clock stops while the pipe is idle and `scan_en` is
  low, and fails with bank 6's gate held open. Both run in `make checks`.
- The floorplan section of the specification now names the nets that place
  the dispatch and the profile read ports, and what a region or a pin change
  would gain.

Open at release 1.2:

- `mtr_1ghz:bench` (`+test=profile_drain`), `mtr_1ghz:coverage`,
  `mtr_1ghz:mutants` and `mtr_1ghz:gatesim` stand in `signoff/pending`. The
  bench's model is at fault (design review, finding G1), and the testbench is
  locked. Coverage and mutants at the grade's clock are therefore not
  measured; the same RTL and bench give 99.7% and 99.6%, 27 of 30 and 15 of
  20 at `mtr_tick`, at 1.111 ns.
- The trace of that run found three more weaknesses of the testbench that no
  present run turns into a failure: the model's restart correction does not
  predict again the words that it has already predicted, the 12-cycle hold
  follows from no stated bound, and no run writes a window-mode profile on the
  edge that ends a window.
- The flow's timer carries no slew down the scan-enable tree, which case
  analysis holds in both modes. The grade lifts the case analysis for design
  repair on the global routes; the 900 MHz grade, whose tree stays under the
  limit at sign-off (electrical passes), keeps its flow.
- The grade's own timing gate times SS alone, and the input delays count from
  the register whose clock arrival lies nearest the mean of the corners that
  a session holds, so it reads the header input paths about 10 ps worse than
  sign-off (+3.6 against +13.6 ps on the final layout). The flow's sessions
  hold SS and FF and read +15.1 ps.
- The grade's standard cells leak 141.7 uW at TT after recovery, 2.2 times
  the 900 MHz grade's 65.7 uW, because it keeps 7.9% SLVT on the update loop,
  the credit path and the header.
- The release run takes 4 hours 6 minutes on the machine of run 011. Most of
  it is the one-thread constraint audits (the grade's take about 95 minutes)
  and the 20 minutes that each level waits for the one before it to settle.
- Run 011 gives `mtr_tick`'s worst register clock slew at TT as 32.5 ps,
  read on `54bc340`. The release run on `28da551` reads 39.6 ps (at most 60)
  at `u_timebase.stretch[2]`. The earlier figure's source was not traced
  again.

Open or worth knowing, none of which the sign-off judges:

- The ECO netlist is proved against the patched RTL in two steps (`make
  eco-equiv`, the synthesized patched copy against the patched RTL, and `make
  eco-equiv-layout`, the ECO netlist against that copy), and both pass. The
  one-step job, the ECO netlist straight against the patched RTL (`make
  eco-equiv-layout-rtl`), ends INCONCLUSIVE with the inner stages of either
  synthesis as hints, and with both resets named; it stands in
  `signoff/pending` as a miss. The two-step job does not pass on a patch gate
  changed from NAND to AND (`make case-eco-equiv-patch-gate`), but the checker
  ends there with no answer (exit 2), not with a difference (run 007).

- Eight mutants survive the testbench in the sign-off's draw at `mtr`, and
  the same eight at `mtr_tick`, none in the new logic (a reset synchronizer's
  first stage, two clock-gate pins, the refresh scheduling, a window-number
  bit, and write lanes 2 and 3). Run 005's record gives the reason for each.
  The window-number bit and the clock gate's test enable are now caught by
  the two checks above, which can reach inside the design.
- Write lanes 2 and 3, which queue depth 2 never uses, still hold 506 cells of
  the synthesized netlist that would go if the netlist knew every queue count
  to stay at 0 to 2 (40 in each bank and 186 outside the banks), and they
  make 2,168 more cells in the banks wider than needed (`make write-lanes`).
  The RTL of release 1.0 stays as it is.
- A profile write that skips only the queue wait of some banks cannot be seen
  at the ports, because each bank's idle, which the write also waits for,
  includes its queue.
- The reset-view and clock-gate assertions need probes inside the design, so
  they run in `make checks` and not in the sign-off's bench.
- A refresh start is not visible at the ports, so the rule that no refresh
  starts in a tick's last two cycles is held by the design (the prescaler's
  decode is that of release 1.0) and not by a test at other periods.
- The lowest of eight workload seeds clears the throughput bar by 0.4% (3,515).
- The SRAM has a typical-only model, so timing, power and IR drop at its pins
  are estimates.
- The header bus's stage-to-stage wires are left to the router and are not
  forced onto M6.
- The sign-off command's audit of the constraints runs on one thread for about
  95 minutes at this size, so both configurations set `patience = 6`.

## Building

You need the installed sign-off command `signoff`, and the synthesis, place
and route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. The ASAP7 platform is read in place from `$FLOW_HOME`. Make `build/` a
link to a folder with room for a few GB before you start.

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the testbench with coverage and mutants, the flow through
placement, the equivalence of the placed netlist, the early constraint checks
and the floorplan check at `mtr`; the testbench and the early constraint
checks at `mtr_tick`; and at `mtr_1ghz` the lock, design and bench checks, the
flow through placement, the equivalence of its synthesized and placed
netlists, the early constraint checks and the floorplan check against release
1.0's floorplan. The bench step at `mtr_1ghz` passes with its listed miss open.
It goes on past a failed step and fails if any step failed. From a clean
clone with an empty HOME it passed its 12 steps in 20 minutes 35 seconds on
commit `abc2f65` with the machine otherwise idle, and in 22 minutes 43 seconds
on `488ccf8` with a sign-off run sharing it. The early checks of
the three levels take the longest (414, 575 and 521 s), the last two in the
background.

| Command | What it builds |
|---|---|
| `make ci` | the twelve steps of continuous integration |
| `make synth` | the synthesized netlist, with cell counts by unit |
| `make place` | floorplan, power grid, scan swap and stitching, placement |
| `make final` | clock trees, routing, leakage recovery, the final DEF, netlist and GDS |
| `make handoff` | the above, and every hand-off view in `build/handoff` with a manifest, the timing of both modes at SS and FF, and a readback check of the LEF and Liberty |
| `make leakage` | cells and TT leakage by Vt flavour before and after recovery, and the cells that recovery left by unit and reason |
| `make equiv` | equivalence of the synthesized and placed netlists with the RTL |
| `make bench` | the testbench, coverage and mutants under the sign-off command |
| `make workload-seeds` | the workload figure on seeds 1 to 8 |
| `make early` | the sign-off command's constraint checks on the placed DEF |
| `make checks` | the project's own checks (scan shift, four-state, reset views, header stages, threshold mix, window wrap, clock gates) |
| `make check-cases` | each own check on a planted fault, which it must fail |
| `make units-picture` | the picture above, from the final DEF |
| `make eco-layout` | the tick period ECO on the released database (`build/eco/tick_period/layout`), after the patched copy of the RTL and testbench (`make eco-copy`) and the patch logic |
| `make eco-handoff` | the hand-off views of the ECO database in `build/eco/tick_period/handoff` with a manifest and the readback check |
| `make eco-equiv`, `make eco-equiv-layout` | equivalence of the synthesized patched copy with the patched RTL, and of the ECO netlist with that copy; `make eco-equiv-layout-rtl` is the one-step job, which ends with no answer |
| `make eco-bench`, `make eco-early` | the testbench, coverage and mutants at `mtr_tick`, and the early constraint checks on the patched floorplan |
| `make eco-checks` | the own checks on the ECO netlist, the patched RTL and the patched testbench |
| `make mtr_1ghz-TARGET` | any target above for the 1.0 GHz grade, in `build/mtr_1ghz` (it runs `make GRADE=mtr_1ghz TARGET`) |
| `make mtr_1ghz-gate GATE_STAGES="3_place 5_route"` | the grade's timing gate of each saved stage: worst paths, update loop, credit path, tick flops, Vt mix and the review's named paths |
| `make mtr_1ghz-check-floorplan-final` | the floorplan check on the grade's final DEF, against release 1.0's floorplan and LEF (`make views` first); `make mtr_1ghz-case-floorplan-pin-shifted` plants a shifted pin |
| `make mtr_1ghz-check-profile-drain-hold` | the bench's `profile_drain` run at 1.0 ns as locked, which must fail, and with a 40-cycle hold, which must pass |
| `make mtr_1ghz-grade-picture`, `make mtr_1ghz-grade-picture-011` | the grade's placement by unit for runs 010 and 011 |
| `make write-lanes` | the cells that write lanes 2 and 3 keep in the synthesized netlist (needs the `z3` solver) |
| `make signoff` | everything from synthesis to the hand-off views of the three levels, then the own checks and the equivalence jobs of each level, and the whole sign-off at `mtr`, `mtr_tick` and `mtr_1ghz`, overlapped |

`make signoff` from a clean clone, with `build/` linked to an empty folder,
builds the three levels and runs their sign-offs overlapped. The first starts
at `SIGNOFF_JOBS` (8) jobs; the second starts at `SIGNOFF_JOBS_SECOND` (6)
once the first has run for 20 minutes and holds at most four tool sessions,
its two one-thread audits and two more, and the third at `SIGNOFF_JOBS_THIRD`
(4) once both have run for 20 minutes and hold at most six, each with 24 GB
free. The release run is `make signoff SIGNOFF_FLAGS=--release`. On the
machine of run 011 (15 cores, 47 GB) the release run of `28da551` took
4 hours 6 minutes: 43 minutes of builds, hand-off views, own checks and equivalence
jobs, then 204 minutes of sign-off (69 minutes for `mtr`, 83 for
`mtr_tick` and 133 for `mtr_1ghz`), with the tool sessions at 16.4 GB
at their peak after the last level started. The sign-off command records its figures only in a run
of its own (`signoff run signoff/mtr_tick.toml --record`).

## Documents

| Document | Contents |
|---|---|
| [Specification](doc/specification.rst) | units, pipeline, floorplan, clocking, sizes and margins |
| [Interface](doc/interface.rst) | ports, meter and profile formats, update rules, ring, resets |
| [Design review](doc/design_review.rst) | the review of the plan, of the interface and of the tick period change, with the tests that cover each finding |
| [Integration notes](doc/integration.rst) | what the chip team needs to place and connect the block, for both releases |
| [Runs](runs/index.rst) | every run that decided something, with its record |
