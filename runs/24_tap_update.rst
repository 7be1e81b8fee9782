Run 24: the TAP's update edge and the fail flags, releases 2.3 and 3.2
======================================================================

Two faults of the RTL that both levels share were mended, and both
levels were laid out again from the mended RTL: release 2.3 of
``hailstone_sched`` takes release 2.2's place, and release 3.2 of
``hailstone_sched_q256`` takes release 3.1's. Each keeps the outline,
pins, pin order and supply taps of the release it replaces, which
sign-off's frozen check now holds against that release's final layout,
rebuilt from its commit.

The faults
----------

``jtag_tap`` loaded its start bit on the rising edge of ``tck`` while the
controller was in Update-DR, which is the edge that leaves the state, and
the instruction register in the same way in Update-IR and
Test-Logic-Reset. IEEE 1149.1 updates on the falling edge in the state.
A memory test therefore started half a ``tck`` period late, not at all
when ``tck`` stopped low in Update-DR, and a ``trst_n`` in that half
period cancelled it. ``start_q`` and ``instruction_q`` are now falling-edge
flops with the same asynchronous reset. The scan stitch already put the
falling-edge flops first on the ``tck`` chain: the layouts have 6 falling
and 43 rising ``tck`` flops on it (``tdo``, the start bit and the four
instruction bits falling).

``mbist_ctrl`` cleared its fail flags at a core reset together with done,
while the TAP's done synchronizer, reset by ``trst_n`` alone, could read 1
for two more ``tck`` edges. A capture in that window read done 1 with
flags 0, a failing SRAM read as passing. ``fail_q`` now has no reset and is
loaded only at the edge at which done rises. Both readers, ``BIST_STATUS``
and the TAP, gate the flags with done, so they still read 0 after a core
reset.

The tests, on the RTL before and after the mend (the project's simulator,
64 words; the same at 256 words):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - case
     - before
     - after
   * - ``tap``: ``req_ready`` low after the falling edge in Update-DR,
       ``tck`` at 50 ns
     - after core_clk edge 8 (fails, 4 or 5 expected)
     - after edge 4
   * - same, ``tck`` at 200 ns
     - after edge 20
     - after edge 4
   * - same, ``tck`` stopped low in Update-DR
     - still high 40 edges later
     - after edge 4
   * - same, ``trst_n`` low 15 ns after the falling edge
     - still high 40 edges later
     - after edge 4
   * - ``bist_faults``: capture 5 ns before a four-cycle core reset, bank 4
       stuck at 1
     - done 1, flags 0000 (fails)
     - done 1, flags 0010

All 12 runs of the bench and both runs of the extra bench passed at both
depths in the project's simulator, and sign-off's bench check passed in
its own build.

The 256-word level's first placement with the new netlist stopped in
``control_nets.tcl``: timing-driven placement had put a second buffer
(``rebuffer7224``) on ``core_rst_n``, the reset tree removed it as a
repeater together with its output net, and the list of control nets,
made before the trees, still held that net. The list is now made after
the trees; the 64-word level's synthesis, DEF and netlist were the same
with either order.

The 64-word layout
------------------

Each trial below was laid out at 8 threads from synthesis, or from the
repair stage where only that changed. Trials 24a, 24b, 24c, 24e and 24h
were judged with sign-off's timing, clocks, power and drop at the BIST
peak, and 24a, 24b, 24c and 24h also with power and drop at the
functional peak; 24b and 24h had the project's clock slew, current
density, signal current and clock network checks, and 24h the route
overflow check. 24d, 24f and 24g were judged from the repair stage's
own log.

