Run 06: routed layout and the first whole sign-off
==================================================

The placed design of run 05 was taken through the clock trunk, global and
detailed routing, antenna repair, fill, an ECO on the routed database and
the hand-off views, and then through the whole sign-off.

Two causes had kept the global route after the tree from closing. The
reset, test-mode and BIST broadcasts reach every channel, and the router
had strung about 50 repeaters of ``core_rst_n`` along the 4.32 um east
die margin (-6.79 ns at global route)::

    core_rst_n -> 50 repeaters at x 2146 to 2156 um -> g_bank[13] tile reset mux -> RESET_B   -6.79 ns

Those nets now get one buffer at each channel's mouth, inside its fence,
kept from repair. The leaf buffers that the tree's repair put on the
scan-enable and reset trees were left outside their fences, beyond four
strips from their loads, and now return to their tiles. A count of the
nets across each channel's edge (``flow/channel_nets.tcl``) fell from
269 to 306 to 249 to 271, against 262 planned. A routing corridor at the
strips' outer ends was tried at 90 and 30 um and rejected: it crowded the
spine (overflow 520 and 1,452). The first whole sign-off then failed on
two names that repair had given both to an inverter and to the net it
drives, which no Verilog reader accepts; the ECO now renames such
instances.

.. list-table::
   :header-rows: 1

   * - figure
     - run 05 flow
     - run 06
   * - global-route overflow after the tree
     - 32
     - 5 edges, within the router's raw tracks
   * - router violations, antennas
     -
     - 0, 0
   * - setup by the flow, routed, before and after ECO
     -
     - -0.695 ns, +0.409 ns
   * - least SRAM clock lead, slow and fast (wanted 1.3, 0.55 ns)
     - 0.926, 0.423 ns
     - 0.990, 0.451 ns
   * - placed cells, utilization after route
     -
     - 48,126, 59.6%

Sign-off (whole run, slow, typical and fast corners, four modes)::

    FAIL  slack        75 of 78 items passed
            setup/func/slow_1p08V_125C: -0.088223 ns, g_bank[5].u_sram.read_data_q[40] to
            g_bank[5].u_window.offer_valid_q; 2 of 18357 endpoints miss (capture, bist alike)
    FAIL  clocks       29 of 32 items passed
            port_skew/func/slow_1p08V_125C/core_clk: 0.67574 ns (at most 0.5),
            u_egress.count_q[1] at 1.18, mean 1.855; 43 of 275 port registers over
    FAIL  electrical   33 of 37 items passed
            capacitance/func/slow_1p08V_125C: 3 pins over; worst max_cap27906/X 318.6 fF (at most 300)
    PASS  drc 3 of 3, lvs 10 of 10, routing 6 of 6, antenna, grid 7 of 7, ir 2 of 2, power 4 of 4,
          gatesim 24 of 24, equiv, rtl, crossings 12 of 12, structure, coverage, mutants, sdc,
          constrained, exceptions, corners, parasitics, placement, macros, size, goals, bench, lock
    ERROR record: runs/signoff.csv had no row yet

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - value
   * - worst setup, hold
     - -0.088 ns (slow), +0.077 ns (fast)
   * - clock latency, skew, slew at typical
     - 1.855 ns, 1.319 ns (mostly the SRAM lead), 63 ps
   * - power, functional workload
     - 58.3 mW (clock 12.7, macros 2.5)
   * - static drop, functional workload
     - 0.47% (5.68 mV), limit 1.6%
   * - DRC markers (main rules; the kit's extra rules not run)
     - 0
   * - die, utilization
     - 3,114,937 um2, 59.6%

The whole run took 11 minutes. DRC ran without the kit's extra rules,
which take over an hour on this die; that gap is listed. The three
failing checks stand in ``signoff/pending``. The routed picture is
``routed_run06.png`` and the congestion map ``congestion_run06.png``.

The same layout was signed off again once the BIST peak had become the
power workload, with ``--record``, which wrote ``runs/signoff.csv``::

    OPEN  slack        75 of 78 items passed   (listed: setup -0.088223 ns)
    OPEN  clocks       29 of 32 items passed   (listed: port skew 0.67574 ns)
    OPEN  electrical   33 of 37 items passed   (listed: 3 pins over 300 fF)
    PASS  power 4 of 4, ir 2 of 2: 112.4 mW, drop 0.59% (7.09 mV)
    SIGNOFF OPEN hailstone_sched (not signed off): 26 passed; open: slack, clocks, electrical

The functional peak, as the second configuration, gave 58.3 mW and a drop
of 0.47%. The project's current-density check at 1.25 times passed on
both: worst 0.942 of the 70% limit at the BIST peak (Metal5 strap near
the south VSS bar) and 0.487 at the functional peak. The TopMetal2,
clock-slew, outline, four-state reset and scan-flush checks passed on
the same layout.
