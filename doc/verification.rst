Verification
============

The block is verified at its ports by a self-checking testbench written
from the interface specification by an engineer who did not write the
RTL, by a cycle-level reference model in Python with its own tests, and by
two protocol models. Sign-off runs the testbench on the RTL and on the
netlists, measures coverage and draws mutants.

Testbench
---------

The testbench (``tb/``) drives the three channels, ``cmd_ready`` and
``sts_ready`` patterns, the TAP at 20 MHz and both resets. A port-level
model (``sched_checker``) forms every finish tag, follows *V*, the
windows, the bank timers and the credits from the ports alone, and checks
in every cycle:

* every command against exactly one accepted request, every field equal,
  and every accepted request issued by the end of the run;
* order per source and bank;
* the spacing of commands to one bank at the port against the timer
  table, whatever ``cmd_ready`` does;
* the lowest-eligible rule, with the window rules of the specification:
  a request that reaches its enqueue cycle while its slot is still taken
  (the pick cycle included) waits for a refill, a refill that takes the
  SRAM port in cycle *w* is in the window from cycle *w* + 4, and a bank
  is ineligible until every command it issued has transferred;
* the hold of *V*, with the entry that a bank keeps for the hold while
  its window is empty after a pick;
* the span of live tags, against 2047 and against the specification's
  1793;
* ``req_ready``, ``cmd_valid`` and ``sts_valid`` levels and every status
  word to the cycle where the specification fixes them;
* every read-back of ``BIST_STATUS`` against the checker's own view of
  done, which it takes from the start bit and from ``req_ready`` around a
  test, and bit 1 against the banks that the bench faulted for the last
  test that ended. The kit's SRAM models hold no fault, so in the twelve
  runs of ``design.json`` bit 1 is expected at 0.

A TAP model checks ``tdo`` at every ``tck`` edge, with the fail flags of
the faulted banks once done is 1.

The bench cannot read the design's parameters, so the window depth is the
bench parameter ``WINDOW_DEPTH`` of ``hailstone_tb``, which must equal the
design's (1). The checker is exact at depth 1 and at depth 2. On a copy of
the RTL with depth 2 and the bench parameter set to 2, the checker
reported no error in the 12 runs and 128 random seeds. The bench's own
expectations of ``review-depth-2`` and ``review-depth-4`` (below) are
figures of depth 1, and they fail at depth 2 as they should.

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``workload``
     - the functional peak: 16 sources at full rate to random rows,
       alternating reads and writes, queues loaded; the power workload;
       prints ``workload_issue_per_cycle`` and
       ``workload_accept_per_cycle``
   * - ``saturate``
     - timer reloads at 0; *N* banks loaded with 32 requests each behind
       a stopped port, then one request per cycle to a random one of them
       while the port runs, for *N* = 16, 8, 1, 2 and 4; then 16 banks
       from empty queues; prints ``issue_per_cycle`` and
       ``accept_per_cycle`` (16 loaded banks), the same for 8 banks,
       ``bankN_issue_per_cycle`` and the figures from empty queues
   * - ``latency``
     - probes into empty, ready banks; prints ``latency_cycles``
   * - ``bist``
     - March C- on all SRAMs through the TAP, with requests queued at the
       start, and one test per bank with words waiting in its SRAM;
       ``BIST_STATUS`` read before any test, after a clean test, after a
       write to it and after a core reset
   * - ``tap``
     - IDCODE after both resets, BYPASS, instruction capture, pause and
       exit states; a reset by TMS while a memory test runs, which must
       clear the start bit; the start bit's update edge with ``tck`` at
       50 ns and 200 ns, stopped low in Update-DR, and with ``trst_n``
       falling 15 ns after the update (section TAP update edge)
   * - ``config``
     - every register written and read back, queue-full words,
       ``sts_ready`` back-pressure, every bank full at once
   * - ``backpressure``
     - ``cmd_ready`` and ``sts_ready`` at random, periodic core resets
   * - ``tagwrap``
     - one source far over its rate, one idle source, *V* wrapping
       several times, live tags driven to a span of about 1790
   * - ``resets``
     - each reset alone in mid-traffic and both together at their
       minimum lengths, swept over the start and done crossings, with an
       access in the first cycle after each; a core reset with the start
       bit left high; a read of ``BIST_STATUS`` served while a test runs
   * - ``review``
     - the review cases R1 to R6 and S1 to S5; a timer reload written
       between two picks of one bank; a credit returned by a transfer and
       used in the same cycle; the cases of the review of the depth
       change below; three refills judged at the stale limit, and one
       whose held entry turns stale in each bank that the case leaves
       free; the span at the back of a full queue (section Queue depth)
   * - ``random``, two seeds
     - mixed traffic, configuration and resets
   * - ``bist_faults`` (extra bench)
     - eight memory tests, six of them with stuck read data bits planted
       in chosen SRAMs, with ``BIST_STATUS`` read before any test, while
       each test runs, after each and after a core reset, the flags read
       through the TAP, and a capture just after a core reset (section
       Memory faults and test mode)
   * - ``reset_bypass`` (extra bench)
     - a core reset in mid-traffic with ``test_mode`` low and then high,
       with a request to every bank as soon as ``req_ready`` rises

Cases of the review of the depth change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The review of the move to depth 1 (Design review, findings D1, D2 and D4)
asked for three cases.

``review-depth-1`` (in ``review``) runs the sequence of finding D1 in
its final form. With ``cmd_ready`` low and
``V_PRESCALE`` at 255, source 1 raises its last tag in bank 12, source 3
takes the other credits in banks 8 to 11, and bank 5 receives one entry of
source 1 at the clip and 63 entries of source 2 at *V0* (255 at 256
words). ``V_PRESCALE``
returns to 0, and after 1,300 cycles the port restarts. Source 1 then
sends requests at the clip to banks 0 to 3 without pause, and after bank
5's 21st command source 4 sends 18 requests to bank 5 back to back. Every
command must issue, bank 5 in channel order, and the span must stay
within 1793. On a copy of the RTL without the kept entry this form passed
at 64 words, because no pick that the port shows depends on the wrapped
order.

A second form of the same case puts the decision at one credit. Bank 0
drains 63 entries of source 0 at the clip (255 at 256 words) with entry
*E* of tag *V0*
behind them, and a stream of source 2 meets one refill. When the last
entry of source 0 waits at the stopped port and fillers hold the other
credits, source 3 sends two requests to banks 1 and 5, the second at the
clip. The port restarts, and *E* must leave first. On the copy without
the kept entry at 64 words, *V* ran 256 steps further through the refill gaps (1,292
against 1,036), and the run failed with 21 requests still queued at its
end:

.. code-block:: text

   ERROR cycle 39558: no command picked in cycle 39555 although [source 1
   bank 0 row 40 col 40  read burst 0 tag c2, ...] was eligible and a
   credit was free
   ERROR ... review-depth-1: a request of source 3 left ahead of the older
   entry of source 1

