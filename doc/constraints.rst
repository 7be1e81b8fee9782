Timing constraints
==================

Hailstone-SCHED is timed on two clocks that are asynchronous to each other:
``core_clk`` for the scheduler and ``tck`` for the TAP. It is signed off in
four modes. Each mode has an SDC file of its own in ``constraints/``, which
sets the clock periods and the mode's case analysis and then reads the files
that every mode shares. The flow synthesizes and places with the functional
file, so sign-off and the layout read the same constraints.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func (ns)
     - shift (ns)
     - capture (ns)
     - bist (ns)
   * - ``core_clk``
     - ``core_clk``
     - 6.25
     - 40.0
     - 6.25
     - 6.25
   * - ``tck``
     - ``tck``
     - 50.0
     - 50.0
     - 50.0
     - 50.0

Releases 2.x (64 words) and 3.x (256 words) are the 160 MHz grade of the block, with ``core_clk`` at 6.25 ns
in func, capture and bist, 40 ns (25 MHz) in shift and ``tck`` at 50 ns
(20 MHz). Releases 1.0 to 1.2 were signed off with ``core_clk`` at 7.14 ns
(140 MHz).

Both clocks have a duty cycle of 50%, a setup uncertainty of 0.2 ns and a
hold uncertainty of 0.05 ns. Every cell and net delay is derated by 5%, early
and late, for on-chip variation. Sign-off times each mode at the kit's slow
(1.08 V, 125 C), typical and fast corners with propagated clocks.

Design rules
------------

Clock pins are held to 0.3 ns of transition, which the tree meets at the
slow corner, because the SRAM's input hold grows with the slew of its
clock. Every other pin is held to 0.75 ns, about an eighth of the period.
Without that limit the library's 2.5 ns was the only bound, and the
release 1.0 layout (run 16) had 2,978 nets over 0.6 ns and 42 over 1.0 ns
at the slow corner in sign-off's extraction, up to 1.23 ns on the enqueue
word buses. Its worst path, from ``g_bank[2].u_queue.inflight_q[0]`` to
``g_bank[2].u_sram.address_q[1]``, crossed ten stages with 0.69 to
0.81 ns edges on nets of 206 to 309 fF, driven by gates of size 1 and 2
from the bank's queue control towards its SRAM. Such an edge also slows
the next stage and draws short-circuit current there. The flow repairs slews
to a fifth under the limit, 0.6 ns, in every stage, as it repairs
capacitance to a fifth under the library's. On the first build of
release 1.1 (run 17) no net was over 0.61 ns at the slow corner. The same
build without the limit left 1,070 nets over 0.75 ns, and its worst setup
and hold were +0.576 and +0.091 ns against +0.756 and +0.119 ns with it, at
47.66 mW against 47.52 mW at the functional peak.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - file
     - ``scan_en``
     - ``test_mode``
     - further case analysis
   * - func
     - ``func.sdc``
     - 0
     - 0
     - none
   * - shift
     - ``shift.sdc``
     - 1
     - 1
     - none
   * - capture
     - ``capture.sdc``
     - 0
     - 1
     - none
   * - bist
     - ``bist.sdc``
     - 0
     - 0
     - test port selects at 1

In shift every scan flip-flop takes its scan data input and every clock gate
passes the clock. In capture the functional paths run at speed while
``test_mode`` routes ``core_rst_n`` past the reset synchronizer to the
registers. In bist the port select register of the BIST controller and its
copies in the 16 collars, which drive the macros' ``A_BIST_EN``, are held
at 1, as they are for a whole March run.

``func.sdc`` holds ``scan_en`` and ``test_mode`` low only when the Tcl
variable ``HOLD_TEST_INPUTS`` is set, which the sign-off configuration does
for its functional mode. The flow leaves it unset (see `Use in the flow`_).

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``func.sdc``, ``shift.sdc``, ``capture.sdc``, ``bist.sdc``
     - the mode: ``core_clk`` period and case analysis, then ``common.sdc``
   * - ``clocks.sdc``
     - both clocks, uncertainty and derates
   * - ``common.sdc``
     - reads the files below in order, and takes the reference arrival of
       each clock for the port budgets
   * - ``boundary.sdc``
     - drivers and loads of every port, by edge
   * - ``channels.sdc``
     - request, command and status channel budgets on ``core_clk``
   * - ``tap.sdc``
     - ``tms``, ``tdi`` and ``tdo`` budgets on ``tck``
   * - ``test.sdc``
     - scan ports on the clock of their chain, and the test inputs
   * - ``crossings.sdc``
     - bounds between the clocks and on the asynchronous resets

