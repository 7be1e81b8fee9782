Run 21: release 3.0, the 256-word derivative
============================================

Run 21 lays out ``hailstone_sched_q256``, the scheduler with 256-word
bank queues (16 x ``RM_IHPSG13_1P_256x64_c2_bm_bist``), in an outline of
its own at release 2.1's grade. The RTL takes the queue depth as a
parameter, and the 64-word level built from the same tree is release 2.1
byte for byte (below). The derivative's first synthesis gave 30,981
cells (seed 0; 30,714 to 30,981 with seeds 0 to 3), and at 56% and 1.5:1
the outline is 2,515.20 by 1,674.54 um. The floorplan is release 2.1's
arrangement with 32-row strips, which leaves a band of 245.7 um at 70%
channels (215.5 um at 65%) and a spine 530 um wider than its wires need.

Trials
------

Each trial was laid out from the derivative's netlist at 8 threads and
judged on the routed layout with sign-off's timing (``--only
slack,electrical,clocks``); trials 21g and 21h also with its power and
drop at the BIST peak and ``make check-current-density``. "Routes over"
gives the gcell edges over in the first and last global routes of the
global route stage.

.. list-table::
   :header-rows: 1
   :widths: 6 36 16 24 18

   * - trial
     - change
     - routes over
     - sign-off setup, hold, port skew, register skew (ns)
     - outcome
   * - 21a
     - release 2.1's flow and settings, channels at 70% (90.72 um)
     - 8 and 400
     - not run
     - The north SRAMs were clocked 0.44 ns after the south ones: the
       north field's SRAM branch runs 788 um from the port's repeater
       to the root with no repeater. Their lead over the tiles fell to
       0.85 ns, hold repair put about 100 buffers on the SRAM data pins
       in each north channel, and the channel mouths overflowed.
   * - 21b
     - a repeater halfway on trunk wires over 700 um
     - 0 and 0
     - +0.301, +0.130, 0.101, 0.386
     - leads 1.04 ns (slow) and 0.43 ns (fast); 292 to 344 nets cross a
       channel 18 um from its mouth (210 to 276 in release 2.1)
   * - 21c
     - the floorplan's wire counts from the SRAM's 8 address pins
       (corridor 75.4 um)
     - 12 and 27
     - not run
     - Placement first stopped: timing-driven placement had moved the
       reset stage's loads ahead of the ``core_rst_n`` port buffer; they
       are now moved back behind it. The north channel mouths then went
       one to four tracks over.
   * - 21d
     - channels at 65% of their tracks (98.28 um, band 215.5 um)
     - 0 and 0
     - +0.391, +0.140, 0.116, 0.395
     - 0.2% of the die above the router's capacity, against 2.4% in 21c;
       register skew over the 0.30 ns aim
   * - 21e
     - register skew, attempt 1: leaves balanced to the latest leaf
       instead of the 90% arrival
     - 0 and 0
     - +0.323, +0.138, 0.119, 0.283
     - 3,253 delay cells against 1,889 and a mean latency of 2.415 ns
       against 2.158; not kept
   * - 21f
     - attempt 2: late clock gates take their clock from higher up the
       tree (2 gates moved)
     - 0 and 0
     - +0.344, +0.076, 0.120, 0.295
     - hold at the fast corner on ``req_row[9]`` into
       ``u_ingress.head_q[30]`` below the +0.10 ns target; not kept
   * - 21g
     - attempt 3: late gates moved (7) and early leaves balanced to
       within 0.06 ns of the target
     - 0 and 0
     - +0.335, +0.140, 0.082, 0.268
     - 2,417 delay cells; BIST peak 155.5 mW, drop 0.697%; Metal5 strap
       beside the south-east tap at 1.015 of the current density limit
   * - 21h
     - Metal5 straps over the strips 4 um wide for 48 um each side of
       every tap strap
     - 0 and 0
     - +0.316, +0.136, 0.078, 0.272
     - worst current density 0.635 (a TopVia1 array at a tap), the
       strap 0.566; BIST peak 155.3 mW, drop 0.685%; kept

Channels
--------

With the band at 215.5 to 245.7 um, the logic that the 64-word level's
band held fills the spine beside it, and a channel's wires leave through
its mouth rather than round the strips' outer ends. On trial 21b, 292 to
344 nets crossed each channel 18 um inside its mouth, against 210 to 276
on release 2.1 (route guides of the global route stage); at 70% of their
tracks (90.72 um) the channels were at the edge of their capacity, and a
shift of the strips by 1.5 um (trial 21c) left the north mouths one to
four tracks over. At 65% (98.28 um) every global route of trials 21d to
21h and of the record run leaves no edge over, and 0.2% of the die lies
above the router's capacity, against 2.4% in trial 21c. The review of
the plan (finding Q4) counts that the mouths still run at about 82% of
the tracks of the wider channel; no further trial was made.

Register skew
-------------

Release 2.1 left register skew at 0.462 ns, and the derivative, balanced
the same way, gave 0.395 ns (trial 21d). Three attempts were made at the
0.30 ns aim. A timing of every leaf on trial 21d's tree showed the latest
leaves under the tiles' write and staging gates, each in the middle of
registers spread along a 784 um strip, with four levels of tree below it
and a first inverter of size 1, 0.13 to 0.25 ns after the balance target.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - register skew
     - mean latency
     - delay cells
     - note
   * - 1 (21e)
     - every leaf balanced to the latest one
     - 0.283 ns
     - 2.415 ns
     - 3,253
     - delays every register to the late gates
   * - 2 (21f)
     - late gates take their clock one buffer or two inverters higher up
       the tree
     - 0.295 ns
     - 2.153 ns
     - 1,889
     - hold +0.076 ns on ``req_row[9]`` at the fast corner
   * - 3 (21g, kept)
     - attempt 2, with early leaves balanced to within 0.06 ns of the
       target instead of 0.12 ns
     - 0.268 ns
     - 2.183 ns
     - 2,417
     - hold +0.140 ns

