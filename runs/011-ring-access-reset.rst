The ring access across a short core reset
=========================================

This record takes the three levels, ``mtr``, ``mtr_tick`` and ``mtr_1ghz``,
from the ring access of releases 1.0 and 1.1 to the mended one, through a new
layout of each level and the release run of release 1.2. The RTL change is
commit ``9594d76``; the grade's layout setting is commit ``0960117``.

.. image:: 011-grade-units.png
   :width: 440
   :alt: Final placement of the 1.0 GHz grade by unit, on the mended RTL

The picture (``make mtr_1ghz-grade-picture-011``) is the grade's final
placement by unit on the mended RTL. It matches run 010's: the header columns
at the west and east edges, the reorder buffers along the north edge, the
banks around their four SRAM pairs, and the profiles and ring units along the
south edge. ``doc/units.png`` shows the 900 MHz grade's.

What failed
-----------

*Hemipode-MTR interface*, section Tick period, says that a ring access during
a core reset or the clear after it is answered "core in reset" and changes
nothing. The testbench's ``reset_cross`` run now has a phase that sends meter
and profile writes across 0.3 ns ``rst_n`` pulses, from 3 ns before to 2.75 ns
after the ring edge that takes them, with the ring empty or full, and reads
each one back after the clear. On ``ca44251`` (the RTL of releases 1.0 and 1.1)
it fails at its first step::

    fail run/test=reset_cross: BENCH FAIL ring read of meter 880 at edge 44:
        seen 1000000000000064, expected 0000000000000000

The write was answered "core in reset" and still performed. Two causes:

- The core side (``mtr_ring_access``) cleared its ``stale`` flag in the first
  idle cycle after its own reset, and in ``ACKNOWLEDGE`` when the level fell,
  whether or not the core was running. A write that the node had taken in its
  last ring edges before it saw the reset reached the core side as a request
  level a few cycles later, through the synchronizer, and was performed during
  the clear: a meter write once the clear had passed its word, a profile or
  period write at once.
- A node (``mtr_ring_node``) that waited for the previous acknowledge to fall
  raised its request when the reset cleared the acknowledge, even when it had
  already seen the core reset, and a full ring kept its "core in reset" answer
  waiting for a slot.

The mend
--------

- ``mtr_ring_access`` takes ``core_running`` and keeps ``stale`` set until the
  core runs, in ``IDLE`` and in ``ACKNOWLEDGE``. Every request level that it
  sees from a core reset until the clear has ended is answered without being
  performed, and the node, which sees the reset no later than that
  acknowledge, answers "core in reset" itself.
- ``mtr_ring_node`` raises a waiting request only while it has not seen the
  core reset (``core_reset`` and ``answered_by_reset`` both low).
- ``eco/tick_period/rtl.patch`` was made again against the mended RTL. Only
  its context lines changed. The patch logic of the ECO reads the ``stale``
  register, so an index-16 access is taken only where the mended RTL takes
  one, and it needed no change.

The handshake keeps its documented behaviour: a node can still take a request
for up to three ring edges after ``rst_n`` falls, and answers it "core in
reset"; the first three ring cycles after ``reqP_ready`` rises can still be
answered "core in reset".

Bench (lock, design and bench checks of the sign-off command, one run each)::

    ca44251 at mtr        fail run/test=reset_cross (meter 880 reads 0x1000000000000064)
    9594d76 at mtr        PASS  bench        16 of 16 items passed, 46 s
    9594d76 at mtr_tick   PASS  bench        16 of 16 items passed, 49 s
    9594d76 at mtr_1ghz   every run passes but the listed profile_drain miss, reset_cross included

Throughput and latency stay 3,538 per 1,000 cycles and 11 cycles at
1.111 ns, and 3,541 and 11 at 1.0 ns.

New layouts
-----------

The RTL change moves every level: synthesis gives 76,732 cells at ``mtr``
(76,739 before), and each layout is new. Release 1.0's and 1.1's databases
stay what their commits rebuild.

``mtr`` (900 MHz), with release 1.0's flow and settings unchanged::

    Stage 4_cts: setup WNS 26.5 ps TNS 0.0 ps at ss, hold WNS 5.1 ps TNS 0.0 ps at ff
    Stage 5_route: setup WNS 26.8 ps TNS 0.0 ps at ss, hold WNS 8.0 ps TNS 0.0 ps at ff
    Stage 6_final: setup WNS 15.0 ps TNS 0.0 ps at ss, hold WNS 8.0 ps TNS 0.0 ps at ff

The sign-off's slack and electrical checks on it (``--only slack,electrical``)
read +21.8 ps setup at SS and +5.9 ps hold at FF (release 1.0: +22.4 and
+7.1), and the scan-enable tree stays under the slew limit. After recovery
the cells are 2.8% SLVT, 10.8% LVT and 86.4% RVT, and the standard cells leak
65.7 uW at TT (94.5 uW before recovery; release 1.0: 70.3 uW).

