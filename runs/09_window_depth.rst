Run 09: window depth by trial synthesis, and the outline at depth 1
===================================================================

The candidate window depth is the parameter that moves size most, and
the requirements accept 1 to 3 after trial synthesis. Depths 1 and 3 were
synthesized with the script and settings of run 01 (flat, slow corner,
registers kept, technology LEF), from the RTL of run 08 with only
``WINDOW_DEPTH`` changed, and counted the same way:

.. list-table::
   :header-rows: 1

   * - window depth
     - standard cells
     - without synthesis buffers
     - flops
     - cell area (um2)
   * - 1
     - 30,898
     - 28,607
     - 6,986
     - 572,019
   * - 2 (run 08)
     - 34,958
     - 32,740
     - 8,010
     - 657,803
   * - 3
     - 39,753
     - 37,572
     - 9,098
     - 747,892

Depth 1 comes nearest the planned 30,000 cells, so ``WINDOW_DEPTH`` is 1.
The reason run 01 gave for depth 2, that depth 1 leaves a bank no choice
between its entries, does not rule depth 1 out: review finding R2 governs
how a bank with two or more entries chooses, and at depth 1 a bank simply
issues in order. The change was reviewed before any work on it (findings
D1 to D7 in the design review), and the specification, reference model,
protocol models and testbench follow depth 1.

Outline
-------

The outline was fixed again by the rule of run 06, from the depth-1
netlist: every flop counted as its scan twin, a tie cell for each tie
load, the synthesis buffers left out, at 56% starting utilization::

    outline: cells 550543 um2, scan twins +101403 um2, tie copies +50890 um2, macros 807826 um2
    outline: core 2080.80 x 1296.54 um (343 rows of 4335 sites), utilization 56.0%, aspect 1.605
    outline: die 2092.32 x 1394.82 um, aspect 1.500, margins 5.76 um west and east, 49.14 um north and south

The die is 2,092.32 by 1,394.82 um (2,918,410 um2), 6.3% under the
depth-2 outline of 3,114,937 um2, which the specification holds as a
ceiling.

First layout at depth 1
-----------------------

The flow of run 08, unchanged, laid the depth-1 netlist out in about
four minutes. The band lost 45 um of height and the spine 74 um of width
(389.3 and 511.8 um), and the global route suffered first::

    [INFO GRT-9010] 12 gcell edges exceed the adjusted capacity by 14 tracks; all have free tracks.
    ...
    [INFO GRT-9010] 51 gcell edges exceed the adjusted capacity by 54 tracks; all have free tracks.
    global route after the last repair: setup 0.160 ns (total 0.000 ns), hold -0.041 ns

Sign-off's timing (``--only slack,electrical``) read setup +0.426 ns and
hold -0.023 ns, on one scan shift path into the clock-gated branch of the
tag unit, where the ECO's own timer had read +0.051 ns::

    fail hold/func/fast_1p32V_m40C: -0.023072 ns (at least 0),
      g_bank[1].u_queue.read_pointer_q[5]$_DFFE_PP0P_/Q to u_tag.enq_word_column_q[25]$_DFF_P_/SCD

The overflow is the subject of runs 10 to 12, and the hold gap of
run 14.
