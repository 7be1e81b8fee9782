Runs
====

One row per run that decided something. Times at the slow corner; WNS and
TNS are setup slack, hold is the worst hold slack where the run reached
the clock tree, overflow is the global router's total, area is the
synthesized standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - 01 trial synthesis
     - synthesis
     -
     -
     -
     -
     -
     - 655,305
   * - 02 first placement
     - global route, no tree
     - -1.059
     - -12.44
     -
     - 6,841
     -
     - 655,305
   * - 03 fenced tiles, first tree
     - global route after the tree
     - -10.6
     - -14,730
     - +0.090
     - 20,158
     -
     - 625,961
   * - 03 trunk and regional resets
     - global route after the tree
     - -2.36
     -
     - -0.098
     - 8,386
     -
     -
   * - 04 RTL timing fixes
     - placement
     - -0.729
     - -6.1
     -
     -
     -
     - 645,037
   * - 05 placement closed
     - placement
     - +0.222
     - 0.000
     -
     -
     -
     - 657,803

   * - 06 routed, whole sign-off
     - sign-off
     - -0.088
     - -0.119
     - +0.077
     - 5 edges
     - 0
     - 657,803
   * - 08 balanced clock tree, whole sign-off
     - sign-off
     - +0.167
     - 0.000
     - +0.052
     - 12 edges
     - 0
     - 657,803
   * - 09 window depth 1, outline fixed again
     - sign-off timing
     - +0.426
     - 0.000
     - -0.023
     - 51 edges
     -
     - 572,019
   * - 10 corridor for the enqueue bus
     - global route
     - +0.578
     - 0.000
     - +0.025
     - 33 edges
     -
     - 572,019
   * - 11 wider corridors, final reroute
     - global route
     - +0.864
     - 0.000
     - +0.076
     - 24 edges
     -
     - 572,019
   * - 12 no rows in the corridors
     - sign-off timing
     - +0.903
     - 0.000
     - +0.079
     - 0
     - 0
     - 572,019
   * - 13 no lead stages (not kept)
     - sign-off timing
     - -0.455
     - -0.68
     - +0.085
     - 0
     - 0
     - 572,019
   * - 14 port buffers, slew buffer, ECO rounds
     - sign-off timing
     - +0.602
     - 0.000
     - +0.118
     - 0
     - 0
     - 572,019
   * - 15 every input buffered
     - sign-off, physical checks
     - +0.696
     - 0.000
     - +0.119
     - 0
     - 0
     - 572,019
   * - 16 frozen depth-1 RTL, whole sign-off and release
     - sign-off
     - +0.150
     - 0.000
     - +0.113
     - 0
     - 0
     - 567,481
   * - 17a gate clones at the leaves (not kept)
     - ECO, sign-off power
     - +0.632
     - 0.000
     - +0.118
     - 8 edges
     -
     - 567,481
   * - 17b gated RTL, clones within 70 um (not kept)
     - ECO, sign-off power
     - +0.113
     - 0.000
     - +0.120
     - 103 edges
     -
     - 578,500
   * - 17c gates with their own trees, no lead stages
     - ECO, sign-off power
     - +0.446
     - 0.000
     - +0.113
     - 225 edges
     -
     - 578,500
   * - 17d SRAM lead of 1.0 and 0.4 ns
     - ECO, sign-off power
     - +0.709
     - 0.000
     - +0.120
     - 10 edges
     -
     - 578,500
   * - 17 release 1.1: spares, global routes by congestion
     - sign-off
     - +0.701
     - 0.000
     - +0.119
     - 0
     - 0
     - 578,500
   * - 18 release 1.2: revision B on 38 spares, metal layers only
     - sign-off
     - +0.701
     - 0.000
     - +0.119
     - 0
     - 0
     - 578,500
   * - 19 study: release 1.2 at 6.25 ns
     - sign-off timing
     - -0.188
     - -0.420
     - +0.119
     - 0
     - 0
     - 578,500
   * - 19a effort 3, pick fence, test_mode bound at one period (not kept)
     - sign-off timing
     - -1.389
     - -13.95
     - +0.112
     - 543 edges
     - 0
     - 566,260
   * - 19b test_mode at the shift period, timer hold dropped (not kept)
     - sign-off timing
     - -2.171
     - -171.4
     - +0.103
     - 6 edges
     - 0
     - 564,338
   * - 19c release 1.2's RTL and flow at 6.25 ns (reference)
     - sign-off timing
     - +0.276
     - 0.000
     - +0.119
     - 0
     - 0
     - 568,546
   * - 19e effort 2 (not kept)
     - sign-off timing
     - +0.121
     - 0.000
     - +0.119
     - 7 edges
     - 0
     - 564,625
   * - 19g leaves balanced to 90% (not kept)
     - sign-off timing
     - +0.157
     - 0.000
     - +0.100
     - 1 edge
     - 0
     - 564,625
   * - 19j no pick fence, repair rounds size for slew
     - sign-off timing
     - +0.474
     - 0.000
     - +0.140
     - 1 edge
     - 0
     - 564,625
   * - 19 release 2.0: new base at 6.25 ns, clock slews split each round
     - sign-off
     - +0.474
     - 0.000
     - +0.140
     - 1 edge
     - 0
     - 564,625
   * - 20a Metal2 whole outside the rows, by region cuts (not kept)
     - global route
     - +0.221
     - 0.000
     - +0.049
     - 37 edges
     -
     - 564,625
   * - 20b corridors for both channels' outer wires
     - sign-off timing
     - +0.285
     - 0.000
     - +0.140
     - 0
     - 0
     - 564,625
   * - 20c 20b, status gate kept out of the channels (not kept)
     - sign-off timing
     - +0.379
     - 0.000
     - +0.133
     - 1 edge
     - 0
     - 564,625
   * - 20d 20b, strip ends on gcell lines (not kept)
     - sign-off timing
     - +0.404
     - 0.000
     - +0.140
     - 0; 2 edges in a repair round
     - 0
     - 564,625
   * - 20f 20d, repair rounds' updates repeated (not kept)
     - repair stage
     - +0.387
     - 0.000
     - +0.140
     - 0
     -
     - 564,625
   * - 20i 20b, Metal5 straps over the strips 2.5 um wide (not kept)
     - sign-off timing
     - +0.406
     - 0.000
     - +0.140
     - 0
     -
     - 564,625
   * - 20 release 2.1: wider edge corridors, every global route reported
     - sign-off
     - +0.285
     - 0.000
     - +0.140
     - 0
     - 0
     - 564,625
   * - 21a 256-word level, release 2.1's flow, channels at 70%
     - global route, stopped
     - -0.876
     - -1.126
     - +0.015
     - 400 edges
     -
     - 584,469
   * - 21b 21a, trunk wires over 700 um repeated
     - sign-off timing
     - +0.301
     - 0.000
     - +0.130
     - 0
     - 0
     - 584,469
   * - 21c 21b, wire counts from the SRAM's address pins
     - global route, stopped
     - +0.467
     - 0.000
     - +0.100
     - 27 edges
     -
     - 584,469
   * - 21d 21c, channels at 65% of their tracks
     - sign-off timing
     - +0.391
     - 0.000
     - +0.140
     - 0
     - 0
     - 584,469
   * - 21e 21d, leaves balanced to the latest (not kept)
     - sign-off timing
     - +0.323
     - 0.000
     - +0.138
     - 0
     - 0
     - 584,469
   * - 21f 21d, late clock gates moved up the tree (not kept)
     - sign-off timing
     - +0.344
     - 0.000
     - +0.076
     - 0
     - 0
     - 584,469
   * - 21g 21f, leaves balanced to 0.06 ns
     - sign-off timing
     - +0.335
     - 0.000
     - +0.140
     - 0
     - 0
     - 584,469
   * - 21h 21g, Metal5 straps widened beside the taps
     - sign-off timing
     - +0.316
     - 0.000
     - +0.136
     - 0
     - 0
     - 584,469
   * - 21i 21h, gated trees' first cells sized up (not kept)
     - sign-off timing
     - +0.447
     - 0.000
     - +0.132
     - 0
     - 0
     - 584,469
   * - 21i record run of commit 5532d88 (not kept)
     - sign-off
     - +0.322
     - 0.000
     - +0.138
     - 0
     - 0
     - 584,469
   * - 21 release 3.0: 21h's layout, record and release runs
     - sign-off
     - +0.316
     - 0.000
     - +0.136
     - 0
     - 0
     - 584,469
   * - 22a release 3.0's netlist, first cells behind the clock gates sized
     - sign-off timing
     - +0.368
     - 0.000
     - +0.139
     - 1
     - 0
     - 584,469
   * - 22a record run of commit 82599d2 (not kept)
     - sign-off
     - +0.368
     - 0.000
     - +0.139
     - 1
     - 0
     - 584,469
   * - 22 release 3.1: 22b, the repair round routed in full, record and
       release runs
     - sign-off
     - +0.354
     - 0.000
     - +0.128
     - 0
     - 0
     - 584,469
   * - 23a 64-word level with the derivative's clock and grid settings
     - sign-off timing
     - +0.390
     - 0.000
     - +0.139
     - 0
     - 0
     - 564,625
   * - 23b 23a with the repair stage's data slew target
     - sign-off timing
     - +0.390
     - 0.000
     - +0.139
     - 0
     - 0
     - 564,625
   * - 23c 23b with every tap balanced to the latest tile tap
     - sign-off timing
     - +0.116
     - 0.000
     - +0.136
     - 0
     - 0
     - 564,625
   * - 23d 23b with the tile taps balanced to the tiles' mean
     - sign-off timing
     - +0.568
     - 0.000
     - +0.120
     - 0
     - 0
     - 564,625
   * - 23e 23d with the tap balance to 0.05 ns
     - repair stage
     - +0.146
     - 0.000
     - +0.136
     - 0
     - 0
     - 564,625
   * - 23f 23d with leaves balanced to 0.08 ns
     - sign-off timing
     - +0.237
     - 0.000
     - +0.110
     - 0
     - 0
     - 564,625
   * - 23g 23f with the repair stage's setup margin at 0.3 ns
     - sign-off timing
     - +0.316
     - 0.000
     - +0.125
     - 0
     - 0
     - 564,625
   * - 23h 23g with leaves balanced to 0.07 ns
     - sign-off timing
     - +0.533
     - 0.000
     - +0.137
     - 0
     - 0
     - 564,625
   * - 23q 256-word level, release 3.1's build with the slew target (not kept)
     - sign-off timing
     - +0.275
     - 0.000
     - +0.125
     - 0
     - 0
     - 584,469
   * - 23 release 2.2: 23h, record and release runs
     - sign-off
     - +0.533
     - 0.000
     - +0.137
     - 0
     - 0
     - 564,625
   * - 24a 64-word level, TAP and flag mends, release 2.2's settings
     - sign-off timing
     - +0.300
     - 0.000
     - +0.140
     - 1
     - 0
     - 567,893
   * - 24b 24a with early registers raised to within 0.26 ns of the latest
     - sign-off timing
     - +0.301
     - 0.000
     - +0.140
     - 1
     - 0
     - 567,893
   * - 24c 24b with balance delays over the top removed
     - sign-off timing
     - +0.305
     - 0.000
     - +0.138
     - 1
     - 0
     - 567,893
   * - 24d 24c with every such delay removed, five updates after a full route
     - repair stage
     - +0.304
     - 0.000
     - +0.140
     - 1
     - 0
     - 567,893
   * - 24e trim in rounds 2 and 3 only, buffers of size 1 and 2
     - sign-off timing
     - +0.304
     - 0.000
     - +0.140
     - 1
     - 0
     - 567,893
   * - 24f 24e with the SRAMs' capacity area inset by 1.5 um (same routes)
     - repair stage
     - +0.304
     - 0.000
     - +0.140
     - 1
     - 0
     - 567,893
   * - 24g 24e with a second full route of 150 rounds
     - repair stage
     - -0.072
     - -0.072
     - +0.131
     - 0
     - 0
     - 567,893
   * - 24h 24g with regroup only for new cells
     - sign-off timing
     - +0.308
     - 0.000
     - +0.140
     - 0
     - 0
     - 567,893
   * - 24q 256-word level, TAP and flag mends, data slew target
     - sign-off timing
     - +0.269
     - 0.000
     - +0.122
     - 0
     - 0
     - 580,325
   * - 24 release 3.2: 24q, record and release runs
     - sign-off
     - +0.269
     - 0.000
     - +0.122
     - 0
     - 0
     - 580,325
   * - 24 release 2.3: 24h, record and release runs
     - sign-off
     - +0.308
     - 0.000
     - +0.140
     - 0
     - 0
     - 567,893

