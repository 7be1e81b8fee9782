Run 19 study: release 1.2 at 6.25 ns
=====================================

Release 1.2's routed layout was timed at 6.25 ns, the period of the
160 MHz grade, before any change for the grade was made. The constraints
were those of the grade (core_clk at 6.25 ns in func, capture and bist,
the crossings bounded at one core period) and the layout, extraction and
corners were sign-off's::

    signoff run signoff/hailstone_sched.toml --only slack,clocks,sdc
    FAIL  slack        75 of 78 items passed, 87 s
      fail setup/func/slow_1p08V_125C: -0.18847 ns (at least 0), g_bank[13].u_sram.read_valid_q$_DFF_PP0_/Q
        to g_bank[13].u_window.hit_q$_DFFE_PP0P_/D; 5 of 16421 endpoints miss, by 0.4195 ns in all
    PASS  clocks       32 of 32 items passed, 163 s

Setup misses at the slow corner only, with the same five endpoints in
func, capture and bist. Hold keeps +0.119 ns at the fast corner, as at
7.14 ns. ``make study-paths`` then took the worst path into each endpoint
with less than +0.3 ns, in each mode at the slow corner, and split it
into clock skew (the launch clock's late arrival less the capture clock's
early one, less the common path's pessimism, so that it holds the 5%
derate of both), wires and repeaters (net delays and buffer stages), and
logic (every other cell, the launch register's clock to output included).
It also took the worst path of the classes that names can select.

Path classes
------------

.. list-table:: Release 1.2 at 6.25 ns, func, slow corner; capture and bist give the same figures
   :header-rows: 1
   :widths: 22 8 8 8 12 10 32

   * - class
     - worst (ns)
     - ends under +0.1
     - skew (ns)
     - wires and repeaters (ns)
     - logic (ns)
     - worst path
   * - tile to band
     - -0.189
     - 2
     - 0.231
     - 2.464 (7 stages)
     - 2.810
     - ``g_bank[13].u_sram.read_valid_q`` to ``g_bank[13].u_window.hit_q``
   * - request port
     - -0.109
     - 1
     - (port)
     - 0.216 (1)
     - 1.697
     - ``req_bank[0]`` to ``u_ingress.ready_q``
   * - pick loop
     - -0.062
     - 10
     - 0.139
     - 0.760 (3)
     - 4.518
     - ``g_bank[3].u_timing.waiting_q`` to ``u_pick.order_q[53]``
   * - band into tile registers
     - +0.034
     - 2
     - 0.117
     - 2.353 (7)
     - 2.791
     - ``g_bank[8].u_queue.stored_q[0]`` to ``g_bank[8].u_sram.address_q[0]``
   * - pick to queue gate
     - +0.050
     - 1
     - 0.499
     - 2.141 (9)
     - 2.756
     - ``g_bank[15].u_timing.waiting_q`` to ``g_bank[1].u_queue.u_gate``
   * - command and scan outputs
     - +0.789
     - 0
     - 0.002
     - 1.071 (3)
     - 0
     - ``u_egress.g_entry[1].value_q[8]`` to ``scan_out[3]``
   * - SRAM read into the tile
     - +1.046
     - 0
     - -0.971
     - 0.177 (1)
     - 5.22 in the macro
     - ``g_bank[0].u_sram.u_macro/A_DOUT[50]`` to ``read_data_q[50]``
   * - tile into SRAM inputs
     - +1.390
     - 0
     - 1.182
     - 3.553 (16)
     - 0.283
     - ``g_bank[14].u_sram.u_collar.data_q`` to ``u_macro/A_BIST_DIN[0]``
   * - reset in capture
     - +1.648
     - 0
     - (port)
     - 2.022 (9)
     - 2.255
     - ``core_rst_n`` to ``g_bank[3].u_queue.u_gate``
   * - BIST collars
     - +4.573
     - 0
     - 0.138
     - 0.555 (3)
     - 0.176
     - ``g_bank[4].u_tile_reset.second_q`` to ``u_collar.compare_q``
   * - TAP crossings
     - +5.121
     - 0
     - 1.631
     - 0.002
     - 0.232
     - ``u_mbist.fail_q[2]`` to ``u_tap.dr_shift_q[4]``, bounded at one period

The registers' clock arrivals at the slow corner had a mean of 1.890 ns,
with 0.640 ns between the earliest and the latest and 0.225 ns between
the mean and the furthest port register, a tile register at the start of
a scan chain. The SRAMs were clocked at 0.80 ns on average against 2.00 ns
for their tiles. On the cross-unit paths above, the skew is mostly the
derate of two latencies of about 1.9 ns that share only the trunk, about
0.15 ns, plus the tiles' later arrival behind the SRAM lead.

Causes and fixes
----------------

The tile-to-band path starts at one register that drove both the window
and the queue of its bank. The repair tool had built a single buffer
chain for both, which ran west, 340 um back east to the queue and west
again, seven stages and 2.4 ns for a net of seven loads. Each of the two
consumers now has its own copy of the register (``refill_valid`` and
``refill_arrive``), a replication that keeps every cycle.

The request port path selects the bank's full and almost-full flags with
the request's own bank number and compares it with the head's, eight
levels after the pin. The flags of all 16 banks are now formed from
registers first, so that the pins only select one flag, and the path's
cycle is unchanged.

The pick loop's worst endpoints are the order bits, which compare the
offered tags a cycle ahead. The compare was built as a ripple of nine
stages, since it had time at 7.14 ns, and the pick sat 450 um east of the
spine, towards the command buffer, so that the offers came from the
windows along the spine and the wins went back there. A fence for the
pick in the band at the spine was tried first (run 19). It drew the
windows' offer logic, whose loads all lay in the pick, to the spine as
well, added 7% of wire and left 0.35 ns less setup, so it was removed. The
pick loop is left to synthesis and placement at 6.25 ns, and its worst
path has +0.474 ns on the kept layout (run 19).

The band-into-tile and pick-to-gate paths met with less than the grade's
margin. They cross a channel's mouth, like the tile-to-band path, and were
left to placement and repair at 6.25 ns without a change of their own,
and have +0.619 ns on the kept layout.

No class needed a stage moved or a unit split, so the design review was
not called for. The skew was worked in the tree: the leaves are balanced
to a later arrival, so that fewer late gated branches are left to hold
repair, and the scan chains end on band registers rather than tile
registers. Run 19 gives what that gained and what it did not.

The SRAM lead stays at 1.0 ns at the slow corner and 0.4 ns at the fast
one. The read path has +1.046 ns with it, and about 0.1 ns without it. The
macro's address hold is up to 0.85 ns at the slow corner and 0.34 ns at
the fast one, so the lead also spares the hold buffers of about 400 inputs
(run 17). The tile-into-SRAM path pays for the lead and still has +1.39 ns.

Not run
-------

The study timed the slow corner for setup only. Hold was read from the
sign-off run's figures. No path of release 1.2 was changed or re-timed
after this study.