Grid
----

Sign-off's drop at the BIST peak was 0.697% on trial 21g, well within the
1.6% limit, but the project's current density check found the Metal5
strap beside the south-east tap at 1.015 of the limit:

.. code-block:: text

   current_density: Metal5     worst 1.015 (1.421 of 1.4 mA/um) on VDD at (1881.94, 77.49) to (1885.83, 77.49), 2 um wide
   current_density: TopVia1    worst 0.590 (0.5783 of 0.98 mA/cut) on VDD at (621.8, 77.49), 11 cuts
   current_density FAIL: 1 items over the limit

The segment is the first of a ``VDDARRAY!`` strap over bank 7's strip,
beside the TopVia1 array where the tap's TopMetal1 strap feeds it, and it
carries the current that the tap sends west along it. Sized from that
current (2.84 mA at 1.25 times) for the aim of 0.90, the strap needs 2.3
um there. Trial 21h widens every Metal5 strap over a strip to 4 um for
half a TopMetal1 pitch (48 um) on each side of each tap strap, 96 pieces
in all:

.. code-block:: text

   current_density: TopVia1    worst 0.635 (0.6224 of 0.98 mA/cut) on VDD at (621.8, 77.49), 11 cuts
   current_density: Metal5     worst 0.566 (0.7925 of 1.4 mA/um) on VDD at (1881.94, 77.49) to (1885.83, 77.49), 4 um wide
   current_density PASS: worst 0.635 of the limit

The 64-word level
-----------------

Every change to the flow was checked against release 2.1 before it was
kept: the 64-word level's settings set none of the derivative's options,
and its layout from this tree gave release 2.1's final DEF and netlist
byte for byte after each step. Synthesis of the parameterized RTL at 64
words differs from release 2.1's netlist only in the 16 SRAM instance
names, which gain the generate block that picks the SRAM's size; the
flow names them after their wrappers again once synthesis is done
(``flow/sram_names.py``), and sign-off's rtl and equiv checks passed on a
netlist with those names against the new RTL. A clean checkout of commit
32755f1 built the 64-word level to its views in 3 min 59 s and matched all
four lines of release 2.1's manifest, and ``make base RELEASE=2.1`` from
it rebuilt commit 3540b32 and matched them in 3 min 56 s.

Record and release
------------------

The record run (``make signoff TOP=hailstone_sched_q256
SIGNOFF_FLAGS=--record`` on a clean checkout of commit df7aa00, empty
HOME, 72 min 33 s) rebuilt trial 21h's layout byte for byte and ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 468 s
   PASS  lvs          10 of 10 items passed, 734 s
   PASS  drc          3 of 3 items passed, 3249 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS hailstone_sched_q256: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` exited 0: the functional peak's power and drop (58.34 mW,
0.525%), every own check on the final layout (three global routes with no
edge over, current density 0.635 and 0.435, signal and clock wire current
0.596 at both peaks, clock slew 0.277 ns at the slow corner against its
0.3 ns limit, outline 56.00% and 1.502, 442 free spares, four-state, nine
scan chains, the memory test with planted faults on the final netlist:
seven tests, 24 faulted SRAMs), and then every own check on its bad input
cut from that layout, which is the first run to show them in a sign-off:

.. code-block:: text

   spares_count FAIL: channel_3 has 3 sg13g2_nand2_1, 4 listed
   spares_ties FAIL: spare_band_2_aoi22_0/B1 is open
   spares_used FAIL: spare_band_1_buffer_0 drives spare_band_1_buffer_0_X but is not in .../dropped.tsv, which counts it as free

The release run (``SIGNOFF_FLAGS=--release`` on a clean checkout of commit
873a621, which adds the recorded figures, empty HOME, 34 min 6 s) built the
same DEF and netlist and ended ``SIGNOFF PASS hailstone_sched_q256: 30
passed; not applicable: frozen, rebuilt, levels, faults``, with record 32
of 32 and goals 5 of 5; ``make signoff`` exited 0 with every own check and
every bad input as in the record run. ``runs/releases/3.0.sha256`` is
taken from its build.

The clock network takes 16.66 mW of the functional peak's 58.34 mW, in
4,749 cells (2,220 of them leaf balance), against the plan's target of
22 mW.

Trial 21i and its record run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record's clock slew, 0.277 ns, is over the derivative's 0.27 ns
target. It lies at the input of the size-16 inverter below the first cell
of bank 3's read gate tree, a size-1 inverter behind the size-1 gate; the
repair stage leaves such a cell alone, since a size-16 cell there would
load the gate, and cannot split a net of one load. Trial 21i sized that
cell up one step at a time while the slew at the gate's output stayed
under the limit. It resized 8 such cells and gave 0.224 ns, with sign-off
setup +0.447 ns, hold +0.132 ns, port-register skew 0.086 ns and register
skew 0.274 ns.

The change was committed (5532d88) and recorded on a clean checkout. That
run passed sign-off (``SIGNOFF PASS hailstone_sched_q256: 29 passed``,
72 min), but its layout was not the trial's: the clock slew was 0.234 ns,
within the target, and the register skew 0.346 ns, over the 0.30 ns aim,
with setup +0.322 ns and hold +0.138 ns. The resized cells speed up their
gated branches after the leaves were balanced, so the change moves
register skew in a way that the balance does not see; the cause of the
difference between the two builds was not traced. The change and its
recorded figures were taken back, and release 3.0 keeps run 21's first
layout, which meets the skew aim and misses the slew target by 7 ps. A
fix belongs in the clock tree stage, ahead of the balance.
