Hemipode-MTR design review
==========================

The plan of the block was reviewed against its requirements before any design
work. Each finding below comes with a case worked through the plan step by
step, and the plan was changed for each finding except where the table gives
the reason for none. The findings cover ordinary operation (O), limits, errors
and mode changes (L), and budgets (B). *Hemipode-MTR specification* is the plan
after these changes.

Testbench runs are selected with ``+test=NAME``. The four-state simulation
after reset, the floorplan check in CI and the placement run come with the
first full pass through the flow, and their rows say so.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - serious
     - A window meter is hit every second cycle across a window boundary.
       Either the forwarded word is used without a roll, and the estimate
       counts the old previous window again, or the stale SRAM word is rolled
       and the forwarded group's length is lost.
     - L1 rolls a forwarded word too. It chooses between the same window, a
       roll made by the forwarded group and a roll made by this group, and
       writes the new window number.
     - ``+test=hot``, a window meter at distances 2 to 7 across a roll
   * - O2
     - moderate
     - A refresh or ring group enters B0 one cycle behind a request group for
       the same meter. It cannot be forwarded, and it writes back the word
       from before the request, so the debits are lost.
     - The same-meter check in B0 covers queued, refresh and ring groups, and
       B1 keeps the meter address of all three.
     - ``+test=refresh``, a hot meter while its refresh comes up, and a
       ring read of a hot meter
   * - O3
     - moderate
     - A history of the last five groups keeps a result from hundreds of
       cycles earlier. L1 forwards it with one tick of refill, and the group
       is refilled short.
     - The history is a five-slot shift register that advances every cycle,
       with bubbles entering invalid, so it covers distances 2 to 6 and no
       more. The clock gate stays open until it is empty.
     - ``+test=hot``, one meter at distances 2 to 8 with idle cycles between
   * - O4
     - moderate
     - A window limit of ``200 << 13`` lets the current count reach 1,600,000.
       That does not fit the 20-bit previous count at the roll, and the next
       window admits too much.
     - Window limits are at most 1,032,192 bytes, so the current count always
       fits. A larger limit is refused with "bad value".
     - ``+test=ranges``, both ends of the range, accepted and refused
   * - O5
     - minor
     - Counted from the accepting edge the latency is 11 cycles, not 10, and
       a refresh in the same cycle adds one.
     - The specification states 11 and allows at most two added wire stages.
     - ``+test=latency``, figure ``idle_latency_cycles`` at most 14
   * - L1
     - serious
     - While the 128-cycle clear after a core reset is running, the ring can
       read and write meter words and the refresh can use the write port. A
       ring write is then overwritten by the clear, and a read returns an
       uncleared word.
     - Core ready (reset released and clear finished) gates ring access,
       which gets "core in reset" until then, and the timebase and refresh,
       as well as ready.
     - ``+test=core_reset``, ring write and read in the first cycle after
       ``rst_n`` rises. Four-state simulation after reset, with the first
       full pass.
   * - L2
     - serious
     - A registered ready with a synchronous reset is still high at the edge
       after ``rst_n`` falls and at one or two edges more, so requests are
       accepted and lost. The ring node takes and drops requests addressed
       to it in the same way.
     - The reset synchronizers assert asynchronously (flops with asynchronous
       clear, not on the chains). Their output forces ready low and clears
       header valid in the same cycle, and the asynchronous path has a
       written exception. The ring node sees the core reset through two more
       flops of ``ring_clk``, so it can still take a request for up to three
       ring edges after ``rst_n`` falls. Such a request is answered "core in
       reset" and has no effect: the core side performs no request level that
       it sees before the core runs again, and a node that has seen the core
       reset never raises its request.
     - ``+test=core_reset`` and ``+test=ring_reset``, each reset alone in
       mid-traffic, with a check that ``reqP_ready``, ``rspP_valid`` and
       ``hdr_out_valid`` are low just after ``rst_n`` falls, and an access in
       the first cycle after each reset ends. For the ring port, the
       ``+test=reset_cross`` phase that sends meter and profile writes across
       0.3 ns ``rst_n`` pulses, from 3 ns before to 2.75 ns after the ring
       edge that takes them, with the ring empty or full, and reads every one
       back after the clear
   * - L3
     - moderate
     - A core reset just after the core raised acknowledge clears the
       response, and the ring side reads status ok with data 0. A core reset
       shorter than a ring cycle is missed by the ring side, and the
       handshake hangs.
     - Each reset's copy in the other domain asserts asynchronously and takes
       priority. The response status resets to "core in reset", and a side
       leaving reset answers a request level that is still high with that
       status.
     - ``+test=core_reset``, a reset just after acknowledge, and a reset of a
       few core cycles during a ring read
   * - L4
     - moderate
     - A ring write changes a meter's profile or sets an old stamp, and the
       next group two cycles behind forwards the word with the old profile's
       one-tick refill.
     - After a ring meter write the bank starts nothing until the word is in
       the SRAM, and ring results are never forwarded.
     - ``+test=refresh``, a ring write of a hot meter (new profile, old
       stamp) with traffic right after it
   * - L5
     - moderate
     - A window of 65,536 ticks never rolls with a 16-bit stamp, and a window
       mantissa of 0 divides by zero.
     - Windows are 1 to 32,768 ticks. Other encodings are refused with "bad
       value".
     - ``+test=ranges``, both ends of the range, accepted and refused
   * - L6
     - minor
     - A core reset drops the parser's headers that are in the two stages or
       arrive during the reset.
     - No change to the logic. The stages reset with the core, and the
       integration notes require ``rst_n`` to be asserted only with the
       parser's reset.
     - ``+test=core_reset``, header valid low during reset; every run checks
       the header bus two edges later
   * - L7
     - minor
     - After a reset no bank work is pending, so the pipe clock gate stays
       shut and the 128 clear writes are never clocked.
     - The clear and the synchronized reset open each bank's clock gate.
     - Four-state simulation after reset with no unknown conform bit, with
       the first full pass
   * - B1
     - serious
     - The outline was sized from the netlist before scan, with 11,000 flops.
       The plan's registers come to about 16,600 scan flops, so placement
       would start near 59% rather than 52%.
     - The outline is computed at RTL freeze from the scan-mapped netlist
       with the SRAMs. The estimate becomes about 20,800 um2, or about
       132 x 158 um.
     - Floorplan check in CI, starting utilization of 52% from the placed
       netlist, with the first full pass
   * - B2
     - moderate
     - Four tiles with 21 um of logic and an SRAM each, plus two header
       columns, need 125.4 um in a 124 um outline, and the bank logic would
       sit at 98% local density.
     - Tiles are sized from the bank's area (about 29 x 59 um with the SRAM),
       the SRAM band lies against the spine, and the outline holds the sum of
       the regions with their halos.
     - Placement run, local density and congestion at global route, with the
       first full pass
   * - B3
     - moderate
     - Setting ``QUEUE_DEPTH`` from the size estimate would pick depth 2 from
       a 57,000-cell estimate, where the throughput estimate (3.54) clears
       the 3.5 bar by 1%, or depth 6 just to add cells.
     - None. The requirements accept depths 2 to 6 after trial synthesis and
       give the size as an estimate to aim at. The throughput bar follows the
       depth (3.8 at 3 to 6, 3.5 at 2), and the testbench must show it.
     - ``+test=workload``, figure ``updates_per_kcycle`` against the bar for
       the chosen depth

