Hemipode-MTR integration notes
==============================

The ``mtr`` block is a hard macro of ASAP7 standard cells and eight SRAMs. The
chip places four of them, one beside each group of four ingress pipelines,
each on a node of the register ring. The pins follow the data flow. The
parser's header bus enters on the west edge and leaves on the east edge, the
request and response ports are on the north edge, and the ring, scan, clock
and reset pins are on the south edge. What the ports do is specified in
*Hemipode-MTR interface*, and the design behind them in *Hemipode-MTR
specification*.

Outline and pins
----------------

The outline is fixed at 156.006 x 187.110 um (29,190.3 um2), with a core of
2,849 sites by 685 rows (153.846 x 184.950 um) inset by 1.080 um on each
side. It was derived from the netlist at 52% starting utilization and frozen
with the RTL. The pins are drawn as in the table, and ``build/handoff/mtr.lef``
gives every pin's shape.

.. list-table::
   :header-rows: 1
   :widths: 12 44 10 34

   * - Edge
     - Pins
     - Layer
     - Arrangement
   * - West
     - ``hdr_in_valid``, ``hdr_in_data`` (513)
     - M4
     - One pin per standard-cell row (0.27 um pitch), centred on the edge
   * - East
     - ``hdr_out_valid``, ``hdr_out_data`` (513)
     - M4
     - In the same rows as the matching west pins
   * - North
     - ``reqP_*`` and ``rspP_*`` (152)
     - M5
     - The 38 pins of port ``P`` spread over the ``P``-th quarter of the
       width inside the header columns, port 0 at the west
   * - South
     - Ring, scan, clocks and resets (209)
     - M5
     - Spread evenly over the core width

The block takes every layer from M1 to M9. Its cells use M1, its signals are
routed on M2 to M7, and its supply mesh is on M8 and M9. The abstract
therefore blocks the whole outline on M1 to M9, and you must route the chip's
signals around the block, not over it. No channel through it is reserved.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 900 MHz (1.111 ns)
     - Core clock of the meters, the request and response ports and the
       header bus
   * - ``ring_clk``
     - 200 MHz (5.0 ns)
     - Register ring, asynchronous to ``clk``