``review-depth-2`` (in ``saturate``) loads 1, 2 and 4 banks and expects
min(1, *N* / 6) commands per cycle within 0.005 over 3,000 cycles, and one
per cycle from 8 and 16 loaded banks.

``review-depth-4`` (in ``review``) sends request *A* to the idle bank 6
and request *B* of another source *k* cycles later, for *k* = 0 to 12.
*B* must take 12, 12, 11 and then 7 cycles from its acceptance to its
transfer: while its enqueue cycle is no later than *A*'s pick cycle it
takes the SRAM path and is pickable six cycles after that pick. The
checker follows the same rule, and a checker that took the slot as free
in the pick cycle failed the ``review`` run with 11 errors, one of them
in this case.

Revision B
~~~~~~~~~~

The three changes of revision B (Design review, section Revision B) are
checked as follows. The ``tap``, ``bist`` and ``resets`` runs compare
``IDCODE`` with 0x2A5C0001, and the TAP model expects that value at every
capture. Every read-back of ``VERSION`` must give 0x5C02. At 256 words the
values are 0x2A5C2001 and 0x5C22 (section Queue depth). ``BIST_STATUS``
is read in these runs:

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - run
     - when
     - expected
   * - ``config``
     - after reset, and after a random write to every address
     - 0
   * - ``bist``
     - before any test, after a clean test, after a write of 0xFFFE to
       it, and after a core reset
     - 0, 1, 1 and 0
   * - ``resets``
     - while a test runs, then after it
     - 0, then 1

For the read during a test, a read of ``VERSION`` and one of
``BIST_STATUS`` wait behind a stopped status channel while the test
starts, and the channel runs again 100 cycles later. The bench compares
each read of the table with its own expectation. The checker predicts
done from the start bit that the TAP model gives it and from
``req_ready``, which falls at the start of a test and rises at its end.
It accepts either value of done within three cycles of each change that
it sees and while a start may have reached the core. A read-back waits
for the status register to be free, so its value is judged over the
cycles from its acceptance, or from the transfer of the word ahead of it
if that is later, to the cycle before it is offered.

The twelve runs cannot plant a memory fault, so they see bit 1 only at 0.
The ``bist_faults`` run of the extra bench (section Memory faults and test
mode) and the memory test with planted faults (section Memory test with
planted faults) read it after faulted tests and while the next test runs.