Changes from the interface description
--------------------------------------

*Hemipode-MTR interface* made four rules more precise than the plan. Each
came from a case in which the plan's outcome depended on something that you
cannot see at the ports.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Change
     - Case that motivated it
     - Covered by
   * - A request is evaluated at the tick of its acceptance, carried as one
       tick bit
     - A request that waits in a full queue across a tick boundary got one
       tick more refill than the same request without the wait.
     - ``+test=backpressure``, ``+test=workload``
   * - Refresh runs at the previous tick
     - A refresh that overtakes a queued request from the previous tick
       wrote the newer tick as stamp, and the request was then refilled to
       the newer tick.
     - ``+test=refresh``
   * - Window clocks per profile, with aligned windows
     - With a window start kept per meter, a refresh of a meter whose window
       had lapsed started a new window at the refresh's tick, and later
       estimates depended on when the sweep reached the meter.
     - ``+test=refresh``, ``+test=hot``
   * - The stamp field of a window meter holds its window number
     - With the window's start tick as stamp, each group needed the tick
       difference divided by the window to find the roll and the elapsed
       eighths, a divider in each bank pipe.
     - ``+test=hot``, ``+test=refresh`` with stamp wrap

Review of the interface description
-----------------------------------

The changes above were reviewed in the same way, against the requirements, the
plan and the interface description alone. The description was corrected for
every finding.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 28 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - A refresh issued late in tick t (evaluated at t - 1) is forwarded at
       distance 5 to a request of tick t + 1, a gap of two ticks. A refresh
       at t - 1 can also follow a request of tick t, so the forwarded stamp is
       one tick ahead. A forward path that knows only gaps of 0 and 1 refills
       wrongly in both cases.
     - L1 compares the forwarded stamp with the group's tick: token bucket
       gaps of 0, 1 and 2 ticks (rate and twice the rate prepared in B2) or
       ahead; window stamps equal, one behind, one ahead, or else cleared.
     - ``+test=hot`` and ``+test=refresh``, hot meters through refresh
       slots, late refreshes and a stamp written ahead
   * - C2
     - serious
     - The ring side is reset while the core side drains a bank for a write.
       A read raised right after the ring reset is answered by the write's
       late acknowledge, with the write's data.
     - The core side finishes an access during which the ring side was reset
       but never acknowledges it.
     - ``+test=ring_reset``, a ring reset during a meter write under traffic,
       then a read and a write at once
   * - C3
     - serious
     - A profile write entering the node late in a tick takes effect in that
       tick or the next, which changes the window phase and every later
       estimate, and requests already queued can be evaluated against a
       window clock that has just restarted.
     - A profile write stops request intake, drains the beat buffer, queues
       and pipes, and returns the tick at which it took effect, so no request
       accepted before the write is evaluated after it.
     - ``+test=ranges`` and ``+test=refresh``, window profiles written
       at any cycle of a tick, predicted from the returned tick
   * - C4
     - moderate
     - A meter idle for 40,000 ticks is refreshed by the block but looks
       "ahead" to a model that takes the stamp difference modulo 65,536. A
       stamp written far behind gives an outcome that depends on where the
       refresh pass is.
     - The model takes the true ticks since the last update. Stamps written
       more than 32,600 ticks behind, and window stamps written ahead, give a
       free outcome.
     - ``+test=refresh``, stamp wrap by ring writes within the stated
       range
   * - C5
     - moderate
     - A ring access in the first ring cycle after the core becomes ready
       meets the synchronizer's delay and gets "core in reset".
     - The first three ring cycles after ``reqP_ready`` rises may still answer
       "core in reset".
     - ``+test=core_reset``, ring access right after the clear
   * - C6
     - moderate
     - A token-bucket profile is rewritten as a window profile. Its meters'
       stamps look up to 32,767 windows ahead and their counts stand for
       seconds.
     - Only a window stamp exactly one window ahead stands. Every other
       difference clears both counts.
     - ``+test=ranges``, a mode change with traffic after it
   * - C7
     - minor
     - A ring write taken just before a ring reset, and an access whose
       acknowledge was seen just before a core reset, had no stated outcome.
     - Both are stated as free, to be learned by reading back.
     - ``+test=ring_reset`` and ``+test=core_reset`` read back
   * - C8
     - minor
     - The bound of 64 cycles from acceptance to B2 is close to the worst case
       with queue depth 6, hot meters and ring drains (about 58 cycles).
     - The forward path accepts a gap of two ticks (C1), so only the tick bit
       depends on the bound. The bound is derived in the specification.
     - ``+test=backpressure`` with ring accesses
   * - C9
     - minor
     - A ring access that waits for an empty bank never completes under a hot
       meter, because nothing stops new groups.
     - A pending meter access stops the bank from starting groups, and a
       profile write stops request intake. The drain takes at most 16 cycles
       after the queues are empty.
     - ``+test=refresh``, ring access under sustained traffic
   * - C10
     - minor
     - Headers offered in the first edges after ``rst_n`` rises are lost while
       the synchronized reset is still asserted, and the output data before the
       first header was unstated.
     - Headers at the first three edges may be lost, and ``hdr_out_data`` is
       undefined until the first valid header.
     - every run, which checks the header bus two edges later
   * - C11
     - minor
     - A profile write with data bits above 24 set, or a request with a
       status field, had no stated outcome.
     - Both are ignored.
     - ``+test=ranges``

