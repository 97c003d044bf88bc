Update loop with the forward choice in B3 (rejected)
====================================================

The first placement missed by 57.4 ps in the update loop, with about 500 ps
spent on the forward select and the stamp comparison before any arithmetic.
A version of the loop moved the whole forward choice into B3: the stamps of all
five candidates compared with the group's tick there, the case and the
previous count picked there, and the window estimate's part that does not
depend on the distance-2 count formed there. L1 kept only the distance-2 count
and the arithmetic.

The function was unchanged. A lockstep run of the old and the new update unit
side by side (five seeds of two million cycles, every distance from 2 to 6 in
every stamp case) showed no difference at the outputs, and the testbench passed
all eight runs with the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells in synthesis
     - 75,744
     - 81,942
   * - Worst setup slack after placement (ps)
     - -57.4
     - -63.7
   * - Total negative slack after placement (ps)
     - -980
     - -476
   * - Worst path
     - ``l1_select`` to ``l2_scaled`` (L1)
     - ``b3_addr`` to ``l1_scaled_base`` (B3)

The loop itself gained slack, but B3 now carried the address match, the
select, the previous-count mux and a multiply, and became the worst path. The
change also cost about 6,200 cells. It was rejected and the loop was left as it
was.

The same netlist as the first placement, taken on through the clock tree,
timing repair and global routing on eight threads, reached a setup slack of
+19.6 ps at SS and a hold slack of +5.2 ps at FF after repair (record of the
first full pass). So the loop closes with the tree and repair in place, and the
placement figure of -57.4 ps (5.2% of the period) stands as the placement
result.
