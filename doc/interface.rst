Hemipode-MTR interface
======================

The ``mtr`` block polices 1,024 rate meters for one group of four ingress
pipelines. Each cycle you can offer one request on each of four request ports,
and each accepted request gets one response on the response port of the same
number, in request order. Profiles and meter words are read and written over
the chip's register ring, which runs on its own clock. A 512-bit header bus
passes through the block on two register stages.

This page gives everything that is visible at the ports, with enough detail to
predict every response bit. Where two operations can meet on one meter or
resource it states the outcome, or says that the order is free.

Ports
-----

All ports of one interface sit on one edge of the block. In the names below,
``P`` is the port number 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, active low, asserted asynchronously
   * - ``reqP_valid``
     - in
     - 1
     - ``clk``
     - request present
   * - ``reqP_ready``
     - out
     - 1
     - ``clk``
     - block can accept; the same register drives all four ports
   * - ``reqP_index``
     - in
     - 10
     - ``clk``
     - meter index
   * - ``reqP_length``
     - in
     - 14
     - ``clk``
     - byte length, 0 to 16,383
   * - ``reqP_seq``
     - in
     - 5
     - ``clk``
     - sequence number, returned with the response
   * - ``rspP_valid``
     - out
     - 1
     - ``clk``
     - response present for one cycle
   * - ``rspP_conform``
     - out
     - 1
     - ``clk``
     - 1 when the request conformed
   * - ``rspP_seq``
     - out
     - 5
     - ``clk``
     - the request's ``reqP_seq``
   * - ``hdr_in_valid``
     - in
     - 1
     - ``clk``
     - header bus valid, west edge
   * - ``hdr_in_data``
     - in
     - 512
     - ``clk``
     - header bus data, west edge
   * - ``hdr_out_valid``
     - out
     - 1
     - ``clk``
     - header bus valid, east edge
   * - ``hdr_out_data``
     - out
     - 512
     - ``clk``
     - header bus data, east edge
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring flit present
   * - ``ring_in_data``
     - in
     - 85
     - ``ring_clk``
     - ring flit
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring flit present
   * - ``ring_out_data``
     - out
     - 85
     - ``ring_clk``
     - ring flit
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - scan chain outputs, low until the chains are stitched

Every output comes from a register. ``reqP_ready``, ``rspP_valid``,
``hdr_out_valid`` and ``ring_out_valid`` are also forced low by their domain's
reset as soon as it is asserted. ``scan_out`` comes from the last flop of each
chain once the chains are stitched.

Requests and responses
----------------------

A request is accepted on port ``P`` at a rising edge of ``clk`` where both
``reqP_valid`` and ``reqP_ready`` are high. The requests accepted at one edge
form a beat. ``reqP_ready`` is a register, so it never depends on
``reqP_valid``, and it is the same on all four ports. It is low while the core
is in reset, during the meter clear that follows a reset, while the two-entry
beat buffer is full, while any port's 32-entry response buffer could not
take another beat, and while a ring write to a profile is in progress.
A request may be withdrawn or changed while ``reqP_ready`` is low; only the
values at the accepting edge count.

Requests take effect in acceptance order. Within one beat they take effect in
port order, 0 first. Two requests of one beat to the same meter are merged into
one group, which applies them in that order within one bank update. The
outcome is the same as applying every accepted request on its own, in
(edge, port) order. You can therefore predict every conform bit with a
sequential model that is given each request and the tick at which it was
accepted.

Port ``P`` returns one response for each request accepted on port ``P``, in
the order of acceptance. ``rspP_valid`` is high for exactly one cycle per
response, with ``rspP_seq`` equal to the request's sequence number. Response
ports have no ready signal and you must take every response.

Without contention, ``rspP_valid`` is seen 11 cycles after the accepting edge
(the response register loads at the end of cycle 10, counting the accepting
cycle as cycle 0). A refresh of the same bank in that cycle adds one cycle. The
specification's limit is 14 cycles.

Meters and their words
----------------------

