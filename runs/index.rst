Runs
====

Each row is a run of the flow on the committed sources. Slacks are at SS with
5% derates; hold is at FF. A dash means that the stage did not produce the
figure. The record of each run that decided something is linked in the last
column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - Synthesis, depth 4
     - ``fababec``
     - synthesis
     - -868 (ideal, unbuffered)
     - -1,311,590
     - -
     - -
     - -
     - 14,521
     - `First synthesis and the queue depth <001-first-synthesis.rst>`__
   * - Synthesis, depth 2
     - ``0997f2f``
     - synthesis
     - -209 (ideal, unbuffered)
     - -
     - -
     - -
     - -
     - 13,403
     - `First synthesis and the queue depth <001-first-synthesis.rst>`__
   * - Placement, depth 2, scan paths timed across clocks
     - before ``ce83256``
     - global placement
     - -257.6
     - -298
     - -
     - -
     - -
     - 15,294
     - `First placement <002-first-placement.rst>`__
   * - Placement, depth 2
     - ``0997f2f``
     - global placement
     - -57.4
     - -980
     - -
     - -
     - -
     - 15,294
     - `First placement <002-first-placement.rst>`__
   * - Placement, update loop with the forward choice in B3 (rejected)
     - uncommitted, on ``0997f2f``
     - global placement
     - -63.7
     - -476
     - -
     - -
     - -
     - 15,345 (81,942 cells in synthesis)
     - `Update loop with the forward choice in B3 <003-loop-restructure.rst>`__
   * - Full pass, first sign-off
     - ``61da0dc``
     - GDS, whole sign-off
     - +31.6 (sign-off)
     - 0
     - +2.4 (sign-off)
     - 0
     - 0
     - 13,344
     - `First full pass <004-first-full-pass.rst>`__
   * - Full pass, second sign-off
     - ``7ed3a79``
     - GDS, whole sign-off
     - +25.4 (flow)
     - 0
     - +3.1 (flow)
     - 0
     - 0
     - 13,344
     - `First full pass <004-first-full-pass.rst>`__
   * - Mesh at 10.8 um
     - ``d679fb8``
     - GDS, power and IR only
     - +26.8 (flow)
     - 0
     - +3.1 (flow)
     - 0
     - 0 (router)
     - -
     - `First full pass <004-first-full-pass.rst>`__
   * - Review fixes, whole written word registered (not kept)
     - uncommitted, on ``72d1360``
     - GDS
     - +20.7 (flow)
     - 0
     - +3.0 (flow)
     - 0
     - 3, then 0 after one round of routing again
     - 13,762 (synthesis, 53.37% at the floorplan)
     - `Review fixes and leakage recovery <005-review-fixes-and-recovery.rst>`__
   * - Review fixes and recovery, whole sign-off stopped
     - ``0cc63ea``
     - GDS, recovered, whole sign-off up to the audit
     - +21.6 (sign-off)
     - 0
     - +3.5 (sign-off)
     - 0
     - 0
     - 13,485 (synthesis)
     - `Review fixes and leakage recovery <005-review-fixes-and-recovery.rst>`__
   * - Ring request masked after a ring reset
     - ``43d4b29``
     - GDS, recovered, whole sign-off up to the audit
     - +15.1 (flow)
     - 0
     - +3.1 (flow)
     - 0
     - 0
     - 13,497 (synthesis)
     - `Review fixes and leakage recovery <005-review-fixes-and-recovery.rst>`__
   * - Input pins buffered in front of all loads
     - ``a11603f``
     - GDS, recovered, whole sign-off up to the audit
     - +15.1 (flow)
     - 0
     - +3.4 (flow)
     - 0
     - 3, then 0 after two rounds of routing again
     - 13,497 (synthesis)
     - `Review fixes and leakage recovery <005-review-fixes-and-recovery.rst>`__
   * - Input pins buffered where they meet logic, slew margin
     - ``5844b4f``
     - GDS, recovered, whole sign-off (SIGNOFF OPEN, goals only)
     - +22.0 (sign-off)
     - 0
     - +2.2 (sign-off)
     - 0
     - 0
     - 13,497 (synthesis)
     - `Review fixes and leakage recovery <005-review-fixes-and-recovery.rst>`__
   * - Hold margin 10 and 8 ps, recovery as an ECO, release 1.0
     - ``1a27948``
     - GDS, recovered, whole sign-off (SIGNOFF PASS, 29 passed)
     - +22.4 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 13,443 (placed, sign-off)
     - `Hold margin, recovery as an ECO and release 1.0 <006-hold-margin-and-release.rst>`__
   * - Tick period ECO, first five runs of the stage (patch far from its registers, released cells free in repair, locked cells not swapped, shared scan enable, period write gated by the reset)
     - ``844d501`` to ``a50e4ef``
     - ECO stage, routed and extracted
     - -81.8, -16.3, -14.9, +6.1, +2.9 (flow)
     - -1,670 to 0
     - +7.2 to +8.0 (flow)
     - 0
     - 0
     - 15,858 (ECO, flow)
     - `Tick period as a functional ECO (release 1.1) <007-tick-period-eco.rst>`__
   * - Tick period ECO, release 1.1 layout
     - ``127f96a``
     - ECO stage, GDS, whole sign-off at ``mtr_tick`` (SIGNOFF PASS, 29 passed)
     - +13.8 (sign-off), +3.3 (flow)
     - 0
     - +7.1 (sign-off), +8.0 (flow)
     - 0
     - 0
     - 13,486 (placed, sign-off)
     - `Tick period as a functional ECO (release 1.1) <007-tick-period-eco.rst>`__
   * - Release run of release 1.1, both levels from a clean clone
     - ``63212b8``
     - whole flow, hand-off views, own checks, equivalence, sign-off with ``--release`` at ``mtr`` and ``mtr_tick`` (SIGNOFF PASS, 30 passed at each)
     - +22.4 (``mtr``), +13.8 (``mtr_tick``), sign-off
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 13,486 (``mtr_tick``, sign-off)
     - `Tick period as a functional ECO (release 1.1) <007-tick-period-eco.rst>`__
   * - 1.0 GHz grade, placement without setup repair
     - before ``463c04b``
     - global placement
     - +3.1 (ideal clocks; loop +3.1, credit path +57.2)
     - 0
     - -
     - -
     - -
     - 15,516
     - `1.0 GHz grade: the placement gate <008-grade-placement-gate.rst>`__
   * - 1.0 GHz grade, setup repair on the placement toward 50 ps
     - ``9aedc27``
     - global placement
     - +67.9 (ideal clocks; loop +76.3, credit path +93.1, SLVT 11.6%)
     - 0
     - -
     - -
     - -
     - 15,549
     - `1.0 GHz grade: the placement gate <008-grade-placement-gate.rst>`__
   * - 1.0 GHz grade, first routed pass
     - ``463c04b``
     - GDS, recovered
     - +3.9 (gate, before recovery; loop +12.0, credit path +46.9)
     - 0
     - +8.1 (flow)
     - 20 tracks
     - 0
     - -
     - `1.0 GHz grade: the first routed pass <009-grade-first-routed-pass.rst>`__
   * - 1.0 GHz grade, setup margins after the tree and on the global routes
     - ``9aedc27``
     - GDS, recovered
     - +32.2 (gate, before recovery; loop +57.1, credit path +86.0, SLVT 9.3%)
     - 0
     - +8.1 (flow)
     - 20 tracks
     - 0
     - -
     - `1.0 GHz grade: the first routed pass <009-grade-first-routed-pass.rst>`__
   * - 1.0 GHz grade, credit path kept through recovery, first recording run (stopped)
     - ``10c2aa7``
     - GDS, recovered, sign-off up to the layout checks (``electrical`` failed on the scan-enable tree)
     - +15.1 (flow)
     - 0
     - +8.1 (flow)
     - 20 tracks
     - 0
     - -
     - `1.0 GHz grade: grid, closure and sign-off <010-grade-signoff.rst>`__
   * - 1.0 GHz grade, scan-enable tree repaired, recording run
     - ``71039fa``
     - GDS, recovered, whole sign-off with ``--record`` (SIGNOFF FAIL, 25 passed, the bench miss open)
     - +19.4 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 20 tracks
     - 0
     - -
     - `1.0 GHz grade: grid, closure and sign-off <010-grade-signoff.rst>`__
   * - Released levels on the shared constraints, two sign-offs overlapped
     - ``a58036f``, ``cc10f6d``
     - whole sign-off at ``mtr`` (8 jobs) and ``mtr_tick`` (6 jobs) side by side (SIGNOFF PASS, 30 passed at each)
     - +22.4 (``mtr``), +13.8 (``mtr_tick``), sign-off
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 13,486 (``mtr_tick``, sign-off)
     - `1.0 GHz grade: grid, closure and sign-off <010-grade-signoff.rst>`__
   * - Ring access mended, all three levels laid out again; 1.0 GHz grade with release 1.2's earlier settings
     - ``9594d76``
     - GDS, recovered (``mtr``, ``mtr_tick``, ``mtr_1ghz``)
     - ``mtr`` +15.0 (flow); ``mtr_tick`` +3.7 (flow); ``mtr_1ghz`` -4.4 (gate, routed, before recovery)
     - 0
     - +8.0 (flow)
     - 0; 32 tracks at ``mtr_1ghz``
     - 0
     - -
     - `The ring access across a short core reset <011-ring-access-reset.rst>`__
   * - 1.0 GHz grade, setup repair toward 30 ps again after hold repair on the global routes
     - ``0960117``
     - GDS, recovered, sign-off slack and electrical
     - +13.6 (sign-off; gate +22.2 routed, +3.6 final)
     - 0
     - +6.4 (sign-off)
     - 32 tracks
     - 0
     - -
     - `The ring access across a short core reset <011-ring-access-reset.rst>`__
   * - First release run of release 1.2, three levels overlapped
     - ``5f104d7``
     - whole flow, own checks, equivalence, sign-off with ``--release`` (``mtr`` SIGNOFF PASS, 30 passed; ``mtr_tick`` FAIL on clock slew; ``mtr_1ghz`` FAIL on the listed bench miss only)
     - +21.8 (``mtr``), +14.7 (``mtr_tick``), +13.6 (``mtr_1ghz``), sign-off
     - 0
     - +5.9 (sign-off)
     - 0
     - 0
     - 13,505 (``mtr``, sign-off)
     - `The ring access across a short core reset <011-ring-access-reset.rst>`__
   * - Release run of release 1.2, after the twin buffer
     - ``54bc340``
     - whole flow, own checks, equivalence, sign-off with ``--release`` (``mtr`` SIGNOFF PASS, 30 passed; ``mtr_tick`` ERROR on the twin buffer's name)
     - +21.8 (``mtr``), sign-off
     - 0
     - +5.9 (sign-off)
     - 0
     - 0
     - 13,505 (``mtr``, sign-off)
     - `The ring access across a short core reset <011-ring-access-reset.rst>`__
   * - Release run of release 1.2, after the twin buffer's name
     - ``ec504f7``
     - whole flow, own checks, equivalence; sign-off stopped (``mtr`` killed for memory 8 minutes in)
     - -
     - -
     - -
     - -
     - -
     - -
     - `The ring access across a short core reset <011-ring-access-reset.rst>`__
   * - Release run of release 1.2
     - ``28da551``
     - whole flow, own checks, equivalence, sign-off with ``--release`` (``mtr`` and ``mtr_tick`` SIGNOFF PASS, 30 passed at each; ``mtr_1ghz`` SIGNOFF FAIL on the listed bench miss only, 26 passed)
     - +21.8 (``mtr``), +14.6 (``mtr_tick``), +13.6 (``mtr_1ghz``), sign-off
     - 0
     - +5.9 (sign-off)
     - 0
     - 0
     - 13,505 (``mtr``), 13,546 (``mtr_tick``), sign-off
     - `The ring access across a short core reset <011-ring-access-reset.rst>`__
