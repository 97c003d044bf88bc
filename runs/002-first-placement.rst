First placement
===============

The depth-2 netlist (75,744 cells) was taken through the floorplan, the power
grid, the scan swap, global placement, chain stitching, design repair and
detailed placement on eight threads (commit ``0997f2f``, ``make place``, 76 s
for floorplan and placement).

.. list-table:: Placed design
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 155.952 x 187.110 um (1.1998 high to 1 wide)
   * - Core utilization at the floorplan, scan flops and SRAMs counted
     - 52.00%
   * - Utilization after placement
     - 53.3%
   * - Placed standard cells (taps excluded)
     - 80,956 (6,455 SLVT, 13,960 LVT, 64,832 RVT)
   * - Tap cells
     - 4,291
   * - Scan chains
     - 16 of 1,149 to 1,150 flops, ring segment of 165 on chain 7
   * - Worst setup slack at SS, ideal clocks
     - -57.4 ps
   * - Total negative slack at SS
     - -980 ps
   * - Floorplan check
     - 11 passed, 0 failed

Worst paths
-----------

The first run on this netlist showed -257.6 ps, all of it on two scan paths
that cross between the clocks: the lockup latch (on ``clk``) into the SI pins
of the ring-node flops, and the last ring-node flop of chain 7 into
``scan_out[7]``. With ``scan_en`` held low these paths carry nothing in
functional use, so they were cut in the functional constraints and left to the
shift mode.

The remaining paths are all in the bank's update loop::

    Startpoint: g_bank[3].u_bank.u_update.l1_select[0]$_SDFF_PP0_
    Endpoint: g_bank[3].u_bank.u_update.l2_scaled[23]$_DFF_P_
                                    -57.44   slack (VIOLATED)
    Endpoint: g_bank[3].u_bank.u_update.l2_level[17]$_DFF_P_
                                    -44.95   slack (VIOLATED)

About 500 ps of the 1,104 ps arrival is spent before any arithmetic: the
one-hot forward select fans out to the history's 60-bit mux, and the forwarded
stamp is then compared with the group's tick to choose the roll case. The
stamps of every candidate are known one cycle earlier, so the comparison can
move to B3 and leave only the one-hot mux in the loop. That change is the next
step, and it keeps the function as it is.

A trial that fenced the profiles, dispatch, timebase and ring access into a
17 um spine between the bank rows was rejected. The profiles alone are 8,000
cells, the spine was too thin, and the trial route overflowed on 213 gcell
edges against 16 without the fence, with the worst functional slack falling
from +49.9 ps to +9.7 ps (on an earlier netlist).

The picture shows the placement density of this run (OpenROAD's placement
density map over the placed DEF, 480 px), with the four SRAM pairs against the
spine and the fenced header columns at the west and east edges.

.. image:: 002-first-placement.png
   :width: 400

Not checked at this stage: hold, the fast corner, clock trees and routing.