Meter ``index`` lives in bank ``index[2:0]`` at word address ``index[9:3]``.
Each word is 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Token bucket
     - Sliding window
   * - [63:60]
     - profile
     - profile number 0 to 15
     - profile number 0 to 15
   * - [59:40]
     - previous
     - not used, kept as written
     - previous window's byte count, unsigned
   * - [39:24]
     - stamp
     - tick of the last update
     - window number of the current count
   * - [23:0]
     - count
     - token count, signed two's complement
     - [19:0] current window's byte count, unsigned; [23:20] written as 0

After a core reset every word is 0 (profile 0, all counts 0, stamp 0).

Profiles
--------

The sixteen profiles are held in flops. Each profile has 25 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Token bucket (mode 0)
     - Sliding window (mode 1)
   * - [24]
     - mode
     - 0
     - 1
   * - [23:16]
     - first mantissa ``m1``
     - rate, bytes per tick
     - limit, bytes
   * - [15:12]
     - first exponent ``e1``
     -
     -
   * - [11:4]
     - second mantissa ``m2``
     - burst, bytes
     - window, ticks
   * - [3:0]
     - second exponent ``e2``
     -
     -

Each value is its mantissa times two to the power of its exponent:
rate or limit ``= m1 << e1`` and burst or window ``= m2 << e2``. After a core
reset every profile is 0, which is a token bucket with rate 0 and burst 0.

Every token-bucket encoding is valid. A sliding-window encoding is valid only
when the window is 1 to 32,768 ticks (``m2`` is not 0) and the limit is at most
1,032,192 bytes. A ring write of an invalid profile is refused with status
"bad value" and changes nothing.

The timebase
------------

The stamp counter (the tick) is 16 bits and counts up once every 64 cycles of
``clk``, wrapping at 65,536. The first cycle after a core reset in which
``reqP_ready`` is high is cycle 0 of tick 0, so a request accepted ``c`` cycles
later carries tick ``c / 64`` (integer division, modulo 65,536). Every request
is evaluated at the tick of its accepting edge, whatever its delay inside the
block.

Each window profile has its own window clock, made of a window number ``W``
(16 bits, wrapping) and a phase ``F`` (0 to window - 1), both 0 after a core
reset. At each tick the phase counts up, and when it reaches the window it
returns to 0 and ``W`` counts up. A ring write to a profile restarts its phase
at 0 and leaves ``W`` as it is. A profile write in the cycle in which the tick
ends a window keeps the window number that the new tick starts, and its answer
gives the new tick. The elapsed eighths at a tick are
``E = (8 * F) / window``, an integer from 0 to 7. The window clock runs only
while the profile is in window mode.

Token bucket update
-------------------

A request with length ``len`` at tick ``t`` on a token-bucket meter with rate
``r`` and burst ``B``:

1. ``d = (t - stamp) mod 65,536``, the ticks elapsed since the last update.
   When ``d`` is 32,768 or more the stamp is ahead of the tick, and ``d`` is
   taken as 0 and the stamp is kept.
2. The refilled count is ``R = min(count + r * d, B)``, computed without
   overflow.
3. The request conforms when ``R - D >= 0``, where ``D`` is the sum of lengths
   already debited from ``R`` in this update.
4. A conforming request debits its length. A non-conforming one changes
   nothing.
5. The word is written back with count ``R - D`` and stamp ``t`` (or the kept
   stamp).

Because ``R`` and ``D`` only move one way, the requests of one group conform
up to the first one that fails, and none after it.

Sliding window update
---------------------

A request with length ``len`` at tick ``t`` on a window meter whose profile has
limit ``L``, window number ``W`` and elapsed eighths ``E`` at tick ``t``:

1. The current count is the count field read as a signed 24-bit number and
   limited to 0 to 1,048,575. ``d = (W - stamp) mod 65,536``. ``d = 0``: the
   counts stand. ``d = 1``: the previous count takes the current count and the
   current count is 0. ``d = 65,535``: the stamp is one window ahead, the
   counts stand and the stamp is kept. Any other ``d``: both counts are 0.
2. The estimate is ``A = current + (previous * (8 - E)) / 8``, truncated.
3. The request conforms when ``A + S < L``, where ``S`` is the sum of lengths
   already added in this update.
