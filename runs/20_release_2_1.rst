Run 20: release 2.1, the 160 MHz grade with clean global routes
================================================================

Release 2.0 (run 19) left gcell edges over the router's adjusted capacity
in its global routes, each one track over: 6 edges in the first route
after the clock tree, five of them in the south-east edge corridor beside
bank 4's strip (x 2,059 to 2,092 um, y 432 to 497 um) and one at the
north-west channel mouth; 1 edge in the last route before detailed
routing, in the same corridor (x 2,066 to 2,074 um, y 432 to 439 um); and
4, 2 and 3 edges in three of the repair stage's four rounds. Run 20 finds the cause, changes the floorplan
at it and adds a report and a check of every global route that detailed
routing follows. The RTL, constraints, synthesis, clock tree and repair
stage are those of release 2.0.

Cause
-----

Each edge corridor was sized for the column's enqueue bus and half the
wires of one channel's two banks, 56 + 66 = 122 wires at 70% of the free
tracks, 47.8 um with the die margin (``doc/plan.rst``, Floorplan). Beside
the strip nearest the band, though, the corridor carries the outer wires
of both channels of its field on their way to the band. The count of run
19's nets across each channel's edge (``channel_nets.rpt`` of the global
route stage) gave 65 to 119 nets a channel leaving round the outer end,
158 to 215 a field, against the 122 of the budget; the south-east field,
whose corridor overflowed, sends the most.

Trials
------

Each trial was laid out from release 2.0's netlist at 8 threads and judged
at global route and on the routed layout with sign-off's timing
(``--only slack,electrical,clocks``, each with its own output folder).
"Routes over" lists the gcell edges over in the stage's first and last
routes and in the repair rounds' updates.

.. list-table::
   :header-rows: 1
   :widths: 6 40 18 16 20

   * - trial
     - change
     - routes over
     - sign-off setup, hold, port skew, register skew (ns)
     - outcome
   * - 20a
     - release 2.0's floorplan; Metal2 given whole outside the blocks of
       rows (a share of 0 for the layer, cut back to 0.2 by a region
       adjustment over each of 11 blocks of rows)
     - 36 and 37 edges (75 and 79 tracks)
     - not run
     - the router's region cuts compound where regions meet or leave a
       gap: two halves of one region took 1,721 more units of Metal2
       resource than the whole, and one cut a gcell row tall removed
       twice as much a gcell as one a column wide; not kept
   * - 20b
     - each corridor sized for both channels' outer wires and the
       enqueue bus, 188 wires, 73.9 um with the die margin; the spine
       keeps 375.0 um against the 257.8 um it needs
     - 0 and 0; rounds 0, 0
     - +0.285, +0.140, 0.210, 0.462
     - kept
   * - 20c
     - 20b with a clock gate whose registers lie outside the tiles kept
       out of the channels (the status gate, on a tile tap in run 19)
     - 0 and 1; rounds 0, 0
     - +0.379, +0.133, 0.150, 0.367
     - the last route's edge lay beside an east strip's inner end, where
       that end left 2.24 um of its gcell column free (8 tracks); not
       kept
   * - 20d
     - 20b with each column's corridor widened until its strips' inner
       ends lie on a gcell line (west 79.2 um, east 76.2 um, spine
       367.5 um)
     - 0 and 0; rounds 2, 0, 0
     - +0.404, +0.140, 0.145, 0.415
     - the first repair round's update left 2 edges in the spine beside
       the north-east strip; the corridors differ, which the floorplan
       check refuses; not kept
   * - 20e
     - 20d with the gate of 20c
     - not finished
     - not run
     - the repair stage read -0.024 ns before its first round; stopped
   * - 20f, 20g
     - 20d with each repair round's update repeated while it leaves an
       edge over (20g also gives the repair stage the stage's capacity
       over the SRAMs, which changed nothing)
     - 0 and 0; rounds 0 after 4 updates, 0, 0 after 2 updates, 0
     - not run
     - the third round made no edit, but its update left one edge at an
       SRAM's pin edge, and the two updates that cleared it took the
       wires off 2,262 nets: setup -0.186 ns and 60 slew misses, 26 of
       them left after the fourth round; not kept
   * - 20i
     - the committed flow with the Metal5 straps over the strips 2.5 um
       wide in place of 2 um, against the grid's current density
     - 0 and 0; rounds 0, 0
     - +0.406, +0.140, 0.210, 0.402
     - current density 0.906 of the limit at the BIST peak, against 0.907;
       not kept
   * - 20h
     - the committed flow: 20b's floorplan with the route reports and
       the check, from synthesis
     - 0 and 0; rounds 0, 0
     - as 20b
     - the same final DEF as 20b, byte for byte;
       ``check_route_overflow.py`` passes on its logs

