Hemipode-MTR specification
==========================

Hemipode-MTR is the rate-meter array of the switch ASIC. The chip holds four
of them, one for each group of four ingress pipelines, and each polices 1,024
port, queue and aggregate meters. A meter is a token bucket or a sliding
window, as its profile says. The block takes up to four requests per cycle on
a 900 MHz core clock (3.6 G updates/s) and returns a conform bit for each, in
request order. It also carries the parser's 512-bit header bus from its west
edge to its east edge through two register stages. The block is hardened in
ASAP7 as one flat block, level and top module ``mtr``, with eight two-port
128x64 SRAMs (``fakeregfile_128x64`` from the ASAP7 platform).

Everything that you can see at the ports is specified in *Hemipode-MTR
interface*, which you should read first. This document explains how the block
produces that behaviour and how its sizes follow from the targets. Where the
plan's estimates set a size they are kept and marked as estimates, next to
what the runs measured.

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

The testbench reports two figures against these targets. A sustained run on
uniform random indexes prints ``FIGURE updates_per_kcycle N``, the accepted
updates per 1,000 cycles. A run without contention prints ``FIGURE
idle_latency_cycles N``, the largest distance from accepting edge to response,
and its bar is 14. The workload run must not print the latency figure, because
its requests meet contention. The block is built with a queue depth of 2, so
the throughput bar is 3,500.

Data flow
---------

The requests accepted at one edge form a beat. The beat is registered in the
port registers, and each request gets its reorder entry in the next cycle, in
acceptance order. Dispatch merges the beat's requests to one meter into a
group and writes each group into the queue of bank ``index[2:0]``. The bank
reads the meter word, applies the whole group in one update, writes the word
back and sends each request's conform bit to the reorder buffer of its port.
The reorder buffers return the responses in request order.

