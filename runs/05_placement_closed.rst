Run 05: placement within the period
===================================

Two causes kept the placed design short of the period after run 04.

Repair had buffered the single enqueue register's nets as one chain
through all 16 tiles and the windows, and the bank queues decoded the
4-bit bank number from that register across the die::

    u_tag.enq_word_q[32] -> 9 inverters across the die -> g_bank[12].u_window.hit_q[1]   -1.97 ns

The tag unit now keeps a copy of the enqueue word for each SRAM column and
a registered one-hot enqueue select. The flow's constraints timed
``scan_en`` at 7.14 ns, although it changes only at the 40 ns shift
period and sign-off holds it constant in every mode, so repair spent
thousands of buffers on it (-3.55 ns). The flow now bounds it by the shift
period. Finally the stock placement step repairs only slew and
capacitance; a setup repair was added after detailed placement, followed
by sizing alone once regrouping has moved buffers into their fences
(regrouping alone took the repaired +0.22 ns back to -0.86 ns).

.. list-table::
   :header-rows: 1

   * - figure, slow corner, ideal clocks
     - run 04
     - run 05
   * - worst slack
     - -0.729 ns
     - +0.222 ns
   * - total negative slack
     - -6.1 ns
     - 0.000 ns
   * - registers to registers within u_pick, u_timing and u_window
       (offer cycle included)
     - 6.05 ns
     - 6.33 ns, slack +0.26 ns
   * - synthesized cells
     - 34,758
     - 34,958
   * - placement utilization
     - 57%
     - 58.4%

The pick loop proper (registered offers, order bits and flags to the
timer and credit update) stays within its 5.5 ns budget; the longest
path within the three units is the offer cycle, which has the whole
period.