4. A conforming request adds its length to the current count. A
   non-conforming one changes nothing.
5. The word is written back with the new counts and stamp ``W`` (or the kept
   stamp).

The current count of a valid profile stays below ``L + 16,384``, so it always
fits the 20-bit previous field. A word last written in token-bucket mode, or by
the ring, can hold any count, and the limit in step 1 keeps a negative token
count from being read as a large window count.

Window boundaries come from the profile's window clock, never from the meter.
A meter that was idle for two windows or more therefore starts the present
window with both counts 0, whichever tick its last update or refresh fell in,
and its elapsed eighths are the profile's. For example, take a window of 40
ticks and a limit of 4,000 bytes whose window clock restarted at tick 0, and an
idle meter with both counts 0. An 8,000-byte request at tick 90 falls in the
window that began at tick 80 and conforms. At tick 145 the meter is in the
window that began at tick 120 with 5 eighths elapsed, its estimate is
``0 + 8,000 * 3 / 8 = 3,000``, and a request conforms.

A ring write that changes a profile's mode leaves the words of its meters as
they are, and the next update reads each word by the rules of the new mode. A
token count then becomes a window count under the limit above, and a tick stamp
is compared as a window number, or the other way round. Rewrite the words of
the profile's meters after a mode change to start them from a known state.

Refresh
-------

Each bank refreshes one of its words per tick, in address order, so every
word is updated at least once every 130 ticks and its stamp never falls more
than 32,767 ticks behind. A refresh is an update with no request, evaluated at
the tick before the one in which it runs, so it never takes effect ahead of an
older request. It can run after a request of the present tick, whose stamp it
then finds one tick or one window ahead and keeps.

Refresh is invisible at the ports. A token-bucket refill over two intervals
equals the refill over their sum, and a window meter's state follows from its
stamp and its profile's window clock alone. You can therefore predict every
conform bit without modelling the refresh, taking ``d`` in the token-bucket
rule as the true number of ticks since the meter's last update. Three cases are
the exception, and in each the outcome is free:

* A stamp that the ring writes more than 32,600 ticks behind the present, or a
  window stamp that it writes ahead of the profile's window number, because
  the refresh can reach the word at any tick of its pass.
* A ring write that changes a token-bucket profile's rate or burst. The ticks
  up to the last refresh of a meter's word before the write are refilled and
  capped with the old profile, and the rest with the new one.
* A ring write that changes a profile's mode. Whether a refresh rewrote a word
  in the old mode decides its stamp and count, so the outcome stays free until
  the profile's meter words are rewritten.

A ring read can return a word that a refresh has rewritten, with a later
stamp and the refill or window roll applied.

Register ring
-------------

The ring is a chain of nodes that passes one 85-bit flit per ``ring_clk`` cycle
from ``ring_in`` to ``ring_out`` through one register.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [84:83]
     - kind
     - 0 read, 1 write, 2 read response, 3 write response
   * - [82:77]
     - hop count
     - nodes still to pass
   * - [76:75]
     - status
     - 0 ok, 1 busy, 2 core in reset, 3 bad address or bad value
   * - [74]
     - space
     - 0 profile, 1 meter word
   * - [73:64]
     - index
     - profile 0 to 15, or meter 0 to 1,023
   * - [63:0]
     - data
     - profile in [24:0] or meter word; read as 0 above bit 24 for a profile

The node handles an incoming flit as follows:

* A read or write with a hop count other than 0 is passed on with the hop count
  decreased by one.
* A response is passed on unchanged.
* A read or write with hop count 0 is for this node. When the node is idle and
  the core is ready, the node takes it and the slot leaves empty. Otherwise
  the node answers in place: the flit leaves as the matching response with hop
  count 0, data 0, and status "busy" when an earlier access is still in
  progress, or "core in reset" when the core is in reset or still clearing.
  When both hold, the status is "busy".
* When the incoming slot is empty and the node has a finished response, the
  response leaves in that slot.

