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
for a core clock of 1.0 GHz in the same outline and pins.

## Releases

| Release | Commit | Levels | Verdict | Run |
|---|---|---|---|---|
| 1.0 | `1a27948` | `mtr` | SIGNOFF PASS, 30 checks passed | release run on `1a27948` (run 006) |
| 1.1 | `63212b8` | `mtr`, `mtr_tick` | SIGNOFF PASS at both, 30 checks passed at each | release run on `63212b8` (run 007) |
| 1.2 | not yet released | `mtr`, `mtr_tick`, `mtr_1ghz` | `mtr_1ghz` is not signed off: one bench run of the locked testbench fails at 1.0 GHz (section Release 1.2) | recording run at `mtr_1ghz` (run 010); no release run yet |

A release is named by its commit. A clone of main carries no tags.

<img src="doc/units.png" alt="Placement by unit" width="440">

The picture shows the final placement of release 1.0 with each unit in its
own colour. The header stages stand in columns at the west and east edges, the
reorder buffers along the north edge, and the eight banks around their four
SRAM pairs. The profiles lie along the south edge with the ring units. The
picture colours every top-level cell like the dispatch: the block below the
south SRAM pairs is the profile read ports, which synthesis left at the top
level, and the dispatch itself lies north of the north pairs, under the
ingress (the specification's floorplan section gives the nets). `make
units-picture` draws it from the final DEF.

## Release 1.2

Release 1.2 adds the level `mtr_1ghz`, a second speed grade for a part whose
core clock runs at 1.0 GHz. It takes release 1.1's RTL, synthesized whole for
the new period, and lays it out again in release 1.0's outline, with the same
pins, SRAM places and M9 supply straps, so the chip can take either grade in
the same slot. The interface constraints are shared by both grades, and each
grade's file sets the period and the bounds derived from it. The grade's own
layout settings (`flow/mtr_1ghz.tcl`) strengthen the grid on M8, repair setup
toward margins after placement, after the tree and on the global routes, and
keep the queue credit path fast through recovery. The specification's section
*Release 1.2: the 1.0 GHz grade* gives the design, and runs 008 to 010 give
the records. The 900 MHz grade and the tick-period ECO are unchanged: make
rebuilds release 1.0's `6_final.def` with SHA-256 `515a5d94...` and release
1.1's `7_eco.def` with `5349b649...`, as a clean build of `f4065b2` gave.

The grade is **not signed off**. Its layout meets every target, and its
recording run on `71039fa` passes every check but four, which stand in
`signoff/pending`: one run of the locked testbench, `+test=profile_drain`,
fails at 1.0 ns, coverage and mutants stop on it, and the gate-level runs
repeat it on both netlists. A
trace placed the fault in the testbench's model, which predicts a profile
write's window clock from the cycle when `reqP_ready` falls and holds the
written profile's meters for too few cycles (the design review's finding G1).
`make mtr_1ghz-check-profile-drain-hold` shows the run failing as locked and
passing with the hold at 40 cycles. The testbench is locked for this release,
so it stays a listed miss. No release run of release 1.2 has been made yet.

| Target at `mtr_1ghz` | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks passed; `bench`, `coverage` and `mutants` open on the listed miss; `gatesim` failed on the same run, whose rows went into `signoff/pending` after the run had started | recording run, `71039fa` |
| Core clock, setup at SS with 5% OCV | 1.000 ns, 33 ps uncertainty | +19.4 ps worst slack (func), +4,695 ps (shift) | sign-off `71039fa` |
| Hold at FF | 8 ps uncertainty | +7.0 ps worst slack in both modes | sign-off `71039fa` |
| Placement gate (S2) | period met, update loop and credit path about 50 ps, SLVT at most 35% | +67.9 ps, loop +76.3 ps, credit path +93.1 ps, 11.6% SLVT | run 008, `9aedc27` |
| Routed gate (S2) | as at placement, before recovery | +32.2 ps, loop +57.1 ps, credit path +86.0 ps, 9.3% SLVT | run 009, `9aedc27` |
| Outline, pins, supply pins (S1) | release 1.0's | equal to release 1.0's LEF: 1,387 signal pins, 14 VDD and 14 VSS straps, 8 SRAM places; 52.65% at the floorplan | own floorplan check on the final DEF, `71039fa` |
| Static IR drop | at most 2% per rail, 1.8 mW per SRAM | 1.66% on VDD, 1.75% on VSS (release 1.0: 1.70% and 1.69%) | sign-off `71039fa` |
| Power on the workload at TT | reported | 101.5 mW, of which 58.7 mW in the SRAM models (an estimate) | sign-off `71039fa` |
| Vt mix after recovery | SLVT at most 35%, RVT at least 30% | SLVT 6.3%, LVT 16.3%, RVT 77.4% (before: 9.3%, 20.6%, 70.1%) | own checks and `make mtr_1ghz-handoff`, `71039fa` |
| TT leakage of the standard cells | reported before and after recovery | 162.8 uW before, 124.5 uW after | `make mtr_1ghz-handoff`, `71039fa` |
| Throughput, latency | at least 3,500 per 1,000 cycles, at most 14 cycles | 3,541 and 11 cycles | testbench at `mtr_1ghz`, sign-off `71039fa` |
| Scan shift | 16 chains within 10% | 16 chains of 1,153 to 1,154 flops; shift simulation passes | own checks, `71039fa` |
| Own checks | pass on the final netlist | scan shift, four-state, reset views, header at 2 flops, Vt mix, window wrap, clock gates and floorplan pass | own checks, `71039fa` |
| Equivalence | synthesized and placed netlists equal to the RTL | EQUIVALENT, both | `make mtr_1ghz-equiv`, `71039fa` |
| Testbench, coverage, mutants, gate level | every run passes; 90%; 26 of 30, 14 of 20 | 15 of 16 bench items pass, `profile_drain` fails through the bench's model (listed); coverage and mutants stop on it; gatesim passes the other 11 runs on both netlists and repeats the miss | sign-off `71039fa`, design review G1 |

## Release 1.1

Release 1.1 adds the `tick_period` register: index 16 of the ring's profile
space sets how many cycles of `clk` a tick lasts, from 64 (the reset value and
release 1.0's fixed length) to 255. The interface's section *Tick period
(release 1.1)* gives its behaviour, and the specification's section *Release
1.1: tick period* the design and the ECO. It is a functional ECO on the routed
database of release 1.0, which make still rebuilds unchanged: the RTL and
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

Release 1.0 is **signed off** at `mtr`, and release 1.1 at `mtr` and
`mtr_tick`: the release run on `63212b8` gives SIGNOFF PASS at both levels.
The 1.0 GHz grade of release 1.2 is built to its hand-off views and meets
its layout targets, but it is **not signed off**, because one run of the
locked testbench fails at its clock (section Release 1.2), and no release run
of release 1.2 has been made. On the shared constraints of release 1.2,
whole sign-offs of commits `a58036f` (`mtr`) and `cc10f6d` (`mtr_tick`),
which differ only in documents and a comment of the grade's settings, give
SIGNOFF PASS at `mtr` and at `mtr_tick`, 30 checks each, with release 1.0's and 1.1's figures (run 010).
The testbench changes of release 1.1's findings were run again at `mtr`
(bench, coverage, mutants and gatesim), with the same figures as before.

Closed since release 1.0:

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
  locked for this release. Coverage and mutants at the grade's clock are
  therefore not measured; the same RTL and bench give 99.7% and 99.6%, 27 of
  30 and 15 of 20 at `mtr_tick`, at 1.111 ns.
- The trace of that run found three more weaknesses of the testbench that no
  present run turns into a failure: the model's restart correction does not
  predict again the words that it has already predicted, the 12-cycle hold
  follows from no stated bound, and no run writes a window-mode profile on the
  edge that ends a window.
- `make signoff` now overlaps the three levels' sign-offs
  (`scripts/signoff_levels.py`). Its whole run time has not been measured
  yet; two levels overlapped by hand took 2 hours 26 minutes (run 010).
- The flow's timer carries no slew down the scan-enable tree, which case
  analysis holds in both modes. The grade lifts the case analysis for design
  repair on the global routes; the 900 MHz grade, which passed without it,
  keeps its flow.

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
| `make mtr_1ghz-grade-picture` | the grade's placement by unit for run 010 |
| `make write-lanes` | the cells that write lanes 2 and 3 keep in the synthesized netlist (needs the `z3` solver) |
| `make signoff` | everything from synthesis to the hand-off views of the three levels, then the own checks and the equivalence jobs of each level, and the whole sign-off at `mtr`, `mtr_tick` and `mtr_1ghz`, overlapped |

`make signoff` from a clean clone, with `build/` linked to an empty folder,
builds the three levels and runs their sign-offs overlapped. The first starts
at `SIGNOFF_JOBS` (8) jobs; the second starts at `SIGNOFF_JOBS_SECOND` (6)
once the first holds at most four tool sessions, its two one-thread audits
and two more, and the third at `SIGNOFF_JOBS_THIRD` (4) once the two hold at
most six, each with 24 GB free. The whole schedule has not been timed yet.
Two levels overlapped by hand this way (run 010) took 2 hours 26 minutes
together: `mtr` at 8 jobs in 2 hours 3 minutes, and `mtr_tick`, started at 6
jobs 34 minutes later, in 1 hour 53 minutes, against 3 hours 20 minutes one
after the other for release 1.1. Each sign-off process itself holds 8 to 11 GB
at this size, besides about 2.5 GB for each timer session, and the machine
had 3.2 GB left at the lowest. The free memory rule therefore lets at most
two levels run at once. Before it, with two levels
run one after the other at 8 jobs each, so that each level audited the
constraints of its two modes side by side, for release 1.1 (`63212b8`) it
took 3 hours 44 minutes on 15 cores: 23 minutes for both layouts, the
hand-off views, the own checks and the equivalence jobs, then 1 hour 37
minutes for the sign-off at `mtr` and 1 hour 43 minutes at `mtr_tick`. Most
of each sign-off is the one-thread audit of the functional mode's
constraints (78 minutes at `mtr`, 88 at `mtr_tick`), beside that of the shift
mode (67 and 77). For release 1.0 alone (`1a27948`) it took 2 hours 10
minutes. Two sign-offs side by side at 8 jobs each ran out of the machine's
47 GB, and at 3 jobs each a level audited its modes one after the other and
had not ended after 3 hours (run 007). The release run is `make signoff
SIGNOFF_FLAGS=--release`. The sign-off command records its figures only in a
run of its own (`signoff run signoff/mtr_tick.toml --record`).

## Documents

| Document | Contents |
|---|---|
| [Specification](doc/specification.rst) | units, pipeline, floorplan, clocking, sizes and margins |
| [Interface](doc/interface.rst) | ports, meter and profile formats, update rules, ring, resets |
| [Design review](doc/design_review.rst) | the review of the plan, of the interface and of the tick period change, with the tests that cover each finding |
| [Integration notes](doc/integration.rst) | what the chip team needs to place and connect the block, for both releases |
| [Runs](runs/index.rst) | every run that decided something, with its record |