.. list-table::
   :header-rows: 1
   :widths: 18 46 18 18

   * - Unit
     - Function
     - Cells (plan's estimate)
     - Cells (first synthesis, depth 2)
   * - ``mtr_ingress``
     - Port registers and a beat buffer of two entries. Ready is a register.
     - 700
     - 681
   * - ``mtr_dispatch``
     - Merges the head beat into groups in port order, selects the bank,
       checks credits and writes the groups
     - 2,000
     - 6,545 with the top level's glue
   * - ``mtr_bank`` (8)
     - Group queue of ``QUEUE_DEPTH`` entries, refresh, the B0 stage, the
       pipe clock gate and the SRAM
     - 8 x 4,800
     - 49,456
   * - ``mtr_meter_update``
     - The stages from B1 to W, with the two-cycle loop and the result
       history
     - in the bank
     - in the bank
   * - ``mtr_profiles``
     - Sixteen profiles in flops with their window clocks, eight read ports
       and one ring write port
     - 3,500
     - 8,848
   * - ``mtr_timebase``
     - Tick counter (one tick every 64 cycles) and the refresh window
     - 200
     - 58
   * - ``mtr_rob`` (4)
     - One reorder buffer of 32 entries per port
     - 3,000
     - 6,169
   * - ``mtr_header_pipe``
     - The two header stages of 513 bits each
     - 1,100
     - 2,573
   * - ``mtr_ring_node``
     - Ring side of the register ring, on ``ring_clk``
     - 700
     - 417
   * - ``mtr_ring_access``
     - Core side of the ring, reads and writes profiles and meter words
     - 500
     - 976

The SRAM, the clock gate and the synchronizers sit behind wrappers:
``mtr_sram_2p`` around ``fakeregfile_128x64``, ``mtr_clock_gate`` around the
ASAP7 integrated clock gate ``ICGx1_ASAP7_75t_R``, ``mtr_sync`` (two-flop
synchronizer) and ``mtr_reset_sync`` (asynchronous assertion, release after
two clean edges).

The plan estimated about 50,000 cells and 16,600 flops before clock tree and
repair. The first synthesis at depth 2 gave 75,744 cells and 18,402 flops
(run record *First synthesis and the queue depth*). The banks take about 6,200
cells each against 4,800, because every group carries four lengths and four
reorder tags from B0 to L2 and the result history holds five whole words. The
profiles take about 8,800 cells against 3,500, because each of the eight read
ports returns, in the same cycle, a profile with its window clock at the
present and the previous tick.

Bank pipeline
-------------

Cycle 0 is the cycle that ends with the accepting edge. Each stage is one
register stage, and all eight banks run the same pipe.

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - Stage
     - Cycle
     - Work
   * - I0
     - 0
     - Request registered into the port registers at the accepting edge
   * - D1
     - 1
     - Reorder entries allocated. Merge into groups, bank select, credit
       check, queue write. A beat that does not fit waits in the beat buffer.
   * - B0
     - 2
     - Next group chosen (refresh or queue head), same-meter check against
       B1 with a bubble on a match, SRAM read
   * - B1
     - 3
     - SRAM read data. Group tick rebuilt from its tick bit, stamp
       difference, prefix sums of the lengths
   * - B2
     - 4
     - Profile and window clock lookup, rate and burst decoded, the SRAM
       word's count limited to the window range and its window rolled or
       cleared, stamp-ahead check
   * - B3
     - 5
     - Refill of the SRAM word (rate mantissa times ticks, shifted by the
       exponent and capped at 2^24). History match for the forward.
   * - L1
     - 6
     - Forward select, refill or roll of a forwarded word, cap at burst,
       window estimate times eight, margins to the limit
   * - L2
     - 7
     - Conform bits and new count, results registered
   * - W, R1
     - 8
     - SRAM write from the first history slot, results registered at the
       reorder buffers
   * - R2
     - 9
     - Reorder buffer entry written
   * - O
     - 10
     - In-order retire, response register loaded at the end of the cycle

The response is therefore seen 11 cycles after the accepting edge, against
the specification's limit of 14. A refresh or a same-meter bubble in the bank
adds one cycle each. That leaves room for at most two wire stages if the
layout needs them, for example from dispatch to the far bank row and from the
far bank row to the reorder buffers.

The update loop
---------------

Two groups to the same meter are a distance ``k`` apart when the younger one
enters B0 ``k`` cycles after the older one. The older group's result is
registered at the end of its L2 and sits in the first history slot when a group
at distance 2 is in L1. L1 and L2 therefore form a loop of two cycles, and one
meter can be updated every second cycle. A group at distance 1 would need the
result a cycle earlier, so B0 holds back for one cycle any group whose meter is
in B1. The check covers refresh groups as well as queued ones.

The older group writes the SRAM in W, six cycles after its B0. A younger group
at distance 7 or more reads the new word. One at distance 2 to 6 reads a stale
word and takes the result from the history instead. Distance 6 reads on the
edge that writes the word, and the macro defines no read data then. Such a
group is always forwarded, so of its read it still uses only the profile
number in B2. The bank compares the read and write addresses at the SRAM
and, on a match, registers the written word's profile number, which replaces
that field of the read data in B1. Back-to-back groups to one meter meet this
case every third group, and a bubble there would break the update every
second cycle. The history has five slots and shifts every cycle, with
bubbles entering as invalid slots, so each slot holds the result of one fixed
distance from 2 to 6. B3 compares the group's address with the slots one cycle
early, and L1 takes the youngest match. A history that advanced only with
groups would keep results across idle cycles and forward them with the wrong
refill.

A forwarded word is at most six cycles old, but its stamp can still be two
ticks behind the group or one tick ahead of it. A refresh is evaluated at the
tick before the present one and can start as late as cycle 61 of a tick, so a
request of the next tick but one can follow it at distance 5 and find a stamp
two ticks old. A request that reached B0 close to its bound (see Time to B2)
can leave the same gap to a request of the next tick but one. A refresh that
follows a request of the present tick finds that request's stamp one tick
ahead. L1 compares the forwarded stamp (the tick for a token bucket,
the window number for a window) with the group's own:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Forwarded stamp
     - Token bucket
     - Sliding window
   * - Equal
     - No refill
     - Counts stand
   * - One behind
     - Refill of one rate, capped at burst
     - Previous takes current, current is 0
   * - Two behind
     - Refill of twice the rate, capped at burst
     - Both counts are 0
   * - Anything else (one ahead)
     - No refill, stamp kept
     - Counts stand, stamp kept

B2 decodes the rate and twice the rate is a shift, so the multiplier of B3
stays out of the loop. A word read from the SRAM follows the rules of
*Hemipode-MTR interface*. For a window that means that an equal stamp stands,
one window behind rolls, exactly one window ahead stands, and anything else
clears both counts.

Ring results are never forwarded. A meter access starts only when its bank's
pipe and history are empty, and the bank starts no group until the access is
done (see Register ring).

The loop is the block's critical path. The first placement missed by 57.4 ps
from the forward select to the window estimate (run record *First placement*).
A version that made the whole forward choice in B3 moved the worst path into
B3 and cost about 6,200 cells, and it was rejected (run record *Update loop
with the forward choice in B3*).

Conform decisions
-----------------

Within a group the requests are resolved in port order. In a token bucket a
request conforms while the refilled count minus the lengths already debited is
not negative, and in a window while the estimate plus the lengths already
added is below the limit. Both quantities move one way only, so the conforming
requests are always a prefix of the group. B1 forms the prefix sums
``P0 = 0``, ``P1 = len0``, ``P2 = len0 + len1`` and so on, with the length of an
empty port taken as 0. Request ``i`` then conforms when ``R - Pi >= 0`` (token
bucket) or ``A + Pi < L`` (window), and all four compares run side by side in
L2. The new count is ``R - Pf`` or ``current + Pf``, where ``f`` is the first
port whose compare fails, or 4 when none fails.

L1 forms the window estimate times eight, ``8 * current + previous * (8 - E)``,
and L2 compares it with ``8 * (L - Pi)``. This gives the truncated estimate of
the interface without a divider.

Ticks, window clocks and refresh
--------------------------------

A request is evaluated at the tick of its accepting edge. The group carries
bit 0 of that tick. B1 compares it with bit 0 of the present tick and takes the
present tick on a match and the previous tick otherwise. B2 uses the same
test to pick the window clock of the present or the previous tick. This is
exact as long as each group reaches B2 within 64 cycles of its acceptance,
which is derived under Sizes and margins.

Each bank refreshes one meter per tick, address after address, so stamps stay
within about 130 ticks (or windows) of the present, far inside the 32,767 that
the wrap rule allows. The refresh becomes due when the tick advances. It starts
as soon as the queue is empty, or ahead of the queue head once it has waited
32 cycles. It never starts in the last two cycles of a tick, so that it
reaches B2 in the tick in which it started. It is evaluated at the tick before
the present one, because it can overtake a queued request of the previous tick
and must not be newer than that request. A token-bucket refill in two steps
equals the refill in one, so refresh is invisible at the ports.

Windows are aligned per profile. Each window profile has a window clock, a
window number and a phase in ticks, and a window meter's stamp field holds the
window number of its current count. The roll is then a compare of the
difference with 0, 1 and all ones. The elapsed eighths are kept with the phase
by adding 8 to a remainder each tick and counting a carry when it reaches the
window, with a small table for windows under eight ticks, so no divider is
needed. The window clock runs only while the profile is in window mode. Each
profile keeps its window number and eighths of the present and the previous
tick for the banks. A ring write restarts the phase and the eighths and keeps
the window number.

Queues, credits and dispatch
----------------------------

Each bank queues up to ``QUEUE_DEPTH`` groups and accepts up to four group
writes per cycle, since four different meters of one beat can fall into the
same bank. The bank reports its free slots on ``queue_free``, counting a slot
that it pops in the same cycle, and dispatch writes into a slot in the cycle in
which it empties. Counting only the registered queue state would lose a cycle
whenever a queue is full, and at depth 2 it would drop the throughput estimate
from 3.54 to 2.8 updates per cycle.

Dispatch works on the head beat, which is the oldest stored beat or, when none
is stored, the beat in the port registers. It writes each group whose bank has
room, in port order within each bank. A group that does not fit stays with its
beat, the beat leaves when its last group is written, and later beats wait
behind it. Each meter lives in exactly one bank and the queues are first in,
first out, so the updates of one meter are applied in acceptance order.

Ready is computed one cycle ahead and counts a beat that may arrive at the
coming edge, so the two-entry beat buffer never overflows. It follows that at
most one earlier beat is still waiting for dispatch when a beat is accepted.

Reorder buffers
---------------

Each port has a reorder buffer of 32 entries, addressed by the reorder tag,
which is the port's allocation count modulo 32. The entry is allocated in the
cycle after acceptance with the request's sequence number. The bank's results
are registered at the buffer in R1 and written in R2, and any of the eight
banks can write one entry of each port in the same cycle. The head entry
retires when it is written, one response per port and cycle. Ready falls while
a buffer could not take another beat, counting no retirements to keep the
ready path short. An accepted request therefore always has its entry, and the
banks never wait for a reorder buffer.

Profiles
--------

The sixteen profiles are 25-bit registers, with their encoding in
*Hemipode-MTR interface*, section Profiles. Each bank has a read port of its
own. In B2 it sends ``profile_index`` and gets ``profile`` and
``window_clock`` back in the same cycle.

Every token-bucket encoding is valid, because a rate or burst of at most
``255 << 15`` (8,355,840) fits the signed 24-bit count. Window profiles have
two limits. The window must be 1 to 32,768 ticks, which rules out a mantissa of
0 and keeps the phase within 15 bits. The limit must be at most 1,032,192
bytes (``2^20 - 2^14``). A request is admitted only below the limit and adds at
most 16,383 bytes, so the current count stays at most 1,048,574 and always fits
the 20-bit previous field after a roll. The write port checks these limits,
and the ring access refuses a write outside them with "bad value".

The range check covers the profile, not the words already stored. A token
count of -12,000 read as a window count would be 1,036,576 in its low 20 bits
and refuse every request of the next window. In window mode B2 therefore reads
the stored count as a signed number limited to 0 to 1,048,575, before the roll.
A forwarded word needs no limit, because a profile write drains the pipes and
the history first. The interface asks you to rewrite a profile's meter words
after its mode changes, since a stamp is also read in the other unit.

Register ring
-------------

The ring node (``mtr_ring_node``) runs on ``ring_clk``. It passes one flit per
ring cycle through one register, takes the requests that are addressed to it,
answers in place when it cannot take one, and puts its response into the next
empty slot. The handling of each kind of flit is given in *Hemipode-MTR
interface*, section Register ring.

The node takes a request only when it is idle and the core is ready. Its
core-ready level is ``core_running`` from the timebase, brought over by a
two-flop synchronizer, gated by the ring-domain copy of the core reset. That
copy asserts asynchronously in its reset synchronizer and then passes two
flops of ``ring_clk``, so the node can still take a request for up to three
ring edges after ``rst_n`` falls, as the interface says. ``core_running``
rises together with ``reqP_ready`` after the clear, so the node can answer
"core in reset" for up to three ring cycles after ``reqP_ready`` rises.

A taken access crosses to ``mtr_ring_access`` by a four-phase handshake:

1. The node holds the flit in its access registers and raises the request
   level. If the acknowledge of the previous access is still high, it waits
   for it to fall first.
2. The core side sees the level through two flops, copies the flit, performs
   the access and raises the acknowledge level with the status and data held
   beside it.
3. The node sees the acknowledge through two flops, sends the response in the
   next empty slot and drops the request level.
4. The core side sees the request fall and drops the acknowledge.

Profile reads are answered at once. A profile write is first checked, and a
bad one is answered with "bad value". A good one stops request intake
(``reqP_ready`` falls) and waits until the beat buffer and every bank queue
are empty. It then raises ``hold`` and, one cycle later, waits until every
bank reports ``idle``. Last, it writes the profile and answers with the tick
from which the new window phase counts, which is the next tick when the
write falls in the cycle in which the tick advances. ``hold`` stops only the
refresh, since nothing else can start while intake is stopped and the queues
are empty. ``idle`` covers the bank's queue, its pipe and its history.

A meter access raises ``ring_request`` at its bank, which then starts no group
or refresh. The bank waits until its pipe and history are empty, at most 10
cycles after the last group started, reads or writes the word in one cycle,
and reports ``ring_done`` in the next. The dispatch and the other banks go on,
and the queue of the held bank fills and back-pressures in the usual way. The
held bank's responses pause for at most 14 cycles at the ports: up to 12 for
the drain and the access, and one more for each refresh that falls just before
or just after it. The access falls between two of the bank's groups.

The resets act on the handshake as follows:

* A core reset while the node waits ends the access with status "core in
  reset" and data 0 as soon as the node sees the reset. The node remembers
  this until the response has left.
* The core side holds its status and read data through its own reset and
  raises the acknowledge one cycle after them. A reset that strikes the edge
  of an answer therefore never shows an acknowledge beside the previous
  answer.
* After a core reset the core side acknowledges every request level that it
  sees without performing it or loading a new answer, until the core runs
  (``core_running``, after the clear) and it has seen the level low. The node
  sees the reset no later than that acknowledge and answers "core in reset"
  itself. A request level that becomes visible during the clear, from an
  access that the node took in its last ring edges before it saw the reset,
  is therefore answered and never performed.
* A node that waits for the previous acknowledge to fall and has seen the
  core reset never raises its request: it answers "core in reset" in the next
  empty slot.
* A ring reset masks the request level on the core side once the core side
  sees it, and the mask holds until the core side has seen the level low. The
  node drops its request at its first ring edge in reset, which can come after
  a short reset has already ended on the core side, so without the mask the
  request from before the reset would be performed a second time. If the core
  side is performing an access at that time, it finishes the access but never
  acknowledges it, so a request that the ring raises after its reset is always
  answered with its own result.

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
   * - Request level
     - ring to core
     - ``mtr_sync``, two flops
   * - Acknowledge level
     - core to ring
     - ``mtr_sync``, two flops
   * - Core-ready level (``core_running``)
     - core to ring
     - ``mtr_sync``, two flops
   * - Request flit
     - ring to core
     - Held from the edge that raises the request level until the
       acknowledge returns, read after the synchronized level
   * - Status and read data
     - core to ring
     - Held from the edge that raises the acknowledge until the request
       falls, read after the synchronized level
   * - ``rst_n``, ``ring_rst_n``
     - into own domain
     - ``mtr_reset_sync``
   * - ``rst_n``
     - into the ring domain
     - ``mtr_reset_sync``, then ``mtr_sync``
   * - ``ring_rst_n``
     - into the core domain
     - ``mtr_reset_sync``, then ``mtr_sync``

Each reset acts on one domain and can be asserted alone. It is synchronized
into that domain and into the other one. The copies from ``mtr_reset_sync``
assert asynchronously and release after two clean edges of the receiving
clock, so even a short reset pulse is caught. The copy in the other domain
then passes two ordinary flops of that domain's clock before any logic reads
it. That domain keeps running, and an asynchronous edge read by several of its
registers could be seen by some at one edge and by the rest at the next, for
example a ring node that returns to idle while its response register misses
the reset. The ring reset's copy in the core domain takes priority over the
request level, and the core reset's copy in the ring domain ends a waiting
access.

All other registers use a synchronous reset from the synchronized copy,
because the ASAP7 scan flops have no asynchronous reset. The outputs behind a
port are also forced by the asynchronous copy, so that no port accepts or
presents a transfer while its logic is in reset. The core copy drives
``reqP_ready``, ``rspP_valid`` and ``hdr_out_valid`` low, and the ring copy
drives ``ring_out_valid`` low. After a core reset each bank clears its 128
words, one per cycle. The core is running once the reset is released and all
banks have finished. Until then ``reqP_ready`` stays low, the node answers
"core in reset", and the tick and refresh are held.

Each bank's pipe registers, from B1 to the history, run on the bank's gated
clock. The SRAM, the queue, the clear and the refresh registers run on the free
clock.

Timing exceptions
-----------------

The functional constraints hold ``scan_en`` at 0. The exceptions below are all
that they contain.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Paths
     - Exception
     - Reason
   * - From ``rst_n``
     - Maximum delay 1,111 ps, no hold check
     - The pin sets the synchronizers at once, and their outputs force the
       port valids and ready low in the same cycle. The set arcs are timed,
       bounded by one core period. The release is resynchronized, so hold
       does not apply.
   * - From ``ring_rst_n``
     - Maximum delay 4,444 ps, no hold check
     - The same for ``ring_out_valid``, bounded by the period at which the
       ring clock is timed
   * - Ring-side access registers to ``clk``
     - Maximum delay 1,111 ps, no hold check
     - The request level is synchronized and the flit is held from the same
       ring edge until the acknowledge returns. One core period lets the flit
       settle before the synchronized level reads it.
   * - Core-side acknowledge, ``core_running``, status and read data to
       ``ring_clk``
     - Maximum delay 1,111 ps, no hold check
     - The same, in the other direction
   * - ``clk`` to the scan inputs of the ring-node flops
     - Maximum delay 4,444 ps, no hold check
     - The path from the lockup latch into the ring segment carries nothing
       with ``scan_en`` low and is bounded as a crossing. Shift mode times it.
   * - ``ring_clk`` to ``scan_out``
     - False path
     - The chain that ends on a ring flop carries nothing in functional use.
       Shift mode times it.
   * - SRAM cell arcs
     - Derate 0.90 early, 1.10 late
     - The SRAM has only a typical model, so it gets twice the derate of the
       cells.

The scan ports get a fifth of the period (222 ps) in functional mode, so that
no endpoint is left unconstrained once the chains are stitched. The shift
constraints run both clocks at 100 MHz in phase, give every port 2.0 ns, and
bound the reset pins by one shift period.

Bank ports
----------

``mtr_bank`` has two parameters, ``BANK`` (0 to 7, the value of ``index[2:0]``
that it holds) and ``QUEUE_DEPTH`` (2 to 6, set to 2 in ``mtr``). A group holds
the word address, and by port the request valid bit, length and reorder tag,
plus bit 0 of the accepting tick (88 bits).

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
     - Low in the last two cycles of a tick, when no refresh may start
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
     - That profile, looked up combinationally
   * - ``window_clock``
     - in
     - 38
     - Its window number and elapsed eighths at the present and the
       previous tick
   * - ``hold``
     - in
     - 1
     - Start no refresh (profile write)
   * - ``idle``
     - out
     - 1
     - Queue, pipe and history empty
   * - ``ring_request``
     - in
     - 1
     - Ring access to a meter word of this bank. Stops group starts.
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

The outline is a rectangle 1.2 high to 1 wide. The floorplan script sums the
netlist's cell area with every flop counted as its scan flop, adds the SRAMs,
and divides by 0.52. It solves for a die of 1.2 to 1 with a core margin of
1.08 um and rounds the core to whole sites (0.054 um) and rows (0.27 um).

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Region
     - Size in the first placement
     - Contents
   * - West column
     - 4.00 um (74 sites), full height
     - Header stage 1, fenced, one flop per row
   * - East column
     - 4.00 um, full height
     - Header stage 2, fenced, one flop per row
   * - North strip
     - 9.99 um (37 rows)
     - Planned for the port registers, beat buffer and reorder buffers,
       under their pins. Not fenced.
   * - North bank row
     - 78.98 um
     - Tiles of 36.45 um for banks 0 to 3, with their SRAMs fixed
   * - Spine
     - 17.01 um (63 rows)
     - Between the SRAM bands of the two rows, planned for dispatch,
       profiles, timebase and ring access. Not fenced.
   * - South bank row
     - 78.98 um, down to the core edge
     - Tiles for banks 4 to 7, with their SRAMs fixed

The header columns are exclusive regions. Each header flop is fixed in the row
of its pin, two sites in from the core edge, and a cell that drives only its
input is fenced with it.

The SRAMs stand back to back in pairs, banks 0 and 1, 2 and 3, 4 and 5, and 6
and 7. The west SRAM of a pair is in R0 and the east one in MY, so that the
pins of each SRAM (all on its west edge, on M4) face the logic of its own
tile. Each pair is centred on the boundary between its two tiles. The north
SRAMs sit just above the spine and the south ones just below it, on a 2.16 um
step in y that keeps the pins of mirrored copies on the M4 tracks. A keep-out
of 2.16 um around every SRAM has no rows. Between the two pairs of each
bank row a soft blockage 2.16 um wide keeps a channel free of cells for the
crossbar's north-south wires. It is soft because tap cells of the rows below it
are fixed inside it, and a hard one fails the legality check.

Only the header flops and the SRAMs have fixed places. The other units are
placed freely, drawn by their pins and by the SRAMs. A trial that fenced the
profiles, dispatch, timebase and ring access into the spine was rejected,
because the profiles alone did not fit and the trial route overflowed (run
record *First placement*).

In the netlist the dispatch and the eight profile read ports are mostly
top-level cells, and the unit picture (``make units-picture``) colours every
top-level cell like the dispatch. Traced through their fan-in and fan-out on
the release layout, 911 cells are the dispatch, 10 of them still named
``u_dispatch``. They lie north of the north SRAM pairs, from y = 137 to
166 um, just south of the ingress (mean y 165 um). The queue and B1 registers
of all eight banks lie beside them, those of banks 4 to 7 included. The block
below the south SRAM pairs is the 4,313 cells of the profile read ports
(mean y 36 um). Most of their outside nets come from the profile registers,
which lie at the south edge (mean y 19 um) with the ring node and the ring
access. No net of either group reaches a port or an SRAM, and the dispatch
has only four flops, so its clock and scan nets hardly count. The table
counts each net with its inserted buffers and gives its routed length.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Nets to
     - Dispatch (911 cells)
     - Profile read ports (4,313 cells)
   * - Own cells only
     - 617, 6.6 mm
     - 3,969, 32.1 mm
   * - Ingress
     - 297, 3.2 mm
     - none
   * - Ingress and banks
     - 78, 0.8 mm
     - none
   * - Banks
     - 391, 6.0 mm
     - 541, 10.0 mm
   * - Reorder buffers, from ingress registers
     - 41, 1.5 mm
     - none
   * - Ring access
     - 25, 0.3 mm
     - none
   * - Profile registers
     - none
     - 924, 16.8 mm
   * - Clock and scan
     - 8, 0.3 mm
     - none

Timed at SS on the release layout with its extracted parasitics, the worst
path through the dispatch (from a bank's B1 register through the free-slot
count and the dispatch to a queue entry) has 16.3 ps of slack. The worst
through the profile read ports (from a B2 profile number to B3) has 15.2 ps,
the worst of the block. Both sit at the 15 ps floor of leakage recovery, as do
the update loop (15.8 ps) and the profiles' window clocks (15.3 ps). On the
routed layout before recovery the same paths had 72.4 and 65.6 ps, while the
update loop limited the clock at 28.1 ps and the header inputs followed at
45.0 ps. On the 40 worst paths of each group the wires' own delay is 19 ps of
a 1,000 ps data path for the dispatch and 30 ps for the profile read ports.
Timed without any wire parasitics, the same paths are 118 and 176 ps shorter
on average, which bounds what any placement could give them. A region that
keeps the dispatch in the spine would therefore not allow a faster clock. It
would move the dispatch about 62 um away from the ingress, and with the other
cells in place the half-perimeter of its nets would grow from 13.3 to
63.4 mm. Moving the response pins would not help either, because they connect
only to the reorder buffers, whose output paths have 147 ps of slack. A
faster clock needs a faster update loop first.

.. list-table::
   :header-rows: 1
   :widths: 12 52 12 24

   * - Edge
     - Pins
     - Count
     - Layer, arrangement
   * - West
     - ``hdr_in_valid``, ``hdr_in_data``
     - 513
     - M4, one per row, centred
   * - East
     - ``hdr_out_valid``, ``hdr_out_data``
     - 513
     - M4, in the rows of the west pins
   * - North
     - ``reqP_*`` and ``rspP_*`` for the four ports
     - 152
     - M5, port ``P`` over tile ``P``
   * - South
     - ``ring_in_*``, ``ring_out_*``, ``scan_*``, ``clk``, ``rst_n``,
       ``ring_clk``, ``ring_rst_n``
     - 209
     - M5, evenly spread, each scan pair at the foot of its chain's stripe

Signals route on M2 to M7, and clocks on M4 to M7. M8 and M9 carry only power.

Power grid
----------

The standard cells get their supply from rails on M1 and M2. Straps on M5 and
M6 (5.4 um pitch) and M7 (10.8 um pitch) tie the rails to a mesh of M8 and M9
straps, 1.6 um wide on a 10.8 um pitch, and the M9 straps are the block's
supply pins (``VDD`` and ``VSS``). The SRAMs have their supply on M4 bars,
which connect to the M5 straps over them. The static drop must stay within 2%
of the supply on each rail, counting 1.8 mW for each SRAM.

Scan and clock gating
---------------------

Every flop except the synchronizers is swapped for its scan flop once the
floorplan is made. The scan flops are ``SDFHx1`` to ``SDFHx4``, which have only
a ``QN`` output, so each link of a chain inverts the data. The chains are
stitched by location after global placement. The core flops are cut into
sixteen stripes from west to east, and each chain runs up the west half of its
stripe and down the east half. The ring-domain flops form one segment at the
end of the chain whose scan output is nearest to them, behind a ``DLLx1``
lockup latch on the clock of the last core flop before it, so that the skew
between the two clock trees cannot cause a hold race in shift. Synchronizer
flops are not on any chain. ``scan_en`` reaches the flops through a buffer tree
of its own, with at most 40 flops per leaf buffer.

The first placement gave 16 chains of 1,149 to 1,150 flops, with a ring
segment of 165 flops (run record *First placement*).

Each bank pipe has one clock gate. Its enable covers queued groups, groups in
flight, a non-empty history, a due refresh and ring work, and also the clear
and the synchronized reset, because after a reset nothing else is pending and
the clear writes would not be clocked. Its test enable is ``scan_en``.

RTL freeze
----------

The RTL is frozen at queue depth 2. A later change needs a reason from a
report, a review finding or a failing test. The outline is fixed from the
frozen netlist: 12,558.9 um2 of cells with every flop counted as its scan flop,
plus 2,247.2 um2 for the eight SRAMs, is 14,806.1 um2, which at 52% asks for
28,473 um2 of core. At 1.2 high to 1 wide with a 1.08 um margin this rounds to
2,849 sites by 685 rows, a core of 153.846 x 184.950 um and a die of
156.006 x 187.110 um, at 52.04% starting utilization. The floorplan script
keeps these numbers and still prints what the netlist asks for.

The second review of the plan changed the RTL after the freeze (the profile
number of a same-edge read, the reset views across the domains, the window
count limit and the ring request mask). The netlist grew by 405 cells and 46
flops, and the fixed outline now starts at 52.32%, inside the 52 +- 1 points
that the floorplan check allows.

Leakage recovery
----------------

You close timing first with SLVT, LVT and RVT cells all available. Recovery
then swaps cells with slack to a higher Vt on the routed database, until SLVT
is at most 35% and RVT at least 30% of the cells. The update loop keeps its
SLVT cells. Setup and hold must stay met at SS and FF, and the header bus must
still take two cycles.

The mix is met before recovery, because synthesis and repair pick RVT first
and use faster cells only on paths that need them. Recovery therefore aims at
leakage. It runs on the routed database with extracted parasitics at both
corners and swaps SLVT and LVT cells to RVT, or SLVT to LVT, most slack first
and in batches of 2,000. A swap stands only while the worst setup slack
through the cell stays at 15 ps or more at SS and hold stays met at FF, and a
batch that makes the design's worst slack worse is taken back. The flavours
share footprints and pins, so no cell moves and no wire changes. These cells
keep their flavour:

* every cell on a path into an L2 or history register of the update loop,
  and the L1 and L2 logic itself
* every cell with a pin on a clock network, registers included, because a
  flavour's pin capacitance moves the clock arrival and hold at FF is met by
  only a few picoseconds
* the header stage flops, which are fixed in their columns

``make leakage`` writes the cells and the TT leakage of each flavour before and
after recovery, summed from the kit's Liberty (the average over input states
for the standard cells).

