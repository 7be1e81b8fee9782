Run 17: clock and register power, release 1.1
=============================================

Run 17 is the layout that ``make signoff`` builds on a clean checkout of
the release 1.1 commit. Against run 16 it has the gated RTL of the queues,
timers and BIST collars, a data slew limit, planned reset trees, spare
cell groups, a clock tree whose gates drive their own trees with a shorter
SRAM lead and a lighter leaf balance, and global routes by congestion
alone. Every trial below was judged on a routed layout with sign-off's
power check alone (``--only power`` on the functional peak, each with its
own output folder) and the roles of ``make clock-network``.

Sign-off
--------

The whole sign-off was run on a clean checkout of commit bdba16d through
``make signoff`` with ``--record``, and then with ``--release`` on commit
51efa88, which adds only the recorded figures. The build from synthesis
to views gave the same final netlist as the working tree's build of the
same commit::

    make signoff SIGNOFF_FLAGS=--record
    PASS  drc          3 of 3 items passed, 2191 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       30 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hailstone_sched: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    signoff run signoff/hailstone_sched.toml --release --out build/signoff/release
    PASS  drc          3 of 3 items passed, 627 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS hailstone_sched: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks of ``make signoff`` passed on the same layout::

    current_density PASS: worst 0.763 of the limit          (BIST peak)
    current_density PASS: worst 0.329 of the limit          (functional peak)
    clock_slew PASS: func slow_1p08V_125C: worst 0.80 of the limit   (0.240 ns)
    outline_utilization PASS: 56.34% against 55.50 to 56.50%
    spares_count PASS: 442 spare cells in 14 regions as listed in flow/spares.cfg
    spares_ties PASS: 1054 inputs tied, active-low ones high and the rest low
    xstate_reset PASS: 82 samples of the control outputs, none unknown
    scan_shift PASS: 9 chains
    bist_faults PASS: 6 runs, 20 faulted SRAMs flagged and no other flag set, 48 commands through

The worst reset recovery slack in shift and capture is not among the paths
that sign-off reports, so it was read in an OpenROAD session of each mode
on sign-off's slow extraction. The same session gave run 16's +1.965 ns
in shift, as sign-off did.

Where the power went
--------------------

