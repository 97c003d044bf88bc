Hold margin, recovery as an ECO and release 1.0
===============================================

The whole sign-off of commit ``5844b4f`` left the locked throughput goal
open, and the limits were then revised to the specification's bar for queue
depth 2 (3,500) and to the fixed outline as a die-area goal. This run widened
the hold margin, made the sign-off show that leakage recovery only swaps
threshold-voltage flavours, collected the hand-off views, and released the
block. The released layout is that of commit ``1a27948``, rebuilt from a clean
clone by ``make signoff``. Flow figures below are from that commit's layout
unless marked.

Hold margin
-----------

The sign-off of ``5844b4f`` met hold at FF by 2.2 ps, against 3.2 ps in the
flow, which repaired hold to 5 ps at global routing and to 3 ps on extracted
wires. The worst hold paths at FF are the same in both modes, because the
scan-input arcs of the flops are timed whatever ``scan_en`` holds. They are
scan-chain links, from one flop's output to the next flop's scan input in
another bank, and the ring input pins, whose minimum outside delay is 0.
These are the worst of each clock at FF in the flow's timing of the layout
with the old margins (``flow/handoff_timing.tcl``, one corner a session)::

    3.2 ps  g_bank[4].u_bank.u_update.result_tag[0] -> g_bank[0].u_bank.u_update.l2_tag[4]/SI
    3.2 ps  g_bank[4].u_bank.queue_entry[0][83] -> g_bank[5].u_bank.u_update.b3_request_valid[0]/SI
    3.3 ps  g_bank[4].u_bank.b1_group[80] -> g_bank[0].u_bank.refresh_addr[1]/SI
    4.6 ps  ring_in_data[75] -> u_ring_node.out_data[75]

With the new margins the same kinds of path end nearest, at 8.0 ps
(``g_bank[0].u_bank.b1_group[78]`` to the scan input of
``g_bank[4].u_bank.queue_entry[1][43]``) and 9.2 ps (``ring_in_data[60]``).

None of these paths is setup-critical, so delay cells cost no setup slack
there. Chip-level flat timing reads a block's hold 4 to 6 ps worse than the
block alone, so the flow now repairs hold to 10 ps at global routing and
8 ps on extracted wires. The specification's section *Hold margin* gives the
reasons.

.. list-table::
   :header-rows: 1

   * - Figure
     - Margins 5 and 3 ps (``5844b4f``)
     - Margins 10 and 8 ps (``1a27948``)
   * - Delay cells at global routing
     - 249
     - 1,092
   * - Delay cells on extracted wires
     - 8
     - 65
   * - Standard cells after repair
     - 85,763
     - 86,663
   * - Design area after routing (um2)
     - 15,762
     - 15,816
   * - Flow, setup WNS at SS after routing
     - +28.0 ps
     - +28.1 ps
   * - Flow, hold WNS at FF after routing
     - +3.2 ps
     - +8.1 ps
   * - Sign-off, setup WNS at SS
     - +22.0 ps
     - +22.4 ps
   * - Sign-off, hold WNS at FF
     - +2.2 ps
     - +7.1 ps

The sign-off's worst hold paths are scan-chain links as well, for example
``g_bank[3].u_bank.u_update.l1_burst[14]`` to
``g_bank[7].u_bank.u_update.b2_request_valid[0]`` at 7.1 ps in both modes.

Recovery as an ECO
------------------

The routed database before recovery (``5_route.odb``, with
``5_route.def``) stays a stage output of its own. The sign-off
configuration's ``[frozen]`` table takes ``5_route.def`` as its start and
keeps logic, placement, clock tree, pins, pin order and outline. It passed
with no ``except`` entry::

    PASS  frozen       6 of 6 items passed, 590 s
    logic 0 changes, placement 0 changes, clock_tree 0 changes, pins 0 changes,
    pin_order 0 changes, outline 0 changes
    cells_added 0, cells_removed 0, cells_resized 6709, cells_moved 0, nets_rerouted 0