.. list-table::
   :header-rows: 1
   :widths: 8 40 26 26

   * - trial
     - change
     - result
     - decision
   * - 24a
     - release 2.2's settings on the new RTL
     - setup +0.300 ns, register skew 0.409 ns, functional peak
       57.02 mW; one gcell edge over after the first repair round's
       full route
     - skew over the 0.30 ns aim
   * - 24b
     - repair stage raises registers to within 0.26 ns of the latest
       (``ECO_CLOCK_SPREAD``), a ``sg13g2_buf_4`` for each early leaf
     - register skew 0.260 ns, 484 buffers, functional peak 58.55 mW,
       clock network 17.74 mW
     - power over the 58 mW aim
   * - 24c
     - balance delays over the latest register behind none removed where
       that left their registers inside the spread, early leaves
       trimmed, in every round
     - register skew 0.312 ns, functional peak 57.38 mW; round 4's
       changes not measured again
     - not kept
   * - 24d
     - as 24c, the delays removed wherever a register is over the top;
       up to five updates without edits after a full route that leaves
       an edge over
     - round 1's edge stayed over after all five updates; round 4 began
       with the latest register at 2.322 ns
     - not judged further
   * - 24e
     - trim in rounds 2 and 3 only, with buffers of size 1 and 2
     - register skew 0.253 ns, setup +0.304 ns, but round 1's edge over
     - routes not clean
   * - 24f
     - the SRAMs' capacity area kept 1.5 um inside their edges
     - the same routes as 24e
     - not kept
   * - 24g
     - a full route that leaves an edge over runs again with 150 rounds
     - every route clean, but round 4, with no new cell, regrouped every
       cell and ended at setup -0.072 ns with 64 slew misses
     - regroup only with new cells
   * - 24h
     - 24g with that fix
     - every route clean; setup +0.308 ns, hold +0.140 ns, register skew
       0.261 ns, port-register skew 0.151 ns, functional peak 57.10 mW
     - kept

Register skew. On 24a's final database the placement estimate put the
registers 0.53 ns apart, though the tree stage had reported its leaf
means within 0.23 ns: the estimate's error against the extraction varies
by 0.05 ns from register to register (mean -0.206 ns), and nearly every
register over 2.19 ns sat behind one or two of the leaf balance's own
``sg13g2_buf_2`` delay cells, such as bank 12's first window slot at
2.266 ns behind ``leaf_delay27638``:

.. code-block:: text

   1    0.012    0.096    0.230    7.832 ^ g_bank[12].u_window.g_slot[0].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
   1    0.057    0.096    0.102    7.935 v clkbuf_0__01149_/Y (sg13g2_inv_4)
   4    0.297    0.148    0.117    8.052 ^ clkbuf_1_0_0__01149_/Y (sg13g2_inv_16)
   4    0.026    0.044    0.107    8.159 v clkbuf_2_0__f__01149_/Y (sg13g2_inv_16)
   1    0.043    0.127    0.184    8.343 v leaf_delay27638/X (sg13g2_buf_2)
   5    0.022    0.040    0.058    8.402 ^ clkbuf_leaf_2__01149_/Y (sg13g2_inv_16)

The earliest, banks 4 and 5's reset stages and two spare flops at 1.858
ns, were on a leaf that the balance had left short. The repair stage now
holds the spread on the extracted layout: the latest register behind no
balance delay sets the top, a balance delay with a register over it is
removed, and the registers of a leaf more than 0.26 ns under the top get
a buffer of their own. In 24h round 2 removed 21 delays and trimmed 173
registers of 40 leaves, round 3 removed 3 and trimmed 30 of 9, and the
trim's cells draw 0.11 mW at the functional peak.

Route overflow. Every layout of the new RTL up to 24f, with or without
the trim, left one gcell edge one track over after a repair round's full
route. In 24b it was in round 2 at the gcell at (1224.0, 496.8) um; in
the others it was in round 1, at the south-west corner of bank 12's SRAM
(the gcell at 1231.2, 885.6 um), and five updates without edits did not
move it (24d). Keeping the
corner gcells out of the SRAM's capacity area changed no route. A second
full route with 150 rounds against overflow, where the router's default
is 50, cleared it, and the check of every route that detailed routing
followed passes on 24h.

The 256-word layout
-------------------

Trial 24q laid the 256-word level out from the new RTL with release
3.1's settings and the repair stage's data slew target of 0.73 ns, which
trial 23q had shown to take release 3.1's 0.742 ns to 0.714 ns. The
repair stage ran one round (839 cells) whose full route left no edge
over. Sign-off gave setup +0.269 ns, hold +0.122 ns, register skew
0.249 ns, port-register skew 0.087 ns and data slew 0.672 ns, and the
functional peak 58.50 mW. It was kept unchanged; none of the repair
stage's later changes for the 64-word level takes a path that its single
round takes.

Record and release runs
-----------------------

