Hemipode-MTR specification
==========================

Hemipode-MTR is the rate-meter array of the switch ASIC. The chip holds four
of them, one for each group of four ingress pipelines, and each polices 1,024
port, queue and aggregate meters. A meter is a token bucket or a sliding
window, as its profile says. The block takes up to four requests per cycle on
a 900 MHz core clock (3.6 G updates/s) and returns a conform bit for each, in
request order. It also carries the parser's 512-bit header bus from its west
edge to its east edge through two register stages. The block is hardened in
ASAP7 as one flat block, level and top module ``mtr``, of about 50,000 cells
(estimate) and eight two-port 128x64 SRAMs (``fakeregfile_128x64`` from
the ASAP7 platform).

Everything that you can see at the ports is specified in *Hemipode-MTR
interface*, which you should read first. This document explains how the block
produces that behaviour, where each part is placed, and how the main sizes and
margins follow from the targets. Figures that come from runs (cell counts,
slack, throughput) are kept in the table of the README, not here.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Value
   * - Core clock ``clk``
     - 900 MHz (1.111 ns), met at SS (0.63 V, 100 C) with 5% OCV. Setup
       uncertainty 33 ps, hold uncertainty 8 ps. Hold is also met at FF.
   * - Ring clock ``ring_clk``
     - 200 MHz, asynchronous to ``clk``. Setup uncertainty 150 ps, hold
       uncertainty 8 ps.
   * - Scan shift
     - 100 MHz on both clocks, 16 chains whose lengths are within 10% of each
       other
   * - Input and output delay
     - Requests 500 ps in (``reqP_ready`` 500 ps out), responses 500 ps out,
       header bus 610 ps each way, ring 2.0 ns each way
   * - Latency
     - At most 14 cycles from request to response without contention
   * - Throughput
     - On uniform random indexes, at least 3.8 updates per cycle at queue
       depth 3 to 6, and 3.5 at depth 2
   * - Header bus
     - Exactly two register stages, placed, scanned and timed in the block
   * - Vt mix after recovery
     - SLVT at most 35% and RVT at least 30% of cells, with setup and hold
       still met at SS and FF
   * - Static IR drop
     - At most 2% per rail, counting 1.8 mW per SRAM
   * - Outline
     - Rectangle 1.2 high to 1 wide at 52% starting utilization, fixed at RTL
       freeze

The testbench reports two figures that are held to these targets. A sustained
run on uniform random indexes prints ``FIGURE updates_per_kcycle N``, the
accepted updates per 1,000 cycles, and the bar is 3,800 (3,500 at depth 2). A
run without contention prints ``FIGURE idle_latency_cycles N``, the largest
distance from accepting edge to response, and the bar is 14. The workload run
must not print the latency figure, because its requests meet contention.

Data flow
---------

The requests accepted at one edge form a beat. The beat is registered in the
north strip, under the request pins. Dispatch in the spine merges the beat's
requests to one meter into a group, takes a reorder tag for each request from
its port's allocation count, and writes each group into the queue of bank
``index[2:0]``. The bank reads the meter word, applies the whole group in one
update, writes the word back and sends each request's conform bit to the
reorder buffer of its port. The reorder buffers, also in the north strip,
return the responses in request order.