``mtr_tick``: the ECO stage on the new ``mtr`` database adds 355 cells (352
patch cells, of which 32 flops, and three repair cells) and ends at +3.7 ps by
the flow (release 1.1: +3.3 ps by the flow, +13.8 ps at sign-off).

``mtr_1ghz``: the first layout on the mended RTL met the period after the
tree (+40.1 ps by the flow), but hold repair on the global routes took setup
from 43.0 to 0.5 ps with 908 hold cells. The worst path ran from
``hdr_in_valid`` to a first-stage header register through three hold cells
placed after the multiplexer that also carries ``hdr_in_data``: with a minimum
input delay of 0, the data input needs them at FF (26.8 ps of hold slack
with them), and the enable pays them at SS. The gate on the routed database
read -4.4 ps (update loop 46.7, credit path 80.3). The tree stage already
repairs setup again after hold repair; the route stage now does the same
where a grade asks for it. Trials on the same tree, routed gate on extracted
wires:

.. list-table::
   :header-rows: 1

   * - Route stage after hold repair
     - Flow at 5_route (ps)
     - Gate WNS (ps)
     - Update loop (ps)
     - Credit path (ps)
     - SLVT
   * - nothing (first layout)
     - +6.8
     - -4.4
     - +46.7
     - +80.3
     - 10.5%
   * - setup repair toward 20 ps
     - +35.2
     - +22.9
     - +38.7
     - +64.5
     - 11.4%
   * - hold repair bounded by a setup margin of 20 ps
     - +24.2
     - -
     - -
     - -
     - -
   * - both of the above
     - +36.1
     - +24.3
     - +45.3
     - +61.1
     - 10.5%
   * - setup repair toward 30 ps (kept)
     - +34.3
     - +22.2
     - +49.4
     - +71.3
     - 11.4%

The kept setting is ``route_setup_after_hold`` at 30 ps in
``flow/mtr_1ghz.tcl``. The 900 MHz grade sets nothing new; its route stage ran
again on the changed script and its ``5_route.def``, and so every later
database, came out the same. After recovery the grade's flow reads +15.1 ps,
the cells are 7.9% SLVT, 15.3% LVT and 76.8% RVT, and the standard cells leak
141.7 uW at TT (183.7 uW before recovery; run 010: 124.5 uW). The global
routes end with 32 tracks of overflow on 32 gcell edges, and detailed routing
leaves no violation.

On the final layout the gate reads +3.6 ps and sign-off's slack check
+13.6 ps, both on the path from ``hdr_in_valid``. The input delays count from
the register whose clock arrival lies nearest the mean of the corners that a
session holds. Sign-off picks it over SS, TT and FF and the gate over SS
alone, so at SS the gate's reference arrives 8 ps later (311.6 against
303.6 ps) and reads the input paths worse. The flow's sessions hold SS and
FF, pick a third register (299.5 ps) and read +15.1 ps. A trial that kept
every cell on a path into the header's first stage through recovery (2,925
cells) left the final gate at +15.2 ps, on a path inside a bank, at 8.6%
SLVT; it was not kept, since sign-off already passes without it. The
gate's reading of input paths stays pessimistic by about 8 ps.

Release runs
------------

Each release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone, with ``build/`` linked to an empty folder and an empty HOME, on 15
cores. The scheduler starts the sign-off of ``mtr`` at 8 jobs, that of
``mtr_tick`` at 6 once ``mtr`` holds at most four tool sessions, and that of
``mtr_1ghz`` at 4 once the two hold at most six, each with 24 GB free.

1. On ``0960117``, ended after 20 minutes: every build, the own checks
   and the equivalence jobs had run, but the header-stage check failed at all
   three levels, and the scheduler refused its flags::

       header_stages: error: u_header._3600_ (AO21x1_ASAP7_75t_R) on the header path takes pin B from logic u_header._2069_
       signoff_levels.py: error: argument --flags: expected one argument

   Synthesis now builds the second stage's hold term as an AND of the
   inverted valid and the register's own output, feeding an AO21, and the
   check took a side input from any gate as foreign. It now lets a gate on
   the header path take a pin from another gate on the header path, whose own
   inputs it judges in turn, and a new planted case (``make
   case-header-foreign``, a header gate given a side input from bank 0) shows
   that it still fails on a foreign gate. The Makefile called the scheduler
   with ``--flags "--release"``, which its argument parser reads as an
   option without a value; it now passes ``--flags="..."`` (commit
   ``5f104d7``). The scheduler had not been run with ``--release``
   before.