Release 1.1: tick period
------------------------

Release 1.1 adds the ``tick_period`` register of *Hemipode-MTR interface*,
section *Tick period (release 1.1)*, as a functional ECO on the released
routed database. The ECO changes none of the RTL, testbench, constraints or
flow of the level below it, whose database make builds first. In release 1.1
that was release 1.0's database, and in release 1.2 it is the database of
``mtr`` with the mended ring access. The RTL and testbench changes are patches in ``eco/tick_period``
that make applies to a copy, and the level signs off as ``mtr_tick`` with the
same limits.

The timebase keeps its 6-bit prescaler, and with it every decode that the
rest of the block reads: the tick's last cycle and the refresh window, which
shuts in the last two cycles of a tick. A tick longer than 64 cycles holds the
prescaler at 0 for its extra cycles, counted by an 8-bit ``stretch`` register
that loads the period minus 64 at each tick boundary. At a boundary the load
takes a period written in that same cycle, so the written value applies to
the very next tick. A third register keeps the first tick of the present
period for the ring's read. The period only grows, so the time to B2 (55
cycles at worst) still fits in one tick and the refresh still reaches every
word within 130 ticks.

The ring access decodes index 16 of the profile space. A read is answered at
once like a profile read. A write is checked and performed at once in the
same state, without the freeze and drain of a profile write, since a request
is evaluated at the tick of its accepting edge and the tick changes only at a
boundary. The answer and its tick leave through the same held registers as
every other answer, so the crossings are those of release 1.0.

