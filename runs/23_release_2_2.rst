Run 23: release 2.2, the 64-word block with the derivative's methods
====================================================================

Release 2.1 (run 20) of ``hailstone_sched`` met every limit but left
three of the project's aims open: register skew 0.462 ns and port-register
skew 0.210 ns at the slow corner (aims 0.30 and 0.20 ns), and grid current
density 0.907 of the limit at the BIST peak (aim 0.90). Release 3.1 (run
22) met all three at the 256-word level with its own clock tree, grid and
repair methods. Run 23 lays the 64-word block out again with those
methods, from release 2.1's RTL, synthesized netlist, constraints,
outline, pins, pin order and supply taps. Releases 2.1 and 3.1 stay as
released.

Study of release 2.1
--------------------

``make base RELEASE=2.1`` rebuilt release 2.1 from its commit and matched
all four lines of its manifest. Sign-off was then run on that layout with
``--only slack,electrical,clocks,power,ir`` (BIST peak) and with the
functional workload and ``--only power,ir``; the figures below are from
those runs (register arrivals from the timing run's ``sta.tsv`` in the
functional mode at the slow corner), from the flow's own logs of release
2.1's build, and from ``scripts/study_taps.py`` on the solver's currents.

Register skew, 0.462 ns
~~~~~~~~~~~~~~~~~~~~~~~

The latest registers were bank 15's queue counters and flags (``count_q``,
``full_q``, ``stored_q``) at 2.394 to 2.406 ns; the earliest were the
configuration port's pending registers (``u_cfg.pending_*``) at 1.944 ns.
Both ends sit behind clock gates (``sg13g2_slgcp_1``).

