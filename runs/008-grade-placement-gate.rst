1.0 GHz grade: the placement gate
=================================

The grade ``mtr_1ghz`` takes release 1.1's RTL, the RTL of release 1.0 with the
tick-period patch, and synthesizes it whole with ``clk`` at 1,000 ps
(``constraints/mtr_1ghz_func.sdc``). Synthesis gave 77,331 cells, 18,480 of them
registers, against 76,747 at 900 MHz, and estimated the clock missed by 31 ps on
the update loop (``b3_mantissa`` to ``l1_refill`` in bank 0). It took 39 s on
four threads.

The floorplan is release 1.0's: the same outline, pin places, SRAM places and
header columns. Only the M8 straps of the grid are twice as dense. The
utilization at the floorplan is 52.65%, against 52.32% for release 1.0, so the
outline holds the grade.

The gate is positive: with scan flops, clock gates, 5% OCV and 33 ps of
uncertainty in, and SLVT at most 35% of the cells, the placement must meet the
period, and the update loop and the queue credit path must each keep about
50 ps. ``make mtr_1ghz-gate`` writes the figures into
``build/mtr_1ghz/layout/reports/3_place_gate.rpt``. The loop is every path into
the banks' L2 and history registers. The credit path is every path into the
banks' queue entries and counts and the dispatch's written mask, which B0's pop
decision reaches through the free count, the credit check and the queue write
enables.

First placement, no setup repair
--------------------------------

The flow of the 900 MHz grade repairs setup only once the clock tree is built.
Placed that way at 1.0 GHz, with ideal clocks, the design met the period by
3.1 ps, all of it on the update loop::

    Gate of 3_place at ss, clk 1000 ps
    Setup WNS 3.1 ps, TNS 0.0 ps
    Update loop: 5032 endpoints, worst slack 3.1 ps (0.3% of the period)
    Queue credit path: 1436 endpoints, worst slack 57.2 ps (5.7% of the period)
    Flavours: SLVT 7430 (9.1%) LVT 16933 (20.7%) RVT 57572 (70.3%)

The worst path runs from ``l1_rate[0]`` through a chain of full adders into
``l2_margin[47]`` of bank 0. It is the same loop that set
the clock of release 1.0, and synthesis had already given its critical cells
SLVT. Nothing in the placement is long: the path stays inside one bank's
update unit. The loop needed only sizing and flavour, which the flow had not yet
applied, so no RTL change was planned.

Setup repair on the placement
-----------------------------

The grade's settings (``flow/mtr_1ghz.tcl``) repair setup on the placement
toward a slack of 50 ps, with every flavour free. Trials at 40 and 60 ps, and
the adopted 50 ps, gave:

.. list-table::
   :header-rows: 1

   * - Setup margin on the placement
     - WNS (ps)
     - Update loop (ps)
     - Credit path (ps)
     - SLVT
   * - none
     - +3.1
     - +3.1
     - +57.2
     - 9.1%
   * - 40 ps (trial)
     - +70.1
     - +70.1
     - +103.3
     - 11.8%
   * - 60 ps (trial)
     - +81.2
     - +81.7
     - +108.4
     - 12.2%
   * - 50 ps (adopted, commit ``9aedc27``)
     - +67.9
     - +76.3
     - +93.1
     - 11.6%

The gate is met with 11.6% SLVT, far under the cap of 35%, for 33 um2 more cell
area. The placed utilization is 54.21%.

The two paths of the review
---------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Placed slack (ps)
   * - ``u_core_reset_sync.second_stage`` to ``req3_ready`` (the review's about 350 ps for 180 um)
     - +156.5, arrival 310.5 ps of 467 ps
   * - ``rst_n`` to ``req3_ready``
     - +170.7
   * - ``hdr_in_valid`` to the stage-1 data enables (512 loads)
     - +126.6
   * - ``u_header.stage1_valid`` to the stage-2 data enables (512 loads over 187 um)
     - +267.3

The reset path runs through a buffer tree and stays well inside its share.
The header enables are the tightest port paths. After the tree and hold
repair the input enable holds the worst slack of the design (run *1.0 GHz
grade: the first routed pass*), because hold repair pads the header inputs,
whose minimum outside delay is 0.

Tick flops
----------

The ECO of release 1.1 lost 8.6 ps of setup at sign-off through the load that
its patch added on the tick flops. The grade is synthesized whole, so synthesis
buffers the tick bits like any other net. At placement each of the 16 tick
flops drives 1 to 9 loads, and the worst path from them (``tick[0]`` to bank
3's ``b2_stamp_delta[15]``) has 134.1 ps. In release 1.0's placement, timed the
same way at 1,111 ps, they drive 2 to 6 loads with 68.2 ps. After recovery the
grade's worst path from the tick flops has 15.7 ps, the floor that recovery
keeps, so the tick flops cost the grade nothing that recovery does not give
back on purpose.

Checks
------

``make mtr_1ghz-check-floorplan`` passes 14 items on the placement, among them
the 16 chains of 1,153 to 1,154 flops and the comparison with release 1.0's
floorplan: 1,387 signal pins on the same layer and shape, the 14 VDD and 14 VSS
straps on M9, and the 8 SRAMs at the same places and orientations.
``make mtr_1ghz-equiv`` proves the synthesized and the placed netlists equal to
the grade's RTL (EQUIVALENT, 67 s for both).