Second review of the plan
-------------------------

A second reading of the requirements and the plan found the cases below. Each
was worked through the design as built and given a directed run. Where the
design failed it was fixed at the cause, and where it already held the row
says what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 28 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Groups for one meter enter B0 every second cycle, so the first group's
       write and the fourth group's read meet on one edge at one address.
       The macro defines no read data then, and the fourth group still takes
       its profile number from that word, so a wrong rate or limit decides
       its conform bits. A model that returns the old word hides this.
     - The group at distance 6 is always forwarded, so only the profile
       number of its read is used. When the read and write addresses match
       on one edge, the bank registers the written word's profile number and
       uses it in place of that field. The SRAM model returns the old word
       inverted in that case, so every run exercises it. With that model the
       unfixed design failed six of the eight existing runs.
     - ``+test=collision``, every profile with its own rate or limit and
       one meter of each hit back to back, and every run that hits one meter
       back to back
   * - R2
     - serious
     - The other domain's reset copy asserts asynchronously into registers
       that keep running. A ring node waiting for the acknowledge can return
       to idle while its response register misses the reset, so no response
       is ever sent. The core side has the same fault when ``ring_rst_n``
       falls.
     - The asynchronous copy only catches the pulse, and two flops of the
       receiving clock follow it before any logic reads it. The core side
       holds its answer through its own reset and raises the acknowledge a
       cycle after the answer. With the added flops a short ring reset could
       end on the core side before the node's request fell, and a meter write
       was then performed twice (``+test=ring_reset``), so the core side now
       masks the request after a ring reset until it has seen it low.
     - ``+test=reset_cross``, both resets falling at instants swept across
       the other clock's period, every access answered exactly once, and
       every write sent across a short core reset read back after the clear. The
       assertion that each side's view of the other reset changes only at
       its own clock edges reads the RTL hierarchy, so it runs in
       ``make check-reset-views`` and not in the sign-off runs
   * - R3
     - moderate
     - A profile write that drains only the pipes leaves queued groups of a
       beat to be evaluated with the new profile while other groups of the
       same beat used the old one.
     - None needed in the design. A profile write stops intake and waits
       until the beat buffer, every bank queue and every pipe are empty, so
       the write falls between beats.
     - ``+test=profile_drain``. A design that skips the drain fails it. One
       that drains only some queues or skips the beat buffer passes, because
       the write also waits until every bank reports idle, which covers its
       queue, so those drain conditions are redundant.
   * - R4
     - moderate
     - At queue depth 2 the permitted wire stage from dispatch to the far bank
       row would hold each slot a cycle longer and pull the throughput below
       the 3.5 bar.
     - None needed in the design. Timing was closed without any added stage,
       so the latency stays at 11 cycles and the workload run measures the
       depth-2 throughput as built, against the sign-off's bar of 3,500 for
       depth 2. Seeds 1 to 8 give 3,515 to 3,548.
     - ``+test=workload`` (``updates_per_kcycle``), ``+test=latency``
       (``idle_latency_cycles`` of 11)
   * - R5
     - moderate
     - After several idle windows the plan leaves the new window start open.
       Advancing by whole windows needs a divider, and restarting at the
       request's tick lets the sweep's timing change later decisions.
     - None needed in the design. Windows are aligned to the profile's window
       clock, so a meter idle for two windows or more starts the present
       window with both counts 0. The interface now works the example
       through.
     - ``+test=window_rules``, the example on 24 meters that the refresh
       reaches at different ticks, in two rounds
   * - R6
     - moderate
     - A token-bucket meter at -12,000 whose profile is rewritten as a window
       profile has its count read as 1,036,576, so every request is refused
       for a whole window although the meter carried no traffic.
     - In window mode B2 limits the stored count to 0 to 1,048,575 before the
       roll. The interface asks you to rewrite a profile's meter words after
       its mode changes.
     - ``+test=window_rules``, meters at -12,000 with a stamp equal to, one
       behind and two behind the window number, and ring-written counts out
       of range