Drivers and loads are set ahead of every port delay, because the reference
arrival is measured once they are known.

Port budgets
------------

A port delay is the time that the logic outside the block takes, counted
from the mean arrival of the clock at the block's registers. The budgets are
applied through the ``at_mean_arrival`` procedure of the sign-off tools. It
gives ``-clock`` alone before the clock tree is built, and adds a reference
pin at the register nearest the mean arrival once the tree exists.

.. list-table::
   :header-rows: 1
   :widths: 24 9 12 12 12 7 10 14

   * - ports
     - clock
     - input max, min (ns)
     - output max, min (ns)
     - driver
     - load (fF)
     - modes
     - source
   * - ``req_*`` (west)
     - ``core_clk``
     - 3.6, 0.1
     - 3.6, 0.0
     - ``sg13g2_buf_2``
     - 20
     - func, capture, bist
     - specification
   * - ``cmd_*`` (east)
     - ``core_clk``
     - 2.9, 0.1
     - 2.9, 0.0
     - ``sg13g2_buf_2``
     - 10
     - func, capture, bist
     - specification
   * - ``sts_*`` (north)
     - ``core_clk``
     - 3.6, 0.1
     - 3.6, 0.0
     - ``sg13g2_buf_2``
     - 20
     - func, capture, bist
     - specification
   * - ``req_*``, ``cmd_*``, ``sts_*``
     - ``core_clk``
     - as above
     - as above
     - ``sg13g2_buf_2``
     - as above
     - shift
     - derived
   * - ``core_clk``, ``tck``
     - none
     - none
     - none
     - ``sg13g2_buf_4``
     - none
     - all
     - derived
   * - ``core_rst_n``, ``trst_n``
     - none
     - asynchronous
     - none
     - ``sg13g2_buf_2``
     - none
     - all
     - derived
   * - ``tms``, ``tdi``
     - ``tck``
     - 35.0, 0.1
     - none
     - ``sg13g2_buf_2``
     - none
     - all
     - derived
   * - ``tdo``
     - ``tck``
     - none
     - 10.0, 0.0
     - none
     - 20
     - all
     - derived
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - 3.6, 0.1
     - 3.6, 0.0
     - ``sg13g2_buf_2``
     - 20
     - all
     - derived
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``tck``
     - 3.6, 0.1
     - 3.6, 0.0
     - ``sg13g2_buf_2``
     - 20
     - all
     - derived
   * - ``scan_en``
     - ``core_clk``
     - 3.6, 0.1
     - none
     - ``sg13g2_buf_2``
     - none
     - flow only
     - derived
   * - ``test_mode``
     - none
     - static
     - none
     - ``sg13g2_buf_2``
     - none
     - flow only
     - derived

The budgets marked as the specification's are locked. The others are the
block's own and stand in the sign-off configuration, where they are held to
the SDC in every mode.

The request inputs carry both requests and configuration packets. The
specification gives requests 3.2 ns and configuration packets 3.6 ns, so
every request input takes 3.6 ns. After the setup uncertainty, a request or
status port leaves the block 6.25 - 3.6 - 0.2 = 2.45 ns between the pin and
its register, and a command port 6.25 - 2.9 - 0.2 = 3.15 ns.

Derivation of the block's own figures
-------------------------------------

Channels in shift
~~~~~~~~~~~~~~~~~

The neighbours' logic and wires take the same time at any clock period, so
the functional figures of the request, command and status channels also
hold in shift. At the shift period they leave the block 40 - 3.6 - 0.2 =
36.2 ns on the request and status ports and 40 - 2.9 - 0.2 = 36.9 ns on the
command ports.

Clock ports
~~~~~~~~~~~

Both clock ports are driven by ``sg13g2_buf_4``. A chip's clock tree
normally ends in a stronger buffer, so the edge assumed at the port is
slower than the block is likely to see, and the block's own tree is built
and timed from that edge.

Resets
~~~~~~

``core_rst_n`` and ``trst_n`` are asynchronous, so they carry no port delay.
Each gets a ``set_max_delay`` of one core period (6.25 ns) that ignores the
clock latency, and its hold and removal checks are removed. In func and bist
this bounds ``core_rst_n`` into the two stages of ``u_core_reset``. In shift
and capture, where ``test_mode`` takes it past the synchronizer, the same
bound covers the whole reset network, so that a reset edge from the tester
reaches every register within one capture cycle. ``trst_n`` is bounded into
every TAP register in the same way. Both are driven by ``sg13g2_buf_2``, like
the channel ports.