Each level's record run built a clean checkout with an empty HOME,
``make signoff SIGNOFF_FLAGS=--record``, and its release run the commit
that added the record's rows to ``runs/signoff.csv``, with
``--release``. Each rebuilt the release it replaces from its commit for
the frozen check, and both matched all four lines of their manifests.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - run
     - ``hailstone_sched`` (release 2.3)
     - ``hailstone_sched_q256`` (release 3.2)
   * - record run
     - commit e124fa5, 49 min: ``SIGNOFF PASS hailstone_sched: 30 passed; not applicable: rebuilt, levels, faults, record``
     - commit ecc7e82, 98 min: ``SIGNOFF PASS hailstone_sched_q256: 30
       passed; not applicable: rebuilt, levels, faults, record``
   * - release run
     - commit a5413ca, 27 min: ``SIGNOFF PASS hailstone_sched: 31 passed; not applicable: rebuilt, levels, faults`` (record 32 of 32, goals 5 of 5)
     - commit a5413ca, 30 min: ``SIGNOFF PASS hailstone_sched_q256: 31 passed; not applicable: rebuilt, levels, faults`` (record 32 of 32, goals 5 of 5)
   * - DRC in the record run, main and extra rules
     - 0 markers; the extra rules took 28 min
     - 0 markers; the extra rules took 76 min on one core
   * - ``make signoff``, own checks and their bad inputs
     - exit 0
     - exit 0

Sign-off's figures, and the project's own checks, on the release runs'
layouts, which equal the record runs' (the same DEF and netlist):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 2.2 (run 23)
     - release 2.3
     - release 3.2 (release 3.1)
   * - setup, hold
     - +0.533, +0.137 ns
     - +0.308, +0.140 ns
     - +0.269, +0.122 ns (+0.354, +0.128)
   * - register skew, port-register skew
     - 0.278, 0.151 ns
     - 0.261, 0.151 ns
     - 0.249, 0.087 ns (0.235, 0.078)
   * - clock slew (own), data slew
     - 0.219, 0.597 ns
     - 0.225, 0.661 ns
     - 0.245, 0.672 ns (0.230, 0.742)
   * - power, BIST and functional peaks
     - 122.64, 57.70 mW
     - 122.34, 57.10 mW
     - 156.01, 58.50 mW (155.36, 58.95)
   * - clock network, functional peak
     - 17.20 mW
     - 16.34 mW, 4,157 cells
     - 16.85 mW, 3,979 cells (16.91 mW)
   * - drop, BIST and functional peaks
     - 0.533%, 0.483%
     - 0.532%, 0.488%
     - 0.703%, 0.546% (0.687%, 0.525%)
   * - current density (own), BIST and functional peaks
     - 0.570, 0.431
     - 0.569, 0.567
     - 0.637, 0.396 (0.635, 0.429)
   * - signal and clock wire current (own)
     - 0.531
     - 0.627
     - 0.736 (0.586)
   * - wire length, placed cells
     - 3,862,401 um, 46,790
     - 4,047,699 um, 47,024
     - 4,049,618 um, 47,798 (4,140,784 um, 49,060)
   * - mutants caught, all and control logic
     - 29 of 30, 17 of 20
     - 30 of 30, 18 of 20
     - 28 of 30, 17 of 20 (28 of 30, 17 of 20)

The layout pictures are ``runs/routed_run24.png`` (release 2.3) and the
congestion map of its first global route after the tree
``runs/congestion_run24.png``. The hand-off tables of both levels were
generated again from the record runs' builds (``runs/handoff/``,
``runs/handoff_q256/``).

What was not run or stays open
------------------------------

- Dynamic drop and chip-level timing with the views were not run.
- The TAP's falling-edge flops were checked by the bench's start-edge
  cases, sign-off's gate-level runs and the scan shift simulation; no
  tester pattern was run.
- The saturate run's *N* / 6 check fails with seeds 3 and 5 at 64 words,
  on this RTL and on the one before; its stimulus does not keep every bank
  loaded. It is listed in *Verification*, Known weaknesses.
- The memory test's length was measured from the first cycle in which
  every queue is empty to ``req_ready``'s return: 658 to 661 cycles at 64
  words and 2,578 to 2,581 at 256 words, 10 x *D* + 18 to 21, five cycles
  under the 10 x *D* + 23 or 24 given beforehand; that difference was not
  traced.
- The 64-word register spread is held by the repair stage, not by the
  tree stage's leaf balance, which still works on placement estimates.
- Release 3.2's setup is 19 ps inside the 0.25 ns aim.