Review of the tick period change
--------------------------------

The plan of release 1.1 (*Hemipode-MTR interface*, section *Tick period
(release 1.1)*, and *Hemipode-MTR specification*, section *Release 1.1: tick
period*) was reviewed in the same way before its RTL and ECO were written.
Runs named here are those of the patched testbench at ``mtr_tick``.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 28 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - moderate
     - A write of 128 is performed in the last cycle of tick 5, and the
       counter loads the register's old value at that edge. Tick 6 still has
       64 cycles, but the answer says tick 6, so a model that trusts the
       answer places every later boundary 64 cycles wrong and mispredicts
       refills and window rolls.
     - A written period applies to every tick that starts after the write's
       cycle. At a boundary in that same cycle the stretch counter loads the
       written value. The answer is always the tick in progress plus one.
     - ``+test=hot``, 51 writes landing in the last two and the first cycle
       of a tick, with a rate-limited meter in each bank hit around every
       boundary, and the model's tick lengths taken from the answers
   * - E2
     - moderate
     - The released layout is filled, so each new cell displaces fillers, and
       replaced logic would be removed. ``[frozen]`` placement then fails on
       removed cells that no exception names.
     - Fillers come out for the ECO and go back under their own names
       wherever no new cell stands, no released cell moves, and the patch
       overrides next states instead of removing logic. No exception is
       needed.
     - Sign-off ``frozen`` at ``mtr_tick``: 0 cells removed or moved
   * - E3
     - moderate
     - The nearest clock leaf to the timebase may be a bank's gated clock. A
       period write while that bank is idle is never clocked in, though the
       ring is answered "ok".
     - Each new flop takes the clock leaf of the nearest timebase flop, which
       no clock gate drives.
     - Sign-off ``equiv`` (clock source of every register) and
       ``+test=ranges``, writes with every bank idle, each read back
   * - E4
     - minor
     - With data[63:8] ignored, a write of 320 is taken as 64, a tick five
       times shorter than meant, with status "ok".
     - Any set bit in data[63:8] is refused with "bad value".
     - ``+test=ranges``, writes of 63, 64, 255, 256, 320 and of 80 with bit
       40 set
   * - E5
     - minor
     - A period write taken just before a ring reset may be performed without
       an answer. A read gives the period but not the tick from which it
       applies, so later ticks cannot be predicted.
     - A read also returns in data[31:16] the first tick of the present
       period.
     - ``+test=ring_reset``, 24 ring resets in 0.5 ns steps after the node
       takes a period write, each followed by a read that resynchronizes the
       model

