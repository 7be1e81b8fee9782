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
* the lowest-eligible rule, within the latencies the specification
  leaves open (refills within eight cycles of the first cycle without an
  enqueue to the bank);
* the span of live tags, against 2047 and against the specification's
  1863;
* ``req_ready``, ``cmd_valid`` and ``sts_valid`` levels and every status
  word to the cycle where the specification fixes them.

A TAP model checks ``tdo`` at every ``tck`` edge.

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``workload``
     - the functional peak: 16 sources at full rate to random rows,
       alternating reads and writes, queues loaded; the power workload
   * - ``saturate``
     - timer reloads at 0, traffic spread over the banks; prints
       ``issue_per_cycle`` and ``accept_per_cycle``
   * - ``latency``
     - probes into empty, ready banks; prints ``latency_cycles``
   * - ``bist``
     - March C- on all SRAMs through the TAP, with requests queued at the
       start, and one test per bank with words waiting in its SRAM
   * - ``tap``
     - IDCODE after both resets, BYPASS, instruction capture, pause and
       exit states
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
       bit left high
   * - ``review``
     - the review cases R1 to R6 and S1 to S5; a timer reload written
       between two picks of one bank, and a credit returned by a
       transfer and used in the same cycle
   * - ``random``, two seeds
     - mixed traffic, configuration and resets

Results of the last runs, on the RTL of the same commit as this text:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench, 12 runs
     - all pass; 5.5 s of simulation together
   * - figures
     - issue and accept per cycle 1.0, latency 7 cycles
   * - coverage
     - 99.2% of lines, 98.7% of branches
   * - mutants, default draw
     - 27 of 30 caught (26 needed), 17 of 20 in control logic (14 needed)

Surviving mutants
-----------------

.. list-table::
   :header-rows: 1

   * - mutant
     - why it survives
   * - bank 13, tag bit 1 of an arriving refill taken as 0 in its stale
       test
     - shifts the hold of *V* by at most two steps, and only for a refill
       that arrives within two of the stale limit; no run reached that
       case
   * - read enable and test-port select of a BIST collar without reset
     - both are cleared by the first clock of any reset, since a reset
       lasts at least four cycles
   * - the issued-last-cycle flag without reset
     - the same; the flag is also redundant while a picked bank waits for
       its command to leave the east buffer
   * - a stale miss arriving from the SRAM never withdraws a hit's offer
     - lasts one cycle, and the specification does not fix the cycle in
       which a refill arrives, so no port-level check can see it
   * - a same-source miss arriving in bank 1's second slot withdraws a
       hit's offer
     - visible only when the arrival meets the hit's pick cycle in bank
       1; the sweep reaches that coincidence in bank 13 only

Mutants inside the collar's compare and sticky fail flag, drawn by other
seeds, can be caught only with a memory fault, which the bench rules do
not allow. They are a known weakness.

Known weaknesses
----------------

* The model's knowledge of *V* becomes uncertain after writes to
  ``V_PRESCALE``, so tag-order checks are sharpest shortly after a core
  reset, where the new tests start.
* After back-pressure the pick cycle is known only within an interval,
  so the lowest-eligible check is weaker in the back-pressure and random
  runs than with ``cmd_ready`` high.
* A read-back has no latency figure in the specification; the bench
  allows 24 cycles.
* ``V_PRESCALE`` and ``STS_CTRL`` writes have no cycle in the
  specification, so the checker accepts either value for three cycles
  after the write.
* After back-pressure a pick's cycle is known only within an interval,
  and the reload check then accepts every reload value in force over
  that interval.
* The bank-release condition of the eligibility check accepts a pick in
  cycle *c* while the bank's previous command transfers at edge *c* + 1,
  and any transfer once that pick's interval reaches cycle *c* - 1. The
  specification blocks the bank until the transfer edge. The exact form
  passed the 12 runs and 400 further seeds on the RTL, but it was not
  shown to fail on a design that releases the bank early, so it is not
  in the checker.

Reference model
---------------

``model/hailstone_model.py`` follows the specification cycle by cycle at
the ports, with the open internal latencies as named parameters. Its 33
tests (``make test-model``) cover the latency probe, throughput, order,
the tag span with refill gaps, the sweep, timer spacing at the port, the
anti-starvation rule and R1 to R6. Each test is shown to fail on a model
with the rule removed. The model was not compared with the RTL cycle by
cycle, and the TAP is a stub in it.