.. list-table::
   :header-rows: 1
   :widths: 18 15 55 12

   * - Unit
     - Place
     - Function
     - Cells (estimate)
   * - ``mtr_ingress``
     - north strip
     - Request registers and a beat buffer of two entries. Ready is a
       register, and it is high when the beat buffer and all reorder buffers
       have room for another beat.
     - 700
   * - ``mtr_dispatch``
     - spine
     - Merges the head beat into groups in port order, selects the bank,
       checks credits and writes the groups.
     - 2,000
   * - ``mtr_bank`` (8)
     - bank tiles
     - Group queue of ``QUEUE_DEPTH`` entries, the pipe from B0 to W, the
       SRAM and one clock gate on the pipe registers
     - 8 x 4,800
   * - ``mtr_meter_update``
     - in each bank
     - The two-cycle loop: forwarding, the one-tick refill, up to four
       conform decisions, debit or add
     - in the bank
   * - ``mtr_profiles``
     - spine
     - Sixteen profiles in flops with their window clocks, eight read ports
       and one ring write port
     - 3,500
   * - ``mtr_timebase``
     - spine
     - Tick counter (one tick every 64 cycles) and the refresh schedule
     - 200
   * - ``mtr_rob``
     - north strip
     - One reorder buffer of 32 entries per port
     - 3,000
   * - ``mtr_header_pipe``
     - west and east columns
     - The two header stages of 513 bits each
     - 1,100
   * - ``mtr_ring_node``
     - south edge
     - Ring side of the register ring, on ``ring_clk``
     - 700
   * - ``mtr_ring_access``
     - spine
     - Core side of the ring, reads and writes profiles and meter words
     - 500

The SRAM, the clock gate and the synchronizers sit behind wrappers:
``mtr_sram_2p`` around ``fakeregfile_128x64``, ``mtr_clock_gate`` around the
ASAP7 integrated clock gate, ``mtr_sync`` (two-flop synchronizer) and
``mtr_reset_sync`` (asynchronous assertion, release after two clean edges).
The unit estimates add up to about 50,000 cells before clock tree and repair,
about 16,600 of them flops, and to about 57,000 once placed.

Bank pipeline
-------------

Cycle 0 is the cycle that ends with the accepting edge. Each stage below is
one register stage, and all eight banks run the same pipe.

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - Stage
     - Cycle
     - Work
   * - I0
     - 0
     - Request registered into the beat buffer
   * - D1
     - 1
     - Merge into groups, bank select, credit check, reorder tags, queue
       write
   * - B0
     - 2
     - Next group chosen (queue head, refresh or ring access), same-meter
       check against B1 with a bubble on a match, SRAM read address
   * - B1
     - 3
     - SRAM read data registered
   * - B2
     - 4
     - Tick from the group's tick bit, profile and window clock lookup,
       stamp or window difference, elapsed eighths, prefix sums of the
       lengths, one tick of refill
   * - B3
     - 5
     - Refill of the SRAM word (rate times difference, saturated at burst),
       window roll and estimate of the SRAM word
   * - L1
     - 6
     - Forward select from the result history, one-tick refill or window
       roll of a forwarded word, compares against the prefix sums
   * - L2
     - 7
     - Conform bits, new count, new word, results registered
   * - W, R1
     - 8
     - SRAM write, results travel to the reorder buffers
   * - R2
     - 9
     - Reorder buffer write
   * - O
     - 10
     - In-order retire, response register loaded at the end of the cycle

The response is therefore seen 11 cycles after the accepting edge, against
the specification's limit of 14. A refresh that takes the bank in the same
cycle as the group adds one cycle. That leaves room for at most two wire
stages if placement needs them, for example from dispatch to the far bank row
and from the far bank row to the reorder buffers.

The update loop
---------------

Two groups to the same meter are a distance ``k`` apart when the younger one
enters B0 ``k`` cycles after the older one. The older group's new word is
registered at the end of L2 (its cycle 7), just before a group at distance 2
enters L1 in cycle 8. L1 and L2 therefore form a loop of two cycles, and
back-to-back groups to one meter can update every second cycle. A group at
distance 1 would need the word one cycle earlier, so B0 inserts one bubble
when the group it is about to start has the same meter as the group in B1.
This check covers whatever enters B0, whether a queued group, a refresh or a
ring access.

The older group writes the SRAM in its cycle 8, while a younger group at
distance ``k`` reads in its B0, ``k - 6`` cycles after that write. Distances
7 and more therefore read the new word from the SRAM. Distances 2 to 6 read a
stale word, and distance 6 reads in the cycle of the write, whose data is not
relied on. The results of L2 go into a history of five slots that shifts
every cycle, with bubbles entering as invalid slots. Each slot holds the
result of one fixed distance from 2 to 6, and L1 takes the youngest slot whose
meter matches. The history must shift each cycle rather than with each group,
because a result kept across idle cycles would be forwarded with the wrong
refill.