TAP
~~~

The chip's TAP controller, or the device before the block in the chip's
chain, changes ``tms`` and ``tdi`` on the falling edge of ``tck``, half a
period (25 ns) before the rising edge at which the block samples them. The
chip is given 10 ns of that half period for its pads, its routing to the
south edge and the driving register. At the slow corner the kit's 16 mA
output pad takes 2.6 to 5.1 ns into 1 to 15 pF, and its input pad up to
about 1.1 ns for a 0.6 ns edge at the pad. The maximum input delay is
therefore 25 + 10 = 35 ns after the rising edge that precedes the sample,
which leaves the block 50 - 35 - 0.2 = 14.8 ns.

``tdo`` leaves the block on the falling edge of ``tck`` and is sampled on
the next rising edge by the following device. The chip gets the same 10 ns
as the output delay, and the block keeps 25 - 10 - 0.2 = 14.8 ns from the
falling edge.

The minimum delays are 0.1 ns on the inputs and 0.0 ns on ``tdo``, as on
the channel ports, and not the half period that IEEE 1149.1 gives. The
block's hold margin then does not rest on how the chip launches its TAP
signals. ``tdo`` has a 20 fF load, like the west and north channels.

Test ports
~~~~~~~~~~

Chains 0 to 7 are clocked by ``core_clk`` and chain 8 by ``tck``. Their scan
data ports are timed against the clock of their chain in every mode, because
the check on the scan data input of the kit's scan flip-flops has no
condition on the scan enable. A scan input therefore reaches a timed check at
the functional period even with ``scan_en`` low, and its budget has to fit
6.25 ns. The ports take the channel ports' 3.6 ns, input and output, with the
chip's scan logic expected at the south edge like a channel neighbour. This
leaves the block 2.45 ns at speed and 36.2 ns in shift on chains 0 to 7, and
50 - 3.6 - 0.2 = 46.2 ns on chain 8. Drivers and loads are those of the west
channel.

``scan_en`` and ``test_mode`` are constant in every sign-off mode, and only
the flow times them. ``scan_en`` changes between shift and capture while
``core_clk`` runs at the shift period or stands, never at speed. It keeps an
input delay of 3.6 ns against ``core_clk``, and the flow bounds its paths
by the 40 ns shift period with a ``set_max_delay 40.0`` that ignores the
clock latency. Timing its tree at the functional period cost thousands of
buffers for paths that never run at speed.

``test_mode`` is set when the chip enters test and changes only while
``core_clk`` stands. The flow bounds it by the same 40 ns and removes its
hold check. With a bound of one core period, the flow's timing repair
rebuilt the reset network from ``test_mode`` into long buffer chains, which
left reset recovery up to 1.1 ns short at 6.25 ns in the trials of run 19.

BIST port select
~~~~~~~~~~~~~~~~

The SRAM datasheet allows no read or write in the cycle before or after
``A_BIST_EN`` changes. The controller gives four idle cycles on each side.
It sets its select after four cycles of ``ENTER`` with every queue empty,
and the first test access follows four cycles after the collars' copy
reaches the macros (``SETTLE_IN``). At the end, ``SETTLE_OUT`` holds the
select for four cycles after the last test access, and requests are taken
again only after ``LEAVE``. The case analysis of the bist mode rests on
this margin.

``a_select_idle_margin`` in ``mbist_collar`` checks the test port at the
macro pins. The collar cannot see the functional port, so the assertion
of the same name in ``mbist_ctrl`` checks that every queue is empty
around a change of the controller's select. A functional access needs a
queue that held a request in the cycle before, and the collars copy the
select one cycle later, so the two assertions together cover both ports.
A core reset clears the select at once, in the middle of a run if need
be. The assertions are off in reset, and no timing is claimed for it.

Crossings and asynchronous inputs
---------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - structure
     - sign-off scheme
   * - start bit (``u_tap.start_q``)
     - ``tck``, falling edge
     - ``core_clk``
     - ``u_start_sync``, two stages reset to 1
     - synchroniser
   * - BIST done (``u_mbist.done_q``)
     - ``core_clk``
     - ``tck``
     - ``u_tap.u_done_sync``, two stages reset to 0
     - synchroniser
   * - fail flags (``u_mbist.fail_q``)
     - ``core_clk``
     - ``tck``
     - no reset, loaded only at the edge at which done rises, captured
       only when the synchronized done is high
     - qualified
   * - ``core_rst_n``
     - port
     - ``core_clk``
     - ``u_core_reset``, asserted asynchronously
     - reset in func and bist, other in shift and capture
   * - ``trst_n``
     - port
     - ``tck``
     - every TAP register, released with ``tms`` high
     - other

