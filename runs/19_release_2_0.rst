Run 19: release 2.0, the 160 MHz grade
=======================================

Run 19 is a new base layout of revision B at 6.25 ns, in release 1.2's
outline and pins. The study of release 1.2 at that period
(``runs/19_study.rst``) named the paths to change. The trials below then
took the flow of release 1.1 to the new period, one cause at a time, and
every trial was judged on the routed layout with sign-off's timing
(``--only slack,clocks,electrical``, each with its own output folder).

Trials
------

"Before repair" is the repair stage's own reading of the routed layout on
OpenROAD's extraction, before its first round. The sign-off figures are
setup and hold at the worst mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 14 28

   * - trial
     - change
     - before repair (ns)
     - sign-off setup, hold (ns)
     - outcome
   * - 19a
     - constraints at 6.25 ns; synthesis at effort 3; the refill valid
       copies and the request ready's flags; the pick fenced at the spine
     - -1.706
     - -1.389, recovery -1.108
     - the flow's bound on ``test_mode`` at one core period had the
       repair rebuild the core reset behind its planned tree as a chain
       of about 35 buffers
   * - 19b
     - ``test_mode`` bounded by the shift period in the flow; the timers'
       hold arm dropped; scan chains ending on band flops
     - -2.145
     - -1.021, recovery -2.171 on 240 endpoints
     - the repair after the tree broke the reset paths and then took its
       target to be out of reach
   * - 19c
     - release 1.2's RTL and flow (commit 8947283) with the constraints of
       19b, effort 2
     - +0.019
     - +0.276, +0.119
     - the old flow meets 6.25 ns; first global route clean
   * - 19d
     - 19b without the pick fence
     - -2.286
     - not run
     - effort 3 fails with the fence and without it
   * - 19e
     - 19b at effort 2
     - +0.124
     - +0.121, +0.119
     - 28 pins over the data slew limit, on buffers of the repair stage's
       own round, which stopped on setup and hold alone
   * - 19f
     - the repair stage runs again while a slew or capacitance limit is
       missed, with design repair (the SRAMs' 1,024 read data pins, over
       their own capacitance limit, kept every round going)
     - +0.124
     - not run
     - its second round dropped setup to -0.838 ns and its third took it
       back
   * - 19g
     - leaves balanced to the arrival of 90% of the registers
     - +0.079
     - +0.157, +0.0996
     - port register skew 0.095 ns and register skew 0.435 ns; hold under
       the grade's 0.1 ns at a request pin
   * - 19i
     - 19g without the pick fence
     - +0.474
     - not run
     - wire length 5.31 m to 4.78 m; the third round's design repair then
       broke setup again (-0.113 ns, 25 slew misses)
   * - 19j
     - later rounds size drivers up for slew instead of adding buffers;
       hold repaired to 0.14 ns
     - +0.474
     - +0.474, +0.140
     - kept
   * - 19k
     - 19j with Metal4's held-back share of 0.05 taken away, against the
       global route's overflow
     - not run
     - not run
     - first global route 3 edges over and the last 1, against 6 and 1;
       not kept

Trial 19h repeated 19g at the tree's 8 threads and gave the same figures
at every stage.

What decided it
---------------

Synthesis at effort 3 was the change that broke the first trials. Its
netlist drives the resets the same way as the effort 2 netlist, but the
repair after the clock tree found the gate enables and reset paths far off
and kept a buffering step that left reset recovery up to 2.2 ns short.
The effort 2 netlist of the same RTL, also in the smaller mapping, met
setup by +0.12 ns before the repair stage (``doc/synthesis_trace.rst``,
Mapping of release 2.0).

The pick's fence, the study's fix for the pick loop, drew with it the
windows' offer logic, whose loads all lie in the pick. The windows'
registers stayed along the spine, so that logic sat away from them, the
routed wire grew by 7% and setup lost 0.35 ns. Without the fence, the pick
loop's worst endpoint has +0.47 ns at 6.25 ns.