A further case was noted without a failing sequence: the refresh's start
window is decoded from the cycle counter. The prescaler keeps counting up and
holds at 0 for a tick's extra cycles, so the decode of the last two cycles is
that of release 1.0. ``+test=refresh`` runs 131 ticks at period 255 and checks
that untouched words were refreshed within 130 ticks. A refresh start itself
is not visible at the ports.

Review of the 1.0 GHz grade
---------------------------

The plan of release 1.2 (*Hemipode-MTR specification*, section *Release 1.2:
the 1.0 GHz grade*) was reviewed against the requirements before the grade was
built. Its budgets, port shares, SRAM read path, tick of 71 cycles, time to
B2, crossings, scan shift, hold and area in the fixed outline were recomputed
and hold. Four findings changed the plan. No RTL change was needed, so no
further RTL review took place.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 28 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - The plan kept the supply pins for a drop-in grade but strengthened the
       grid on M5 to M9 when the drop read above 1.85%. The M9 straps are the
       supply pins, so that fix changes the grade's LEF, and a change in the
       shared grid script also changes release 1.0's layout.
     - M9 stays exactly as released. The grade has its own grid settings from
       the start, with the M8 straps at half the pitch, and the grid script
       takes the released values where a grade sets none.
     - ``make mtr_1ghz-check-floorplan-final``: signal and supply pins equal
       to release 1.0's LEF, fails on a shifted pin
       (``make mtr_1ghz-case-floorplan-pin-shifted``); the 900 MHz grade's
       ``6_final.def`` hashes the same before and after a change of the
       shared scripts that only the grade reads; sign-off ``ir`` at
       ``mtr_1ghz``
   * - S2
     - serious
     - A gate "short by at most 5% of the period at placement, every flavour
       free" passes a placed miss of 45 ps on the update loop, which already
       holds SLVT, and a placement closed with 50% SLVT leaves recovery no
       slack to give back.
     - The gate is positive and keeps the cap: at placement, with SLVT at
       most 35%, the design meets the period and the update loop and the
       credit path each keep about 50 ps. The decision is taken again on the
       first routed database.
     - Runs *1.0 GHz grade: the placement gate* (loop 76.3 ps, credit path
       93.1 ps, 11.6% SLVT) and *1.0 GHz grade: the first routed pass* (12.0
       ps on the loop, mended to 57.1 ps)
   * - S3
     - serious
     - A timing change that adds a register on the queue write makes a freed
       slot refillable only a cycle later, which at depth 2 gives about 2.8
       updates per cycle against a bar of 3.5.
     - Any timing change keeps the credit turnaround at one cycle, and wire
       stages go only where no loop closes. The credit path is measured with
       the loop and keeps its fast cells through recovery.
     - Sign-off ``goals`` at ``mtr_1ghz`` (3,541 updates per 1,000 cycles);
       the gate's credit path slack (86.0 ps after recovery)
   * - S4
     - moderate
     - A core reset sets the tick period to 64, so on a part clocked at
       1.0 GHz every rate runs 11% fast and every window is 10% short until
       71 is written, also after a core reset with the ring software still
       running.
     - The integration notes make a write of 71 part of the bring-up after
       every core ready and before traffic is released, on any part whose
       core clock is 1.0 GHz, and keep 64 at 900 MHz.
     - *Hemipode-MTR integration notes*, section *Bring-up at 1.0 GHz*;
       ``+test=workload``, which writes 71 mid-traffic