The new reads leave every figure of the bench as it was. The reads of
the ``bist`` run go ahead of traffic that the run sends anyway and are
checked after it, so that run still takes 23,095 cycles (``bench_cycles``,
taken from the power workload's run) and its power window is unchanged.
The read during a test makes the ``resets`` run 1,238 cycles longer.

Each edit below was applied to a copy of the RTL outside the project and
run in the bench's 12 runs (built by Verilator as sign-off builds them)
and in ``make check-bist-faults-rtl`` with ``RTL_FILES`` set to the copy.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - edit
     - bench
     - memory test with planted faults
   * - bit 1 without done (``bist_fail != 0``)
     - passes: the kit's SRAMs never fail, so the flags stay 0
     - fails, 4 of 6 tests: BIST_STATUS read 0002 while the test ran
   * - bit 1 stuck at 0
     - passes, for the same reason
     - fails, 5 of 6 tests: BIST_STATUS read 0001 after the test,
       expected 0003
   * - done and fail swapped
     - fails in ``bist`` and ``resets``: read 0002, expected 0001
     - fails, 1 of 6 tests
   * - bit 1 equal to done
     - fails in ``bist`` and ``resets``: read 0003, expected 0001
     - fails, 1 of 6 tests
   * - fail compare inverted (``bist_fail == 0``)
     - fails in ``bist`` and ``resets``: read 0003, expected 0001
     - fails, 6 of 6 tests
   * - bit 0 stuck at 0
     - fails in ``bist`` and ``resets``: read 0000, expected 0001
     - fails, 6 of 6 tests
   * - ``ADDR_BIST_STATUS`` at 0x3B
     - fails in ``bist`` and ``resets``: read 0000, expected 0001
     - fails, 6 of 6 tests
   * - ``VERSION`` 0x5C01
     - fails in ``config``, ``backpressure``, ``resets`` and both
       ``random`` runs
     - fails, 6 of 6 tests
   * - ``IDCODE_VALUE`` 0x1A5C0001
     - fails in ``tap``, ``bist`` and ``resets``
     - fails at its ``IDCODE`` check
   * - done kept high at a start, in ``mbist_ctrl``
     - fails in ``bist``, ``resets`` and ``review``, and in ``resets``
       BIST_STATUS read 0001 while the test ran
     - fails, 6 of 6 tests

In each failing bench run the checker and the bench reported the wrong
read independently, for example:

.. code-block:: text

   ERROR cycle 48075: read-back of BIST_STATUS gave 0001, expected 0000 in
   cycles 48072 to 48074
   ERROR 343262640 cycle 48076: register 1b read 0001 while a memory test
   runs, expected 0000

The two edits that pass the twelve runs also fail the ``bist_faults`` run
of the extra bench (section Memory faults and test mode). Sign-off's
default draw holds no mutant on the new lines.

TAP update edge
~~~~~~~~~~~~~~~

The ``tap`` run ends with four memory tests started from an idle block,
each by a scan that shifts bit 0 at 1 and goes to Update-DR. From the
falling edge of ``tck`` in Update-DR the bench counts ``core_clk`` edges
until ``req_ready`` reads low after one, which must be the fourth or the
fifth, and then waits for the test to end and done to read 1. ``tck``
runs at 50 ns and at 200 ns, stops low after that falling edge for 20
core cycles, and in the last test runs at 50 ns with ``trst_n`` pulled
low 15 ns after the edge, which must not cancel the start. The four
tests give the fourth edge at both depths.

Each of the four cases fails on a copy of the RTL that loads the start
bit on the rising edge of ``tck`` that leaves Update-DR, and the capture
after a core reset of the ``bist_faults`` run (below) fails on a copy
that clears the fail flags at a core reset (``runs/24_tap_update.rst``).

Memory faults and test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two runs stand in an extra bench, which sign-off's coverage and mutant
checks run beside the twelve runs of ``design.json`` (``[[extra_bench]]``
in ``signoff/hailstone_sched.toml`` and
``signoff/hailstone_sched_q256.toml``). They cannot join those twelve.
Sign-off allows a bench at most twelve runs, and a bench of
``design.json`` may not reach inside the design, which planting a fault
needs. The extra bench is the same ``hailstone_tb`` built with the define
``SRAM_FAULTS``, which adds ``tb/sram_faults.sv`` and the run
``bist_faults``. At a release sign-off counts the bench of ``design.json``
alone, so the mutants that only these runs catch count as survivors
there. ``make check-bench-faults`` runs both in the project's own
simulator at the level ``TOP``.

``bist_faults`` forces one read data pin (``A_DOUT``) of the macro of
each faulted bank to a constant while a test runs, and releases it once
the outcome is read. Bank *b* has bit (29 *b* + 63) mod 64, so the bits
span 4 to 63. The force comes from a module that is bound into the
macro and finds its bank in its own instance path. A force by the path
``g_bank[b].u_sram.g_macro.u_macro`` would not build in sign-off's
mutant runs, which flatten the design down to its macros and clock gate
cells and keep that path as one escaped name. March C- reads every bit
at 0 and at 1, so a stuck bit is a failing SRAM at either value. The run
holds these tests:

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - faulted banks
     - stuck at
     - fail flags (``MBIST``)
     - ``BIST_STATUS`` after
   * - 4
     - 0
     - 0x0010
     - 3
   * - 0, 1, 6, 7, 8, 10, 13, 15
     - 1
     - 0xA5C3
     - 3
   * - none
     -
     - 0
     - 1
   * - 2 to 5, 9, 11, 12, 14
     - 0
     - 0x5A3C
     - 3
   * - all 16
     - 1
     - 0xFFFF
     - 3
   * - 0 and 15
     - 0
     - 0x8001
     - 3
   * - 4, then a core reset at a capture
     - 1
     - 0x0010, then 0
     - 3, then 0
   * - none, after a core reset
     -
     - 0
     - 1

After the test of bank 4 stuck at 1, the bench steps the TAP to the
``tck`` edge that enters Capture-DR and pulls ``core_rst_n`` low 5 ns
later for four core cycles, which end before the capture edge 50 ns after
that edge. The capture must read the last outcome (done 1, flags 0x0010)
or the cleared state (done 0, flags 0), and the next capture the cleared
state. The TAP model alone accepts either value of done and of the flags
of the faulted banks while done is unsettled, so it does not see a done
of 1 with flags that the test did not give.

Every bank is faulted in some test and clean in another. ``BIST_STATUS``
must read 0 before the first test and after the core reset, which must
also leave done and every flag of the ``MBIST`` register at 0. For each
test a read of ``VERSION`` and one of ``BIST_STATUS`` wait behind a
stopped status channel as it starts, as in the ``resets`` run, so that
``BIST_STATUS`` is read while the test runs and must give 0 although the
controller still holds the flags of the test before. The checker and the
TAP model take the faulted banks as the flags of each test as it ends,
and judge every read-back and every capture with them. The bench
compares the flags of each test with its faulted banks.

``reset_bypass`` applies a core reset of four cycles in mid-traffic,
first with ``test_mode`` low and then with it high, released half a
cycle before an edge. With ``test_mode`` low ``req_ready`` must rise at
the third edge after the pin rises (Resets in the interface
specification). With ``test_mode`` high it must rise at the first edge
after the pin rises, the edge that Scan and test modes in the interface
specification gives, and the checker then takes the scheduler as out of
reset from the release. A request to every bank follows at once, and all
must issue. The specification does not say whether the bypass is meant
for a running ``core_clk`` (the crossing note of sign-off's
configuration has the tester change the reset only while the clock is
stopped); the run changes it with the clock running.

The checker keeps its rule that ``scan_en`` and ``test_mode`` are low in
every cycle of the other runs.

Each edit below was applied to a copy of the RTL outside the project and
run with the bench built by Verilator as sign-off builds it (at 64 words
all 14 runs with seed 1, at 256 words ``bist_faults``, ``reset_bypass``,
``bist``, ``tap`` and ``resets``). The results are the same at both
depths.

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - edit
     - runs of ``design.json``
     - extra bench
   * - ``BIST_STATUS`` bit 1 stuck at 0
     - pass
     - ``bist_faults`` fails, 5 checker and 5 bench errors: read 0001,
       expected 0003
   * - ``BIST_STATUS`` bit 1 without done (``bist_fail != 0``)
     - pass
     - ``bist_faults`` fails, 4 checker and 4 bench errors: read 0002,
       expected 0000 while a test runs
   * - mismatch of bank 4's collar stuck at 0
     - pass
     - ``bist_faults`` fails: the TAP model and the bench see flag 4
       missing, and the checker sees ``BIST_STATUS`` read 0001 after the
       test of bank 4 alone
   * - ``test_mode`` stuck at 0 in the core's reset synchronizer
     - pass
     - ``reset_bypass`` fails: ``req_ready`` high at edge 3 with
       ``test_mode`` high, expected 1
   * - ``test_mode`` stuck at 0 in the reset synchronizer of tile 0, or of
       every tile
     - pass
     - pass, see below

A tile's reset stage releases two edges after the core's reset in
functional use, and the design places it so that this lag ends before a
request can reach the tile's SRAM port. With the tile's ``test_mode``
stuck at 0 the same lag appears in test mode, and it still ends before the
first enqueue: ``req_ready`` rises at the first edge, a request is accepted
at the second at the earliest, and it reaches the SRAM port registers at
the third, when the tile has left reset. No port shows the difference, so
the mutant survives the new run too.

The figures below come from ``signoff run signoff/hailstone_sched.toml
--only lock,design,bench,coverage,mutants -j 4`` and the same command with
``signoff/hailstone_sched_q256.toml``. The output of each of the twelve
runs, compared line by line, is that of the bench before these runs (at
64 words against the former bench built the same way, at 256 words
against the logs of a sign-off run of it), so ``bench_cycles`` (24,339
and 61,011), the power window of the ``bist`` run and every throughput
and latency figure are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 64 words
     - 256 words
   * - bench, 12 runs
     - all pass, 11.1 s of simulation
     - all pass, 18.4 s of simulation
   * - ``bist_faults`` and ``reset_bypass``
     - pass, 13,840 and 930 cycles
     - pass, 27,280 and 930 cycles
   * - coverage, both benches
     - 609 of 612 lines (99.5%), 302 of 305 branches (99.0%)
     - the same
   * - coverage, the bench of ``design.json`` alone
     - 99.2% of lines, 98.4% of branches
     - the same
   * - mutants, default draw
     - 29 of 30 caught, 18 of 20 in control logic
     - 29 of 30 caught, 17 of 20 in control logic
   * - mutants, the bench of ``design.json`` alone
     - 29 of 30, 18 of 20
     - 28 of 30, 17 of 20

At 64 words the default draw holds none of the mutants above. Its
survivors are the select of bank 11 in its hit offer, and the
issued-last-cycle flag and the write timer's zero flag of bank 8 without
reset (section Surviving mutants). At 256 words the mismatch of bank 4's
collar is now caught by ``bist_faults``, and at a release, where only the
bench of ``design.json`` counts, it survives again. The survivors are bit
8 of bank 0's count in its almost-full compare, ``test_mode`` of tile 0's
reset stage, the row compare of an arriving refill in bank 15 and
``depart_q`` of the command egress without reset. ``make
check-bench-faults`` passed both runs in the project's own simulator at
both depths.

``make check-bench`` at both levels (with ``-j 4`` added to ``CONFIG``)
repeated these figures, but for 17 of 20 in control logic at 64 words.
In that run the mutant of bank 2's refill block (``refill_behind &&
!refill_hit``), which the first run had set aside, did not conclude and
counted as a survivor, as in the runs of revision B (section Surviving
mutants).

