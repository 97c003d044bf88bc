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

The block needs no phase or frequency relation between the two clocks, since
all signals between them are synchronized inside it. The port budgets below
are counted from the mean clock arrival at the block's port registers, so
balance your clock tree to the block's insertion delay, which the Liberty
views give. In scan shift both clocks run at 100 MHz. Drive them from one test
clock in that mode, because one chain passes from the ``clk`` flops to the
``ring_clk`` flops through a lockup latch.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` resets the ring node. Both are
active low. You can assert either one alone, at any time and without regard to
its clock, and the block synchronizes the release to two clean edges of the
domain's clock. Keep that clock running until the release has been seen. A
port whose logic is in reset refuses transfers from the moment the reset is
asserted. The effect of each reset at the ports is listed in *Hemipode-MTR
interface*, section Resets.

Assert ``rst_n`` only together with the parser's reset. The two header stages
reset with the core, so headers in them or arriving during the reset are lost.

After ``rst_n`` is released, each bank clears its 128 meter words, and
``reqP_ready`` rises when the 128 cycles of the clear are over. Ring accesses
in that time are answered with "core in reset" and have no effect. A ring
reset alone leaves the meters running, and a core reset alone leaves the ring
passing flits.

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

All outputs come from registers. ``reqP_ready``, ``rspP_valid``,
``hdr_out_valid`` and ``ring_out_valid`` are also forced low by their
domain's reset through an asynchronous path, which is not timed. Each ring
node adds one ``ring_clk`` cycle to the ring's latency.

Header bus
----------

The bus is 512 bits of data plus a valid bit, and it takes exactly two
``clk`` cycles from the west pins to the east pins. Its width and latency
belong to the parser's owner. The block places, scans and times the two
stages, and any change to them has to come from the parser's side. The data
stages load only when valid is high.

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
     - Chain outputs, from the last flop of each chain

There are two timed modes. In the functional mode ``scan_en`` is low and the
clocks run at full rate. A capture cycle is a functional cycle and is covered
by that mode. In shift ``scan_en`` is high and both clocks run at 100 MHz.
The sixteen chains have lengths within 10% of each other, the ring flops form
one segment at the end of one chain, and the synchronizer flops are on no
chain. The chain lengths and their order come with the netlist.

Power
-----

The supply pins are the M9 straps of the block's mesh, ``VDD`` and ``VSS``.
Connect your grid to them on M9. The block uses M1 to M7 for its signals
and M8 and M9 for its mesh, and no channel over it is reserved for chip
wiring.

The block's static IR drop is limited to 2% of the supply on each rail, at
the typical corner and with 1.8 mW for each SRAM. That drop is counted from
the block's M9 pins inward. The drop of your grid down to those pins adds to
it, so the chip's budget must leave room for the block's 2%.

Hand-off views
--------------

The views are taken from the routed database after leakage recovery.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - Full layout with the standard cells and SRAMs merged
   * - LEF
     - Abstract with the pins, the M9 supply straps and the obstructions
   * - Liberty
     - Port timing at SS, TT and FF
   * - Netlist
     - Gate-level Verilog with the scan chains stitched
   * - SPEF
     - Parasitics of the routed block
   * - SDC
     - The block's constraints for the functional and shift modes

The SRAM has a typical timing model only, so its delays are the same at all
corners, and any figure that rests on them is an estimate. The figures still to
come, among them the outline, the cell count and the TT leakage by Vt before
and after recovery, the insertion delay and the timing at each corner, are
listed in the README.