A forwarded word was written at most six cycles earlier, so its stamp is the
group's tick or one tick older. It is one tick newer only when the younger
group is a refresh at the previous tick, and that refresh changes nothing.
The refill of a forwarded token-bucket word is therefore zero or one tick of
rate. B2 prepares that amount, and the
multiplier of B3 stays out of the loop. A forwarded window word needs at most
one roll, because a window lasts at least one tick. L1 picks one of three
cases: the same window, a roll already made by the forwarded group, or a roll
made by this group. In a roll the previous count takes the current count, the
current count restarts at zero, and the new window number is written.

Ring results are never forwarded. A ring access to a meter word waits until
the bank is idle (nothing in flight and the history empty), and the bank
starts nothing new until a ring write is in the SRAM.

Conform decisions
-----------------

Within a group the requests are resolved in port order. In a token bucket a
request conforms while the refilled count minus the lengths already debited is
not negative, and in a window while the estimate plus the lengths already
added is below the limit. Both quantities only move one way, so once a
request fails, the later ones in the group fail too, and the conforming
requests are always a prefix of the group. The bank uses this to avoid a chain
of four dependent decisions. B2 forms the prefix sums ``P0 = 0``,
``P1 = len0``, ``P2 = len0 + len1`` and so on, with the length of an empty
port taken as 0. Request ``i`` then conforms when ``R - Pi >= 0`` (token
bucket) or ``A + Pi < L`` (window), and all four compares run side by side in
L1. The new count is ``R - Pf`` or ``current + Pf``, where ``f`` is the first
port whose compare fails, or 4 when none fails.

Ticks, window clocks and refresh
--------------------------------

Four rules of *Hemipode-MTR interface* shape the pipe. Each one makes the
result of a request depend only on what you can see at the ports.

A request is evaluated at the tick of its accepting edge. A request that waits
in a full queue across a tick boundary would otherwise get one tick more
refill than the same request without the wait, and the testbench could not
predict it. The group carries only bit 0 of the accepting tick. B2 compares it
with bit 0 of the present tick and uses the present tick on a match and the
previous tick otherwise. This is exact as long as each group reaches B2
within 64 cycles of its acceptance, so that at most one tick boundary lies
between. The worst case is worked out under Sizes and margins.

Refresh runs at the tick before the present one. Without refresh the stamp
of an idle meter would alias after 32,768 ticks (2.3 ms at 71.1 ns per tick).
Each bank refreshes one meter per tick, address after address, so all stamps
stay within about 130 ticks (or windows) of the present, far inside the
32,767 that the wrap rule allows. A refresh goes ahead of the queue once it
has waited a tick, so it can overtake a queued request from the previous
tick. If the refresh used the present tick,
that request would find a stamp ahead of it and would be refilled to the newer
tick. At the previous tick the refresh is not newer than any request that
reaches B2 after it, and it cannot change any later outcome. A token-bucket
refill in two steps equals the refill in one, so refresh is invisible at the
ports.

Windows are aligned per profile. Each window profile has a window clock
(a window number and a phase in ticks), kept beside the profiles in the spine.
A window meter's stamp field holds the window number of its current count.
The roll is then a compare of the difference with 0 and 1, the elapsed eighths
come from the profile's phase, and no divider is needed in the pipe. Because a
meter's windows start when its profile's windows start, its state follows from
the profile's clock alone, and a refresh of an idle window meter changes
nothing that a later request can see. With a window start kept per meter, a
refresh would start a new window at the refresh's tick.

The window clock that B2 receives holds the window number and the elapsed
eighths at both the present and the previous tick, and the group's tick bit
selects one pair.

Queues, credits and dispatch
----------------------------