The recovery changed only cell masters. The table gives the cells and TT
leakage by flavour from ``make leakage`` and the timing of the stage before
and after, each mode and corner in a session of its own
(``flow/handoff_timing.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, before recovery
     - Recovered
   * - SLVT cells
     - 4,623 (5.3%)
     - 2,701 (3.1%)
   * - LVT cells
     - 14,457 (16.7%)
     - 10,350 (11.9%)
   * - RVT cells
     - 67,583 (78.0%)
     - 73,612 (84.9%)
   * - TT leakage of the standard cells (uW)
     - 101.20
     - 70.26
   * - Setup WNS at SS, func / shift (ps)
     - +28.1 / +4,651.2
     - +15.2 / +4,651.2
   * - Hold WNS at FF, func / shift (ps)
     - +8.1 / +8.1
     - +8.0 / +8.0

The SRAM models add 1,031.2 uW at TT, an estimate from their typical-only
view. Recovery kept 6,709 swaps in four passes (5,479, 949, 207 and 74).

What limits further recovery
----------------------------

``make leakage`` also writes ``recovery_limits.txt``
(``flow/recovery_limits.tcl``). Of the 13,051 SLVT and LVT cells left, most
are kept by rule: 5,908 sit on paths into the update loop's L2 and history
registers, 1,800 have a clock pin (registers and clock buffers), and 560 are
tie cells, which recovery does not try. The rest were refused for slack:

.. list-table::
   :header-rows: 1

   * - Unit
     - SLVT kept for slack
     - LVT kept for slack
     - Setup WNS at SS if all moved one step up (ps)
   * - Banks, update pipeline
     - 245
     - 2,214
     - -258.4
   * - Banks, other
     - 269
     - 769
     - -92.7
   * - Top level and buffers
     - 415
     - 609
     - -160.8
   * - Profiles
     - 4
     - 195
     - -144.0
   * - Header
     - 0
     - 63
     - +15.2

Each unit's cells were swapped together, timed and taken back. Four units
would lose 108 to 274 ps of setup, so what remains in them is on paths
within a few picoseconds of the 15 ps floor. The 63 header cells would lose
nothing now. When recovery reached them, either the slack through them was
under the 15 ps floor or they were taken back with a failing group or a whole
batch, and recovery does not try a taken-back cell again at that flavour.
They hold about 0.1 uW, so recovery was not changed for them.

Hand-off views
--------------

``make handoff`` now writes every view into ``build/handoff`` with
``MANIFEST.txt``, which gives each file's size and SHA-256 and the commit that
built it. It adds the netlist with taps, fillers and supply pins, the
constraints of both modes as the timer writes them, and the worst paths of
every path group in both modes at SS and FF, one corner a session. A readback
check (``scripts/check_views.tcl``) reads the LEF and the three Liberty views
into a new session of the timer::

    LEF: outline 156.006 x 187.110 um, 1387 signal pins and supply pins VDD, VSS compared with the DEF and the RTL
    mtr_ss: 1387 ports, clocks clk, ring_clk, 735 inputs with setup and hold arcs, 647 outputs with clock-to-output arcs
    PASS, no mismatches

``make case-views-pin-layer`` moves ``ring_in_data[3]`` from M5 to M3 in a
copy of the LEF, and the check fails on it::

    MISMATCH ring_in_data[3] is on M3 in the LEF and on M5 in the DEF

Throughput over eight seeds
---------------------------

``make workload-seeds`` runs the workload on seeds 1 to 8 in the simulator,
outside the sign-off, which keeps its own seed.

.. list-table::
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Updates per 1,000 cycles
     - 3,529
     - 3,536
     - 3,548
     - 3,537
     - 3,543
     - 3,515
     - 3,529
     - 3,532

The lowest is 3,515 (seed 6), the mean 3,533.6 and the highest 3,548, so every
seed clears the bar of 3,500, the lowest by 0.4%. No seed fell below the bar,
so no cause was traced in dispatch or credit return. The script fails on a
run that fails, prints no figure or prints one that cannot be read. A planted
run of another test, with no figure, failed it.

Placement by unit
-----------------

``make units-picture`` draws the final placement with each unit in its own
colour, the SRAM pairs outlined and the fenced header columns marked
(``flow/unit_picture.py``). It shows the floorplan better than the streamed
GDS, in which the columns, strips and banks cannot be told apart, so the
README now shows it.

.. image:: 006-units.png

Release run
-----------

The release commit is ``1a27948``. Two whole runs of the sign-off command
were made on its layout, because the command takes ``--record`` and
``--release`` only in runs of their own. The first attempt,
``make signoff SIGNOFF_FLAGS="--release --record"`` in a clean clone, stopped
at once with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

That clone's layout and the own checks on it (all passed) were kept, and the
two runs below were made on the same commit. Every build of ``1a27948``
gave the same ``5_route.def`` and ``6_final.def``.

* The recording run (``signoff run signoff/mtr.toml --record -j 8``, on the
  first clone's layout) gave SIGNOFF PASS with 29 checks passed, in 2 hours,
  and wrote ``runs/signoff.csv``, which is committed after the release
  commit.
* The release run is ``make signoff SIGNOFF_FLAGS=--release`` in another
  clean clone with ``build/`` linked to an empty folder. It rebuilt every
  stage from synthesis to the hand-off views in 13 minutes, ran the sign-off
  command for 1 hour 56 minutes and the own checks for 1 minute, 2 hours
  10 minutes in all, and exited 0. The sign-off gave SIGNOFF PASS with 30
  checks passed. Its record check compared the figures with those recorded
  for ``5844b4f``, which the clone held, and all 17 lie within 2%. Its
  manifest names commit ``1a27948`` without changes.

::

    PASS  frozen       6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS mtr: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``5844b4f``
     - ``1a27948``
   * - Setup WNS at SS, func / shift
     - +22.0 ps / -
     - +22.4 ps / +4,649.4 ps
   * - Hold WNS at FF, func / shift
     - +2.2 ps / -
     - +7.1 ps / +7.1 ps
   * - Power on the workload at TT
     - 91.96 mW
     - 92.01 mW
   * - Static IR drop, VDD / VSS
     - 1.70% / 1.69%
     - 1.70% / 1.69%
   * - Standard cells placed, besides the 8 SRAMs
     - 85,763
     - 86,663
   * - Wire length
     - 610,125 um
     - 610,438 um
   * - Line and branch coverage
     - 99.7% / 99.6%
     - 99.7% / 99.6%
   * - Mutants caught, all / control
     - 27 of 30 / 15 of 20
     - 27 of 30 / 15 of 20
   * - Throughput goal
     - 3,538 (open against 3,800)
     - 3,538 (at least 3,500)
   * - Die area goal
     - -
     - 29,190.3 um2 (at most 29,190.3)

The project's own checks pass on the final netlist of the release build:
scan shift through all 16 chains of 1,151 to 1,152 flops, the four-state
simulation, the reset views, the header at two flops on every bit, and the
Vt mix (SLVT 3.1%, RVT 84.9%).

``.ci/run`` passed from a clean clone of ``1a27948`` with an empty ``HOME``:
5 steps passed, 0 failed, in 12 minutes 54 seconds.

Not checked or open
-------------------

* The reset-view assertion needs probes inside the design, so it runs under
  ``make check-reset-views`` and not in the sign-off's bench.
* A bench run with an unknown test name prints ``BENCH FAIL`` but the
  simulator exits 0. The seed script reads the bench's verdict line for that
  reason, and the sign-off's own runs name only known tests.