The ECO
~~~~~~~

A patch copied from the resynthesized netlist would be large. The patched
copy is synthesized whole, and the input cones of the changed registers,
traced back to registers, take 1,601 cells. They reach into the profile read
ports and all eight banks, because synthesis restructures unchanged units too
(the cell names of a bank largely match, their logic does not), so no cut
point in those units can be matched to the released netlist. The ECO
therefore states the change once more, as patch logic against the released
registers, in ``eco/tick_period/patch.sv``. Release 1.0 never reaches two
cases that release 1.1 changes: the ring access in IDLE with a request for
index 16, and the PROFILE state with index bit 4 set. In every other case the
released logic already computes the next state of release 1.1. The patch
therefore takes the released next state of the 77 affected registers (state,
acknowledge, freeze, answer status and data, prescaler) as an input and
overrides it in these two cases, and it holds the three new registers. It is
synthesized on its own, in RVT, to 352 cells with 32 flops.

The ECO stage (``flow/eco.tcl``) reads the released database after leakage
recovery and works as follows:

#. It finds the released registers by their RTL names and connects each patch
   input to a register's QN or to the net at its D pin, and each patch output
   to that register's D pin.
#. It takes out every filler and locks every released cell, so that each
   later step places only new cells, on free sites.
#. It puts each cell that drives a released register's D pin beside that
   register, because the released next state often arrives late, and the
   rest of the patch at the mean of the cells it meets. The placer then
   legalizes the new cells on the nearest free sites.