Each bank queues up to ``QUEUE_DEPTH`` groups and accepts up to four group
writes per cycle, since four different meters of one beat can fall into the
same bank. The bank reports its free slots on ``queue_free``, counting a slot
that it pops in the same cycle. Dispatch uses that count to write into a slot
in the cycle in which it empties. Counting only the registered queue state
would lose a cycle whenever a queue is full, and at depth 2 it would drop the
throughput estimate from 3.54 to 2.8 updates per cycle.

Dispatch works on the head beat of the beat buffer. It writes each group
whose bank has room, in port order within each bank. A group that does not fit
stays with its beat, the beat leaves the buffer when its last group is
written, and later beats wait behind it. Each meter lives in exactly one bank
and the bank queues are first in, first out, so the updates of one meter are
applied in acceptance order.

Reorder buffers
---------------

Each port has a reorder buffer of 32 entries, addressed by the reorder tag,
which is the port's allocation count modulo 32. The entry is allocated at
dispatch with the request's sequence number. The bank writes the conform bit
when the group leaves L2, and any of the eight banks can write one entry of
each port in the same cycle. The head entry retires when it is written, one
response per port and cycle. Ready falls before any buffer could run out of
entries, so the banks do not wait for a reorder buffer.

Profiles
--------

The sixteen profiles are 25-bit registers in the spine, with their encoding in
*Hemipode-MTR interface*, section Profiles. Each bank has a read port of its
own. In B2 it sends ``profile_index`` and gets ``profile`` and
``window_clock`` back in the same cycle. The ring writes one profile at a
time, after all banks have gone idle.

Every token-bucket encoding is valid, because a rate or burst of at most
``255 << 15`` (8,355,840) fits the signed 24-bit count. Window profiles have
two limits. The window must be 1 to 32,768 ticks, which rules out a mantissa
of 0 and keeps the phase within 15 bits. The limit must be at most 1,032,192
bytes (``2^20 - 2^14``). A request is admitted only below the limit and adds
at most 16,383 bytes, so the current count stays at most 1,048,574 and always
fits the 20-bit previous field after a roll. A ring write outside these
limits is refused with "bad value" and changes nothing.

Register ring
-------------

The ring node (``mtr_ring_node``) sits at the south edge on ``ring_clk``. It
passes one flit per ring cycle through one register, takes the requests that
are addressed to it, answers in place when it cannot take one, and puts its
response into the next empty slot. The handling of each kind of flit is given
in *Hemipode-MTR interface*, section Register ring.

An access that the node takes crosses to ``mtr_ring_access`` in the spine by a
four-phase handshake. The ring side holds the flit in a register and raises a
request level. The core side samples it through two flops, does the access and
answers with an acknowledge level, holding the response until the request
falls. A meter access goes to its bank over ``ring_request`` and waits for
``ring_done``. A profile access raises ``hold`` at all banks and waits until
each reports ``idle``. An access therefore always falls between two groups of
the meter or profile that it touches.

Clocks, resets and crossings
----------------------------

``clk`` and ``ring_clk`` are asynchronous, and all signals between them go
through one of the crossings below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Direction
     - Crossing
   * - Ring request level
     - ring to core
     - ``mtr_sync``, two flops
   * - Acknowledge level
     - core to ring
     - ``mtr_sync``, two flops
   * - Request flit
     - ring to core
     - Held in the ring register while the request level is high, read
       only after the synchronized level
   * - Response flit
     - core to ring
     - Held in the core register while the acknowledge level is high, read
       only after the synchronized level
   * - ``rst_n``, ``ring_rst_n``
     - into both domains
     - ``mtr_reset_sync`` in each domain

Each reset acts on one domain and can be asserted alone. It is synchronized
into that domain and into the other one. The synchronized copies assert
asynchronously and release after two clean edges of the receiving clock. They
take priority over the handshake levels, so even a short reset pulse is seen
on both sides. A side whose partner is in reset completes the access with the
status "core in reset", which is also the reset value of the response
status. A side that leaves reset while the request level
is still high answers it with that status instead of performing it.

