Run 07: ECO attempts on the three sign-off misses
=================================================

Four ECO rounds on the routed database of run 06 tried to close its three
sign-off misses, each judged by sign-off's slack, electrical and clocks
checks. The port registers were found by tracing from the ``req_``,
``cmd_``, ``sts_`` and scan ports to the first registers, and the early
ones were given a buffer on their clock leaf (``insert_buffer
-load_pins``) until they lay within 0.3 ns of the mean arrival. The
window registers were repaired against 0.5 ns of setup uncertainty, and
the repair was repeated on the wires extracted after each round.

.. list-table::
   :header-rows: 1

   * - round
     - setup, slow
     - capacitance over 300 fF
     - port skew
   * - run 06
     - -0.088 ns, 2 endpoints
     - 3 pins, 318.6 fF
     - 0.676 ns, 43 of 275 over
   * - 1: margins 40% and 0.6 ns
     - -0.198 ns, 10 endpoints
     - 5 pins, 363.7 fF
     - 0.645 ns, 3 over
   * - 2: window uncertainty, two rounds
     - -0.024 ns, 2 endpoints
     - 7 pins, 405.5 fF
     - 0.645 ns, 3 over
   * - 3: three rounds, scan ends among the port registers
     - -0.018 ns, 1 endpoint
     - 9 pins, 339.7 fF
     - 0.525 ns, 1 over
   * - 4: port target 0.4 ns
     - recovery -0.162 ns
     - 7 pins, 380.8 fF
     - 0.527 ns, 1 over

No round beat run 06 on every check, so the layout of run 06 was kept and
the ECO script stays as it was. Round 3 came closest: the register still
over in port skew is a scan-chain end inside a tile that is late, not
early, because the tile's branch is delayed for the SRAM lead, so delay
cannot fix it; it needs an earlier clock net. Each further repair round
left new pins over the capacitance limit, some on buffers that
legalization moved 60 to 80 um from their loads. Hold stayed at
+0.077 ns and every ECO route was clean. The next attempt should move the
tile's scan-end register onto the SRAM tap, balance the delayed egress
registers against the 0.5 ns limit, and repair capacitance before the
final route rather than after it.
