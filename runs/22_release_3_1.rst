Run 22: release 3.1, the derivative's clock slew
================================================

Release 3.0 (run 21) met every target of the 256-word derivative but its
clock slew: the project's check read 0.277 ns at the slow corner against
the derivative's 0.27 ns target (the limit is 0.3 ns). Run 22 fixes it in
the clock tree stage and lays the derivative out again. The RTL,
constraints, synthesis, floorplan, grid and placement are release 3.0's,
and the placed design is release 3.0's byte for byte.

Cause
-----

The worst pin was the input of the size-16 inverter below the first cell
of bank 3's read gate tree. The tree builder sizes the first cell behind a
clock gate for the edge of the size-1 gate in front of it, and chose a
size-1 inverter to drive the size-16 one:

.. code-block:: text

   sg13g2_inv_1  clkbuf_0__01176_      (.A(_01176_), .Y(clknet_0__01176_))
   sg13g2_inv_16 clkbuf_1_0_0__01176_  (.A(clknet_0__01176_), ...)

The repair stage gives a slow inner net of the tree a size-16 driver or
splits its loads, but leaves a cell behind a gate alone, since a larger
cell there would load the gate, and a net of one load cannot be split.
Trial 21i sized such cells in the repair stage, after the leaves had been
balanced; its recorded build met the slew target but left register skew
at 0.346 ns, over the 0.30 ns aim, because the faster gated branches were
no longer balanced.

Fix
---