The testbench is locked for this release, so the grade runs the patched
testbench of release 1.1 at its own clock. One run fails there, and a trace
with probes in a copy of the RTL placed the fault in the testbench's model, not
in the block:

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 28 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - moderate
     - ``+test=profile_drain`` at 1.0 ns (and at 0.999 and 1.001 ns, not at
       0.95 or 1.111 ns): the drain of the saturated bank 7 ends in tick 117.
       The block writes profile 5 at the first edge of tick 117, keeps window
       number 40 and reports tick 117, as the interface specifies. The model
       applied the write in tick 116, when ``reqP_ready`` fell, and moves the
       restart only when the response returns, 13 cycles after ready rose
       again. Its 12-cycle hold of the written profile's meters has long
       ended, so it predicts the requests in between with window number 41.
       Release 1.0's RTL fails the same run in the same way at 1.0 ns.
     - None in the block. The testbench cannot change in this release, so the
       run stays a listed miss in ``signoff/pending``.
     - ``make mtr_1ghz-check-profile-drain-hold``: the run fails as locked
       and passes with the hold at 40 cycles

The same trace noted three weaknesses of the testbench, none of which a
present run turns into a failure. The model's restart correction moves the
window clock but not the words that it has already predicted. The hold of 12
cycles follows from no stated bound, and the interface gives none for how
long a profile write keeps ``reqP_ready`` low. A write to a window-mode profile
that lands on the edge that ends a window is handled alike by the block and
the model, but no run reaches it.