A response carries the request's space and index, hop count 0, and for a read
the data read. A profile index above 15 is refused with status "bad address"
(above 16 in release 1.1, where index 16 is the tick period).
A refused access (bad address or bad value) is answered with data 0.
A meter write response carries data 0. A profile write response carries in
data[15:0] the tick at which the write took effect, and 0 above. The status
field of an incoming request is ignored, and so are data bits [63:25] of a
profile write. The ring register drives ``ring_out_valid``
low while the ring side is in reset, and the node then neither takes nor
passes flits.

An access crosses to the core side and back by a four-phase handshake.

A meter access stops the bank holding the meter from starting new groups,
waits until its pipe and result history are empty, and then reads or writes
the word. The held bank's responses pause for at most 14 cycles: up to 12 for
the drain and the access, and one more for each refresh that falls just before
or just after it. The bank starts nothing else until a write is
in the memory. The access therefore falls between two groups of that bank. A
request whose response left the block before the ring request entered the node
sees the old word, and a request accepted after the ring response left the node
sees the new word. For requests in between, the order is free.

A profile write stops the block from accepting requests (``reqP_ready`` falls),
waits until the beat buffer, every bank queue and every bank pipe are empty,
writes the profile, and then lets requests in again. Every request accepted
before ``reqP_ready`` fell is evaluated with the old profile, and every request
accepted after it rose again with the new one. The tick returned in the
response is the tick at which the profile's window clock restarted. A profile
read neither waits nor stops anything.

Resets
------

``rst_n`` and ``ring_rst_n`` each reset one domain, and each can be asserted
alone. Both are asserted asynchronously and released after two clean edges of
the domain's own clock.

.. list-table::
   :header-rows: 1

   * - Event
     - What is seen
   * - ``rst_n`` low
     - In the same cycle ``reqP_ready``, ``rspP_valid`` and ``hdr_out_valid``
       go low. All requests in flight are lost without response. The header
       stages are emptied. Within three ``ring_clk`` edges the ring side
       answers hop-0 requests with "core in reset", and an access in progress
       completes with that status.
   * - ``rst_n`` released
     - Every meter word is written to 0 over 128 cycles. During the clear
       ``reqP_ready`` stays low and the ring answers "core in reset". In the
       first cycle after the clear ``reqP_ready`` rises, tick 0 starts, and the
       ring accepts accesses. The ``reqP_ready`` register rises at the 131st
       rising edge of ``clk`` after ``rst_n`` rises, and the first edge at
       which a request can be accepted is the 132nd (both counted from one
       edge later when the rise falls inside the synchronizer's setup
       window).
   * - ``ring_rst_n`` low
     - ``ring_out_valid`` goes low and the node neither takes nor passes
       flits. Flits in the node are lost. Within three ``clk`` edges the core
       side stops answering. It finishes an access already started, and the
       meters keep running.
   * - ``ring_rst_n`` released
     - Flits at the first two edges of ``ring_clk`` after the release are
       lost. From the third edge on the node passes and takes flits.

No port accepts a transfer while the logic behind it is in reset. A request
offered in the first cycle in which ``reqP_ready`` is high is accepted and
carries tick 0. A ring request that reaches the node in the first ring cycle
after its reset is handled normally.

The ring side learns that the core is ready through a synchronizer, so a ring
request that reaches the node in the first three ``ring_clk`` cycles after
``reqP_ready`` first rises can still be answered "core in reset". From the
fourth cycle on it is taken.

Each side learns of the other side's reset through a synchronizer of its own
clock, so that every register of the running side sees the reset at the same
edge. A hop-0 request that reaches the node in the first three ``ring_clk``
cycles after ``rst_n`` falls can therefore still be taken. It is then answered
with "core in reset" in the next empty slot, once the node sees the reset.

When the ring side is reset while the core side performs an access, the core
side finishes that access but never acknowledges it. A request that the ring
raises after its reset is therefore always answered with its own result. A
write taken by the node shortly before ``ring_rst_n`` falls may or may not be
performed, and no response returns for it. It is never performed twice. A
profile write whose answer a ring reset lost may or may not have been
performed, and no read gives the tick at which its window clock restarted.
Write such a profile again.

