Run 13: cost of the clock tree, and a tree without the lead stages
===================================================================

The tree of run 08 balances every register to the latency of the tiles,
whose taps are delayed so that each SRAM clock pin leads its tile
registers by the macro's hold plus 0.15 ns. ``make clock-network`` counts
the cells reached from the clock ports through buffers, inverters, delay
cells and clock gates, by the role that the flow's names give them, and
adds their power from sign-off's per-instance report:

.. list-table::
   :header-rows: 1

   * - role
     - run 08 (depth 2)
     - run 12 (depth 1)
   * - leaf balance (delay cells and buffers)
     - 1,713
     - 1,339
   * - tree builder's buffers and inverters
     - 1,369
     - 1,128
   * - clock gates and their drivers
     - 326
     - 294
   * - fanout splits, trunk, taps and others
     - 191
     - 193
   * - delay stages in front of the taps
     - 56
     - 59
   * - total
     - 3,655
     - 3,013

The latency breakdown at the slow corner, from the tree step's log of
run 12, shows where the delay cells go. After the tree builder the SRAMs
lead their tiles by 0.747 ns at the slow corner and 0.304 ns at the fast
one. Thirty-one stages in front of the tile taps raise that to the
target, 28 stages bring the band and spine taps to the tiles, and the
leaves, which then spread from 1.67 to 2.70 ns, are brought to the
arrival that 85% of the registers reach::

    clock leaves: 994 leaves, 75 new leaf drivers; means 1.674 to 2.700 ns at slow, target 2.545 ns
    clock leaves: 1339 delay cells (...); leaf means now 2.465 to 2.653 ns at slow

The lead itself therefore costs about 60 stages, and the leaf balance the
rest. The alternative tried in run 13 drops the lead stages
(``SRAM_CLOCK_LEAD`` of 0 at both corners) and leaves the SRAM inputs'
hold to the hold repair, so that every register could sit about 0.35 ns
earlier. It was judged after the tree and then carried to a routed layout
with sign-off's clock, power and timing checks:

.. list-table::
   :header-rows: 1

   * - figure
     - run 12, lead stages (kept)
     - run 13, no lead stages
   * - delay stages in front of the taps
     - 59
     - 6
   * - leaf balance cells
     - 1,339
     - 1,603
   * - hold buffers after the tree
     - 395
     - 315
   * - clock network cells (routed)
     - 3,013
     - 3,121
   * - least SRAM lead after the tree, slow / fast (ns)
     - 1.452 / 0.605
     - 1.081 / 0.445
   * - mean latency, slow / fast (ns, sign-off)
     - 2.576 / 1.124
     - 2.219 / 0.965
   * - register skew, slow (ns, sign-off)
     - 0.311
     - 0.374
   * - port-register skew (ns, sign-off)
     - 0.146
     - 0.200
   * - setup / hold after the tree (ns)
     - +0.992 / +0.100
     - +1.272 / +0.094
   * - setup / hold at global route (ns)
     - +0.907 / +0.078
     - +0.852 / +0.046
   * - clock network power, BIST peak (mW)
     - 14.66 of 114.95 (12.8%)
     - 14.69 of 114.96 (12.8%)
   * - clock network power, functional peak (mW)
     - 16.37 of 55.15 (29.7%)
     - 16.36 of 55.18 (29.6%)

Without the lead stages the ungated leaves start earlier while the gated
branches, which set the common latency, do not move, so the leaf balance
needs 264 more cells and the register skew grows. The latency falls by
0.36 ns, but power is the same within 0.03 mW in both workloads, and
skew, port skew and hold at global route are worse. The lead stages are
kept. The power figures come from sign-off's power check alone
(``--only power``) on each layout, with the bench's activity of the
working RTL at the time, and are comparable with each other only.

The cost lies in the gated branches: the tree builder balances each
gated net on its own, below a clock gate and its driver, so those
registers arrive 0.4 to 1 ns after the ungated ones of the same tap.
Clocking the gates from an earlier point of their tap would attack that
directly. It was not tried.