The clock tree stage now sizes the first cell behind each clock gate up
one step at a time, ahead of the tap and leaf balance, until its loads
see at most 0.22 ns at placement or the gate's own edge would exceed
that (``size_gated_roots`` in ``flow/clock_lead.tcl``, with
``CLOCK_GATE_ROOT_SLEW`` in the derivative's settings). On the placed
design this took 14 steps in 14 cells, among them:

.. code-block:: text

   clock gates: clkbuf_0__01176_ behind u_sched.g_bank\[3\].u_sram.u_read_gate.u_cell, sg13g2_inv_2, loads' slew 0.281 to 0.150 ns
   clock gates: clkbuf_0__01228_ behind u_sched.g_bank\[11\].u_sram.u_collar.u_gate.u_cell, sg13g2_inv_4, loads' slew 0.313 to 0.162 ns
   clock gates: 14 steps up in the gated trees' first cells against 0.220 ns, 0 left over it

The 64-word level sets no target, so its flow does not run the step.

Trials
------

Each trial was laid out from release 3.0's netlist at 8 threads and
judged with sign-off's timing (``--only slack,electrical,clocks``) and
the project's clock slew check; trial 22b also with sign-off's power and
drop at the BIST peak, ``make check-current-density`` and ``make
check-signal-em``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 16 26 18

   * - trial
     - change
     - routes over
     - sign-off setup, hold, port skew, register skew (ns); clock slew
     - outcome
   * - 22a
     - first cells behind the clock gates sized to 0.22 ns at placement
     - 0, 0 and 1
     - +0.368, +0.139, 0.084, 0.234; 0.231
     - The repair round's update left one gcell edge one track over;
       its record run (below) failed the route overflow check.
   * - 22b
     - a repair round whose update leaves an edge over is routed again
       from a full global route
     - 0, 0 and 0
     - +0.354, +0.128, 0.078, 0.235; 0.230
     - BIST peak 155.36 mW; current density 0.635, signal and clock
       wire current 0.586; kept

"Routes over" gives the gcell edges over in the first route after the
tree, the last route before detailed routing and the repair round's
route.

Route of the repair round
-------------------------

Trial 22a's repair round added 875 cells, and its incremental route left
one edge over at the top gcell row of the west mouth of bank 6's channel,
a row that lies mostly under the macro and has three horizontal tracks.
The router's own passes had brought the update's overflow from three to
one (its messages are in the tools' log excerpts):

.. code-block:: text

   route overflow: repair round 1: 1 gcell edges
     at (1670.4 266.4 1677.6 273.6)

The three nets over it belong to setup repair chains that join the
channels of banks 4 and 5 and of banks 6 and 7 with the spine, so each
passes two mouths. Five more updates with no edits, and an update with
100 passes, left the same edge over. Trial 22b takes the round's wires
off every signal net and routes the design again from a full global
route when the update leaves an edge over; the full route left none, and
detailed routing ended with no violation. The 64-word level's rounds
leave no edge over after their updates, so they keep their incremental
routes, and its layout is unchanged.

The 64-word level
-----------------

The 64-word level's final DEF and netlist from this tree were compared
with release 2.1's after each change (``make eco`` from a copy of release
2.1's build): both were equal byte for byte.

Record and release
------------------

The first record run (``make signoff TOP=hailstone_sched_q256
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 82599d2, trial 22a)
gave ``SIGNOFF PASS hailstone_sched_q256: 29 passed``, but ``make
signoff`` exited 2. The route overflow check failed on the repair
round's edge, and the current density, signal wire current and planted
fault checks could not run, because the run's environment had been
emptied of ``PDK_ROOT`` as well as ``HOME``. It is not kept.

The second record run (the same command on a clean checkout of commit
dd4dc98, trial 22b, empty HOME, 83 min 34 s) rebuilt trial 22b's final DEF
and netlist byte for byte and ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 461 s
   PASS  lvs          10 of 10 items passed, 717 s
   PASS  drc          3 of 3 items passed, 3760 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS hailstone_sched_q256: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` exited 0, with every own check on the final layout and
every own check's bad input as in run 21:

.. code-block:: text

   route overflow: PASS, 3 routes with no gcell edge over
   current_density PASS: worst 0.635 of the limit
   signal_em PASS: bist: worst 0.586 of the limit (clock_root_clock27430 on Via4)
   clock_slew PASS: func slow_1p08V_125C: worst 0.77 of the limit
   bist_faults PASS: 7 runs, 24 faulted SRAMs flagged and no other flag set, BIST_STATUS right during and after each run, 48 commands through

The release run (``SIGNOFF_FLAGS=--release`` on a clean checkout of commit
10ac8d0, which adds the recorded figures, empty HOME, 35 min 49 s) built
the same DEF and netlist and ended ``SIGNOFF PASS hailstone_sched_q256: 30
passed; not applicable: frozen, rebuilt, levels, faults``, with record 32
of 32 and goals 5 of 5; ``make signoff`` exited 0 with every own check
and every bad input as in the record run. ``runs/releases/3.1.sha256`` is
taken from its build, and ``make base RELEASE=3.1`` rebuilt commit
10ac8d0 in 5 min 29 s and matched all four lines.

Releases 3.0 and 3.1, from sign-off's reports of their record runs at
6.25 ns:

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (run 21)
     - release 3.1 (run 22)
   * - worst setup, worst hold
     - +0.316 and +0.136 ns
     - +0.354 and +0.128 ns
   * - port-register skew, register skew
     - 0.078 and 0.272 ns
     - 0.078 and 0.235 ns
   * - mean register latency, slow corner
     - 2.194 ns
     - 2.167 ns
   * - clock slew (own check, slow corner), data slew
     - 0.277 and 0.594 ns
     - 0.230 and 0.742 ns
   * - SRAM clock lead, slow and fast
     - 1.15 and 0.49 ns
     - 1.14 and 0.48 ns
   * - placed cells, leaf balance cells
     - 48,827 and 2,220
     - 49,060 and 2,429
   * - power, BIST and functional peaks
     - 155.27 and 58.34 mW
     - 155.36 and 58.95 mW
   * - clock network, functional peak
     - 16.66 mW, 4,749 cells
     - 16.91 mW, 4,953 cells
   * - static drop, BIST and functional peaks
     - 0.685% and 0.525%
     - 0.687% and 0.525%
   * - grid current density, BIST and functional peaks
     - 0.635 and 0.435
     - 0.635 and 0.429
   * - signal and clock wire current
     - 0.596
     - 0.586
   * - wire length
     - 4,111,695 um
     - 4,140,784 um
   * - views against flat timing at the ports, largest difference
     - 20 ps
     - 26 ps (``req_tag[3]``)

The data slew is now 0.742 ns at the slow corner, at ``rebuffer12684/A``,
within the 0.75 ns limit by 8 ps. The repair round's full route came
after the round's repairs, and the round's own timing on the new wires
found no pin over the limit, so no second round ran. No trial was made
to restore the margin.