What decided it
---------------

Giving Metal2 its whole capacity in the corridors alone, which release
2.0 could not do with the router's region adjustment, fails for the same
reason in 20a: region cuts over neighbouring blocks of rows do not add up
to the cut of one block. The overflow sat where the corridor's real demand
exceeds its budget, so the budget was corrected instead, in the plan's own
terms: the corridor beside the strip nearest the band carries the outer
wires of both channels of its field. That takes 25.9 um from the spine on
each side, and the spine keeps 117 um more than its own budget. Release
1.2's pins, pin order, outline and supply taps are unchanged, and the SRAM
strips move 25.9 um toward the spine.

Trial 20b routed with no edge over in every global route, the repair
rounds' included. Its port register skew fell from 0.232 to 0.210 ns and
its register skew from 0.559 to 0.462 ns, with the same clock tree flow;
the latest port register is now a window register of bank 14. Setup fell from +0.474 to +0.285 ns, still 0.185 ns over the grade's
+0.10 ns.

Trials 20c to 20g brought port register skew under the 0.2 ns aim (0.150
and 0.145 ns), but each left an edge over in one route, so none was kept.
The repair rounds' updates run on detailed wires: an update with no edits
reroutes the nets round an edge over and takes their wires off, so the
repair stage only reports its rounds' routes, and the check holds them to
no edge over as well. The stage's last route, which has no detailed wires
yet, is updated while it leaves an edge over, and stops the flow after
five updates.

The route reports
-----------------

``flow/route_overflow.tcl`` counts the router's markers of edges over
after each route that detailed routing follows and writes one line to the
stage's log: ``route overflow: LABEL: N gcell edges``. The first route
after the tree is counted from its congestion report, which the router
writes only when that route leaves an edge over; the stage removes an
older report before it routes. ``make check-route-overflow`` (in
``own-checks``) reads both stages' logs and fails on an edge over, on a
missing report of the first or the last route or of any repair round, and
on a line it can't read. ``make test-route-overflow`` (in CI) shows it
failing on four bad inputs, and run 19's logs, which have no such lines,
fail it as well.

Worst paths
-----------

``make study-paths`` on trial 20b, whose layout the record run rebuilt
byte for byte, func at the slow corner on sign-off's extraction. Only the
pick loop has endpoints within 0.3 ns of failing: one, at +0.285 ns, from
``u_egress.depart_bank_q[4]`` to ``u_pick.order_q[62]``, with 0.086 ns of
skew, 1.153 ns of wires and repeaters (4 stages) and 3.837 ns of logic.
Release 2.0's worst pick loop path had +0.474 ns, 0.187 ns of skew,
0.301 ns of wires and repeaters and 4.232 ns of logic. The SRAM read into
the tile has +1.078 ns and the tile into the SRAM inputs +0.969 ns.

Record run
----------

