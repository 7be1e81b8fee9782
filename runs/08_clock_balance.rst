Run 08: balanced clock tree and the first passing sign-off
==========================================================

Run 06 missed setup on two tile-to-window paths, port-register skew and
capacitance on three pins. The first two came from the clock tree, and
the third from repair that left no room for the routed wires, which the
flow now repairs to 80% of the limit. The SRAM lead was made by delaying
the tile taps, and the band was left about 1 ns earlier than the tiles.
Within each tap the registers behind a clock gate were 0.4 to 0.8 ns
later than the ungated ones, because the tree builder balances each tap
net and each gated net on its own. After the tree of this run, before
any balancing, register arrivals at the slow corner spread from 1.57 to
2.80 ns::

    clock leaves: 1164 leaves, 73 new leaf drivers; means 1.569 to 2.802 ns at slow, target 2.617 ns

The tree is now built in four steps. The north field's SRAM branch gets a
repeater beside the root, since its unrepeated 1.1 mm wire took 0.66 ns.
Each tile tap gets small buffers in front of its input until every SRAM
leads its tile by the target at both corners (32 stages). The band and
spine taps are then delayed to the tiles' mean (24 stages). Last, every
leaf net whose registers arrive more than 0.08 ns before a common target
(the arrival that 85% of the registers reach) gets delay cells in front
of its driver, and a leaf that also clocks gates first gets a driver of
its own for its registers::

    clock leaves: 1713 delay cells (328 sg13g2_dlygate4sd2_1, 100 sg13g2_dlygate4sd3_1,
      319 sg13g2_dlygate4sd1_1, 966 sg13g2_buf_2); leaf means now 2.537 to 2.769 ns at slow

Four further causes showed on the way, each in a trial of this run.

* The tile reset stage drives only its tile, but was placed in the band
  above the east strips, and its reset reached the collar round a strip
  (recovery -0.158 ns). It is now fenced with its tile.
* Regrouping had moved ten tag-unit registers into tiles, which the tree
  still clocked from the band round a strip, at a clock slew of 230 ps
  against 150 ps. Registers now stay where the placer puts them.
* Long nets between the band and the tiles were left at 1 to 1.6 ns of
  slew, which the Liberty allows. Sign-off's timer read them up to
  0.24 ns slower than the flow's. Slews are now repaired to 1 ns after the
  last global reroute and in the ECO. A trial that set a 1 ns limit in
  the flow's constraints instead made the global route stage's own
  repair rebuild logic on nets that the reroute then took round the
  strips (-5.68 ns at global route), and was dropped.
* The ECO timed the routed layout on one nominal extraction for both
  corners and read some paths 0.23 ns better than sign-off. It now reads
  one SPEF per corner with the kit's capacitance spread (1.12 and 0.88),
  repairs only failing paths with few cell changes, and pads only hold
  misses.

Blocking the 4.32 um west and east die margins to signals was tried
against the global route's overflow there and rejected: 37 to 102 nets a
channel are shorter round the outer end of their channel, and the
overflow rose from 15 to 227 edges with setup at -0.028 ns at global
route.

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 08
   * - setup, slow corner, every mode (sign-off)
     - -0.088 ns, 2 endpoints
     - +0.167 ns
   * - hold, every corner and mode (sign-off)
     - +0.077 ns
     - +0.052 ns
   * - port-register skew, slow corner (sign-off)
     - 0.676 ns, 43 of 275 over 0.5 ns
     - 0.121 ns, 0 of 276 over 0.5 ns
   * - capacitance over 300 fF (sign-off)
     - 3 pins, 318.6 fF
     - none
   * - least SRAM clock lead after the tree, slow and fast (wanted 1.3 and 0.55 ns)
     - 0.951, 0.433 ns
     - 1.463, 0.606 ns
   * - least SRAM clock lead on the routed layout, slow and fast
     - 0.990, 0.451 ns
     - 1.734, 0.724 ns
   * - hold buffers at the tree, at global route
     - 1,088, 498
     - 249, 283
   * - global-route overflow after the tree (over the router's adjusted capacity)
     - 5 edges
     - 12 edges, all with free tracks
   * - router violations, antennas
     - 0, 0
     - 0, 0
   * - power, BIST peak; static drop (sign-off)
     - 112.4 mW; 0.59%
     - 117.0 mW; 0.58%
   * - clock latency, skew, port skew at the slow corner (sign-off)
     - 1.855 ns, 1.319 ns, 0.676 ns
     - 2.656 ns, 0.273 ns, 0.121 ns
   * - cell area (sign-off)
     - 915,604 um2
     - 929,110 um2

Sign-off (whole run with ``--record``, slow, typical and fast corners,
four modes, the pending list emptied)::

    PASS  slack 78 of 78, clocks 32 of 32, electrical 37 of 37
    PASS  drc 3 of 3, lvs 10 of 10, routing 6 of 6, antenna, grid 7 of 7, ir 2 of 2, power 4 of 4,
          gatesim 24 of 24, equiv, rtl, crossings 12 of 12, structure, coverage, mutants, sdc,
          constrained, exceptions, corners, parasitics, placement, macros, size, goals, bench, lock
    figures: setup_slack_ns=0.16711 hold_slack_ns=0.051993 power_mw=117.04 cell_area_um2=9.2911e+05
    SIGNOFF PASS hailstone_sched: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The functional peak, as the second configuration (``--only power,ir``),
gave 63.8 mW and a drop of 0.50% on VDD and 0.62% on VSS, against 0.54%
and 0.58% at the BIST peak. That run's DRC check ran the kit's main rules
only. The extra rules then ran in sign-off's DRC check alone
(``--only drc``, 57 minutes) and found nothing, so the configuration now
includes them, and a second whole run with ``--record`` on the same
layout gave SIGNOFF PASS with the same figures in 63 minutes, 62 of them
in DRC.

The project's own checks passed on the same layout: current density at
1.25 times the BIST peak within 0.980 of the 70% limit (Metal5 strap by
the south VSS bar) and within 0.594 at the functional peak, TopMetal2 spacing, clock slew at every clock pin in
every mode and corner (worst 0.291 ns against 0.3 ns at the slow corner,
at a leaf buffer's input), outline, four-state reset and scan flush of
all nine chains. The routed picture is ``routed_run08.png`` and the
congestion map after the tree ``congestion_run08.png``.

Still open: 12 gcell edges
at the die's east and west edges and at the west strips' inner ends
exceed the router's adjusted capacity by one track each. Each has free
tracks, and detailed routing ended with no violation.