Queue depth
~~~~~~~~~~~

The bench define ``QUEUE_DEPTH`` gives the depth that the bench expects
and picks the top that stands as ``dut``: ``hailstone_sched`` at 64
words, which is the value when the define is not given, and
``hailstone_sched_q256`` at 256 words. ``design.json`` gives no define,
and the bench section of ``design_q256.json`` gives ``QUEUE_DEPTH=256``.
Any other value stops the build. The bench passes the depth to the
checker as its parameter ``QUEUE_DEPTH`` and the expected ``IDCODE`` to
the TAP model, so it reads no parameter of the design.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - depth-specific value
     - 64 words
     - 256 words
   * - ``VERSION`` in each read-back
     - 0x5C02
     - 0x5C22
   * - ``IDCODE`` in the TAP model and in the compares of ``bist``,
       ``tap`` and ``resets``
     - 0x2A5C0001
     - 0x2A5C2001
   * - requests in a bank for its queue-full flag and for ``req_ready``
       low, alone and with a request for it in the input register
     - 64 and 63
     - 256 and 255
   * - cycles of a memory test from the empty queues to done, least and
       most
     - 640 and 1,600
     - 2,560 and 3,520
   * - requests sent to one bank to fill it past full (``config`` three
       times, ``resets`` once)
     - 66 to 72
     - 258 to 264
   * - requests to each bank to fill every bank at once (``config``)
     - 66
     - 258
   * - entries at *V0* in ``review-depth-1``, and commands of bank 5
     - 63 and 82
     - 255 and 274
   * - entries at the clip in ``review-depth-1`` at one credit
     - 64
     - 256
   * - requests in bank 5 for the span at the back of a full queue
     - 64
     - 256
   * - waits that must outlast a memory test (``bist``, ``resets`` and
       ``review``)
     - 900, 1,000 and 3,000 cycles
     - 1,920 cycles more

The waits for the fills are one cycle longer for each request added, and
the drain after every bank is full may take 32 cycles more for each word
of depth added. At 64 words each value is the one that the bench had
before, and the port trace of each of the 12 runs, taken in every cycle
with ``+trace_from=0``, is that of the former bench. The ``bist`` run
only prints one line more, the length of its first memory test. The 12
runs also pass on the RTL of release 2.1, and at both depths in the
project's own simulator. The runs ``workload``, ``saturate``,
``latency``, ``backpressure``, ``tagwrap`` and ``random`` do not depend
on the depth and run unchanged at 256 words. None was shortened, because
the 12 runs take 12 to 18 s of simulation at 256 words, against 10 to
13 s at 64 words and the 40 s that sign-off allows.

On a copy of the bench that builds the top of one depth with the
expectations of the other, 9 of the 12 runs fail in both directions. The
``config``, ``backpressure``, ``bist``, ``tap``, ``resets`` and ``random``
runs fail on ``VERSION`` or ``IDCODE``, and ``saturate``, ``config``,
``resets`` and ``review`` on the queue-full flags. ``workload``,
``latency`` and ``tagwrap`` neither fill a bank nor read either value.

The span at the back of a full queue (``span_full_queue``, at the end of
``review``) fills bank 5 to its depth behind a stopped command channel,
with one entry of source 1 at the clip ahead of depth - 1 entries of
source 2 at *V0*, which are tagged while ``V_PRESCALE`` is 255. After
1,300 cycles *V* has run until the entries at the clip are stale, to 1025
above *V0*. The port restarts, and source 1 sends a request at the clip
to banks 0 to 3 in every cycle. Each entry at *V0* must reach the port
six cycles after the one ahead of it. The last but one is held at the
stopped port for 30 cycles, and the last one, which has waited through
depth - 1 refill gaps, must then take the credit that the held command
returns ahead of a waiting clip entry. The bench also takes the span
between the last entry and each tag formed before its pick from the
checker's tags, and fails when it surely exceeds 1793. At 256 words this
is the case of step 3 of the span argument (Hailstone-SCHED interface,
section Span of live tags) with 255 refill gaps.

On a copy of the RTL without the kept entry (``kept_d`` tied to 0 in
``cand_window``) the probe fails at 256 words. Four clip entries were
picked while the entry at the back was eligible with a lower tag, and it
left after 8 commands. At 64 words the same copy passes the probe,
because *V* runs about four steps in each of 63 refill gaps and the span
stays under 2048, so no pick depends on the wrapped order.
``review-depth-1`` at one credit fails on that copy at both depths.

The figures below come from ``signoff run signoff/hailstone_sched.toml
--only lock,design,bench,coverage,mutants`` and the same command with
``signoff/hailstone_sched_q256.toml``, on the bench and RTL of this
section.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 64 words
     - 256 words
   * - bench, 12 runs
     - all pass, 11.8 s of simulation
     - all pass, 13.9 s of simulation
   * - ``bench_cycles`` (the ``bist`` run)
     - 24,339
     - 61,011
   * - memory test, from the empty queues to done
     - 658 cycles
     - 2,578 cycles
   * - ``issue_per_cycle`` and ``accept_per_cycle``, 16 and 8 loaded
       banks
     - 1 and 1
     - 1 and 1
   * - ``bankN_issue_per_cycle``, 1, 2 and 4 loaded banks
     - 0.1667, 0.3333 and 0.6667
     - 0.1647, 0.333 and 0.6667
   * - workload, issue and accept per cycle
     - 0.9998 and 0.9998
     - 0.9998 and 0.9998
   * - ``latency_cycles``
     - 7
     - 7
   * - span at the back of a full queue, from the checker's tags
     - 1,789 to 1,804
     - 1,788 to 1,803
   * - coverage
     - 607 of 612 lines (99.2%), 300 of 305 branches (98.4%)
     - the same
   * - mutants, default draw
     - 29 of 30 caught, 18 of 20 in control logic
     - 28 of 30 caught, 17 of 20 in control logic

With one loaded bank, the request sent to it in every cycle holds back
its refills until its queue is full, as the specification allows. At 256
words that takes 228 cycles from the restart of the port, 28 cycles into
the 3,000-cycle window, and costs 6 of the 500 commands (0.1647), within
the 0.005 that ``review-depth-2`` allows.

The draw at 256 words differs from that at 64 words, since its instances
lie under ``u_sched``. Two of its mutants first survived: the start bit
not cleared in Test-Logic-Reset, because every TAP reset with the start
bit high came from ``trst_n``, and the stale flag of a held window entry
in bank 1 that no longer followed *V*. The ``tap`` run therefore ends with
a reset by TMS during a memory test, and the ``review`` run with the
held-entry form of the refill case in banks 1 to 4 and 12 to 15, and each
now fails on its mutant. Of the five survivors left, bit 8 of bank 0's
count stuck at 0 in its almost-full compare changes nothing, since a
count with bit 8 set is 256 and never equals 255, but its proof did not
end. The mismatch of bank 4's collar stuck at 0 needed a memory fault,
and the ``bist_faults`` run of the extra bench now catches it (section
Memory faults and test mode). ``test_mode`` stuck at 0 in a tile's reset
synchronizer needed ``test_mode`` high. The ``reset_bypass`` run drives
it high, but the mutant changes no port, as that section explains. The
row compare of an
arriving refill in bank 15 and ``depart_q`` of the command egress without
reset are of the kinds that section Surviving mutants explains for banks
11 and 8.