Run 16's functional peak, rebuilt from commit 9c95c43, summed by role:
the tree builder's buffers and inverters 8.97 mW, leaf balance 4.57 mW,
leaf drivers 1.19 mW, trunk and taps 1.17 mW, gates and their drivers
0.78 mW, and the registers themselves 27.17 mW. The leaf balance came from
the gated branches: each gate had a ``sg13g2_buf_8`` driver and a tree of
its own, so its registers arrived 0.4 to 1 ns after the ungated ones of
its tap, and every other leaf was delayed to the arrival of 85% of the
registers. The clock gating report (``make clock-gating``) found that
70.7% of the registers were behind a gate, and that the 2,050 others held
their value in 93.4% of the cycles of ``workload`` while their clock pins
drew 10.6 mW, as sign-off's timer counts them. The queues, the timers and
the BIST collars were then gated in the RTL (the plan, Clocking).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - trial
     - change
     - functional peak (mW)
     - clock network (mW)
     - leaf balance cells
     - outcome
   * - 17a
     - release 1.0 RTL; one clone of each gate for every eight registers,
       on its tap's net beside the ungated registers; no lead stages;
       balance to 85%
     - 55.16
     - 16.09
     - 697
     - clones' own clock pins 2.83 mW; a clone's eight registers could
       lie 500 um apart (a window's value bits), with 1.3 ns at their
       clock pins
   * - 17b
     - gated RTL, data slew limit, reset trees; clones of at most eight
       registers within 70 um (1,371 gates); median balance
     - 54.92
     - 19.36
     - 704
     - the clones' clock pins drew 4.98 mW
   * - 17c
     - gates drive their own trees from the middle of their registers,
       no clones, no gate drivers; no lead stages
     - 48.64
     - 12.97
     - 564
     - 879 hold buffers after the tree, 392 of them at SRAM data inputs;
       the last global route left 225 edges over
   * - 17d
     - as 17c with a lead of 1.0 ns (slow) and 0.4 ns (fast)
     - 48.50
     - 13.18
     - 789
     - 418 hold buffers after the tree; 10 edges over in the last
       global route, all in the east corridor
   * - 17
     - as 17d with spare cells, balance tolerance 0.12 ns, leaf drivers
       only where delay is needed, global routes by congestion alone, and
       the ECO's clock slew repair
     - 47.66
     - 12.27
     - 473
     - kept; no overflow in the global route that detailed routing takes

Trial 17a ran before the gated RTL and the slew limit, so its total is
comparable with run 16 only. The clones balanced well: the tree builder
counts the time behind a gate, and gated and ungated registers arrived
within 0.04 ns of each other on average. But a clone's clock pin toggles
in every cycle, where a gated tree below one gate toggles only when the
gate is open, which at the functional peak is 9.6% of the cycles on
average over the gates. Trial 17c took the other way: each gate placed at
the middle of its registers drives its gated net, which the tree builder
builds as one more net. With 90% of the registers behind gates, nearly all
of the tree below the taps then toggles only with its gate. The gated
branches still arrive at different times (leaf means 1.40 to 2.38 ns at
the slow corner), so leaves earlier than the median by more than the
tolerance are delayed and later ones are left to hold repair.

Without lead stages (17c) the SRAMs led their tiles by as little as 0.73
ns at the slow corner, and hold repair padded 392 SRAM data inputs in the
channels, where the global route then overflowed. A lead of 1.0 and 0.4 ns
costs 11 to 14 delay stages in front of the tile taps and halved the hold
buffers. The last global route still left one track over in 2 to 33 gcell
edges, nearly all in the east corridor, where the column's enqueue words and the
banks' read data run north-south, whatever the adjustment of Metal2 or
Metal4 (tried on a copy of the database). Routed by congestion alone,
without the router's weighting of nets by slack, it left none, and setup
at global route stayed at +0.571 ns.

Data slew limit
---------------

Run 16's worst path, from ``g_bank[2].u_queue.inflight_q[0]`` to
``g_bank[2].u_sram.address_q[1]`` at +0.150 ns, crossed gates of size 1
and 2 that drove 206 to 309 fF with 0.69 to 0.81 ns edges. The queue's
control lies in the band and the SRAM's address register in the tile, so
those nets are long. Nothing bounded their edges but the library's
2.5 ns: placement and the clock tree stage repaired only capacitance, to
80% of the 300 fF limit, which a size-1 gate reaches with an edge over
1 ns, and only the repairs after the last reroute and in the ECO aimed at
40% of 2.5 ns. Setup repair after the tree also sizes every cell for slack
and area together and left slower edges behind it. The constraints now
hold data pins to 0.75 ns, every stage repairs to 0.6 ns, and the clock
tree stage repairs the design rules again after setup repair and after
regrouping. The first build of run 17 (commit 6bb1596, before the ECO's clock slew
repair, which touches only clock nets) was run once more without the limit
(the repair margins of release 1.0), both read with sign-off's extraction
at the slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - without the limit
     - with it (first build of run 17)
   * - nets over 0.6 ns
     - 1,993
     - 1
   * - nets over 0.75 ns
     - 1,070
     - 0
   * - largest edge
     - 1.15 ns
     - 0.61 ns
   * - worst setup, every mode and corner
     - +0.576 ns
     - +0.756 ns
   * - worst hold, every mode and corner
     - +0.091 ns
     - +0.119 ns
   * - cells in the final netlist
     - 45,098
     - 46,441
   * - functional peak
     - 47.66 mW
     - 47.52 mW

Release 1.1 against release 1.0
-------------------------------

Figures at the slow corner unless stated. Latency, skew and slack are
sign-off's, power is sign-off's power check on each workload, and cells
and roles are ``make clock-network``'s.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 17
   * - clock network cells
     - 3,289
     - 2,817
   * - tree builder's buffers and inverters
     - 1,157 (8.97 mW)
     - 1,926 (6.27 mW)
   * - leaf balance cells
     - 1,587 (4.57 mW)
     - 473 (1.77 mW)
   * - leaf drivers
     - 79 (1.19 mW)
     - 88 (1.33 mW)
   * - trunk and taps
     - 31 (1.17 mW)
     - 31 (1.23 mW)
   * - clock gates and their drivers
     - 147 and 147 (0.78 mW)
     - 243 and none (0.87 mW)
   * - delay stages in front of the taps
     - 55 (0.23 mW)
     - 25 (0.13 mW)
   * - fanout splits and clock slew repairs
     - 66 (0.07 mW)
     - 13 (0.45 mW)
   * - hold buffers in the final netlist
     - 925
     - 996
   * - mean register latency
     - 2.592 ns
     - 1.890 ns
   * - register skew
     - 0.305 ns
     - 0.640 ns
   * - port-register skew
     - 0.107 ns
     - 0.225 ns
   * - clock network power, functional peak
     - 17.32 of 56.41 mW (30.7%)
     - 12.27 of 47.66 mW (25.8%)
   * - register power, functional peak
     - 27.17 mW
     - 21.73 mW
   * - clock network power, BIST peak
     - 15.80 of 116.13 mW (13.6%)
     - 10.53 of 104.98 mW (10.0%)
   * - register power, BIST peak
     - 15.46 mW
     - 9.47 mW
   * - registers behind a clock gate
     - 4,952 of 7,002 (70.7%)
     - 6,312 of 7,002 (90.1%)
   * - worst setup, every mode and corner
     - +0.150 ns
     - +0.701 ns
   * - worst hold, every mode and corner
     - +0.113 ns
     - +0.119 ns
   * - worst reset recovery, slow corner
     - +1.967 ns (func, bist), +1.965 ns (shift, capture)
     - +4.281 ns (func, bist), +4.70 ns (shift, capture)
   * - worst reset removal, fast corner
     - +0.179 ns
     - +0.161 ns
   * - clock slew at any clock pin, slow corner
     - 0.236 ns
     - 0.240 ns
   * - static drop, BIST and functional peaks
     - 0.51% and 0.41%
     - 0.44% and 0.38%
   * - current density at 1.25 times the BIST peak
     - 0.839 of the limit
     - 0.763 of the limit
   * - spare cells
     - none
     - 442 in 34 groups, with 170 tie cells

The power figures of the leaf drivers of run 16 are under "other
repeaters" in its own record, whose role list did not name them. The
registers of run 17 count the 68 spare flops, which draw 0.41 mW.

Clock slew inside the tree
--------------------------

The first build of the run 17 flow (commit 6bb1596) passed the whole
recorded sign-off, but the project's clock slew check failed on it::

    clock_slew FAIL: func slow_1p08V_125C: 13 pin edges over the limit, worst 0.364 ns at clkbuf_leaf_0_tile_tap_clock25822/A against 0.300

Sign-off's own clock check reads the slew at register pins only. The
failing pins were the inputs of one tile tap's six leaf inverters, five of
them of size 16, which its first inverter drove along the whole tile. The
tree builder aims its slew at register pins and left that inner net to
itself, because the tile taps now clock mostly gates and few registers.
Splitting and upsizing such nets in the clock tree stage added a stage to
whole tiles (leaf means up to 2.95 ns) and brought the global route's
overflow back, so the ECO repairs them on the routed layout instead: an
inner net whose loads see more than 0.25 ns at the slow corner gets a
size-16 driver, or is split between two size-16 buffers where the driver
is already at size 16 or sits behind a clock gate, whose size-1 output
would otherwise drive the larger input. On run 17 the ECO split three
nets and resized one driver, and the worst clock slew is 0.240 ns at the
slow corner. The delay it added left hold at +0.056 ns after the ECO's
first round, so the ECO now runs another round while hold is under
0.1 ns.