#. It hangs each new flop on the clock leaf of the nearest timebase flop,
   never behind a bank's clock gate. A leaf that takes more than eight new
   flops gets a twin for them, the leaf's own buffer cell driven from the
   leaf's input net, so that the released leaf keeps its load and slew. The
   new flops get a scan-enable buffer of their own, and the stage stitches
   the 32 flops into the chain of the nearest timebase flop, after it.
#. It routes the changed nets and repairs setup and hold on extracted wires.
   Only new cells are sized or buffered. Released cells in the fan-in of the
   patched registers, and within three gates after a released net that the
   patch reads, may change flavour, which keeps their footprint, pins and
   wires.
#. It puts back every released filler that no new cell covers, under its own
   name, fills the remaining gaps with new fillers and fails if any released
   cell moved.

Sign-off's ``equiv`` compares the ECO netlist register by register with the
synthesized patched copy, and its ``rtl`` check with the patched RTL. The
project's own equivalence job, which proves the placed netlist of release 1.0,
does not conclude on the ECO netlist (run record *Tick period as a functional
ECO (release 1.1)*).

Release 1.2: the 1.0 GHz grade
------------------------------

The level ``mtr_1ghz`` is a second speed grade for a part whose core clock
runs at 1.0 GHz. Its RTL is release 1.1's, the RTL of release 1.0 with the
tick-period patch applied to a copy, and it is synthesized whole for the new
period and laid out again in release 1.0's outline. The pin places, SRAM
places and orientations, header columns and M9 straps are those of release
1.0, so the chip can take either grade in the same slot. A setting that only
the grade reads leaves the 900 MHz grade's layout and the tick-period ECO as
they are. Release 1.2 also mends the ring access across a short core reset
(section Register ring) at all three levels, so each of them has a new layout
in the same outline, pins and supply straps; releases 1.0 and 1.1 keep their
layouts at their own commits.