2. On ``5f104d7``: 2 hours 12 minutes (7,905 s), 25 minutes of builds, own
   checks and equivalence jobs, then 107 minutes of sign-off, with the peak
   of the tool sessions at 20.4 GB. ``mtr`` gave SIGNOFF PASS (30 passed, 41
   minutes). ``mtr_tick`` failed ``clocks``::

       FAIL  clocks       14 of 16 items passed, 2390 s
               fail slew/func/TT: 60.292 ps (at most 60), u_timebase.period_first_tick[3]$_SDFFE_PP0P_/CLK; 10 of 18481 pins over

   The ECO hangs each new flop on the clock leaf of the nearest timebase
   flop, and on the new ``mtr`` database 30 of the 32 went to one leaf, which
   then drove 56 loads. The ECO stage now gives a leaf that takes more than
   eight new flops a twin: the leaf's own buffer cell (BUFx8), driven from the
   leaf's input net and placed at the new flops' centre (commit ``54bc340``).
   On the same ``mtr`` database it adds 355 cells and ends at +3.6 ps by the
   flow; the sign-off's slack and electrical checks pass, and the worst
   register clock slew at TT is 32.5 ps, with 20.2 ps at the pin that
   failed. ``mtr_1ghz`` gave SIGNOFF FAIL with 26 checks passed, failing
   only on the listed ``profile_drain`` miss, which ``--release`` does not
   allow to stand open.
3. On ``54bc340``: ``mtr`` gave SIGNOFF PASS again, with the same figures
   (39 minutes). ``mtr_tick`` passed ``clocks`` (16 of 16, the worst clock
   slew now well inside the limit) but failed every check that reads its
   netlist::

       ERROR rtl          0 of 1 items passed, 25 s
               error run: yosys exited with 1: .../final.v:125339: ERROR: Cannot add cell
               `\clknet_leaf_152_clk_tick_period' because a signal with the same name was already created
       FAIL  parasitics   0 of 3 items passed, 586 s
               fail SS: 1 of 90355 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_152_clk_tick_period

   The twin buffer had been given its net's name. It now takes the leaf
   buffer's name with a suffix (``clkbuf_leaf_152_clk_tick_period`` on
   ``clknet_leaf_152_clk_tick_period``, commit ``ec504f7``).
4. On ``ec504f7``: stopped 68 minutes in. The builds, own checks and
   equivalence jobs passed (42 minutes, while a CI run shared the machine).
   The scheduler then started ``mtr_tick`` two minutes after ``mtr``, when
   ``mtr`` still held few tool sessions. Both levels grew, and eight minutes
   in the machine (47 GB) ran out of memory. The kernel killed the sign-off
   process of ``mtr``, which held 10 GB::

       signoff_levels: starting signoff run signoff/mtr_tick.toml --release ... -j 6 at 2 min, 1 levels running, 41 GB free
       signoff_levels: signoff/mtr.toml ended with exit status -9 after 8 min
       Out of memory: Killed process 20418 (python3) total-vm:14779812kB, anon-rss:10092244kB

   The session count alone had admitted the second level too early. In the
   run on ``5f104d7``, where the second level started 21 minutes in, the
   machine held. The scheduler now waits until every running level has run
   20 minutes, and it names the signal that ended a level (commit
   ``28da551``). The run was stopped, since it could no longer give a
   verdict at ``mtr``.
5. On ``28da551``, the release run of release 1.2: 4 hours 6 minutes (14,816 s), with the tool sessions at 16.4 GB at their peak after the last level started. The builds, the
   hand-off views, the own checks and the equivalence jobs took 43 minutes.
   The sign-offs then ran as follows:

   - ``mtr`` started at 0 minutes and took 69.
   - ``mtr_tick`` started at 25 minutes, with 26 GB free, and took 83.
   - ``mtr_1ghz`` started at 71 minutes, once ``mtr`` had ended, and took 133.

   ::

       SIGNOFF PASS mtr: 30 passed; not applicable: antenna, rebuilt, levels, faults
       SIGNOFF PASS mtr_tick: 30 passed; not applicable: antenna, rebuilt, levels, faults
       SIGNOFF FAIL mtr_1ghz (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults

   ``mtr`` reads the same figures as on ``5f104d7``:

   - setup +21.8 ps at SS, hold +5.9 ps at FF;
   - 91.9 mW on the workload (54.3 mW in the SRAM models);
   - IR drop 1.70% on VDD and 1.69% on VSS;
   - 24 of 24 netlist runs.

   At ``mtr_tick`` every check passes, the netlist runs and the items that
   earlier runs did not reach included:

   - setup +14.6 ps at SS (func) and +4,700 ps (shift), hold +5.9 ps at FF;
   - the worst register clock slew 39.6 ps at TT (at most 60), at
     ``u_timebase.stretch[2]``;
   - 92.1 mW on the workload (54.4 mW in the SRAM models);
   - IR drop 1.70% on VDD and 1.69% on VSS;
   - 24 of 24 netlist runs, ``reset_cross`` on both netlists from all four starts;
   - ``frozen``: 0 changes in placement, pins, pin order and outline;
   - ``goals``: 355 cells added, 0 removed, 0 moved, 6 resized, 752 nets rerouted;
   - ``equiv``: 18,480 of 18,480 registers proved equal to the synthesized
     patched copy;
   - coverage 99.7% of lines and 99.6% of branches;
   - mutants 27 of 30 and 15 of 20.

   At ``mtr_1ghz`` 26 checks pass. ``bench`` and ``gatesim`` fail on the listed ``profile_drain`` miss, and ``coverage`` and ``mutants`` stop on it; ``--release`` does not allow those rows to stay open. The layout and its figures are those of the run on ``5f104d7``.