The whole sign-off ran through ``make signoff`` on a clean checkout of
commit 8cd7617, which rebuilt the layout from synthesis, rebuilt release
1.2 from its commit for the frozen check (release 1.1 inside it), and
matched both to their manifests. The layout is trial 20b's, byte for byte
in the final DEF. It took 59 min 37 s::

    base_check PASS: 1.1: 4 of 4 files match .../releases/1.2/runs/releases/1.1.sha256
    base_check PASS: 1.2: 4 of 4 files match .../runs/releases/1.2.sha256

    make signoff SIGNOFF_FLAGS=--record
    PASS  slack        78 of 78 items passed, 206 s
    PASS  frozen       4 of 4 items passed, 260 s
    PASS  lvs          10 of 10 items passed, 678 s
    PASS  drc          3 of 3 items passed, 1787 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       30 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=122.52 period_ns=6.25 setup_slack_ns=0.28456 hold_slack_ns=0.13993
    SIGNOFF PASS hailstone_sched: 30 passed; not applicable: rebuilt, levels, faults, record

The release run then ran ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of commit 3540b32, which adds the recorded figures and the
documents. Its build gave the record run's final DEF and netlist byte for
byte, and it took 31 min 12 s::

    base_check PASS: 1.1: 4 of 4 files match .../releases/1.2/runs/releases/1.1.sha256
    base_check PASS: 1.2: 4 of 4 files match .../runs/releases/1.2.sha256

    make signoff SIGNOFF_FLAGS=--release
    PASS  slack        78 of 78 items passed, 172 s
    PASS  frozen       4 of 4 items passed, 209 s
    PASS  mutants      2 of 2 items passed, 289 s
    PASS  lvs          10 of 10 items passed, 528 s
    PASS  drc          3 of 3 items passed, 544 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS hailstone_sched: 31 passed; not applicable: rebuilt, levels, faults

``runs/releases/2.1.sha256`` was written from that build, and ``make base
RELEASE=2.1`` then rebuilt commit 3540b32 from scratch in 3 min 59 s and
matched all four lines.

The project's own checks passed on the same layout in both runs::

    route overflow: PASS, 4 routes with no gcell edge over
    current_density PASS: worst 0.907 of the limit          (BIST peak)
    current_density PASS: worst 0.425 of the limit          (functional peak)
    signal_em PASS: bist: worst 0.538 of the limit (clock_root_clock26553 on Via4)
    signal_em PASS: functional: worst 0.624 of the limit (clknet_2_2__f__01164_ on Via4)
    clock_slew PASS: func slow_1p08V_125C: worst 0.81 of the limit   (0.242 ns)
    outline_utilization PASS: 56.04% against 55.50 to 56.50%
    spares_outputs PASS: 442 spare cells free with open outputs, 0 used with loads on their outputs
    xstate_reset PASS: 82 samples of the control outputs, none unknown
    scan_shift PASS: 9 chains
    bist_faults PASS: 6 runs, 20 faulted SRAMs flagged and no other flag set,
      BIST_STATUS right during and after each run, 48 commands through

The grid's worst segment at the BIST peak is the 2 um Metal5 strap of VDD
over bank 7's strip, beside the south tap at three quarters of the width,
at 0.907 of the allowed 70%, over the project's aim of 0.90 (release 2.0:
0.892 on the same strap). The strips moved 25.9 um toward the spine, and
the current that the strap takes from the tap rose from 1.249 to 1.269
mA/um at 1.25 times. A trial with the straps over the strips 2.5 um wide
(20i, from the committed flow) gave 0.906 in the same segment, since the
wider strap drew the current of the paths beside it, and was not kept. It
stays open with the limit met.

Sign-off's mutant draw caught 30 of 30 in the release run (2 proved
equivalent) and 29 of 30 in the record run, where the proof that bank
11's form of the stale-miss mutant is equivalent, which concluded in run
19's record and release runs and in this release run, ended without a
verdict (``doc/verification.rst``, Surviving mutants).

The hand-off views match flat timing at the channel ports within 7 ps
(``runs/handoff/correlation.rst``).

Figures
-------

.. image:: routed_run20.png
   :alt: routed layout of run 20

.. image:: congestion_run20.png
   :alt: congestion map of run 20's global route: the fullest layer of each gcell, blue to red at 100% of its tracks