Constraints
~~~~~~~~~~~

The interface constraints are shared: ``constraints/mtr_func_common.sdc``
holds the clocks' uncertainty, the derates, the port budgets, the resets and
the crossings, and each grade's file sets the two periods that they are
derived from. The shift mode is the same for both grades.

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz grade
     - 1.0 GHz grade
   * - ``clk`` period, reset bound of ``rst_n``, crossing bounds into ``clk`` and into ``ring_clk``
     - 1,111 ps
     - 1,000 ps
   * - Period at which ``ring_clk`` is timed, bound of ``ring_rst_n`` and of the path into the ring segment's scan inputs
     - 4,444 ps
     - 5,000 ps
   * - Scan port budget in the functional mode, a fifth of the period
     - 222 ps
     - 200 ps

The 900 MHz grade times the ring clock at four core periods, because at its
own 5,000 ps the timer finds no common period with 1,111 ps. At 1,000 ps five
core periods make 5,000 ps, so the 1.0 GHz grade times the ring clock at its
own period.

Layout settings
~~~~~~~~~~~~~~~

The grade's settings are in ``flow/mtr_1ghz.tcl``. An entry that it does not
set keeps the 900 MHz grade's value.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setting
     - Reason
   * - Power grid
     - M8 straps on a 5.4 um pitch, offset 2.7 um
     - the plan's estimate of the static drop at 1.0 GHz is near 1.9%; the
       denser M8 doubles the vias from M8 to M7 and to the M9 straps, which
       stay the supply pins, and costs no signal track
   * - Placement
     - setup repaired toward 50 ps with ideal clocks
     - without it the placed update loop kept 3.1 ps
   * - Clock tree
     - setup repaired toward 50 ps, and toward 40 ps again after hold repair
     - hold repair spends setup slack down to zero on registers that have a
       long and a short branch, the loop's history registers among them
   * - Global routing
     - setup repaired toward 30 ps, and toward 30 ps again after hold repair
     - keeps the loop near 50 ps into detailed routing; hold repair there had
       taken setup to 0.5 ps, with hold cells on the header's input enable
       after the multiplexer that also carries the header data
   * - Global routing
     - design repair sees ``scan_en`` without its case analysis
     - case analysis holds ``scan_en`` in both modes, so the timer carries no
       slew down its tree, and a branch of it had stayed over the slew limit
   * - Leakage recovery
     - every cell on a path into the queue entries, the queue counts and the
       dispatch's written mask keeps its flavour
     - the queue credit path keeps its fast cells, as the update loop does