All other registers use a synchronous reset from the synchronized copy,
because the ASAP7 scan flops have no asynchronous reset. The outputs behind a
port are also forced by the asynchronous copy, so that no port accepts or
presents a transfer while its logic is in reset. The core copy drives
``reqP_ready``, ``rspP_valid`` and the header valid stages low, and the ring
copy stops the node and drives ``ring_out_valid`` low. These paths are not
single-cycle paths, and the constraints give them a written exception. After
a core reset each bank clears its 128 words, which takes 128 cycles, and the
core is ready when the reset is released and all banks have finished. Until
then ``reqP_ready`` stays low, the ring side answers "core in reset", and the
timebase and refresh are held.

Bank ports
----------

``mtr_bank`` has two parameters, ``BANK`` (0 to 7, the value of
``index[2:0]`` that it holds) and ``QUEUE_DEPTH`` (2 to 6, planned 4). A group
holds the word address, and by port the request valid bit, length and reorder
tag, plus bit 0 of the accepting tick (88 bits).

.. list-table::
   :header-rows: 1
   :widths: 22 7 13 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst``
     - in
     - 1
     - Synchronized core reset, used synchronously
   * - ``scan_en``
     - in
     - 1
     - Test enable of the pipe clock gate
   * - ``group_write``
     - in
     - 4
     - Queue write per lane, lane 0 first
   * - ``group_in``
     - in
     - 4 x 88
     - Groups from dispatch, one per lane
   * - ``queue_free``
     - out
     - 3
     - Free queue slots, counting a slot popped in the same cycle
   * - ``tick``
     - in
     - 16
     - Present tick
   * - ``tick_advance``
     - in
     - 1
     - High in the cycle in which the tick counts up
   * - ``sweep_allowed``
     - in
     - 1
     - Refresh may run
   * - ``core_running``
     - in
     - 1
     - High when the reset is released and all clears have finished
   * - ``clear_done``
     - out
     - 1
     - The bank's 128-word clear after reset has finished
   * - ``profile_index``
     - out
     - 4
     - Profile of the word in B2
   * - ``profile``
     - in
     - 25
     - That profile, looked up combinationally in the spine
   * - ``window_clock``
     - in
     - 38
     - Its window number and elapsed eighths at the present and the
       previous tick
   * - ``hold``
     - in
     - 1
     - Start no new group (profile access)
   * - ``idle``
     - out
     - 1
     - Nothing in flight and the history empty
   * - ``ring_request``
     - in
     - 1
     - Ring access to a meter word of this bank
   * - ``ring_write``
     - in
     - 1
     - The access is a write
   * - ``ring_addr``
     - in
     - 7
     - Word address, ``index[9:3]``
   * - ``ring_write_data``
     - in
     - 64
     - Word to write
   * - ``ring_done``
     - out
     - 1
     - Access finished, read data valid
   * - ``ring_read_data``
     - out
     - 64
     - Word read
   * - ``result_valid``
     - out
     - 4
     - One lane per port, registered at the end of L2
   * - ``result_tag``
     - out
     - 4 x 5
     - Reorder tag per lane
   * - ``result_conform``
     - out
     - 4
     - Conform bit per lane

Floorplan
---------

The outline is a rectangle 1.2 high to 1 wide. It is fixed at RTL freeze
from the area of the netlist with its flops mapped to scan flops, the SRAMs
included, so that placement starts at 52% utilization. The regions are sized
from the area of their units, halos included, and the outline must hold their
sum. The estimate below gives about 132 um wide and 158 um high.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Region
     - Size (estimate)
     - Contents
   * - West column
     - 4 um, full height
     - Header stage 1, one bit per row in pin order
   * - East column
     - 4 um, full height
     - Header stage 2, one bit per row in pin order
   * - North strip
     - 10 um high
     - Request registers, beat buffer, reorder buffers and response
       registers, under their pins
   * - North bank row
     - 59 um high
     - Four bank tiles of about 29 x 59 um
   * - Spine
     - 17 um high
     - Dispatch, profiles and window clocks, timebase, core side of the ring
   * - South bank row
     - 59 um high
     - Four bank tiles
   * - South edge
     - rest of the height
     - Ring node, reset synchronizers, scan ports