Every path from one clock to the other is held to 6.25 ns with
``set_max_delay -ignore_clock_latency``, and its hold check is removed. The
bound keeps the wire into each first synchronizer stage, and the fail flags'
path into the TAP, well inside one core period. The flags' qualification
rests on their changing only at the edge at which done rises: a core reset
clears done but not the flags, so they stay still while the TAP's
synchronized done falls after it. The clocks are never put in
clock groups and no path between them is made fully false, so a crossing
that the design gains later is still bounded and shows up in the crossing
check.

``trst_n`` is released while ``tms`` is high, as IEEE 1149.1 requires. Every
TAP register then takes its reset value again at the first ``tck`` edge,
whenever the release falls, and ``u_tap.u_done_sync`` resamples done. In
shift and capture the tester changes ``core_rst_n`` only while ``core_clk``
is stopped.

Exceptions
----------

Each exception has its reason in a comment beside it in the SDC.

.. list-table::
   :header-rows: 1
   :widths: 42 16 42

   * - exception
     - modes
     - reason
   * - ``scan_en`` and ``test_mode`` at 0
     - func (sign-off only), bist
     - functional operation and memory test
   * - ``set_max_delay 40.0`` from ``scan_en``
     - flow only
     - changes only at the shift period or with ``core_clk`` stopped, held
       in every sign-off mode
   * - ``set_max_delay 40.0`` and ``set_false_path -hold`` from
       ``test_mode``
     - flow only
     - static input that changes only with ``core_clk`` stopped, held in
       every sign-off mode
   * - ``scan_en`` and ``test_mode`` at 1
     - shift
     - scan shift through every chain, reset synchronizer bypassed
   * - ``scan_en`` at 0, ``test_mode`` at 1
     - capture
     - functional paths at speed with the reset bypass
   * - ``u_mbist.bist_enable_q*/Q`` and ``*.u_collar.bist_enable_q*/Q``
       at 1
     - bist
     - held for the whole March run. Each SRAM has no access on either
       port for four cycles before and four cycles after a change of
       ``A_BIST_EN``, and func times those changes. Assertions
       ``a_select_idle_margin`` in ``mbist_ctrl`` and ``mbist_collar``
       hold the RTL to this.
   * - ``set_max_delay 6.25`` and ``set_false_path -hold`` between
       ``core_clk`` and ``tck``, both ways
     - all
     - asynchronous clocks, every crossing synchronized or qualified
   * - ``set_max_delay 6.25`` and ``set_false_path -hold`` from
       ``core_rst_n``
     - all
     - asynchronous reset
   * - ``set_max_delay 6.25`` and ``set_false_path -hold`` from
       ``trst_n``
     - all
     - asynchronous TAP reset

No multicycle path, disabled arc or clock group is used.

Use in the flow
---------------

The flow reads ``func.sdc`` without ``HOLD_TEST_INPUTS``, so ``scan_en`` and
``test_mode`` are left free (see `Test ports`_). The flow then buffers both
ports and bounds the scan enable network and the reset bypass by the shift
period. Sign-off holds both inputs in each of its modes. Hold on
the scan paths is repaired either way, because the scan flip-flops' checks
on their scan data inputs hold whatever the scan enable is.

The flow reads a copy of ``func.sdc`` from its results folder. When the
shared files are not beside the copy, it takes them from ``constraints/``
under the current folder, so the flow must run from the root of the
checkout.

The SDC sources the sign-off helper ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, so synthesis must be allowed to read that folder. To
count the port budgets from the built tree, the flow sets
``::clock_tree_built`` to 1 after clock tree synthesis and reads the SDC
again before timing repair.

``core_rst_n`` and ``trst_n``, and ``test_mode`` in the flow, have no input
delay, and the timer's setup check lists them as inputs without one. They are
bounded by their ``set_max_delay``, which sign-off accepts.

Until the scan chains are stitched the scan inputs drive nothing, and their
paths and the scan outputs' delays cannot be judged. The early sign-off run
on the placed design covers them once the chains exist.