The core side holds its answer (status and read data) unchanged through its
own reset, so a read or write whose acknowledgement the ring side sees around
the time ``rst_n`` falls completes with the core's answer or with "core in
reset". Whatever the answer, the core reset leaves every meter word and
profile at 0, and the tick period at 64 (release 1.1 on).

Tick period (release 1.1)
-------------------------

Release 1.1 makes the length of a tick programmable, so that a part whose
``clk`` runs faster can keep its rates in bytes per the same time. Everything
above holds with "64 cycles" read as "the tick's period". Release 1.0 behaves
as release 1.1 with the period left at 64.

.. list-table::
   :header-rows: 1

   * - Item
     - Behaviour
   * - Register
     - ``tick_period``, 8 bits, in the ``clk`` domain. A core reset sets it
       to 64. A ring reset leaves it.
   * - Address
     - Profile space (space 0), index 16. Indexes 17 to 1,023 are refused
       with "bad address".
   * - Read
     - Answered at once like a profile read, with status "ok". data[7:0] is
       the period last written and data[31:16] its first tick, even before
       that tick has started. When the same period is written again,
       data[31:16] gives the first tick of the latest write. After a core
       reset they are 64 and 0. The other bits are 0.
   * - Write
     - data[7:0] is the new period. A value from 64 to 255 with data[63:8] all
       0 is taken, and the response carries in data[15:0] the number of the
       first tick that has the new length, which is always the tick in
       progress plus one. A value below 64, or any set bit in data[63:8], is
       refused with "bad value" and changes nothing.
   * - Effect
     - A period written in a cycle applies to every tick that starts after
       that cycle. The tick in progress keeps its length, so a write in the
       last cycle of a tick applies to the very next tick.

With the answer's tick ``T`` and period ``P``, ticks ``T``, ``T + 1`` and so on
each last ``P`` cycles of ``clk``, and the ticks before ``T`` keep their
lengths. A request accepted in a cycle carries the tick in progress in that
cycle. Tick 0 after a core reset always lasts 64 cycles.

Everything that counts in ticks is unchanged: stamps, window clocks and
elapsed eighths, the refresh of one meter per bank per tick and the tick in a
profile write's response. The refresh never starts in the last two cycles of a
tick, at any period, and every word is still refreshed within 130 ticks. The
rates of token buckets and the windows stay in ticks, so at a longer period
each tick grants its rate over more cycles.

Where a period write meets other traffic, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - Requests on the request ports
     - A period write neither stops request intake nor drains the banks.
       ``reqP_ready`` stays as it would be. Each request is evaluated at the
       tick of its accepting edge, whatever the period.
   * - A refresh
     - Unaffected. The refresh runs once per tick and never starts in a
       tick's last two cycles.
   * - A profile write in progress
     - The ring takes one access at a time, so a period write waits for the
       profile write's response and the order is that of the ring.
   * - ``rst_n`` low or in the clear after it
     - The period returns to 64 with first tick 0. A ring access during the
       reset or the clear is answered "core in reset" and changes nothing.
   * - ``ring_rst_n`` alone
     - The period stays. A period write taken by the node shortly before
       ``ring_rst_n`` falls may or may not be performed, and no response
       returns for it. Read index 16 afterwards: data[31:16] tells you from
       which tick the present period applies.

Header bus
----------

``hdr_out_valid`` and ``hdr_out_data`` repeat ``hdr_in_valid`` and
``hdr_in_data`` exactly two ``clk`` edges later. The data registers load only
when valid is high, so ``hdr_out_data`` holds the last valid word in between.
During a core reset the valid stages are cleared, and headers in them are
lost. Headers offered at the first three ``clk`` edges after ``rst_n`` rises
may also be lost, because the synchronized reset releases two edges later.
``hdr_out_data`` is undefined after each core reset until the next valid header
has passed, because its data stages have no reset and can take a header that
the reset loses. Assert
``rst_n`` only together with the parser's reset.

Scan
----

When ``scan_en`` is high, both clocks run at 100 MHz and every scan flop
shifts one place along its chain. There are sixteen chains, from
``scan_in[i]`` to ``scan_out[i]``, and their lengths are within 10% of each
other. Synchronizer flops are not on any chain. ``scan_en`` also opens every
bank clock gate.