- Bank 15's queue gate stands in the band at (1,539.8, 808.9) um, hung from
  a leaf of band tap 26550 (the band's third quarter, 283 sinks), which
  the tap balance had put behind four delay stages. Below the gate the tree
  builder built four levels, ``sg13g2_inv_4``, ``sg13g2_buf_8``,
  ``sg13g2_buf_4`` and ``sg13g2_inv_16``, and they take 0.59 ns from the
  gate's output to the registers (1.934 to 2.526 ns on the launch path with
  sign-off's derates):

  .. code-block:: text

     1    0.014    0.107    0.192    1.934 ^ g_bank[15].u_queue.u_gate.u_cell/GCLK (sg13g2_slgcp_1)
     1    0.032    0.063    0.089    2.023 v clkbuf_0__01264_/Y (sg13g2_inv_4)
     2    0.157    0.128    0.200    2.223 v clkbuf_1_0_0__01264_/X (sg13g2_buf_8)
     1    0.042    0.076    0.242    2.465 v clkbuf_2_0__f__01264_/X (sg13g2_buf_4)
     8    0.036    0.036    0.057    2.522 ^ clkbuf_leaf_0__01264_/Y (sg13g2_inv_16)

- Bank 14's first window slot (the worst port register, below) has its
  gate in the north spine at (1,221.1, 1,122.7) um on a leaf of spine tap
  26544. The first cell behind the size-1 gate is an ``sg13g2_inv_4``
  driving 0.095 pF at 0.135 ns, and the third level is an ``sg13g2_buf_1``
  of 0.269 ns; the four levels take 0.75 ns.
- The configuration port's pending gate stands at (464.2, 774.9) um on band
  tap 26547, two delay stages behind the band branch, and its branch has
  one leaf delay cell; its registers were the earliest.
- The tree builder balanced each gated net on its own, and within one net
  it reported skews up to 296.6 ps (the tree of tile tap 26536; 287.6 ps
  in one gated tree; the tools' log excerpts).
- The leaf balance added 1,360 cells (404 ``sg13g2_buf_2``, 454
  ``sg13g2_buf_4``, 338 ``sg13g2_dlygate4sd1_1``, 146
  ``sg13g2_dlygate4sd2_1`` and 18 ``sg13g2_dlygate4sd3_1``) and left leaf
  means from 2.110 to 2.464 ns at placement against its target of 2.230 ns:
  early leaves stay up to its 0.12 ns tolerance short of the target, and
  late gated branches are left alone. Hold repair after the tree found 285
  endpoints and added 285 buffers; the tree stage ended at +0.316 ns setup
  and +0.099 ns hold.
- After the tap balance the tile taps' means at placement still spread
  from 1.897 to 2.194 ns, since the tile taps are not balanced against
  each other; every early leaf below an early tile tap then needs a delay
  cell of its own.

Port-register skew, 0.210 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off measures the port registers' arrival against the register nearest
the ports, here bank 10's ``write_data_q[28]`` at 2.085 ns. The latest port
registers were bank 14's first window slot (``value_q[45]`` and
``value_q[47]``, 2.295 ns, +0.210 ns) and bank 6's ``inflight_q[1]``
(2.290 ns), both behind gated trees four levels deep as above; the earliest
was ``u_ingress.head_valid_q`` at 1.959 ns (-0.126 ns). Bank 14's window
register is the worst because its gate hangs from a spine leaf and its
tree below has the weak first and third cells shown above. Run 20's trials
20c and 20d reached 0.150 and 0.145 ns by moving the status gate and the
strips; they were dropped for one gcell edge over in one route, which the
repair stage's full-route fallback of release 3.1 now handles.

Current density, 0.907
~~~~~~~~~~~~~~~~~~~~~~

The worst item was the 2 um Metal5 strap over bank 7's strip (south row)
next to the south-east VDD tap, between x 1,553.83 and 1,557.66 um at y
62.37 um, fed by the tap's TopVia1 array of 11 cuts at (1,561.86, 62.37)
um. Each tap strap meets the first two Metal5 straps over its row of
strips through such 11-cut arrays, and those straps carry the current
that the tap sends along the strip. At the four taps of each rail (both
ends of the two tap straps), currents times 1.25 against 70% of the
technology's limit, as the project's check counts them:

.. list-table::
   :header-rows: 1

   * - rail, tap, end
     - TopVia1 array at y (um)
     - BIST peak: mA per cut (share), Metal5 mA per um (share)
     - functional peak: mA per cut (share), Metal5 mA per um (share)
   * - VDD, x 1,561.86, south
     - 62.37
     - 0.521 (0.532), 1.269 (0.907)
     - 0.233 (0.238), 0.567 (0.405)
   * - VDD, x 1,561.86, north
     - 1,328.67
     - 0.507 (0.517), 1.236 (0.883)
     - 0.228 (0.232), 0.554 (0.396)
   * - VDD, x 515.96, south
     - 62.37
     - 0.517 (0.527), 0.967 (0.691)
     - 0.229 (0.233), 0.427 (0.305)
   * - VDD, x 515.96, north
     - 1,328.67
     - 0.502 (0.512), 0.940 (0.671)
     - 0.224 (0.228), 0.419 (0.299)
   * - VSS, x 1,575.86, south
     - 77.49
     - 0.438 (0.447), 1.093 (0.781)
     - 0.194 (0.198), 0.484 (0.346)
   * - VSS, x 1,575.86, north
     - 1,313.55
     - 0.433 (0.441), 1.079 (0.771)
     - 0.193 (0.196), 0.480 (0.343)
   * - VSS, x 529.96, south
     - 77.49
     - 0.439 (0.448), 0.993 (0.709)
     - 0.193 (0.196), 0.435 (0.311)
   * - VSS, x 529.96, north
     - 1,313.55
     - 0.433 (0.442), 0.979 (0.699)
     - 0.191 (0.195), 0.432 (0.309)

The second strap of each row (y 100.17 and 1,290.87 um for VDD, 88.83 and
1,302.21 um for VSS) carries less: 0.958 mA per um (0.684) at the
south-east VDD tap. The cuts are at about half their limit everywhere;
the 2 um straps beside the taps set the figure, and the east taps more
than the west ones. At the functional peak the grid's worst item was a
Metal1 rail (0.425), not a tap. As at the 256-word level (trial 21g),
widening those straps beside the taps addresses it; run 20's trial 20i,
which widened every strap over the strips to 2.5 um, gave 0.906.

Trials
------

Each trial was laid out from release 2.1's netlist at 8 threads, the
floorplan and every later stage run again, and judged with sign-off's
timing, power and drop (``--only slack,electrical,clocks,power,ir`` at the
BIST peak and ``--only power`` or ``power,ir`` at the functional peak, each
in its own output folder), the project's route overflow, clock slew and
current density checks and ``make clock-network``. Synthesis rebuilt
release 2.1's netlist byte for byte in the first trial.

.. list-table::
   :header-rows: 1
   :widths: 6 34 24 18 18

   * - trial
     - change, and the cause it addresses
     - setup, hold, register skew, port skew (ns)
     - functional peak, clock network (mW); leaf cells, tap stages, hold buffers
     - outcome
   * - 23a
     - the derivative's settings: late gates raised, first cells behind
       the gates sized for 0.22 ns, leaves balanced to 0.06 ns (register
       and port skew); 4 um Metal5 straps for 48 um beside each tap
       (current density)
     - +0.390, +0.139, 0.275, 0.140
     - 58.20, 17.49; 2,084, 9, 280
     - current density 0.572 (TopVia1; the strap 0.509), clock slew
       0.210 ns. The 724 more leaf cells took the functional peak over
       58 mW.
   * - 23b
     - 23a with the repair stage's data slew target of 0.73 ns
     - +0.390, +0.139, 0.275, 0.140
     - not run; 2,084, 9, 280
     - no round ended in a full route; kept for the next trials
   * - 23c
     - 23b with all taps balanced against the latest tile tap, to take
       delay from the leaves to the taps (power)
     - +0.116, +0.136, 0.303, 0.172
     - 57.73, 17.01; 1,790, 26, not read
     - the tiles launch later against the band: bank 3's window to the
       picker's order register lost setup, and skew went over 0.30 ns
   * - 23d
     - 23b with the tile taps balanced against the tiles' mean, to
       within 0.1 ns (power)
     - +0.568, +0.120, 0.267, 0.135
     - 58.03, 17.36; 1,935, 16, 301
     - the repair round's update left one edge; its full route, timed on
       its global wires, had one pin over 0.73 ns and a second round
       followed. Functional peak 0.03 mW over.
   * - 23e
     - 23d with the tap balance to 0.05 ns (power)
     - not signed off
     - not run; 1,878, 22, not read
     - 57 fewer leaf cells; the repair stage ended at +0.146 ns; stopped
   * - 23f
     - 23d with leaves balanced to 0.08 ns (power)
     - +0.237, +0.110, 0.293, 0.150
     - 57.79, not read; 1,737, 16, 328
     - the repair stage stops at its 0.1 ns margin: setup under 0.25 ns
   * - 23g
     - 23f with the repair stage's setup margin at 0.3 ns (setup)
     - +0.316, +0.125, 0.298, 0.151
     - 57.64, 17.08; 1,737, 16, 328
     - every target met, register skew 2 ps inside 0.30 ns
   * - 23h
     - 23g with leaves balanced to 0.07 ns, between 23d's power and
       23g's skew
     - +0.533, +0.137, 0.278, 0.151
     - 57.70, 17.20; 1,845, 16, 321
     - every target met; kept
   * - 23q
     - release 3.1's build at 256 words with the repair stage's slew
       target of 0.73 ns (the mechanism on a round that ends in a full
       route)
     - +0.275, +0.125, not read, not read
     - not run
     - the round's full route read no pin over 0.73 ns on its global
       wires, and sign-off's data slew was 0.714 ns against release
       3.1's 0.742 ns; not kept, since release 3.1 stays as released

Setup and hold are sign-off's worst over every mode and corner; skews are
sign-off's at the slow corner. Leaf cells are the leaf balance's delay
cells, tap stages the delay stages in front of taps after the tap
balance, and hold buffers those of the tree stage's hold repair.

What decided it
---------------

The derivative's clock methods bring both skews within their aims at once
(23a): raising late gates takes the latest branches, bank 15's queue and
the window slots, off the leaves of the band and spine taps, and sizing
the first cell behind each gate removes the weak ``sg13g2_inv_4`` and
``sg13g2_buf_1`` levels. In 23h the latest register is a tag
register of ``u_tag`` at 2.244 ns and the earliest bank 8's
``inflight_q[1]`` at 1.966 ns. The widened straps bring the worst strap
from 1.269 to 0.711 mA per um (0.508 of the limit), and the worst item
becomes the TopVia1 array at the same tap, 0.570.

The tighter leaf balance costs power: 724 more delay cells in 23a raised
the clock network from 16.67 to 17.49 mW and the functional peak to 58.20
mW. The balance of the tile taps against the tiles' mean (23d) moves part
of that delay in front of the taps (7 more tap stages, 149 fewer leaf
cells); against the latest tile tap (23c) it saved more but made the
tiles launch late against the band's registers. The leaf tolerance then
sets the trade between register skew and power: 0.06 ns gave 0.267 ns and
58.03 mW, 0.08 ns gave 0.298 ns and 57.64 mW, and 0.07 ns gives 0.278 ns
and 57.70 mW. The repair stage's setup margin of 0.3 ns keeps setup over
the 0.25 ns aim on layouts where routing leaves it lower (23f); on 23h its
first round started at +0.532 ns, over the margin.

The repair stage's slew target at 256 words
-------------------------------------------

At release 3.1 a repair round whose update left an edge over was routed
again in full and kept its new wires without timing them, and data slew
ended 8 ps inside the limit (0.742 ns). The repair stage now takes a
level's data slew target: every repair aims at it, a round that ends in a
full route is timed on its global wires before detailed routing, and a
pin over the target there brings a further round. In trial 23d the full
route of round 1 read one pin over 0.73 ns, and round 2 followed. Trial
23q applied the target to release 3.1's build: its round 1 was routed in
full again, read no pin over the target on its global wires, and
sign-off read a data slew of 0.714 ns (``remap31854/A2``) against
0.742 ns, with setup at +0.275 ns against +0.354 ns. Release 3.1 keeps its
layout, and the 256-word level's settings leave the target off.

Release 3.1 unchanged
---------------------

``make views TOP=hailstone_sched_q256`` on a clean checkout of commit
d803d6f, after the last flow change, built the 256-word level in 5 min
10 s and matched all four lines of release 3.1's manifest.

Record and release
------------------

The record run (``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit d803d6f, empty HOME, 51 min 51 s) rebuilt release 2.1
from commit 3540b32 for the frozen check in 5 min 19 s (all four lines of
its manifest matched), synthesized release 2.1's netlist byte for byte,
and built trial 23h's final DEF byte for byte. It ended:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 238 s
   PASS  mutants      2 of 2 items passed, 458 s
   PASS  lvs          10 of 10 items passed, 591 s
   PASS  drc          3 of 3 items passed, 1626 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS hailstone_sched: 30 passed; not applicable: rebuilt, levels, faults, record

``make signoff`` exited 0, with every own check on the final layout and
every own check's bad input:

.. code-block:: text

   route overflow: PASS, 3 routes with no gcell edge over
   current_density PASS: worst 0.570 of the limit
   signal_em PASS: bist: worst 0.531 of the limit (clock_root_clock25478 on Via4)
   signal_em PASS: functional: worst 0.531 of the limit (clock_root_clock25478 on Via4)
   clock_slew PASS: func slow_1p08V_125C: worst 0.73 of the limit
   bist_faults PASS: 6 runs, 20 faulted SRAMs flagged and no other flag set, BIST_STATUS right during and after each run, 48 commands through
   current_density PASS: worst 0.431 of the limit

The mutant draw caught 29 of 30 and 17 of 20 in control logic, as CI's
own run did on the same RTL and bench; release 2.1's release run had 30
of 30 and 18 of 20. The survivors are listed in ``doc/verification.rst``,
Surviving mutants. The testbench was locked for this release, so no case
was added.

The release run (``SIGNOFF_FLAGS=--release`` on a clean checkout of commit
fac910a, which adds the recorded figures, empty HOME, 35 min 32 s) rebuilt
release 2.1 in 4 min 58 s (all four lines matched), built the same DEF and
netlist as the record run and ended:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 246 s
   PASS  mutants      2 of 2 items passed, 379 s
   PASS  lvs          10 of 10 items passed, 669 s
   PASS  drc          3 of 3 items passed, 688 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS hailstone_sched: 31 passed; not applicable: rebuilt, levels, faults

Sign-off ran the kit's main DRC rules alone in the release run, as it does
at a release of over 10,000 cells; the record run ran the extra rules as
well, with no marker. ``make signoff`` exited 0 with every own check and
every bad input as in the record run. Its mutant draw again caught 29 of
30 and 17 of 20, with the bank 2 form of the refill mutant in place of
bank 9's. ``runs/releases/2.2.sha256`` is taken from its build, and
``make base RELEASE=2.2`` rebuilt commit fac910a in 4 min 55 s and
matched all four lines.

Release 2.1 and release 2.2
---------------------------

From sign-off's reports of the two release runs' layouts at 6.25 ns, and
the project's own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run 20)
     - release 2.2 (run 23)
   * - worst setup, worst hold
     - +0.285 and +0.140 ns
     - +0.533 and +0.137 ns
   * - register skew, port-register skew
     - 0.462 and 0.210 ns
     - 0.278 and 0.151 ns
   * - mean register latency, slow corner
     - 2.085 ns
     - 2.082 ns
   * - clock slew (own check, slow corner), data slew
     - 0.242 and 0.610 ns
     - 0.219 and 0.597 ns
   * - SRAM clock lead, slow and fast
     - 1.19 and 0.49 ns
     - 1.20 and 0.52 ns
   * - placed cells
     - 46,089
     - 46,790
   * - leaf balance cells, delay stages in front of taps, hold buffers
       after the tree
     - 1,360, 9 and 285
     - 1,845, 16 and 321
   * - power, BIST and functional peaks
     - 122.52 and 57.18 mW
     - 122.64 and 57.70 mW
   * - clock network, functional peak
     - 16.67 mW, 3,489 cells
     - 17.20 mW, 4,229 cells
   * - static drop, BIST and functional peaks
     - 0.533% and 0.451%
     - 0.533% and 0.483%
   * - grid current density, BIST and functional peaks
     - 0.907 and 0.425 of the limit
     - 0.570 and 0.431
   * - worst grid item at the BIST peak
     - the 2 um Metal5 strap beside the south-east VDD tap, 1.269 mA/um
     - the south-east VDD tap's TopVia1 array, 0.559 mA per cut (the
       strap beside it 0.711 mA/um, 0.508)
   * - signal and clock wire current, BIST and functional peaks
     - 0.538 and 0.624 of the limit
     - 0.531 and 0.531
   * - wire length
     - 3,918,144 um
     - 3,862,401 um
   * - global routes, gcell edges over
     - 0 in every route that detailed routing follows
     - 0 in every route that detailed routing follows
   * - views against flat timing at the ports, largest difference
     - 7 ps
     - 22 ps (``cmd_ready``)
   * - mutants caught, all and control logic
     - 30 of 30, 18 of 20
     - 29 of 30, 17 of 20
   * - ``make signoff`` on a clean checkout
     - 31 min (release run), 60 min (record run)
     - 36 min (release run), 52 min (record run)

The layout picture is ``runs/routed_run23.png`` and the congestion map of
the first global route after the tree ``runs/congestion_run23.png``. The
hand-off tables in ``runs/handoff/`` were generated again from run 23's
record build (``make handoff HANDOFF_RUN="run 23"``).

What failed
-----------

- 23a: the derivative's leaf tolerance of 0.06 ns added 724 leaf cells
  over release 2.1, and the functional peak reached 58.20 mW, over 58 mW.
- 23c: balancing every tap against the latest tile tap made the tiles
  launch later against the band's registers: setup +0.116 ns from
  bank 3's window to the picker's order register, and register skew
  0.303 ns.
- 23d: the functional peak stayed 0.03 mW over at 58.03 mW.
- 23e: a tap tolerance of 0.05 ns saved only 57 leaf cells, and the repair
  stage ended at +0.146 ns; it was stopped before sign-off.
- 23f: the repair stage's stock setup margin of 0.1 ns left +0.237 ns.
- Before the study, ``clock_arrivals.tcl`` run on sign-off's database with
  the effective constraints crashed the open timer while reading an
  arrival; the study read the arrivals from sign-off's own timing output
  instead.
