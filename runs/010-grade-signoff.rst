1.0 GHz grade: grid, closure and sign-off
=========================================

This record takes the grade from the routed database of run *1.0 GHz grade:
the first routed pass* to its recording run of the sign-off command. The
layout is that of commit ``71039fa``.

.. image:: 010-grade-units.png
   :width: 440
   :alt: Final placement of the 1.0 GHz grade by unit

The picture (``make mtr_1ghz-grade-picture``) is the final placement by unit.
It matches release 1.0's: the header columns at the west and east edges, the
reorder buffers along the north edge, the banks around their four SRAM pairs,
and the profiles and ring units along the south edge.

Grid
----

The plan estimated a static drop near 1.9% at 1.0 GHz, against 1.70% for
release 1.0 and a limit of 2%. The grade's M8 straps stand on a 5.4 um pitch
from the start, twice as dense as release 1.0's. The M9 straps, which are the
supply pins, are unchanged, and so are M5 to M7. The grid check of the
sign-off passes, and the floorplan check finds the 14 VDD and 14 VSS straps of
release 1.0's LEF.

The sign-off's static drop at TT, with 1.8 mW for each SRAM and 101 mW in all,
is 1.66% on VDD and 1.75% on VSS, inside the 2% limit. Release 1.0 drops 1.70%
and 1.69% at 92 mW with the sparser M8. The M8 straps were enough, so the M5
to M7 straps, which share their layers with the crossbar and the header bus,
stay as released::

    ir/VDD.log   Total power : 1.01e-01 W   Percentage drop : 1.66 %
    ir/VSS.log   Total power : 1.01e-01 W   Percentage drop : 1.75 %

Closure by class
----------------

The first recording run, on commit ``10c2aa7``, was stopped once it had
judged the layout checks. Only ``electrical`` failed among them::

    FAIL  electrical   11 of 13 items passed, 1222 s
            fail slew/func/SS: 9 pins over; worst scan_en_level1_4_buffer/A 0.3579 ns (at most 0.32), ...
            fail slew/shift/SS: 9 pins over; worst scan_en_level1_4_buffer/A 0.3579 ns (at most 0.32), ...

The net is the second level of the scan-enable tree, ``scan_en_level2_0``,
with 39 fF of wire from x = 24 to 125 um on a BUFx2. ``scan_en`` is held by case
analysis in both modes, so the flow's timer carried no slew down the tree (it
read 35.7 ps on the pin), and design repair could not see the branch. With the
case analysis lifted the same session reads 370 ps. Release 1.0's tree, built
and repaired in the same way, happens to stay under the limit. The grade's
settings now lift the case analysis for
design repair on the global routes (commit ``71039fa``). The same pin then
reads 151 ps, and the second recording run passes ``electrical``.

.. list-table::
   :header-rows: 1

   * - Class
     - First recording run (``10c2aa7``)
     - Second recording run (``71039fa``)
   * - Setup at SS
     - met
     - +19.4 ps (functional), +4,695 ps (shift)
   * - Hold at FF
     - met
     - +7.0 ps in both modes
   * - Slew, capacitance, fanout
     - 9 pins over the slew limit on the scan-enable tree
     - met
   * - DRC, LVS, routing, grid
     - pass
     - pass

The setup figure is the header input enable, ``hdr_in_valid`` to
``u_header.stage1_data[416]``. The flow read 15.1 ps on the final database, and
the hand-off timing 13.2 ps.

Recovery
--------

Recovery kept the flavour of 33,726 cells, those of the update loop and,
9,557 of them, those that only the queue credit path needs. It swapped the
rest by slack down to the 15 ps floor.

.. list-table::
   :header-rows: 1

   * - Flavour
     - Cells before
     - Cells after
     - TT leakage before (uW)
     - TT leakage after (uW)
   * - SLVT
     - 8,151 (9.3%)
     - 5,523 (6.3%)
     - 123.5
     - 89.3
   * - LVT
     - 18,076 (20.6%)
     - 14,288 (16.3%)
     - 29.9
     - 25.0
   * - RVT
     - 61,565 (70.1%)
     - 67,981 (77.4%)
     - 9.3
     - 10.2
   * - Standard cells
     - 87,792
     - 87,792
     - 162.8
     - 124.5

The SRAM models add 1,031 uW, an estimate. Release 1.0 leaks 70.3 uW after
recovery with 3.1% SLVT: the grade keeps twice the SLVT share on the loop and
the credit path, which the tighter period needs.

Sign-off
--------

The recording run, ``signoff run signoff/mtr_1ghz.toml --record -j 8`` on
commit ``71039fa``, took 1 hour 58 minutes. It wrote the grade's 15 figures to
``runs/signoff.csv``. Its last lines::

    PASS  electrical   13 of 13 items passed, 1297 s
    PASS  slack        42 of 42 items passed, 1309 s
    PASS  power        4 of 4 items passed, 1804 s
    FAIL  gatesim      22 of 24 items passed, 2283 s
            fail synth/test=profile_drain: fails from seed1, seed2, seed3, ones: BENCH FAIL ring read of meter 519 ...
            fail final/test=profile_drain: fails from seed1, seed2, seed3, ones: BENCH FAIL ring read of meter 519 ...
    PASS  ir           2 of 2 items passed, 2321 s
    PASS  drc          3 of 3 items passed, 2605 s
    PASS  rtl          7 of 7 items passed, 2707 s
    PASS  exceptions   3 of 3 items passed, 7057 s
    PASS  constrained  19 of 19 items passed, 7059 s
    PASS  clocks       16 of 16 items passed, 7059 s
    PASS  sdc          21 of 21 items passed, 7062 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL mtr_1ghz (not signed off): 25 passed; failed: gatesim; open: bench, coverage, mutants; not applicable: antenna, rebuilt, levels, faults, record

