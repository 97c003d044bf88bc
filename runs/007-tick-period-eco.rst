Tick period as a functional ECO (release 1.1)
=============================================

Release 1.1 adds the ``tick_period`` register as a functional ECO on the
released routed database of commit ``1a27948``. The RTL and testbench changes
are patches in ``eco/tick_period``, the ECO stage is ``flow/eco.tcl``, and the
level signs off as ``mtr_tick``. Layout figures below are of the ECO database
built by ``make eco-layout`` at commit ``127f96a``, and the sign-off figures
are from the recording run on that commit.

Why a patch of its own
----------------------

The patched RTL copy was synthesized whole (76,451 cells against 76,739 for
release 1.0). Tracing the changed registers' input cones in that netlist back
to registers took 1,601 cells: 678 in the ring access, 90 in the timebase,
473 in the profile read ports and 45 in each bank. Synthesis had restructured
the unchanged units as well. Of bank 3's 6,277 cell names, 6,224 also occur in
release 1.0, but the cells behind them differ (the profiles have 8,615 cells
against 8,710), so no net inside those units could be matched to the released
netlist as a cut point. Copying these cones would have replaced logic in every
bank.

The change was therefore stated once more as patch logic against the released
registers (``eco/tick_period/patch.sv``), and the patched copy is kept for the
equivalence checks and as sign-off's ``files.synth``. Release 1.0 never
reaches two of the cases that release 1.1 changes, an IDLE ring access for
index 16 and the PROFILE state with index bit 4 set. In every other case the
released logic already computes the new next state, so the patch takes the
released next state of 77 registers as an input and overrides it in these two
cases. It was synthesized alone, in RVT, to 352 cells, 32 of them flops.

Runs of the stage
-----------------

Each run of the stage takes about four minutes, because the router's
incremental global and detailed routing of the changed nets take seconds on
this database.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS (ps)
     - What was wrong
     - Change
   * - 1
     - -81.8
     - The patch stood in one 20 um window around its centre. The override of
       ``access_read_data[8]`` sat 25 um from its register, so the released
       next state, which arrives 15 ps before the edge, crossed the window and
       back through a buffer.
     - Each override cell is placed beside its register.
   * - 2
     - -16.3
     - The router's repair on extracted wires legalized with the released
       cells free to move, and it refilled gaps with fillers under names that
       the released fillers held.
     - Every filler comes out at the start, every released cell is locked,
       and the released fillers go back by name at the end.
   * - 3
     - -14.9
     - Locked cells were not swapped to faster flavours, so the released
       logic ahead of the overrides stayed at RVT.
     - The cone is unlocked for the flavour swaps only.
   * - 4
     - +6.1
     - Sign-off failed ``electrical``: eight SE pins of new flops at 0.3206 ns
       against 0.32 ns, on a scan-enable leaf with 32 more loads.
     - The new flops get a scan-enable buffer of their own.
   * - 5
     - +2.9
     - Sign-off ``equiv`` found the 8 ``stretch`` registers differing from the
       patched RTL. The patch's period write waited for the core reset to be
       low, the RTL's does not, so a period write in the first cycle of a
       reset loaded a different stretch.
     - The patch's period write ignores the core reset, as the RTL's does.
   * - 6
     - +3.3
     - None.
     -

The stage reports its timing at each step of run 6 (flow timing, extracted
wires, SS for setup and FF for hold)::

    Stage 7_start: setup WNS 15.2 ps TNS 0.0 ps at ss, hold WNS 8.0 ps TNS 0.0 ps at ff
    Stage 7_eco_routed: setup WNS -383.6 ps TNS -18199.2 ps at ss, hold WNS 8.0 ps TNS 0.0 ps at ff
    Stage 7_eco_swapped: setup WNS -24.1 ps TNS -632.7 ps at ss, hold WNS 8.0 ps TNS 0.0 ps at ff
    Stage 7_eco_repaired: setup WNS 3.3 ps TNS 0.0 ps at ss, hold WNS 8.0 ps TNS 0.0 ps at ff
    Stage 7_eco: setup WNS 3.3 ps TNS 0.0 ps at ss, hold WNS 8.0 ps TNS 0.0 ps at ff

