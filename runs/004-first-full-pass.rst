First full pass
===============

The depth-2 netlist was taken from placement through the clock trees, timing
repair at SS and FF, global and detailed routing, fill and the GDS merge on
eight threads (commit ``61da0dc``, ``make final``, about six minutes), and the
whole sign-off was run on the result.

Flow
----

The tree builder puts the SRAM clock pins on their own strong buffer, fed three
levels above the nearest register leaf, and delays the ring clock's root by
nine buffers so that its mean latency matches the core clock's (307 ps against
307 ps at SS). Without that delay the ring crossings and the last flop of
chain 7 missed hold in shift mode, where both clocks arrive in phase.

.. list-table:: Timing of the flow's own reports (SS setup, FF hold)
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - Clock trees, before repair
     - -46.8
     - -149
     - -37.7
   * - Clock trees, repaired
     - +22.6
     - 0
     - +5.0
   * - Global route, before repair
     - +20.6
     - 0
     - -7.2
   * - Global route, repaired
     - +20.6
     - 0
     - +5.2
   * - Detailed route and extraction
     - +25.4
     - 0
     - +3.1

Global routing left no overflow and detailed routing no violations. The first
try routed with 211 violations, all at the SRAM pins and between the two SRAMs
of each pair: the R0 SRAMs stood 36 nm off the M5 track grid and their pair
partner 10 nm away. Moving each R0 SRAM so that an M5 track runs half a pitch
west of its pin column cleared all of them.

Sign-off
--------

The whole sign-off ran for 77 minutes. It passed lock, design, bench, coverage
(99.7% of lines, 99.6% of branches), mutants (28 of 30 over all modules, 14 of
20 in control), size, placement, macros, grid, routing, DRC, LVS, corners,
slack and electrical::

    PASS  slack        42 of 42 items passed
    figures: setup_slack_func_SS_ns=0.03157 hold_slack_func_FF_ns=0.002396
             placed_cells=85563 utilisation_pct=55.2 wire_length_um=607886
             router_violations=0 drc_violations=0

Four groups of checks did not:

* The netlist reader stopped on the final netlist::

      ERROR: Cannot add cell `\g_bank0_u_bank_u_sram_u_macro_clock' because a
      signal with the same name was already created

  The flow had given each SRAM's clock buffer the name of the net that it
  drives. Gate simulation, equivalence, the RTL comparison, structure,
  crossings, power and IR drop all read that netlist and so could not run.
  The same naming, in the scan-enable tree, made the parasitics reader take
  net nodes for pins, and 482 loaded nets had no parasitics. The buffers now
  have names of their own.
* The audit of the constraints with parasitics (clocks, sdc, constrained,
  exceptions) had not finished after 60 minutes and timed out. The same checks
  pass in about seven minutes on the placed DEF in CI.
* The throughput goal is locked at 3,800 updates per 1,000 cycles, the bar for
  the planned depth of 4. The chosen depth is 2, whose bar is 3,500, and the
  workload run gives 3,537.
* The figures had no row in the run table of the sign-off command yet.

The routed picture of the README is the streamed GDS of this run.

Second run and the grid
-----------------------

With the buffers renamed, the whole sign-off was run again on the same layout
(commit ``7ed3a79``). Structure, equivalence (6 of 6), the RTL
comparison, gate simulation (16 of 16), LVS, DRC, parasitics, slack (42 of 42),
electrical and power then passed. Two checks failed::

    FAIL  crossings    4 of 5 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry:
            u_ring_node.out_data[51] (ring_clk) to scan_out[8] (clk)
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.3344 % (at most 2), 16.3 mV at g_bank[5].u_bank.u_sram.u_macro

The crossing is the scan output of the chain that ends in the ring segment,
which carries data only while shifting; it now has its own entry. The drop sat
at the SRAMs, fed over seven M9 straps of each supply at a 21.6 um pitch. Two
grids were tried:

.. list-table::
   :header-rows: 1

   * - Grid
     - Routing
     - Static drop
   * - As run: M5 at 5.4 um, M8 and M9 at 21.6 um
     - clean
     - 2.33% (VDD), 2.35% (VSS)
   * - M5 at 2.7 um, M8 and M9 at 10.8 um
     - 3 violations left, overflow on 12 gcell edges (M5 carries the crossbar)
     - not run
   * - M5 at 5.4 um, M8 and M9 at 10.8 um (kept)
     - clean, setup +26.8 ps at SS, hold +3.1 ps at FF (flow)
     - 1.70% (11.9 mV), power 91.6 mW (power and IR run only)

The constraint audit with parasitics (clocks, sdc, constrained, exceptions)
again ran into its time-out. The run ended as follows, and its figures were
written to the run table of the sign-off command (``runs/signoff.csv``)::

    SIGNOFF FAIL mtr (not signed off): 21 passed; failed: crossings, ir, clocks,
      sdc, constrained, exceptions, goals
    figures: bench_updates_per_kcycle=3537 bench_idle_latency_cycles=11
      synth_cells=76342 cell_area_um2=13344 wire_length_um=6.0789e+05
      power_mw=91.651 setup_slack_ns=0.03157 hold_slack_ns=0.002396

The power and IR run on the kept grid (commit ``d679fb8``) reported::

    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 14 pin shapes on M9
    figures: power_mw=91.625 ir_drop_pct=1.701 ir_drop_mv=11.907

The whole sign-off has not yet been run on the kept grid, so DRC, LVS and the
routing checks of that grid are unchecked. The picture below is the streamed
GDS of the kept grid (KLayout, 440 px), the same as the README's.

.. image:: 004-first-full-pass.png
   :width: 400
