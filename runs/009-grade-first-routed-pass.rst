1.0 GHz grade: the first routed pass
====================================

The placement that passed the gate (run *1.0 GHz grade: the placement gate*)
went through the tree, routing, leakage recovery and the final stage with the
900 MHz grade's settings for those stages (commit ``463c04b``). The same gate
was then taken on the routed database before recovery, as the grade's review
asks (finding S2).

The gate's own timing
---------------------

The first gate report of the routed database read 34.3 ps of setup slack and
56.6 ps on the loop, where the flow, which times both corners in one session,
read 3.0 ps. The report had read the constraints, whose port budgets
ask for clock arrivals, before it extracted the wires, and the timer then kept
the loads that it had reduced without them. It now writes the extracted wires
and reads them back, as the hand-off views do. On release 1.0's routed
database the corrected report reads 21.1 ps (71.2 ps before), against 28.1 ps
in the flow and 22.4 ps at sign-off after recovery. Placement is timed with
ideal clocks and was not affected.

The first routed pass
---------------------

.. code-block:: text

    Stage 4_cts_tree: setup WNS 54.3 ps TNS 0.0 ps at ss, hold WNS -43.3 ps TNS -17844.8 ps at ff
    Stage 4_cts: setup WNS 0.0 ps TNS 0.0 ps at ss, hold WNS 5.1 ps TNS 0.0 ps at ff
    Stage 5_groute_repaired: setup WNS 4.0 ps TNS 0.0 ps at ss, hold WNS 10.0 ps TNS 0.0 ps at ff
    Stage 5_route: setup WNS 3.0 ps TNS 0.0 ps at ss, hold WNS 8.1 ps TNS 0.0 ps at ff

    Gate of 5_route at ss, clk 1000 ps
    Setup WNS 3.9 ps, TNS 0.0 ps
    Update loop: 5032 endpoints, worst slack 12.0 ps (1.2% of the period)
    Queue credit path: 1436 endpoints, worst slack 46.9 ps (4.7% of the period)
    Flavours: SLVT 8523 (9.8%) LVT 18831 (21.7%) RVT 59256 (68.4%)

The design met the period, but the loop kept 12.0 ps, not 50, so the gate was
missed.

Cause
-----

The tree cost little. On the loop's worst path (``l2_offset[54]`` to
``history_count[23]`` in bank 4) the capture clock, with the reconvergence
credit, arrives 7.6 ps before the launch clock. The loss came after the tree:
setup was repaired to zero slack there, and hold repair then spent setup slack
down to zero again (54.3 ps with the tree, 0.0 ps after hold repair). The
history and L2 registers have both a long branch, the loop, and short ones,
the history's shift from slot to slot, into the same pins, so the delay that
hold repair puts in front of a pin lands on the loop too. The header input
enables are the same case: their data pins take the ports, whose minimum
outside delay is 0, and on the routed database the worst of them,
``hdr_in_valid`` to ``u_header.stage1_data[446]``, ends in two hold buffers and
a delay cell.

Fix
---

The grade's settings now repair setup toward a margin after the tree, again
after hold repair, and on the global routes. Two trials from the same
placement, each on seven threads:

.. list-table::
   :header-rows: 1

   * - Setup margins (tree, after hold, global route)
     - 4_cts WNS (ps)
     - 5_route WNS, flow (ps)
     - Gate WNS (ps)
     - Loop (ps)
     - Credit path (ps)
     - SLVT
   * - none (first pass)
     - 0.0
     - +3.0
     - +3.9
     - +12.0
     - +46.9
     - 9.8%
   * - 50, none, 30
     - +0.4
     - +17.3
     - +19.0
     - +48.1
     - +72.8
     - 10.8%
   * - 50, 40, 30 (adopted, commit ``9aedc27``)
     - +44.8
     - +28.5
     - +32.2
     - +57.1
     - +86.0
     - 9.3%

Global routing of the adopted run ends with 20 tracks of overflow on 20 gcell
edges, one track each, most of them in the channel between the south SRAM
pairs (release 1.0 ends with 14), and detailed routing leaves no violation.
With the adopted margins, on eight threads, the routed database meets the gate
again: the loop keeps 57.1 ps and the credit path 86.0 ps at 9.3% SLVT. The
worst path is the header input enable at 32.2 ps, with the reset path to
``req3_ready`` at 159.4 ps and the stage-2 header enable at 343.4 ps.

Recovery
--------

The first recovery of this database gave setup back to the floor of 15 ps
that recovery keeps, and SLVT fell from 9.3% to 5.6%. The loop kept its cells,
as in release 1.0, but the credit path fell from 86.0 to 15.1 ps: its cells
were kept only on the paths into the queue counts and the written mask, and
the queue write enables into the queue entries (a BUFx6f with 41 loads and
three AO cells before ``queue_entry[0][50]`` of bank 7) had gone to RVT. With
every path into the queue entries kept as well (9,557 cells, commit
``10c2aa7``), recovery leaves:

.. code-block:: text

    Stage 5_recover: setup WNS 15.1 ps TNS 0.0 ps at ss, hold WNS 8.1 ps TNS 0.0 ps at ff
    Flavours after: SLVT 5532 (6.3%) LVT 14247 (16.2%) RVT 68013 (77.5%) other 8 (0.0%)

    Gate of 6_final at ss, clk 1000 ps
    Setup WNS 15.1 ps, TNS 0.0 ps
    Update loop: 5032 endpoints, worst slack 57.1 ps (5.7% of the period)
    Queue credit path: 1436 endpoints, worst slack 86.0 ps (8.6% of the period)

The flow's timing of the final database and the gate report agree (15.1 ps).
The whole flow of the grade, from synthesis to the GDS, takes about 14 minutes
on eight threads.