The header columns are fenced so that their flops stay there, and the wires
from stage 1 to stage 2 cross the block on M6. In each bank row the SRAMs stand
back to back in pairs, the west one in R0 and the east one in MY, so that the
pins of each SRAM (all on its west edge, on M4) face the logic of its bank. The
SRAM band lies against the spine. The crossbar's wires run north and south on
M5 and M7 between the pairs and cross the header bus, which keeps to M6.

.. list-table::
   :header-rows: 1
   :widths: 12 63 25

   * - Edge
     - Pins
     - Count
   * - West
     - ``hdr_in_valid``, ``hdr_in_data``
     - 513
   * - East
     - ``hdr_out_valid``, ``hdr_out_data``
     - 513
   * - North
     - ``reqP_*`` and ``rspP_*`` for the four ports
     - 152
   * - South
     - ``ring_in_*``, ``ring_out_*``, ``scan_*``, ``clk``, ``rst_n``,
       ``ring_clk``, ``ring_rst_n``
     - 209

Signals use M1 to M7, and the router starts at M2. M8 and M9 carry only
power.

Power grid
----------

The standard cells get their supply from rails on M1 and M2. Straps on M5,
M6 and M7 tie the rails to a mesh on M8 and M9, and the M9 straps are the
block's supply pins (``VDD`` and ``VSS``). The SRAMs have their supply on M4
rails across their full width, which the M5 straps over them pick up. The
static drop must stay within 2% of the supply on each rail, counting 1.8 mW
for each SRAM.

Scan and clock gating
---------------------

The scan flops form sixteen chains whose lengths are within 10% of each
other. They are stitched by location after the first global placement and
shifted at 100 MHz with ``scan_en`` high. The flops of the ring domain form
one segment at the end of a chain, behind a lockup latch, so that the skew
between the two clock trees cannot cause a hold race in shift. Synchronizer
flops are not on any chain.

Each bank pipe has one clock gate. Its enable covers queued groups, groups in
flight, a non-empty result history, refresh and ring work, and also the clear
and the synchronized reset, because after a reset nothing else is pending and
the clear writes would not be clocked. Its test enable is ``scan_en``.

Leakage recovery
----------------

You close timing first with SLVT, LVT and RVT cells all available. Recovery
then swaps cells with slack to a higher Vt on the routed database, until SLVT
is at most 35% and RVT at least 30% of the cells. The update loop keeps its
SLVT cells. Setup and hold must stay met at SS and FF, and the header bus must
still take two cycles. The cell count and the TT leakage by Vt before and
after recovery go into the README.

Sizes and margins
-----------------

All figures in this section are estimates. They set the outline and the
budgets before the first run, and the README's table holds what the runs
measure.

Cycle budget
~~~~~~~~~~~~

The period is 1,111 ps and the setup uncertainty is 33 ps, which leaves
1,078 ps. The 5% OCV is taken as a derate of 1.05 on the late path and 0.95 on
the early path, and the common part of the clock tree is credited back. An RVT
scan flop at SS has a clock-to-output delay of about 95 ps and a setup time of
about 35 ps at light load. A register-to-register path in RVT therefore has
about ``(1078 - 35) / 1.05 - 95``, or 900 ps, of logic and wire. With SLVT
flops (about 60 ps and 20 ps) the figure is about 950 ps. The SRAM's model
gives 218 ps from clock to read data and 50 ps setup at every corner. It is a
typical model only, so all margins at the SRAM are estimates.

Port budgets
~~~~~~~~~~~~