The depth adds these weaknesses:

* The checker knows *V* only within 6 or 7 cycles after the writes of
  ``V_PRESCALE`` in the span probe, and the pick of the last entry only
  within an interval after the stop. The probe's span is therefore a range
  that contains 1793, and it fails only on a sure breach. The order at the
  last entry is the exact part of the probe.
* At 256 words ``saturate`` and ``config`` end with *V* known within 2,526
  and 1,545 cycles (535 and 239 at 64 words). Long streams into deep
  queues leave the refill cycles open, so the tag-order checks of these
  runs are weaker at 256 words.
* The twelve runs plant no memory fault at either depth. The extra
  bench's ``bist_faults`` run plants stuck bits at both depths, and the
  memory test with planted faults (below) covers the other fault kinds.

Results
-------

Sign-off's bench, coverage and mutant checks, run on the RTL at depth 1
(with the kept entry of finding D1) and the bench of the same text as this
document. The left column is the RTL of release 1.1, with the clock
gates of the bank queues, timers and BIST collars (sign-off run
``rtl_function``). The right column is the RTL of revision B (commit
bcd0582) with the bench that checks it, in sign-off runs ``verif`` and
``ci_function`` (``make check-bench``), which gave the same figures. In
both, the 12 runs also passed in the project's own simulator.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - check
     - release 1.1
     - revision B
   * - bench, 12 runs
     - all pass; 7.8 s of simulation together
     - all pass; 10.6 s and 7.5 s of simulation together
   * - random seeds 3 to 130
     - all pass (the project's own loop over ``+test=random +seed=N``)
     - all pass, on the bench as sign-off builds it
   * - latency
     - 7 cycles (limit 10)
     - 7 cycles
   * - throughput, 16 and 8 loaded banks
     - 4,096 commands and 4,096 requests in 4,096 cycles (1.0 and 1.0)
     - the same
   * - throughput, 1, 2 and 4 loaded banks
     - 0.1667, 0.3333 and 0.6667 commands per cycle
     - the same
   * - throughput, workload
     - 4,000 requests in 4,001 cycles, and as many commands (0.9998)
     - the same
   * - ``bist`` run, power window
     - 23,095 cycles, 8,975 to 13,259 ns
     - the same
   * - coverage
     - 99.2% of lines (604 of 609), 98.0% of branches (299 of 305)
     - 99.2% of lines (605 of 610), 98.0% of branches (300 of 306)
   * - mutants, default draw
     - 29 of 30 caught (26 needed), 19 of 20 in control logic (14
       needed); 3 more proved equivalent and 1 set aside
     - 30 of 30 caught, 18 of 20 in control logic; 4 more proved
       equivalent

The line and the branch that revision B adds are the ``BIST_STATUS``
item of the read-back case in ``cfg_regs``, which ``config`` and ``bist``
reach. The draw of revision B holds the mutants of release 1.1, none of
them on the lines of revision B, and two verdicts of the analysis differ
(section Surviving mutants). The select of bank 11, a survivor in release
1.1, was proved equivalent, and the mutant drawn in its place (an
in-flight count bit of bank 1 inverted) was caught. This drops the
``STS_CTRL`` mutant of release 1.1 from the draw. Every other mutant that
release 1.1 caught was caught again.

The release 1.0 RTL gave 605 of 610 lines, 301 of 306 branches and 18 of
20 mutants in control logic. The timers lost one covered branch when each
got its own gate, and their hold arm is no longer reached, because the
gate is closed in exactly those cycles (section Clock gates).

Commit 3daec31 removes that arm. On its RTL the 12 runs pass in sign-off's
simulator with the figures of revision B, and 605 of 610 lines and 300 of
305 branches are covered (sign-off's checks as ``make check-bench`` runs
them). The mutant check passed with 29 of 30 caught and 18 of 20 in
control logic. One more mutant in each group was proved equivalent, and
one in control logic was set aside by rule. The survivors are the flag of bank 8, the bank 11 form of the second kind,
whose analysis did not conclude, and the zero flag of the write timer of
bank 8 without reset, a mutant that the draw of revision B did not hold.
The 12 runs also pass in the project's own simulator, the memory test
with planted faults flags its 20 faulted SRAMs and no other, and the check
from an unknown start finds no unknown control output, on the RTL and on
its synthesis at the default settings.

Bank release
~~~~~~~~~~~~

A bank is ineligible until every command that it issued has transferred
at edge *t* or earlier. The checker applies this rule exactly, both in the
eligibility check and in the earliest pick cycle it gives a command seen
at the port. On a copy of the RTL that frees the bank in the cycle before
the transfer edge, and keeps its timers stopped until the transfer, the
``backpressure``, ``tagwrap`` and ``review`` runs failed, while the
checker's former form (a pick in cycle *c* allowed with the transfer at
*c* + 1) passed all of them. The first message of the ``review`` run:

.. code-block:: text

   ERROR cycle 4718: command [source 2 bank 1 row 3 col 8 write burst 0
   tag 98, accepted at edge 4682, finish tag 4684..4684, window
   4713..4716] at the port in cycle 4718 could not have been picked by
   cycle 4716 (window, credits or order)
   ERROR cycle 4718: command [...] picked in cycle 4716..4716 while not
   eligible (window, order, timers or credits)

Surviving mutants
-----------------

The default draw at depth 1 leaves two survivors.

.. list-table::
   :header-rows: 1

   * - mutant
     - why it survives
   * - the issued-last-cycle flag of bank 8 without reset
     - cleared by the first clock of any reset, since a reset lasts at
       least four cycles; the flag is also redundant while a picked bank
       waits for its command to leave the east buffer
   * - bank 11: a stale row miss arriving from the SRAM never withdraws a
       hit's offer
     - at depth 1 a refill arrives only into an empty window, so no
       offer of a hit can stand beside it, and no input reaches the
       difference

The draw on the release 1.0 RTL left the same two kinds (the second in
bank 2) and the read enable of the BIST collar of bank 13 without reset,
which the memory test with planted faults answers. A timer's gate enable
stuck at 1 was proved equivalent, as an open gate changed nothing while
the timers kept their own hold. Without it such a mutant lets an expired
timer count on, and the ``tap`` run caught one in the draw on the RTL of
commit 3daec31.

On the RTL of revision B (runs ``verif`` and ``ci_function``) the
survivors are the flag of bank 8 and the bank 2 form of the second kind.
In release 1.1 the analysis set that one aside, and in these runs it did
not conclude. The bank 11 form was proved equivalent in these runs and
in run 19's record and release runs. In run 20's record run its last
proof step ended at 7.2 s without a verdict (11.6 s to the proof in run
19), so it counted as surviving there, 29 of 30; in run 20's release run
it was proved equivalent again, 30 of 30.

