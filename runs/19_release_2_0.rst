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
the median, brings the late gated branches in. At 6.25 ns it took 1,384
delay cells and left 293 hold buffers after the tree, where trial 19c,
balanced to the median, took 568 and 518.