The input and output delays are the share of the cycle outside the block,
counted from the mean clock arrival at the port registers. What is left
inside, before OCV, is the period less the outside share and the uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Interface
     - Outside
     - Inside
     - Inside path
   * - Requests in
     - 500 ps
     - 578 ps
     - Pin to request register in the north strip
   * - ``reqP_ready``, responses out
     - 500 ps
     - 578 ps
     - Register in the north strip to pin
   * - Header in, header out
     - 610 ps
     - 468 ps
     - Pin to stage 1, stage 2 to pin, within the 4 um columns
   * - Ring in, ring out
     - 2.0 ns
     - 2.85 ns
     - Pin to ring register at the south edge, of a 5.0 ns period

The header budget is the tightest, which is why both stages stand in columns
against their pins. The wire from stage 1 to stage 2 crosses the full
width and has the whole cycle.

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Basis
     - Area (um2)
   * - About 16,600 scan flops
     - 0.365 um2 each (SDFHx1)
     - 6,060
   * - About 33,400 other cells
     - about 0.075 um2 each
     - 2,510
   * - Eight SRAMs
     - 8.36 x 33.6 um each
     - 2,250
   * - Placed area
     -
     - 10,820
   * - Outline at 52%
     -
     - 20,800

For a height of 1.2 times the width, the width is the square root of
20,800 / 1.2, about 132 um, and the height about 158 um. Mapping the flops to
scan flops costs about 1,200 um2 (0.073 um2 more per flop), so an outline taken
from the netlist before scan would start near 59%.

Across the width, two header columns of 4 um and four tiles of 29 um take
124 um and leave 8 um for the core margin and halos. Down the height, the north
strip (10 um), two bank rows (59 um each) and the spine (17 um) take 145 um
and leave 13 um for the south edge and the margin. A header column needs one
row of 0.27 um per bit, or 138.5 um for 513 bits, which fits the height. A
bank tile of about 1,710 um2 holds its SRAM (281 um2) and the bank's 4,800
cells.

Queue depth and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue depth is planned at 4. After the first synthesis it is set within 2
to 6 to bring the placed cell count nearest 50,000. One step of depth adds one
88-bit group slot to each of the eight banks, which is 704 flops or about 260
um2 of scan flops, plus the write selection. The throughput bar follows the
depth, at 3.8 updates per cycle for depths 3 to 6 and 3.5 for depth 2. A
queueing estimate with in-order beats, partial dispatch and same-cycle credit
return gives about 3.98 updates per cycle at depth 4 and 3.54 at depth 2 on
uniform random indexes. Without the same-cycle credit return depth 2 falls to
about 2.8.

Time to B2
~~~~~~~~~~

The tick bit is exact only if each group reaches B2 within 64 cycles of its
acceptance. The worst case at depth 6 adds up as follows.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Cause
     - Cycles (estimate)
   * - Dispatch (D1)
     - 1
   * - Groups that start ahead of it in the same bank: six queued, one in
       B0, up to four of the beat ahead and three earlier groups of the same
       beat
     - 14
   * - Same-meter bubbles among them, at most one per beat
     - 9
   * - Refresh groups, one per tick over at most two ticks, each with a
       bubble
     - 4
   * - Ring accesses, at most two (one four-phase handshake takes about 50
       cycles), each holding the bank for about 14 cycles until it is idle
       and the write is done
     - 28
   * - B0 to B2
     - 2
   * - Total
     - 58

IR drop
~~~~~~~

The drop is checked at the typical corner, where 2% of the 0.7 V supply is
14 mV on each rail. An SRAM at 1.8 mW draws about 2.6 mA, and the eight draw
about 21 mA. Every M9 strap is a supply pin, so current enters over the whole
block and most of the drop lies in the via stacks and the lower straps. The
path from the M9 pins to one SRAM's M4 rails must stay well under 5.4 ohm
(14 mV at 2.6 mA), because the logic around the SRAM shares the same straps.
The power of the logic depends on the workload's activity and comes from the
sustained run.