Timing gate
~~~~~~~~~~~

Leakage recovery can only give back what has slack, and the tree and routing
take margin, so the grade must pass a positive gate at placement and again on
the first routed database: the design meets the period, SLVT is at most 35% of
the cells, and the update loop and the queue credit path each keep about 5% of
the period (50 ps). ``make mtr_1ghz-gate`` writes the report of any saved
stage. The loop is every path into the banks' L2 and history registers. The
credit path is every path into the queue entries and counts and the
dispatch's written mask, which B0's pop decision reaches through the free
count, the credit check and the queue write enables.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Update loop (ps)
     - Credit path (ps)
     - SLVT
   * - Placement
     - +65.6
     - +65.6
     - +83.7
     - 10.3%
   * - Routed, before recovery
     - +22.2
     - +49.4
     - +71.3
     - 11.4%
   * - Final, after recovery
     - +3.6
     - +49.4
     - +71.3
     - 7.9%

The figures are the gate's, on extracted wires, for the RTL with the mended
ring access (run record *The ring access across a short core reset*). The
gate times SS alone, and the input delays count from the register whose clock
arrival lies nearest the mean of the corners that the session holds. At SS
alone that register arrives 8 ps later than the one that sign-off picks over
its three corners, so the gate reads the header input paths, the final worst,
about 10 ps worse than sign-off, which reads +13.6 ps on the final layout. The
flow's sessions hold SS and FF and read +15.1 ps. The run
records *1.0 GHz grade: the placement gate* and *1.0 GHz grade: the first
routed pass* give the paths and the earlier figures. No RTL change was needed
for timing, so the credit turnaround stays at one cycle and the latency at 11
cycles.

The bound of the section *Time to B2* holds at 1.0 GHz as well. It counts core
cycles, and only the ring accesses depend on the clocks: a ring cycle is five
core cycles instead of 4.5, so a new access reaches a bank at least 24 cycles
after the previous one ended, and still no more than 28 of any 64 cycles are
lost.

Tick period at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~

A core reset sets ``tick_period`` to 64, as in release 1.1, and a 64-cycle
tick lasts 64 ns at 1.0 GHz. A part whose core clock is 1.0 GHz must therefore
have 71 written to ``tick_period`` after every core ready and before traffic
is released, which gives 71 ns, within 0.2% of the 900 MHz grade's 71.1 ns.
Until that write lands every rate runs 11% fast and every window is 10% short.
The rule follows the part's core clock, not the grade: a part of either grade
that runs at 900 MHz keeps 64.

Sizes and margins
-----------------

Cycle budget
~~~~~~~~~~~~

The period is 1,111 ps and the setup uncertainty is 33 ps, which leaves
1,078 ps. The 5% OCV is a derate of 1.05 on late paths and 0.95 on early ones.
The plan estimated an RVT scan flop at SS at about 95 ps from clock to output
and about 35 ps setup, which leaves about ``(1078 - 35) / 1.05 - 95``, or
900 ps, of logic and wire between registers. The SRAM's model gives 218 ps from
clock to read data and 50 ps setup at every corner, derated by 1.10 to 240 ps.
It is a typical model only, so all margins at the SRAM are estimates.

At 1.0 GHz the period less the uncertainty leaves 967 ps, and the same flop
figures leave about ``(967 - 35) / 1.05 - 95``, or 793 ps, 12% less. A path
from an SRAM read keeps about ``967 - 240 - 35``, or 690 ps, before the
derate.

Hold margin
~~~~~~~~~~~

Hold is checked at FF against an uncertainty of 8 ps on both clocks. The flow
repairs hold to 10 ps past that at global routing and to 8 ps past it on the
extracted wires after detailed routing, because detailed routing takes about
2 ps off the global-route figure. The 8 ps are kept for two reasons. Sign-off
extracts the layout afresh and reads about 1 ps less hold than the flow, and a
block's hold reads 4 to 6 ps worse once the chip is timed flat, with the
block's netlist and parasitics inside the chip's. That margin belongs in the
block, because the chip team can only add delay at its pins.