``bench``, ``coverage`` and ``mutants`` were open on their rows in
``signoff/pending``. ``gatesim`` failed on the same run of the same testbench,
on both netlists, and its two rows went into ``signoff/pending`` while the run
was going. A run of ``gatesim`` alone on the same commit and layout
(``--only gatesim``, 12 minutes) then gave ``OPEN  gatesim 22 of 24 items
passed``, the same two runs open on their rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, worst slack
     - +19.4 ps (functional, ``hdr_in_valid`` to ``u_header.stage1_data[416]``), +4,695 ps (shift)
   * - Hold at FF, worst slack
     - +7.0 ps in both modes (a scan input, ``g_bank[5].u_bank.u_update.b3_addr[4]/SI``)
   * - Static IR drop at TT
     - 1.66% on VDD, 1.75% on VSS, both at bank 5's SRAM
   * - Power on the workload at TT
     - 101.5 mW, of which 58.7 mW in the SRAM models and 10.1 mW in the clock
   * - Mean clock arrival at the registers, ``clk`` and ``ring_clk`` (SS, TT, FF)
     - 269, 200 and 162 ps; 268, 198 and 157 ps
   * - Port registers' clock spread at SS
     - 21.8 ps on ``clk`` (at most 50), 0.8 ps on ``ring_clk``
   * - Throughput and latency
     - 3,541 updates per 1,000 cycles, 11 cycles
   * - Synthesized cells, cell area, core area
     - 77,323; 13,664 um2; 28,454 um2
   * - Equivalence, RTL match, structure, crossings, frozen
     - pass; the RTL match rests on random cycles for 344 of 57,239 compare points

The two one-thread audits of the constraints started 21 minutes into the run
and ended after about 96 minutes. The other checks held up to six sessions
beside them until about 45 minutes in. ``make signoff`` uses these figures to
overlap the three levels.

The bench miss
--------------

One run of the locked testbench fails at the grade's clock, ``+test=profile_drain``
at 1.0 ns. A trace with probes in a copy of the RTL placed the fault in the
testbench's model (finding G1 of *Hemipode-MTR design review*, section *Review
of the 1.0 GHz grade*). The block writes the profile at the first edge of
tick 117, after the saturated bank 7 has drained, keeps window number 40 and
reports tick 117, as the interface specifies. The model applied the write in
tick 116, when ``reqP_ready`` fell, and moves the restart to the reported tick
only when the ring response returns, 13 cycles after ready rose again. The
bench's hold of requests to the written profile's meters is 12 cycles from the
take, so it had long ended, and the model predicted window number 41 for the
requests in between. Release 1.0's RTL fails the same way at 1.0 ns, and both
pass at 0.95 and 1.111 ns.

``make mtr_1ghz-check-profile-drain-hold`` shows it: the run fails as locked
and passes with the hold at 40 cycles. The testbench is locked for this
release, so ``bench`` stays open in ``signoff/pending``, and so do
``coverage``, ``mutants`` and ``gatesim``, which stop on the same run. The grade
is therefore not signed off.

The released levels on the shared constraints
---------------------------------------------

Release 1.2 moved the interface constraints of the 900 MHz grade into the
shared file, so both released levels were signed off again, ``mtr`` on
commit ``a58036f`` and ``mtr_tick`` on ``cc10f6d`` (the two differ only in
documents and a comment of the 1.0 GHz grade's settings), with the layouts that make rebuilds unchanged (release 1.0's
``6_final.def`` 515a5d94..., release 1.1's ``7_eco.def`` 5349b649...). The
two runs overlapped as ``make signoff`` now schedules them: ``mtr`` at 8 jobs,
and ``mtr_tick`` at 6 jobs 34 minutes later, once ``mtr`` held only its two
audits and its last few checks::

    SIGNOFF PASS mtr: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mtr_tick: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Jobs
     - Run time
     - Setup at SS
     - Hold at FF
     - Power
   * - ``mtr``
     - 8
     - 2 h 3 min
     - +22.4 ps
     - +7.1 ps
     - 92.0 mW
   * - ``mtr_tick``
     - 6
     - 1 h 53 min
     - +13.8 ps
     - +7.1 ps
     - 92.2 mW

Both give release 1.0's and 1.1's figures, and ``record`` passes at both.
Together they took 2 hours 26 minutes, against 3 hours 20 minutes one after
the other for release 1.1. Each sign-off process held 8 to 11 GB itself,
besides about 2.5 GB for each timer session, and the machine had 3.2 GB left
at the lowest, so no third level could have joined them.