In run 23 (release 2.2, sign-off 1.6d) the draw on the same RTL and bench
gave 29 of 30 and 17 of 20, in the record and release runs and in CI's
own run alike.
The survivors were bank 11's window select stuck at 0 in ``select &
hit_q``, in the logic of its offer (all logic); bank 8's issued-last-cycle
flag without reset, as before; bank 8's ``g_timer[3].zero_flag_q``
without reset; and bank 9's ``refill_hit`` stuck at 0 in the record run,
where the release run and CI's run had the bank 2 form of the refill
mutant instead (control logic). Why the timer's zero flag and bank 9's form of the refill
mutant survive was not analysed in run 23. The testbench was locked for
release 2.2, so no case was added, and both stay listed as weaknesses.

In run 24 (releases 2.3 and 3.2, sign-off 1.6d) the draw ran on the RTL
with the TAP's falling-edge updates and the fail flags kept through a
core reset, and on the bench with the start-edge cases and the capture
after a core reset. At 256 words the record run caught 28 of 30 and 17 of
20, with the survivors of release 3.1 (bit 8 of bank 0's count in its
almost-full compare, ``test_mode`` of tile 0's reset stage, the row
compare of an arriving refill in bank 15 and ``depart_q`` of the command
egress without reset). At 64 words it caught 30 of 30, 18 of 20, and the survivors were bank 8's issued-last-cycle flag and its timer 3's zero flag without reset, as in release 2.2. Release 2.2's survivors in bank 11's window select and in the refill block are not among them; whether this draw held them was not looked at.

Two survivors of the same draw before these cases were added are now
caught by the ``review`` run, by the three refill cases near its end
(``refill_at_limit`` in the bench). In bank 13, bit 1 of an arriving
refill's tag taken as 0 in its stale test holds *V* for one cycle too
many. The case sets up a refill that arrives exactly at its stale limit,
once while *V* holds (the entry kept from the last pick is stale) and once
in a cycle in which *V* steps. In bank 0, a refill that arrives stale but
is not counted lets *V* take one step too many. In each case a request
tagged at *V* afterwards ties with one tagged from its source's last tag,
so one step of *V* moves the tie to the other bank. Each case killed its
mutant on a copy of the RTL (both compares of the tag bit were tried):

.. code-block:: text

   ERROR cycle 38514: command [source 2 bank 6 row 60 col 4  read burst 0
   tag d7, ... finish tag 516..516, ...] picked in cycle 38511..38512
   although [source 1 bank 5 row 60 col 3  read burst 0 tag d6, ...
   finish tag 516..516, ...] was eligible with a lower tag
   ERROR ... refill at the stale limit in bank 13: the tie at tag 516 went
   to the higher bank

At 256 words the default draw holds four more kinds (section Queue
depth). The mismatch of bank 4's collar stuck at 0 is caught by the
``bist_faults`` run of the extra bench. ``test_mode`` stuck at 0 in tile
0's reset stage survives, because no port shows it (section Memory faults
and test mode). ``test_mode`` stuck at 0 in the core's reset stage, which
no draw has held, fails ``reset_bypass``.

The depth-2 survivor of a same-source miss arriving in bank 1's second
slot has no counterpart at depth 1, which has one slot. The same holds for
the withdrawal of a hit's offer by an arriving refill. Mutants inside the collar's
compare and sticky fail flag, drawn by other seeds, are answered by the
memory test with planted faults.

Known weaknesses
----------------

* The model's knowledge of *V* becomes uncertain after writes to
  ``V_PRESCALE``, so tag-order checks are sharpest shortly after a core
  reset, where the new tests start. While *V* is uncertain, a held cycle
  restarts the lower bound's prescaler count, because the bound can
  catch up with *V* during a hold out of step with the real prescaler.
* After back-pressure the pick cycle is known only within an interval,
  so the lowest-eligible check is weaker in the back-pressure and random
  runs than with ``cmd_ready`` high.
* The checker takes a refill as held off the SRAM port in every cycle in
  which an enqueue to its bank may happen. The staging register lets a
  refill pass a single enqueue, so the checker's latest window cycle is
  late while a bank receives a stream, and *V* is then less certain.
* A picked entry that the port has not shown yet stays in the checker's
  queue, so the span limit of 1793 counts a breach inside a window only
  when two window entries show it. At depth 1 a breach against the
  window entry alone is judged against 2047 only.
* The checker fails a read-back only after 24 idle cycles of the status
  channel, where the specification offers it from the edge after its
  read leaves the input register.
* After a write of ``V_PRESCALE`` or ``STS_CTRL`` accepted at edge *a*
  the checker accepts either value in cycles *a* to *a* + 2, where the
  specification gives the old value in cycle *a* and the new one from
  cycle *a* + 1.
* After back-pressure a pick's cycle is known only within an interval,
  and the reload check then accepts every reload value in force over
  that interval.
* From empty queues the block issues slightly less than one command per
  cycle. In the ``saturate`` run (one request per cycle, sources in
  rotation, reads and writes alternating, banks drawn from all 16, random
  rows, every reload at its minimum and ``cmd_ready`` high), counted over
  the 4,096 cycles after the first 400, it issued 4,092 to 4,095 commands
  at 64 words and 4,091 to 4,096 at 256 words with seeds 1 to 11
  (``issue_per_cycle_from_empty``), depending on the random banks. While
  the backlog builds, a cycle can find every loaded bank in its refill
  gap, and because requests keep arriving at one per cycle the lost cycle
  stays as backlog. The queue depth does not change this. At window depth
  2 two measurements gave 4,095 and 4,094. The specification promises one
  command per cycle for loaded banks only (Design review, finding D2). The
  figure is printed and not judged.
* The ``saturate`` run's check that 1, 2 and 4 loaded banks issue *N* / 6
  commands per cycle (within 0.005) passes with its default seed. With
  seeds 3 and 5 at 64 words the four banks issued 0.6537 per cycle and
  the run failed; seeds 1, 2 and 4 to 11, and every seed from 1 to 11 at
  256 words, passed. Its stimulus sends each request to a random bank of
  the *N* and so does not keep every bank loaded. The cause was not
  analysed further, and the check was not changed.
* The bench of ``design.json`` cannot plant a memory fault, so its twelve
  runs see bit 1 of ``BIST_STATUS`` only at 0. A fail bit that ignores
  done, or one stuck at 0, fails only the ``bist_faults`` run of the extra
  bench and the memory test with planted faults. Sign-off counts the extra
  bench in its mutant check but not at a release, where such a mutant
  would survive.
* ``bist_faults`` plants stuck read data bits only, one bit a bank. Other
  fault kinds, and the compare of single bits, are left to the memory
  test with planted faults.
* ``reset_bypass`` does not show ``test_mode`` stuck at 0 in a tile's
  reset synchronizer, which changes no port.