The paths that end nearest the margin are the links of the scan chains (one
flop's output to the next flop's scan input, in adjacent banks) and the ring
input pins, whose minimum outside delay is 0. Neither is setup-critical, so
the delay cells cost no setup slack. Against the earlier margins of 5 ps and
3 ps, the repair adds about 900 delay cells (0.3% of the area).

Port budgets
~~~~~~~~~~~~

The input and output delays are the share of the cycle outside the block,
counted from the mean clock arrival at the port registers. What is left
inside, before OCV, is the period less the outside share and the uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 16 30

   * - Interface
     - Outside
     - Inside
     - Inside at 1.0 GHz
     - Inside path
   * - Requests in
     - 500 ps
     - 578 ps
     - 467 ps
     - Pin to port register
   * - ``reqP_ready``, responses out
     - 500 ps
     - 578 ps
     - 467 ps
     - Register to pin
   * - Header in, header out
     - 610 ps
     - 468 ps
     - 357 ps
     - Pin to stage 1, stage 2 to pin, within the 4 um columns
   * - Ring in, ring out
     - 2.0 ns
     - 2.29 ns
     - 2.85 ns
     - Pin to ring register, of the period at which ``ring_clk`` is timed:
       4,444 ps at 900 MHz, 5,000 ps at 1.0 GHz

The outside shares are wire and the neighbours' logic, so they stay the same
in nanoseconds at 1.0 GHz and the inside shares shrink. The header budget is
the tightest, which is why both stages stand in columns against their pins. The wire from stage 1 to stage 2 crosses the full width
and has the whole cycle.

Area and outline
~~~~~~~~~~~~~~~~

The plan sized the outline from its own estimate:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item (plan's estimate)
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

That gave about 132 x 158 um, with tiles of about 29 x 59 um. The built
design is larger, and the outline follows its netlist:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Plan's estimate
     - Built
     - Run record
   * - Cells after synthesis
     - 50,000
     - 75,744
     - *First synthesis and the queue depth*
   * - Flops
     - 16,600
     - 18,402
     - *First synthesis and the queue depth*
   * - Area with scan flops and SRAMs (um2)
     - 10,820
     - 14,792
     - *First synthesis and the queue depth*
   * - Core (um)
     - 132 x 158
     - 153.792 x 184.950
     - *First placement*
   * - Die (um)
     -
     - 155.952 x 187.110
     - *First placement*
   * - Utilization at the floorplan
     - 52%
     - 52.00%
     - *First placement*
   * - Placed standard cells
     - 57,000
     - 80,956
     - *First placement*

Across the width, the two header columns take 8.0 um and leave four tiles of
36.45 um. Down the height, the north strip (9.99 um) and the spine (17.01 um)
leave two bank rows of 78.98 um. A header column needs one row of 0.27 um per
bit, or 138.5 um for 513 bits, which fits the 184.95 um core.

Queue depth and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue depth was planned at 4 and was to be set within 2 to 6 after the
first synthesis to bring the count nearest the planned size. No depth reaches
50,000 cells, and depth 2 comes nearest. A queueing estimate with in-order
beats, partial dispatch and same-cycle credit return gives about 3.98 updates
per cycle at depth 4 and 3.54 at depth 2 on uniform random indexes.

.. list-table::
   :header-rows: 1
   :widths: 16 28 36 20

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

These are the figures of the run record *First synthesis and the queue
depth*. Depth 2 clears its bar by 1%, and the sign-off holds it to 3,500.
Over seeds 1 to 8 (``make workload-seeds``) the released design gives 3,515
to 3,548, with a mean of 3,533.6, so the lowest seed clears the bar by 0.4%
(run record *Hold margin, recovery as an ECO and release 1.0*).

Time to B2
~~~~~~~~~~

The tick bit is exact only if each group reaches B2 within 64 cycles of its
acceptance, because a group accepted in the last cycle of a tick must be in B2
before the tick after next begins. The worst case at depth 2 adds up as
follows.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Cause
     - Cycles
   * - Acceptance to B2 without contention (D1, B0, B1, B2)
     - 4
   * - The beat ahead, of which there is at most one. Its slowest bank holds
       two queued groups and up to four of that beat, and starts four groups
       before the last of them has a slot.
     - 4
   * - The group's own bank. Two queued groups and up to three earlier groups
       of its own beat start first.
     - 5
   * - Same-meter bubbles, at most one before each of these nine starts and
       before its own
     - 10
   * - Refresh, at most two per bank in the interval (one due from the tick
       before and one from the tick inside it) in the slowest bank of the beat
       ahead and in the group's own bank, each with a bubble
     - 8
   * - Ring meter accesses. Each pauses the bank's responses for at most
       14 cycles, the refreshes next to it included (counted again in the row
       above, which only overstates the sum). A new access reaches a bank at
       least 22 cycles after the previous one ended, because the acknowledge
       must rise and fall across the ring clock (two ring cycles each way, at
       4.5 core cycles or more each) and the request must fall and rise across
       the core clock (two core cycles each way). So at most 28 of any 64
       cycles are lost.
     - 28
   * - Total
     - 59

A profile write does not add to this, because it waits until every accepted
group has left the pipe. The bound holds with 5 cycles to spare, and the same
bound keeps the stamp gap that L1 sees within two ticks.

IR drop
~~~~~~~

The drop is checked at the typical corner, where 2% of the 0.7 V supply is
14 mV on each rail. An SRAM at 1.8 mW draws about 2.6 mA, and the eight draw
about 21 mA. Every M9 strap is a supply pin, so current enters over the whole
block and most of the drop lies in the via stacks and the lower straps. The
path from the M9 pins to one SRAM's M4 bars must stay well under 5.4 ohm
(14 mV at 2.6 mA), because the logic around the SRAM shares the same straps.
The power of the logic depends on the workload's activity and comes from the
sustained run. The released layout drops 1.70% on ``VDD`` and 1.69% on
``VSS``, worst at the SRAM of bank 5, with 92.0 mW on the workload (run record
*Hold margin, recovery as an ECO and release 1.0*).