The repair stage now times the layout on OpenROAD's extraction with the
kit's via resistance, as sign-off does, through a DEF of each round. Its
worst setup still differs from sign-off's, because the flow's constraints
leave ``scan_en`` and ``test_mode`` free. It repairs hold to 0.14 ns,
since sign-off read a request pin's hold 0.02 ns under this stage's
figure in trial 19g.

Balancing the leaves to the arrival of 90% of the registers, rather than
the median, brings most late gated branches in. At 6.25 ns it took 1,384
delay cells and left 293 hold buffers after the tree, where trial 19c,
balanced to the median, took 568 and 518. It took the port register skew
to 0.095 ns on trial 19g, but in the kept flow a status register's clock
gate hangs on a tile tap's tree behind the SRAM lead, and that register
arrives 0.339 ns after the mean on trial 19j and 0.232 ns on the kept
layout, whose repair stage also splits that gate's slow clock nets.
Register skew is 0.559 ns, against 0.640 ns in release 1.2, since the
leaves later than the target are left as they are. Both stay open.

Worst paths before and after
----------------------------

``make study-paths`` on release 1.2 at 6.25 ns (before) and on the kept
layout (after), func at the slow corner on sign-off's extraction. Skew,
wires and repeaters, and logic are those of the worst path of each class.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 16 16 20

   * - class
     - before (ns)
     - after (ns)
     - skew after (ns)
     - wires and repeaters after (ns)
     - logic after (ns)
   * - pick loop
     - -0.062
     - +0.474
     - 0.187
     - 0.301 (1 stage)
     - 4.232
   * - request port
     - -0.109
     - +0.520
     - (port)
     - 0.199 (1)
     - 1.138
   * - tile to band
     - -0.189
     - +0.558
     - 0.447
     - 0.661 (2)
     - 3.532
   * - band into tile registers, pick to queue gate
     - +0.034
     - +0.619
     - 0.170
     - 0.522 (2)
     - 4.059
   * - command and status outputs
     - +0.789
     - +0.734
     - 0.197
     - 0.445 (1)
     - 0.636
   * - SRAM read into the tile
     - +1.046
     - +0.996
     - -1.010
     - 0.242 (1)
     - in the macro
   * - tile into SRAM inputs
     - +1.390
     - +1.566
     - 1.248
     - 3.622 (14)
     - 0
   * - BIST collars
     - +4.573
     - +4.481
     - 0.032
     - 0.612 (3)
     - 0.198
   * - TAP crossings
     - +5.121
     - +5.299
     - 1.746
     - 0.001
     - 0.241

The worst tile-to-band path now ends at the window's offer register,
from the tile's read data, with two repeaters where the refill valid flag
had seven. The request port's logic after the pin fell from 1.70 to
1.14 ns. The pick loop's worst path is the order bits again, with 0.46 ns
less wire and repeaters and 0.29 ns less logic than in release 1.2's
layout.

Clock slew
----------

The first whole sign-off of the kept flow (clean checkout of commit
39d81f0) gave SIGNOFF PASS, but the project's clock slew check failed:
0.342 ns at the input of a size-16 buffer that the repair stage had added
to split a tile tap's inner net, against 0.3 ns. The split placed each
buffer at the middle of its half of the loads, 270 and 320 um from the
driver, and its own input net was only routed after the round. Each
buffer now stands halfway between the driver and its loads, and every
round checks the clock nets again, with one more round after any round
that changed them. On that layout a second split net then gave 0.329 ns
at a leaf driver, which the next round split again. The kept layout needs
four rounds and ends at 0.246 ns (0.82 of the limit) at the slow corner.

Sign-off
--------

