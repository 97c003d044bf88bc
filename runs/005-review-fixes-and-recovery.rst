Review fixes and leakage recovery
=================================

A second review of the plan gave six cases (R1 to R6 in *Hemipode-MTR design
review*). Three of them changed the RTL after its freeze, and the layout was
run again from synthesis. The same work added the leakage-recovery stage and a
second routing pass for nets that the router leaves with markers. A first
whole sign-off ran on the recovered layout of commit ``0cc63ea``. A testbench
trial added during it found a double write after a short ring reset, and the
RTL was fixed again (commit ``43d4b29``). The whole sign-off of that commit
failed one electrical item, an input pin without a buffer, which the flow now
adds (commit ``a11603f``). That buffer put a weak inverter at a root of the
scan-enable tree and broke a slew limit by 3%, so the buffer now goes in only
where a pin meets logic, and slew is repaired with a 5% margin (commit
``5844b4f``). The figures below are for that commit unless marked.

RTL changes
-----------

The SRAM model now returns the old word inverted when a read meets a write to
the same address on one edge, because the macro defines nothing then. With that
model the RTL of the first full pass failed six of the eight testbench runs,
for example::

    hot            BENCH FAIL port 0: meter 252 accepted at edge 524 (tick 8):
                   expected seq 2 conform 0, seen seq 2 conform 1

The reading group is always forwarded from the history, so only its profile
number came from the undefined word. A first fix registered the whole written
word (65 flops a bank) and raised the starting utilization to 53.37%, outside
the outline's 52 +- 1 points. The kept fix registers only the written profile
number (5 flops a bank). The reset crossings and the window-count limit were
changed as the design review describes.

The reset-view flops added for R2 opened a new gap. A ring reset pulse that
ends several core cycles before the next ring edge ended on the core side
before the node dropped its request at that edge, so the core side took the
request from before the reset again. A new trial of the ``ring_reset`` run
showed it on commit ``0cc63ea``::

    BENCH FAIL meter write applied more than once around a short ring reset
    in trial 22: 5 conforming requests in 1 runs

The core side now masks the request after a ring reset until it has seen the
level low (commit ``43d4b29``), and all twelve runs pass.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - Area with scan flops and SRAMs (um2)
     - Starting utilization
   * - First full pass (``7ed3a79``)
     - 76,342
     - 18,402
     - -
     - 52.04%
   * - Whole written word registered (not kept)
     - 78,394
     - 18,927
     - 15,189
     - 53.37%
   * - Profile number registered (``e94f981``)
     - 76,698
     - 18,447
     - 14,876
     - 52.27%
   * - Ring request masked after a ring reset (``43d4b29``)
     - 76,747
     - 18,448
     - 14,889
     - 52.32%

Layout
------

The outline stayed at 2,849 sites by 685 rows. Placement missed by 30.8 ps
before the clock trees (ideal clocks), from ``l1_select`` to ``l2_scaled`` in
the update loop. After the trees and repair setup was met by 17.1 ps and hold
by 4.9 ps. Global routing ended 14 tracks over the derated capacity on 14 gcell
edges, all with free tracks, and detailed routing left no marker.

On two earlier layouts, detailed routing left three markers on M4 at the pins
of bank 6's SRAM::

    Violations left: 2 Metal Spacing on M4, 1 Lef58SpacingEndOfLine on M4.

Both times the marked net runs to a pin beside the macro's own VDD shape near
y = 66.4 um. The route stage now takes the wires off the nets of any marker
left and routes them again around the fixed rest. On the layout of commit
``a11603f`` the net alone routed the same way three times, so the stage also
frees the nets on the macro's pins within 1 um of the marker. Eleven nets were
routed again there, and the second round cleared the markers.

The whole sign-off of commit ``43d4b29`` failed one item::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Rebuffering in placement had left three reset-synchronizer pins on the
``rst_n`` pin's own net, and ``buffer_ports`` leaves a pin that already reaches
a buffer as it is. The clock-tree stage of commit ``a11603f`` put a buffer in
front of every input pin with more than one load (``rst_n`` and ``scan_en``)
and fixed the 738 nets between pins and buffers. Its whole sign-off then
failed another item::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 24 pins over; worst rebuffer7492/A 0.3297 ns (at most 0.32)

The new ``scan_en`` buffer had reshaped the scan-enable tree, and an INVx1 at
one of its roots drove ten inverters. The flow's estimate had put that slew
under the limit. In commit ``5844b4f`` a pin gets a buffer only where it
meets logic other than buffers and inverters, the pin-to-buffer nets stay
fixed from the clock-tree stage on, and repair at global routing keeps slew 5%
inside the limit. ``rst_n`` and ``scan_en`` now reach buffers alone.

Leakage recovery
----------------

Recovery swapped 6,553 cells to a higher Vt in four passes of the stage
(5,320, 954, 199 and 80 cells), in about five minutes on eight threads. Worst
setup slack at SS went from +28.0 ps to +15.0 ps in the flow's timing, and
hold at FF stayed at +3.2 ps. TT leakage summed from the Liberty
(``make leakage``):