Runs 06 and 08 and the rows marked sign-off are from sign-off's own
extraction; run 18 is run 17's layout with new wiring on 90 nets and keeps
its synthesized area and global route; other rows are the flow's estimates at the stage reached.
In run 19 the TNS of 19b is its recovery misses, and the overflow is that
of the last global route of the stage, which detailed routing takes. In
run 20 every row's repair rounds left no edge over unless the row says so;
20e, stopped before its repair stage ended, has no row. Run 21 lays out
the 256-word level, whose area is its own synthesis's; 21a and 21c
stopped at the global route stage, where the last route left edges over,
and give the flow's timing before the stage's last repair.
In run 22 the overflow of 22a is that of the repair round's update,
which detailed routing followed; in 22 the round was routed again in full.
In run 23 the repair rounds of 23d, 23f and 23q left one edge over after
their updates and were routed again in full, with no edge over; 23e was
stopped after its repair stage and gives the stage's own timing.
In run 24 the overflow of 24a to 24f is that of one repair round's full
route, which detailed routing followed (round 1, or round 2 in 24b); 24d,
24f and 24g give the repair stage's own timing, and 24f had the same
routes as 24e.
Runs 09 to 15 are laid out from the depth-1 netlist of the trial
synthesis (run 09), before the RTL fix of review finding D1; run 13's
ECO predates the ECO's routed second round, which mended the same miss in
run 14. Their overflow is that of the last global route before detailed
routing. The DRC count of run 06 is of the
kit's main rules, that of run 08 of the main and extra rules. Overflow is over the router's adjusted capacity; every such
edge had free tracks. Run 07 (ECO rounds on run 06) has a record but no
row, since none of its rounds was kept.