* The checker accepts either value of done within three cycles of each
  change of done that it infers from the ports, so a ``BIST_STATUS`` whose
  done moves by up to three cycles passes it.

Memory test with planted faults
-------------------------------

The bench may neither replace the SRAM model nor look inside the design,
so a separate test (``tests/bist/``) shows that the memory test finds
real memory faults. A behavioural model of
``RM_IHPSG13_1P_64x64_c2_bm_bist`` with the macro's ports and the
behaviour of its datasheet takes the place of the kit's model, in the RTL
and in the final netlist. Each instance finds its bank in its instance
path and can carry one fault. The testbench uses the block's ports alone.
It resets the block, checks ``IDCODE``, starts March C- with the
``MBIST`` register, polls done and compares the 16 fail flags with the
banks that carry a fault. After each test it reads ``BIST_STATUS``
through the request channel, which must give 3 after a faulted test and
1 after the clean one. A read of ``VERSION`` and one of ``BIST_STATUS``
wait behind a stopped status channel as each test starts and are served
while it runs. ``BIST_STATUS`` must then read 0, although the controller
still holds the flags of the test before. Six tests run in one
simulation, a clean one and one for each kind of fault, each with four
SRAMs faulted, one in each column of each rank (banks 0 to 3 and 4 to 7
are the west and east columns of rank 0, banks 8 to 11 and 12 to 15 those
of rank 1).

.. list-table::
   :header-rows: 1
   :widths: 14 8 48 30

   * - test
     - bank
     - fault
     - first wrong read
   * - stuck-at-0
     - 0, 5, 10, 15
     - word 0 bit 0, word 63 bit 63, word 17 bit 40, word 42 bit 5
     - element 2 (read 1)
   * - stuck-at-1
     - 1, 6, 11, 12
     - word 63 bit 0, word 0 bit 63, word 31 bit 22, word 8 bit 57
     - element 1 (read 0)
   * - transition
     - 2, 13
     - no 0 to 1 transition at word 5 bit 12, word 63 bit 1
     - element 2
   * - transition
     - 7, 8
     - no 1 to 0 transition at word 60 bit 33, word 0 bit 63
     - element 3
   * - address
     - 3, 4
     - address 12 reaches word 40, address 50 reaches word 7
     - element 1, at address 40 and 50
   * - address
     - 9, 14
     - address 0, address 63 reaches no word
     - element 2
   * - coupling
     - 1
     - a rise of word 10 bit 3 inverts word 20 bit 3
     - element 1, address 20
   * - coupling
     - 4
     - a rise of word 45 bit 60 inverts word 9 bit 61
     - element 2, address 9
   * - coupling
     - 11
     - a fall of word 2 bit 30 sets word 50 bit 30 to 1
     - element 5, address 50
   * - coupling
     - 14
     - a rise of word 55 bit 7 sets word 33 bit 8 to 0
     - element 2, address 33

Elements are numbered from 0 in the order of the interface
specification (section Memory built-in self-test and TAP), so element 1
is read 0 and write 1 upward. Each cell was chosen so that an element must
read it wrong, and the last column is what the model recorded in the RTL
and netlist runs. An address that reaches no word ignores writes and
reads as 0. Every aggressor lies in another word than its victim, because
the test writes the same value to all 64 bits of a word at once. The
faults sit at both ends of the address and bit ranges, and the coupling
faults have the aggressor below and above the victim, so both directions
of the march are needed.

The test also fails when a model sees any other number than 640 test
accesses in a run, when a faulted SRAM gives no wrong read or a clean one
does, when one of 48 requests queued behind a stopped command channel at
the clean test's start does not leave, or when either SRAM port is used
within four cycles of a change of ``A_BIST_EN``.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - target
     - input
     - result
   * - ``check-bist-faults-rtl``
     - the RTL, at window depth 2 and at depth 1
     - pass: 6 tests, 20 faulted SRAMs flagged and no other flag, in
       0.7 s
   * - ``check-bist-faults-rtl``
     - the RTL of revision B
     - pass: the same, and ``BIST_STATUS`` 1 after the clean test, 3
       after each faulted one and 0 while each ran, in 1.0 s
   * - ``check-bist-faults``
     - the final netlist of the run 08 layout (window depth 2), and that
       of run 16 (depth 1) in ``make signoff``
     - pass, the same figures, in 1.5 s
   * - ``check-bist-faults``
     - the final netlist of run 17 (release 1.1), against the test of
       revision B
     - fails as it must: ``IDCODE 1a5c0001``
   * - ``test-bist-faults``
     - the RTL with the collar comparing only bits 31 to 0, also of
       revision B
     - fails as it must: 4 of 6 tests wrong, the seven faults in bits 33
       to 63 unflagged. The first wrong test is still stuck-at-0 with
       its flags, because the test checks ``BIST_STATUS`` only after the
       flags, so the message that the target expects is unchanged.

The assertions ``a_select_idle_margin`` in ``mbist_ctrl`` and
``mbist_collar`` hold the RTL to the margin of four idle cycles around a
change of the test port select (Timing constraints, section BIST port
select). They pass in this test, in the bench's 12 runs in sign-off's
simulator and in its bist and tap runs in the project's simulator. On a
copy whose controller raises the select two cycles before the first test
access, they failed 12 times in the controller and 192 times in the
collars in this test, and the model's own check counted 192 accesses
inside the margin. On a copy that enters the test without waiting for the
queues to empty, only the controller's assertion can see the fault, and
it failed 4 times.

At 256 words (``make check-bist-faults-q256``, in CI) the model takes the
depth from the level, the test expects ``IDCODE`` 0x2A5C2001 and
``VERSION`` 0x5C22 and counts 2,560 test accesses a SRAM, and the faults
of the six tests lie at the same bits in words whose address bits 7:6
are set. A seventh test plants address faults on bits 6 and 7 alone
(address 69 reaches word 5, 3 reaches 131, 200 reaches 8, and 192 reaches
no word), which a 64-word test cannot reach. The test passed on the RTL
and on the synthesized netlist (seven tests, 24 faulted SRAMs, each
first read wrong where planned), and the collar that compares only the
low half of each word leaves four of the seven tests wrong.

Mutants of the test logic
~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant draws of seeds 0 (the default) to 6, on the RTL without the
assertions above, left 11 survivors in ``mbist_ctrl`` and
``mbist_collar``. Each was applied to a copy of the RTL and run in this
test, together with ten mutants of the compare, the sticky flag and the
flags' path that were written for it.