The block needs no phase relation between the two clocks, since all signals
between them are synchronized inside it. ``ring_clk`` must not run faster than
200 MHz: the specification's *Time to B2* bound counts on a ring cycle of at
least 4.5 ``clk`` cycles, and with a faster ring a group can reach B2 late
enough to take the wrong tick. A ring access crosses as
a request level from the ring node and an acknowledge level back, each through
two flops of the receiving clock, and the flit and the answer are held stable
while those levels are up. Each reset's copy in the other domain passes two
flops of that domain's clock as well. No other signal crosses. The port budgets below
are counted from the mean clock arrival at the block's port registers, so
balance your clock tree to the block's insertion delay, which comes with the
hand-off views. In scan shift both clocks run at 100 MHz. Drive them in phase
from one test clock in that mode, because one chain passes from the ``clk``
flops to the ``ring_clk`` flops through a lockup latch.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` resets the ring node. Both are
active low. You can assert either one alone, at any time and without regard to
its clock, and the block synchronizes the release to two clean edges of the
domain's clock. Keep that clock running until the release has been seen. A
port whose logic is in reset refuses transfers from the moment the reset is
asserted. The effect of each reset at the ports is listed in *Hemipode-MTR
interface*, section Resets.

At power-up, hold both resets asserted until both clocks run, then release
them in either order. If the ring is released first, its accesses to this
node are answered with "core in reset" until the core has cleared its meters,
as described below.

Assert ``rst_n`` only together with the parser's reset. The two header stages
reset with the core, so headers in them or arriving during the reset are lost,
and so are headers at the first three edges after the release.

After ``rst_n`` is released, each bank clears its 128 meter words, and
``reqP_ready`` rises when the 128 cycles of the clear are over. Ring accesses
until then, and for up to three ring cycles after ``reqP_ready`` rises, are
answered with "core in reset" and have no effect. A ring reset alone leaves the
meters running, and a core reset alone leaves the ring passing flits.

A ring reset during an access to this node loses the response. The core side
still finishes the access, so a write may or may not have taken effect. Read
a meter word back to find out. Write a profile again, since no read gives the
tick at which its window clock restarted.

Request flow control
--------------------

``reqP_ready`` is one register shared by the four ports. Besides reset and the
clear, it falls when the beat buffer or a reorder buffer is nearly full, and
for the whole of a profile write over the ring. A profile write stops request
intake until every accepted request has left the bank pipes, then writes the
profile and lets requests in again. Profile reads do not touch
``reqP_ready``. A meter access holds only its own bank, whose responses pause
for at most 14 cycles, so it lowers ``reqP_ready`` only if that bank's queue
fills and the beats back up behind it.

Port timing
-----------

The input and output delays below are your share of each cycle. The block
meets its share at SS with 5% OCV, and meets hold at FF with an outside delay
as short as 0. All ports are timed with a ``BUFx2_ASAP7_75t_R`` driver and a
3 fF load.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 40

   * - Ports
     - Clock
     - Your share
     - Meaning
   * - ``reqP_valid``, ``reqP_index``, ``reqP_length``, ``reqP_seq``
     - ``clk``
     - 500 ps
     - Input delay, your launch register to the pin
   * - ``reqP_ready``
     - ``clk``
     - 500 ps
     - Output delay, the pin to your capture register
   * - ``rspP_valid``, ``rspP_conform``, ``rspP_seq``
     - ``clk``
     - 500 ps
     - Output delay
   * - ``hdr_in_valid``, ``hdr_in_data``
     - ``clk``
     - 610 ps
     - Input delay from the parser, two blocks away
   * - ``hdr_out_valid``, ``hdr_out_data``
     - ``clk``
     - 610 ps
     - Output delay toward the next block
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 2.0 ns
     - Input delay from the previous ring node
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - 2.0 ns
     - Output delay to the next ring node
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 222 ps
     - Functional mode only, so that no endpoint is unconstrained

In scan shift every port has 2.0 ns of a 10 ns period.

All outputs come from registers. ``reqP_ready``, ``rspP_valid``,
``hdr_out_valid`` and ``ring_out_valid`` are also forced low by their domain's
reset through an asynchronous path, which is bounded by one period of its
clock and not checked for hold. Each ring node adds one ``ring_clk`` cycle to
the ring's latency.

Header bus
----------

The bus is 512 bits of data plus a valid bit, and it takes exactly two ``clk``
cycles from the west pins to the east pins. Its width and latency belong to
the parser's owner. The block places, scans and times the two stages, and any
change to them has to come from the parser's side. Stage 1 stands in a 4 um
column against the west pins and stage 2 in one against the east pins, one
flop per row in pin order. The data stages load only when valid is high.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Port
     - Dir
     - Function
   * - ``scan_en``
     - in
     - High in shift, low in functional use. It also opens all bank clock
       gates.
   * - ``scan_in[15:0]``
     - in
     - Chain inputs
   * - ``scan_out[15:0]``
     - out
     - Chain outputs, each driven by a buffer from the last element of its
       chain

There are two timed modes. In the functional mode ``scan_en`` is low and the
clocks run at full rate. A capture cycle is a functional cycle and is covered
by that mode. In shift ``scan_en`` is high and both clocks run at 100 MHz.

The chains are stitched after placement, sixteen chains of 1,151 to 1,152
flops in the released layout. The scan flops
have only an inverting output, so every link of a chain inverts the data, and
your patterns must allow for that. The ring-domain flops form one segment at
the end of one chain, behind a lockup latch. The synchronizer flops are on no
chain. The order of every chain, from ``scan_in`` to ``scan_out``, comes with
the netlist as a listing of its elements.

Power
-----

The supply pins are the M9 straps of the block's mesh, 14 for ``VDD`` and 14
for ``VSS``. Each is 1.6 um wide and runs upright from 1.071 um to
186.039 um. The straps of one net stand on a 10.8 um pitch, with the other
net's straps halfway between (``VSS`` from x = 5.68 um, ``VDD`` from
x = 11.08 um, left edges). M8 carries the crossing straps of the mesh inside
the block. Connect your grid to the M9 straps.

The block's static IR drop is limited to 2% of the supply on each rail, at the
typical corner and with 1.8 mW for each SRAM. That drop is counted from the
block's M9 pins inward. The drop of your grid down to those pins adds to it,
so the chip's budget must leave room for the block's 2%.

Hand-off views
--------------

The views are taken from the routed database after leakage recovery.
``make handoff`` collects them in ``build/handoff``. Each corner's Liberty and
SPEF is written in a session of its own, and so is the timing of each mode at
each corner, so that a fast view never carries the slow corner's delays.
``MANIFEST.txt`` in that folder lists every file with its size and SHA-256
checksum, and names the commit that built them.

The router writes the netlists, the abstract, the SPEF (with the kit's
extraction rules) and the Liberty timing models (from the functional
constraints without their driving cells, so that the clock port's driver is
not counted into every arc). The GDS is merged by KLayout from the DEF and the
kit's cell layouts. The constraints and the timing reports come from the
router's timer, reading the final database with its extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``mtr.gds``
     - Full layout with the standard cells and SRAMs merged
   * - ``mtr.lef``
     - Abstract with the pins, the M9 supply straps and the obstructions
   * - ``mtr_ss.lib``, ``mtr_tt.lib``, ``mtr_ff.lib``
     - Port timing at SS, TT and FF in the functional mode
   * - ``mtr.v``
     - Gate-level Verilog with the scan chains stitched, without taps and
       fillers
   * - ``mtr_physical.v``
     - The same netlist with the taps, the fillers and the supply pins
   * - ``scan_chains.txt``
     - Elements of every chain in order from ``scan_in`` to ``scan_out``
   * - ``mtr_ss.spef``, ``mtr_tt.spef``, ``mtr_ff.spef``
     - Parasitics of the routed block. The kit has one set of extraction
       rules, so the three files differ only slightly, on a few dozen nets.
   * - ``mtr_func.sdc``, ``mtr_shift.sdc``
     - The constraints of each mode as the timer writes them after reading
       them on the final layout
   * - ``timing_func_ss.rpt``, ``timing_func_ff.rpt``,
       ``timing_shift_ss.rpt``, ``timing_shift_ff.rpt``
     - Worst setup and hold paths of each path group, by mode and corner
   * - ``leakage_route.txt``, ``leakage_final.txt``
     - Cells and TT leakage by threshold-voltage flavour before and after
       recovery
   * - ``check_views.rpt``
     - Result of the readback check below

The Liberty views are written from the functional constraints, which hold
``scan_en`` low, so that port has no arcs. The scan output of the chain that
ends in the ring segment has its clock-to-output arc from ``ring_clk``. The
functional constraints cut that path, but the timing model keeps it. Each
reset has setup arcs to both clocks and a combinational arc to every output
that it forces low.

The readback check (``scripts/check_views.tcl``) reads the LEF and every
Liberty view into a new session of the timer and compares them with the final
DEF and the port list of ``rtl/mtr.sv``. It fails on any difference in the
port names, directions, pin layers or pin edges, or in the outline, on a clock
pin that is not marked as a clock, and on a synchronous port without its
setup, hold or clock-to-output arcs to the clock that the constraints time it
to. You can run ``make case-views-pin-layer`` to see it fail on a LEF with
one pin moved to another layer.

Figures at hand-off
-------------------

These are the figures of the release run, the whole sign-off of commit
``1a27948`` (run record *Hold margin, recovery as an ECO and release 1.0*).

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Figure
     - Value
   * - Setup at SS, worst slack
     - +22.4 ps (functional), +4,649 ps (shift)
   * - Hold at FF, worst slack
     - +7.1 ps in both modes
   * - Mean clock arrival at the registers, ``clk`` (SS, TT, FF)
     - 255, 188 and 151 ps
   * - Mean clock arrival at the registers, ``ring_clk`` (SS, TT, FF)
     - 264, 195 and 154 ps
   * - Spread of the port registers' clock arrival at SS
     - 23 ps on ``clk``, 1.5 ps on ``ring_clk``
   * - Clock slew at TT, worst
     - 29 ps
   * - Power on the workload at TT
     - 92.0 mW, of which 54.4 mW in the SRAM models
   * - Static IR drop at TT
     - 1.70% on ``VDD``, 1.69% on ``VSS``
   * - Standard cells
     - 86,663, besides the 8 SRAMs, 55.6% of the core
   * - Vt mix
     - SLVT 3.1%, LVT 11.9%, RVT 84.9%
   * - TT leakage of the standard cells
     - 70.3 uW

The clock arrivals are what the chip's tree must balance to, because the port
budgets count from them (section Port timing).

Release 1.1
-----------

Release 1.1 (level ``mtr_tick``) adds the tick period register of *Hemipode-MTR
interface*, section *Tick period (release 1.1)*. It is a functional ECO on the
routed database of release 1.0, so the outline, every pin, the supply mesh and
the port timing arcs are those of release 1.0, and the readback check passes
against the same port list. Only the layout inside changes: 379 cells are
added on free sites, 20 cells change flavour, and no cell moves.

``make eco-handoff`` collects the views of the ECO database in
``build/eco/tick_period/handoff``, with the same files as the release 1.0
folder. ``leakage_start.txt`` and ``leakage_eco.txt`` there give the cells and
TT leakage by flavour before and after the ECO, and ``eco_change.rpt`` the
stage's own count. The manifest names the commit.

Chain 8 is 32 flops longer than in release 1.0. The chains hold 1,151 to
1,184 flops, so a tester program must shift at least 1,184 cycles, against
1,152 before. ``scan_chains.txt`` in the folder gives the order.

These are the figures of the recording run of the sign-off at ``mtr_tick`` on
commit ``127f96a`` (run record *Tick period as a functional ECO (release
1.1)*). The figures that the table above gives for release 1.0 and that are
not listed here are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Figure
     - Value
   * - Setup at SS, worst slack
     - +13.8 ps (functional), +4,648 ps (shift)
   * - Hold at FF, worst slack
     - +7.1 ps in both modes
   * - Mean clock arrival at the registers, ``clk`` (SS, TT, FF)
     - 255, 188 and 151 ps
   * - Mean clock arrival at the registers, ``ring_clk`` (SS, TT, FF)
     - 265, 195 and 155 ps
   * - Power on the workload at TT
     - 92.2 mW, of which 54.4 mW in the SRAM models
   * - Static IR drop at TT
     - 1.70% on ``VDD``
   * - Standard cells
     - 87,042, besides the 8 SRAMs, 55.7% of the core
   * - Vt mix
     - SLVT 3.1%, LVT 11.9%, RVT 85.0%
   * - TT leakage of the standard cells
     - 70.7 uW

Release 1.2
-----------

Release 1.2 has three levels: ``mtr`` (900 MHz), ``mtr_tick`` (the tick
period, a functional ECO on ``mtr``) and ``mtr_1ghz`` (1.0 GHz). All three
carry the mended ring access: a ring access that meets a core reset or the
clear after it is answered "core in reset" and changes nothing (*Hemipode-MTR
interface*, section Resets). That change is in the RTL, so every level has a
new layout. The outline, every signal pin's layer and shape, the M9 supply
straps that are the supply pins, and the SRAM places are those of release
1.0, and the own floorplan check compares the 1.0 GHz grade's with release
1.0's LEF. Take each level's views of release 1.2, never those of an earlier
release: the clock arrivals, the port arcs, the scan chains and the power
differ. The figures below come from the release run of release 1.2 (run
record *The ring access across a short core reset*), and for flavours and
leakage from the hand-off folders of the same commit.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - ``mtr``
     - ``mtr_tick``
     - ``mtr_1ghz``
   * - Core clock
     - 900 MHz
     - 900 MHz
     - 1.0 GHz
   * - Setup at SS, worst slack (functional, shift)
     - +21.8 ps, +4,700 ps
     - +14.6 ps, +4,700 ps
     - +13.6 ps, +4,687 ps
   * - Hold at FF, worst slack
     - +5.9 ps
     - +5.9 ps
     - +6.4 ps
   * - Mean clock arrival at the registers, ``clk`` (SS, TT, FF)
     - 280, 208 and 168 ps
     - 281, 208 and 168 ps
     - 280, 208 and 168 ps
   * - Mean clock arrival at the registers, ``ring_clk`` (SS, TT, FF)
     - 284, 210 and 166 ps
     - 285, 210 and 166 ps
     - 299, 221 and 174 ps
   * - Spread of the port registers' clock arrival at SS
     - 20 ps
     - 20 ps
     - 20 ps
   * - Power on the workload at TT (SRAM models)
     - 91.9 mW (54.3 mW)
     - 92.1 mW (54.4 mW)
     - 102.1 mW (58.7 mW)
   * - Static IR drop at TT, ``VDD`` and ``VSS``
     - 1.70% and 1.69%
     - 1.70% and 1.69%
     - 1.66% and 1.75%
   * - Standard cells, besides the 8 SRAMs
     - 86,740, 55.8% of the core
     - 87,095, 55.9% of the core
     - 87,870, 56.4% of the core
   * - Vt mix
     - SLVT 2.8%, LVT 10.8%, RVT 86.4%
     - SLVT 2.8%, LVT 10.7%, RVT 86.4%
     - SLVT 7.9%, LVT 15.3%, RVT 76.8%
   * - TT leakage of the standard cells
     - 65.7 uW
     - 65.7 uW
     - 141.7 uW
   * - Scan chains
     - 16 of 1,151 to 1,152 flops
     - 16 of 1,151 to 1,184 flops
     - 16 of 1,153 to 1,154 flops

The 1.0 GHz grade
~~~~~~~~~~~~~~~~~

The level ``mtr_1ghz`` is a second speed grade of the block for a part whose
core clock runs at 1.0 GHz. It has the function of ``mtr_tick``, the tick
period included, and it fits the same slot as the 900 MHz grade. The ring
clock, the scan shift, the resets and the outside port budgets in nanoseconds
are the same.

``make mtr_1ghz-handoff`` collects the grade's views in
``build/mtr_1ghz/handoff``, with the same files as the 900 MHz grade's folder
and its own manifest and readback check. What the chip sees differently:

* The Liberty views are timed at 1.0 GHz. Take the grade's own views for
  timing, never the 900 MHz grade's, because the grade's clock arrival, its
  port arcs and its inside port shares (467 ps for requests and responses,
  357 ps for the header) differ.
* The power and the leakage are higher, because the grade keeps more SLVT
  cells (table above).
* The scan chains are stitched for the grade: 16 chains of 1,153 to 1,154
  flops, in the order that ``scan_chains.txt`` of the grade's folder gives.

The grade is not signed off: one run of the locked testbench fails at its
clock through a fault of the testbench's model (run record *1.0 GHz grade:
grid, closure and sign-off* gives the trace), so the bench, coverage, mutant
and gate-level checks stay open.

Bring-up at 1.0 GHz
~~~~~~~~~~~~~~~~~~~

A core reset sets ``tick_period`` to 64, and a 64-cycle tick lasts 64 ns at
1.0 GHz. On a part whose core clock is 1.0 GHz, write 71 to ``tick_period``
(index 16 of the ring's profile space) after every core ready and before you
release traffic. The tick then lasts 71 ns, within 0.2% of the 71.1 ns of a
900 MHz part. Until the write lands every rate runs 11% fast and every window
is 10% short, and this holds after a core reset with the ring software still
running as well. The rule follows the part's core clock, not the grade: a part
that runs at 900 MHz keeps 64, whichever grade it carries.

What is estimated
-----------------

The SRAM has a typical timing model only, so its delays are the same at all
corners, and any figure that rests on them is an estimate. The sign-off
derates the macro by 10% for that reason, twice the cells' 5%. Its leakage
(1,031 uW at TT for the eight) and the 1.8 mW that each SRAM is given for the
IR-drop analysis are estimates from the same model, so the block's leakage and
power figures that include the SRAMs are estimates too.

The block never depends on the macro's read data when a read and a write meet
at one address on one edge. The group that reads then is forwarded from the
bank's result history, and its profile number is taken from the word being
written. Any two-port macro of the same size can therefore take the model's
place whatever it returns in that case.