The whole sign-off ran through ``make signoff`` on a clean checkout of
commit 0b31b7c, which rebuilt the layout from synthesis, rebuilt release
1.2 from its commit for the frozen check (release 1.1 inside it), and
matched both to their manifests. It took 58 min 48 s::

    base_check PASS: 1.1: 4 of 4 files match .../releases/1.2/runs/releases/1.1.sha256
    base_check PASS: 1.2: 4 of 4 files match .../runs/releases/1.2.sha256

    make signoff SIGNOFF_FLAGS=--record
    PASS  slack        78 of 78 items passed, 169 s
    PASS  frozen       4 of 4 items passed, 216 s
    PASS  lvs          10 of 10 items passed, 573 s
    PASS  drc          3 of 3 items passed, 1892 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       30 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=122.78 period_ns=6.25 setup_slack_ns=0.47389 hold_slack_ns=0.13997
    SIGNOFF PASS hailstone_sched: 30 passed; not applicable: rebuilt, levels, faults, record

The release run then ran ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of commit e04b71b, which adds the recorded figures and the
documents. Its build gave the record run's final DEF and netlist byte for
byte, and it took 39 min 13 s::

    base_check PASS: 1.2: 4 of 4 files match .../runs/releases/1.2.sha256

    make signoff SIGNOFF_FLAGS=--release
    PASS  slack        78 of 78 items passed, 194 s
    PASS  frozen       4 of 4 items passed, 250 s
    PASS  lvs          10 of 10 items passed, 635 s
    PASS  drc          3 of 3 items passed, 654 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS hailstone_sched: 31 passed; not applicable: rebuilt, levels, faults

``runs/releases/2.0.sha256`` was written from that build, and ``make base
RELEASE=2.0`` then rebuilt commit e04b71b from scratch in 7 min 0 s and
matched all four lines.

The goals hold ``period_core_clk_ns`` at 6.25 ns, and the frozen check
holds the ports, pins, pin order and outline to release 1.2's final DEF.
The project's own checks passed on the same layout in both runs::

    current_density PASS: worst 0.892 of the limit          (BIST peak)
    current_density PASS: worst 0.449 of the limit          (functional peak)
    signal_em PASS: bist: worst 0.546 of the limit (band_tap_clock25130 on Via4)
    signal_em PASS: functional: worst 0.586 of the limit (clknet_1_0_0__01164_ on Via4)
    clock_slew PASS: func slow_1p08V_125C: worst 0.82 of the limit   (0.246 ns)
    outline_utilization PASS: 56.04% against 55.50 to 56.50%
    spares_outputs PASS: 442 spare cells free with open outputs, 0 used with loads on their outputs
    xstate_reset PASS: 82 samples of the control outputs, none unknown
    scan_shift PASS: 9 chains
    bist_faults PASS: 6 runs, 20 faulted SRAMs flagged and no other flag set,
      BIST_STATUS right during and after each run, 48 commands through

The grid's worst segment at the BIST peak is a 2 um Metal5 strap of VDD
beside the south tap at three quarters of the width, at 0.892 of the
allowed 70%, under the aim of 0.90. The hand-off views match flat timing
at the channel ports within 8 ps (``runs/handoff/``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 19
   * - setup, hold (every mode, sign-off)
     - +0.474 and +0.140 ns
   * - port-register skew, register skew, mean latency (slow)
     - 0.232, 0.559 and 2.009 ns
   * - clock slew (slow, own check), data slew
     - 0.246 and 0.594 ns
   * - SRAM lead, least over the SRAMs, slow and fast
     - 1.09 and 0.47 ns
   * - cells: synthesis, placed
     - 29,746 and 46,012
   * - power, BIST and functional peaks
     - 122.78 and 56.97 mW
   * - clock network, functional peak
     - 16.78 mW, 3,781 cells
   * - drop, BIST and functional peaks (worse rail)
     - 0.561% and 0.440%
   * - wire length
     - 3,851,932 um
   * - global route, first after the tree and last
     - 6 and 1 gcell edges one track over
   * - coverage, mutants
     - 99.2% and 98.4%; 30 of 30 and 18 of 20

Not run: dynamic drop and chip-level timing with the views. The signal
wire check reads the kit's cut limits per cut, a unit that was not
confirmed.

