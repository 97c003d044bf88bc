First synthesis and the queue depth
===================================

The whole RTL was synthesized at the SS corner with SLVT, LVT and RVT cells
available, registers kept as written, and cells named by unit. The first run
used the planned bank queue depth of 4 (commit ``fababec``). The count came out
well above the plan's estimate of about 50,000 cells.

.. list-table:: Cells by unit at queue depth 4
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area with scan flops (um2)
   * - Eight banks
     - 58,136
     - 14,872
     - 12,096
   * - Profiles and window clocks
     - 8,020
     - 1,488
     - 1,185
   * - Unassigned logic (dispatch and glue)
     - 7,377
     - 0
     - 798
   * - Four reorder buffers
     - 6,563
     - 1,196
     - 942
   * - Header stages
     - 2,572
     - 1,026
     - 517
   * - Ring access, ring node, ingress, timebase, synchronizers
     - 2,205
     - 732
     - 437
   * - Total
     - 84,873
     - 19,314
     - 15,976

The banks hold 68% of the cells, at about 7,300 cells each against the plan's
4,800. Most of the difference is the state that travels with every group
(four lengths and four reorder tags through B0 to L2) and the five-slot result
history. The profiles are larger than planned because each of the eight
same-cycle read ports returns the profile together with its window clock at the
present and the previous tick.

Choice of depth
---------------

The rule is to set the depth within 2 to 6 so that the count comes nearest the
planned size. At equal (medium) effort, depth 2 gave 77,950 cells and depth 6
gave 92,133, about 3,500 cells for each step of depth, so no depth reaches
50,000 and depth 2 comes nearest. At depth 2 the project's synthesis (high
effort) gives 75,744 cells and 18,402 flops, 14,792 um2 with scan flops and the
eight SRAMs.

.. list-table:: Depth against size and throughput
   :header-rows: 1

   * - Depth
     - Cells (synthesis)
     - Workload figure (updates per 1,000 cycles)
     - Bar
   * - 2
     - 75,744
     - 3,537
     - 3,500
   * - 4
     - 84,873
     - 3,982
     - 3,800
   * - 6
     - 92,133
     - not run
     - 3,800

Depth 2 is chosen. Its workload figure (3,537, seeds 1 and 2, the ``workload``
run of the testbench) clears the specification's bar of 3,500 at depth 2 by
1%, as the queueing estimate of 3.54 predicted. The locked goal of 3,800 was set
for depth 4, so it fails at depth 2 and stands as a pending item with that
reason.

The depth-6 count comes from a scratch synthesis at medium effort, and the
depth-4 workload figure from the testbench on the depth-4 RTL before the
change. Everything else in this record is from the project's own synthesis
script at high effort.

What was not checked
--------------------

Placed cell counts at depths other than 2 were not measured.