.. list-table::
   :header-rows: 1

   * - Flavour
     - Cells before
     - Cells after
     - TT leakage before (uW)
     - TT leakage after (uW)
   * - SLVT
     - 4,623 (5.4%)
     - 2,713 (3.2%)
     - 66.9
     - 40.6
   * - LVT
     - 14,457 (16.9%)
     - 10,521 (12.3%)
     - 24.2
     - 19.0
   * - RVT
     - 66,683 (77.7%)
     - 72,529 (84.6%)
     - 10.1
     - 10.9
   * - Standard cells
     - 85,763
     - 85,763
     - 101.2
     - 70.5
   * - SRAMs (typical model)
     - 8
     - 8
     - 1,031.2
     - 1,031.2

The standard cells lose 30% of their leakage. The SRAM figure comes from the
macro's typical-only model and is an estimate. The first working version of
the stage had every batch taken back: a leaf clock buffer moved from LVT to RVT
made its clock 4 ps later, and a shift-mode hold check at FF went to -0.64 ps.
Cells with a pin on a clock network now keep their flavour.

Sign-off
--------

On the recovered layout of commit ``0cc63ea``, a run of ``--only
crossings,slack,electrical`` gave::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    figures: period_ns=1.111 setup_slack_ns=0.021648 hold_slack_ns=0.003517

The crossings check passed with the reset copies behind their new flops, and
its pending row was removed.

The whole sign-off of commit ``0cc63ea`` passed every check that had ended
when it was stopped for the double write (lock, design, bench, coverage,
mutants, size, structure, placement, grid, macros, crossings, LVS, equiv,
gatesim, power, electrical, parasitics, slack, corners, DRC, IR, routing and
rtl). The constraint audit had then run for 60 minutes on one thread each for
the functional and the shift mode without an answer. The whole run of commit
``43d4b29`` was stopped in its audit once the unbuffered ``rst_n`` pin had
failed the electrical check, and the run of commit ``a11603f`` likewise after
the slew miss. Each of the three had passed every other check that had ended.

The whole sign-off of commit ``5844b4f`` ran for 112 minutes on ten cores and
ended open, with the throughput goal as the only item::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed, 6722 s
    PASS  sdc          21 of 21 items passed, 6724 s
    OPEN  goals        1 of 2 items passed
            fail bench_updates_per_kcycle: 3538 (at least 3800) [open: ...]
    figures: setup_slack_ns=0.021963 hold_slack_ns=0.002188 power_mw=91.964
             synth_cells=76739 cell_area_um2=13390 wire_length_um=6.1012e+05
    SIGNOFF OPEN mtr (not signed off): 27 passed; open: goals

The constraint audit with parasitics finished for the first time, within the
doubled time-out (``patience = 6``), and the four pending rows that its
earlier time-outs had left were removed. The worst setup path runs from
``b1_group`` to ``b2_prefix`` in bank 4 (+22.0 ps at SS), and the worst hold
is +2.2 ps at FF. IR drop is 1.70% on VDD and 1.69% on VSS, coverage 99.7% of
lines and 99.6% of branches.

The streamed GDS of commit ``5844b4f``:

.. image:: 005-review-fixes.png
   :alt: Routed layout of commit 5844b4f

Mutants
-------

The mutants of the whole run of commit ``5844b4f`` were caught 27 of 30 over
all modules and 15 of 20 in control logic, against bars of 26 and 14. These
survived:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why the testbench does not see it
   * - ``u_ring_reset_to_core.first_stage`` stuck at 0
     - The core side's view of a ring reset ends one edge earlier. With the
       request mask a leftover request is not taken again, so nothing changes
       at the ports.
   * - SRAM write clock inverted
     - The write lands half a cycle later, still before the next read, so
       zero-delay simulation reads the same words. Timing checks the clock
       pins.
   * - Pipe clock gate test enable stuck at 1
     - The gate stays open, which costs power and changes no result.
   * - ``write_ready`` match inverted in the logic of ``hold``
     - ``hold`` only stops the refresh. Refresh is invisible at the ports
       unless stamps fall more than 32,767 ticks behind, beyond a short run.
   * - ``refresh_blocked`` address compare stuck at 1
     - A due refresh holds back the queue head, so B1 is empty a cycle later
       and the refresh runs in the same tick. Stamps come out the same.
   * - ``refresh_wait`` patience compare inverted
     - The refresh goes ahead of the queue at once rather than after 32
       cycles. It still runs once a tick, and the interface allows the cycle
       that it may add to a request.
   * - Bit 13 of a window number stuck at 0
     - Visible only after 8,192 windows of one profile, beyond a short run.
   * - Bank 4's ``group_write[3]`` stuck at 0
     - At queue depth 2 a bank takes at most two groups a cycle, so lanes 2
       and 3 are never written.