.. list-table::
   :header-rows: 1
   :widths: 52 12 36

   * - mutant
     - result
     - how
   * - seed 1: the collar clear inverted in ``mbist_ctrl``
     - killed
     - no flag is kept
   * - seed 1: each wait state restarts its count at 1; seed 6:
       ``wait_over`` inverted
     - killed
     - the select moves within four cycles of an access, and
       ``a_select_idle_margin`` and the model's check fail
   * - seed 2: fail flag of bank 5, and of bank 14, stuck at 0
     - killed
     - flag missing
   * - seed 4: collar clear of bank 2 stuck at 0
     - killed
     - the flag stays set in the next tests
   * - seed 6: element 0 taken as a pair of operations
     - killed
     - 704 test accesses instead of 640
   * - seed 0: collar read enable of bank 13 never reset, collar select
       of bank 15 never reset; seed 3: collar clear of bank 2 never
       reset; seed 6: delayed compare of bank 7 never reset
     - survived
     - each copies a register that is already in reset, so it is cleared
       by the first clock edge of any reset, which lasts four cycles or
       more. No port can show the difference.
   * - by hand: mismatch, held compare or delayed compare of one collar
       stuck at 0; set value of the sticky flag inverted; clear stuck at
       1; expected value stuck at 0; bit 40 left out of the compare
     - killed
     - flag missing, or set in a clean test
   * - by hand: controller's flag of bank 12 stuck at 0; compare
       stuck at 0; expected value of element 4 lost
     - killed
     - flags missing, or set in every test

The two wait-state mutants also fail the bench's bist run in the
project's simulator, through the assertions. Sign-off's mutant runs leave
assertions out, so they still count as survivors there, and this test is
not one of sign-off's benches.

Clock gates
-----------

The registers of the bank queues, the bank timers and the BIST collars are
clocked through gates (Plan, section Clocking). A queue or collar gate
keeps the function when no register behind it would change at an edge
where its enable is low. ``make check-gating-proofs`` proves this on each
unit's own logic with SymbiYosys. The unit is read with a stand-in for
``clock_gate`` that passes every edge (``tests/formal/clock_gate_open.sv``),
so the proof sees the ungated logic, and a bound module reads the gate's
enable and the registers. Every input is free, and the proof starts in
reset.

The timers have no hold of their own (commit 3daec31), so with that
stand-in a stopped or expired timer counts on and such a proof fails.
Their proof, ``timing_equivalence``, is a miter of the current
``bank_timing`` and that of release 1.2 (commit 8947283), which must agree
at every output in every step, from reset, for every input sequence, with
``scan_en`` tied low. A step is any change of the inputs, the clock
included, so a clock cycle takes at least two. Both copies read a model of the gate cell
(``tests/formal/clock_gate_latch.sv``, a latch open while the clock is low
and an AND), and every clock is a free input (``multiclock on``), so a
closed gate holds its registers as the cell does. With the stand-in that
passes every edge the miter fails at step 3. The make targets take the
reference with ``git show 8947283:rtl/bank_timing.sv`` into the build
folder and rename its module ``bank_timing_release``, and stop with a
message where git or that commit is missing, as in a shallow clone.
Release 1.2's timers passed the gating proof on their own logic, so the
current timers also equal that logic ungated.

.. list-table::
   :header-rows: 1
   :widths: 22 26 20 32

   * - proof
     - registers
     - method
     - assumption
   * - ``queue_gating``
     - the 30 of ``bank_queue``
     - k-induction, depth 6 (Z3)
     - none
   * - ``timing_equivalence``
     - none; every output of ``bank_timing`` against release 1.2's
     - PDR (ABC), 11 s
     - both copies power up with the same open row, which has no reset
   * - ``collar_gating``, task ``collar``
     - the 19 of ``mbist_collar``
     - k-induction, depth 8 (Z3)
     - every broadcast is low while ``hold_requests`` is low and in the
       three cycles before
   * - ``collar_gating``, task ``control``
     - none; proves the assumption of task ``collar`` on ``mbist_ctrl``
     - PDR (ABC)
     - none

The collar's registers take three cycles to empty, which the assumption
covers. The controller clears its select at the end of SETTLE_OUT and
keeps every broadcast low through the four cycles of LEAVE, and
``bist_clear`` rises in the same cycle as ``hold_requests``, which opens
the gate in time. Task ``collar`` also takes the collar's reset to be
asserted whenever the controller's is. This holds because the tile's
reset stage asserts with the core reset and releases two cycles later; it
is read from ``reset_sync`` and not proved.

``make test-gating-proofs`` runs each proof on an edited copy of its unit,
and each must end in a counterexample. The failures of the current RTL:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - edit
     - failure
   * - ``bank_queue`` without ``refill_arrive`` in the enable
     - ``failed assertion bank_queue.queue_held0 at step 2``
   * - ``bank_timing`` with each timer's gate open while the timer is at
       zero
     - ``failed assertion timing_equivalence.outputs_equal0 at step 3``
   * - ``mbist_collar`` gated by ``bist_enable`` instead of
       ``hold_requests``
     - ``failed assertion mbist_collar.collar_held0 at step 2``
   * - ``mbist_ctrl`` clearing the select at the end of LEAVE
     - ``failed assertion mbist_ctrl.quiet_held0 at step 663``

The timers' edit is harmless on release 1.2's RTL, whose timers still held
at zero, and the equivalence of that RTL with itself so edited passes. The
edit of the former timer proof, the load dropped from each timer's enable,
fails the equivalence at step 3 on both.

With the gates, the bench's 12 runs pass in sign-off's simulator and in
the project's own, the memory test with planted faults flags its 20
faulted SRAMs and no other, and the check from an unknown start finds no
unknown control output.

Gate-level runs on the final netlist
------------------------------------

The routed netlist of run 16, after the ECO, was simulated as follows.
Sign-off's runs use the kit's SRAM model, and the memory test with planted
faults uses its own. These runs are of the RTL before revision B. No
layout of revision B has been built, and a netlist of the earlier RTL
fails the present bench and memory test, which expect the new
``IDCODE``, ``VERSION`` and ``BIST_STATUS``, so the runs must be repeated
on the next layout.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - run
     - by
     - result
   * - the bench's 12 runs, ``bist`` (March C- on all 16 SRAMs, started
       and read through the TAP) and ``tap`` among them
     - sign-off's gate-level check
     - all pass on the final netlist, and on the synthesized one (24 of 24
       items, in the recorded and in the release run)
   * - memory test with planted faults: a clean run and five fault kinds,
       each in one SRAM of each rank and column, through the TAP
     - ``make check-bist-faults``
     - pass: 6 runs, 20 faulted SRAMs flagged and no other flag set
   * - scan flush through all nine chains
     - ``make check-scan``
     - pass: 9 chains
   * - four-state reset: no control output unknown after reset
     - ``make check-xstate``
     - pass: 82 samples, none unknown

Reference model
---------------

``model/hailstone_model.py`` follows the specification cycle by cycle at
the ports, with the open internal latencies as named parameters. Its 50
tests (``make test-model``) cover the latency probe, throughput, order,
the tag span with refill gaps, the sweep, timer spacing at the port, the
anti-starvation rule, R1 to R6, and ``BIST_STATUS`` before, during and
after a test, with and without a failing SRAM. Each test is shown to fail
on a model with the rule removed. The model was not compared with the RTL
cycle by cycle, and the TAP is a stub in it.