The worst path after run 6 starts at ``u_timebase.tick[1]``, whose output
the patch reads for the tick plus one, and ends at bank 4's
``b2_stamp_delta[15]`` (+3.3 ps). These paths had 15 ps in release 1.0, the
floor that leakage recovery leaves, and the added load on the tick flops took
most of it.

The netlist change
------------------

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - Patch logic (named ``u_timebase.tick_period_patch*``), with the
       scan-enable buffer of the new flops
     - 321
   * - New flops (``u_timebase.period``, ``period_first_tick``, ``stretch``)
     - 32
   * - Repair buffers and delay cells
     - 26
   * - Added in all
     - 379: 342 RVT, 35 SLVT, 2 LVT
   * - Released registers whose D pin now comes from the patch
     - 77 (``u_timebase.prescaler``, ``u_ring_access.state``,
       ``acknowledge``, ``freeze``, ``access_status``,
       ``access_read_data``)
   * - Released cells swapped to a faster flavour
     - 6: 3 top-level inverters (RVT to LVT), 2 inverters of the ring access
       (RVT to LVT), and the ring access flop ``data[4]`` (LVT to SLVT)
   * - Released cells removed or moved
     - 0
   * - Released fillers covered by new cells
     - 1,588 of 413,773 (the others went back under their own names)

The 32 new flops hang on the clock leaves of the nearest timebase flops and
joined chain 8 after ``u_timebase.tick[12]``, which grew from 1,153 to 1,185
entries. The chains now hold 1,151 to 1,184 flops, within 3% of each other.
The picture shows the new cells, the released cells that changed flavour and
the repair buffers, cropped to the patch:

.. image:: 007-eco.png

Sign-off at ``mtr_tick``
------------------------

The recording run (``signoff run signoff/mtr_tick.toml --record -j 8``) on
``127f96a`` took 1 hour 44 minutes and ended::

    PASS  frozen       4 of 4 items passed, 500 s
    PASS  equiv        6 of 6 items passed, 857 s
    PASS  electrical   13 of 13 items passed, 1472 s
    PASS  slack        42 of 42 items passed, 1488 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS mtr_tick: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote 15 figures to ``runs/signoff.csv``. The first run of the
sign-off, on ``a50e4ef``, failed ``electrical`` (run 4 above) and then
``equiv`` (run 5), and was stopped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``1a27948``)
     - Release 1.1 (``127f96a``)
   * - Setup at SS, func, sign-off
     - +22.4 ps
     - +13.8 ps
   * - Setup at SS, shift, sign-off
     - +4,649 ps
     - +4,648 ps
   * - Hold at FF, both modes, sign-off
     - +7.1 ps
     - +7.1 ps
   * - Setup at SS, func, flow (hand-off timing)
     - +15.2 ps
     - +3.3 ps
   * - Hold at FF, func and shift, flow (hand-off timing)
     - +8.0 ps
     - +8.0 ps
   * - Setup at FF, func, flow
     - +235.3 ps
     - +235.3 ps
   * - Placed cells
     - 86,663
     - 87,042
   * - Cell area
     - 13,443 um2
     - 13,486 um2
   * - Power on the workload at TT
     - 92.0 mW
     - 92.2 mW
   * - Static IR drop, VDD
     - 1.70%
     - 1.70%
   * - TT leakage of the standard cells
     - 70.3 uW
     - 70.7 uW
   * - SLVT, LVT, RVT
     - 3.1%, 11.9%, 84.9%
     - 3.1%, 11.9%, 85.0%
   * - Coverage, lines and branches
     - 99.7%, 99.6%
     - 99.7%, 99.6%

The ``[frozen]`` figures against the released ``6_final.def``, and the goals
that ``signoff/mtr_tick.toml`` sets for them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Goal
   * - ``cells_added``
     - 379
     - at most 440
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_resized``
     - 6
     - at most 100
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 785
     - at most 1,000

The check counts no filler, so the 1,588 covered fillers need no exception,
and the table keeps placement, pins, pin order and outline with no
``except`` entry.

The own checks on ``7_eco.v`` pass (``make eco-checks``): scan shift through
all 16 chains of 1,151 to 1,184 flops, the four-state run, the reset views,
the header at two flops on all 513 bits, the Vt mix (SLVT 3.1%, RVT 85.0%),
the window wrap and the clock gates. The ECO's hand-off views (``make
eco-handoff``) pass their readback check against the same 1,387 pins.

Tests of the function
---------------------

The tests are in the testbench patch ``eco/tick_period/tb.patch`` and fold
into the twelve runs of release 1.0, so the bench at ``mtr_tick`` stays within
its limits (12.1 s for the twelve runs in the sign-off's simulator). The model
keeps the period register and a list of tick lengths by first tick, and the
bench's tick for an accepting edge follows the programmed lengths. Eight
rate-limited meters, one in each bank, are hit in the last and first four
cycles of every tick while a run senses boundaries, so a boundary one cycle
early or late changes a response.

.. list-table::
   :header-rows: 1

   * - Run
     - What it adds
   * - ``ranges``
     - A read of index 16 after the core reset gives 64 and first tick 0.
       With every bank idle, writes of 63, 64, 255, 256, 320 and of 80 with
       bit 40 set, each read back: only 64 and 255 are taken. Indexes 17, 32,
       255 and 1,023 are bad addresses.
   * - ``hot``
     - 51 period writes sent 17 to 1 cycles before a tick's end, which land
       in the last two and the first cycle of a tick, with the boundary
       sensors on and ``reqP_ready`` checked to stay high.
   * - ``workload``
     - Periods 71 and then 255 written mid-traffic after the throughput
       figure is taken at period 64, so the figure stays 3,538.
   * - ``refresh``
     - Period 255 written mid-traffic, then 131 ticks of light traffic and a
       check that 16 untouched words were refreshed within 130 ticks.
   * - ``core_reset``
     - A write before the reset, a write during the clear answered "core in
       reset", and period 64 from tick 0 after the reset.
   * - ``ring_reset``
     - Period 200 kept through four ring resets, then 24 ring resets in
       0.5 ns steps after the node takes a period write, each followed by a
       read from which the model takes the period's first tick. 18 of the 24
       writes were performed and 6 lost, and the run fails unless both
       happen.

Planted faults in copies of the patched RTL were each caught by at least one
run: an answer one tick off, a stored first tick one off, a write in a tick's
last cycle applied a tick late, ticks 64 cycles too long, a write that
shortens the tick in progress, a period or stretch that a core reset leaves, a
value below 64 or with bits above bit 7 taken, a period write that lowers
``reqP_ready``, and no refresh at periods other than 64. At ``mtr_tick`` the
bench reaches 99.7% of the lines and 99.6% of the branches, and the mutants
kill 27 of 30 and 15 of 20, the same survivors as at ``mtr`` and none in
the new logic. A second draw
(``--seed 2``) killed 26 of 30 and 17 of 20.

Release run
-----------

Release 1.1 is commit ``63212b8``. From ``127f96a`` to it only
the Makefile's sign-off and equivalence targets, the equivalence macros and
the documents changed. ``make signoff SIGNOFF_FLAGS=--release`` ran on a clean
clone of it, with ``build/`` linked to an empty folder and an empty HOME, and
took 3 hours 44 minutes (``real 223m38s``) on 15 cores:

- 03:20 to 03:37, synthesis to the hand-off views of both levels. Release
  1.0's ``6_final.def`` came out with the SHA-256
  ``515a5d94d0d41dbcb52c087f241af93affee70f47c04c79793618f5d14291063``, as in
  a clean build of ``b525da6``, and ``7_eco.def`` with ``5349b649...``, as in
  the recording run's build.
- to 03:44, the own checks on both final netlists (scan shift on 16 chains of
  1,151 to 1,152 and of 1,151 to 1,184 flops, four-state, reset views, header
  at 2 flops, Vt mix, window wrap, clock gates) and the equivalence jobs:
  release 1.0's synthesized and placed netlists against its RTL, and the ECO
  netlist in two steps, all EQUIVALENT.
- 03:44 to 05:21, the sign-off at ``mtr``; 05:21 to 07:04, at ``mtr_tick``.
  The one-thread constraint audits took 78 (func) and 67 minutes (shift) at
  ``mtr``, and 88 and 77 at ``mtr_tick``, side by side.

The sign-off's lines::

    PASS  frozen       6 of 6 items passed, 562 s
    PASS  slack        42 of 42 items passed, 1148 s
    PASS  sdc          21 of 21 items passed, 5816 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mtr: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  frozen       4 of 4 items passed, 570 s
    PASS  slack        42 of 42 items passed, 883 s
    PASS  sdc          21 of 21 items passed, 6175 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mtr_tick: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures at ``mtr_tick`` equal the recording run's: setup +13.8 ps at SS
(func) and +4,648 ps (shift), hold +7.1 ps at FF, 379 cells added, 0 removed,
0 moved, 6 resized, 785 nets rerouted, 87,042 placed cells, 92.2 mW, IR drop
1.70%, 3,538 updates per 1,000 cycles, mutants 27 of 30 and 15 of 20 with
the same eight survivors as at ``mtr``. At ``mtr`` they equal release 1.0's.

What failed or went unchecked
-----------------------------

- The equivalence of the ECO netlist with the patched RTL in one job (``make
  eco-equiv-layout-rtl``, the job that proves the placed netlist of release
  1.0) ends INCONCLUSIVE: the checker finds no relation between the
  registers and asks for the reset to be named. With both resets named and
  held for three cycles, in a trial job outside the Makefile, it ended
  INCONCLUSIVE as well after 42 minutes, its search budget used up, and so
  did a trial with the inner stages of the patched copy's synthesis as hints
  in place of release 1.0's (14 minutes). The same job on release 1.0's
  ``6_final.v`` against release 1.0's RTL passes in about a minute, so the
  gap lies between the patched RTL and a netlist that neither synthesis
  made. The ECO netlist is therefore proved in two steps, both in mode
  replace, so that every power-up of the ECO netlist acts as one of the
  patched RTL: ``make eco-equiv`` proves the synthesized patched copy
  against the patched RTL, and ``make eco-equiv-layout`` the ECO netlist
  against that copy (EQUIVALENT in 42 seconds, on the ``7_eco.v`` of
  ``127f96a``). On the same netlist with one patch gate changed from NAND to
  AND (``make case-eco-equiv-patch-gate``) the second job does not pass, but
  it ends with no answer (no relation between the registers, exit 2), not
  with a difference. The one-step job stays in ``signoff/pending`` as a
  miss.
- A refresh start is not visible at the ports, so the rule that no refresh
  starts in a tick's last two cycles is held by the design, whose decode is
  that of release 1.0, and not by a test at longer periods.
- The first release run of ``make signoff`` (on ``73a2b13``) ran both levels'
  sign-offs side by side at 8 jobs each. In their timing checks twelve timer
  sessions and the two sign-off processes took the machine's 47 GB, and the
  kernel stopped both sign-off processes (exit 137) after ``coverage``. The
  Makefile now runs the own checks first and gives each sign-off 3 jobs.
- The second release run, on ``3815d4f`` from a clean clone with ``build/``
  linked to an empty folder, rebuilt release 1.0's ``6_final.def`` with the
  SHA-256 ``515a5d94...`` of ``b525da6`` and the ECO's ``7_eco.def`` identical
  to the recorded one, and the own checks passed at both levels. Both
  sign-offs had passed 24 checks each with none failed (``frozen``,
  ``equiv``, ``rtl``, ``slack``, ``electrical``, ``drc``, ``lvs``, ``gatesim``
  and ``mutants`` among them) when the session ended during the constraint
  audit of the shift mode, 3 hours after the start. With 3 jobs a sign-off
  audits its two modes one after the other (89 minutes for the functional
  mode), where the recording run at 8 jobs audited them side by side.
  ``make signoff`` now runs the two levels' sign-offs one after the other at
  8 jobs each, and the third release run, on ``63212b8``, passed (above).
