Hailstone-SCHED synthesis of the gated RTL
==========================================

Hailstone-SCHED is synthesized as one flat block at the slow corner against
the 7.14 ns clock of ``core_clk``, with every register kept at its own
polarity. Release 1.1 gates three groups of registers that release 1.0
(RTL of commit 9c95c43) clocked freely: the BIST collars (commit ccae60a,
16 gates), the bank queues (8a26f82, 16 gates) and the bank timers
(5a44c7e, 64 gates). *Hailstone-SCHED implementation plan* (Clocking)
gives 30,162 cells for release 1.0 and 31,360 for the gated RTL of commit
51efa88, and leaves unexplained the +1,154 seen when the collars and
timers are gated together.

That difference does not come from the gates. Synthesis is deterministic,
but its default build lands in one of two outcomes about 950 cells apart,
and which one it reaches depends on the seed and on any change of the
logic, down to one bit of a constant. Release 1.0 and revision B landed in
the smaller outcome and release 1.1 in the larger. The gates themselves
add about 250 cells.

Runs
----

Every synthesis below ran ``make synth`` in the working tree at commit
bcd0582 with ``SYNTH_THREADS=4``, one build folder each under ``build/``.
The synthesis script, its settings and the tool version are the same at
9c95c43, 51efa88 and bcd0582. Each run read the RTL of a tree made with
``git archive 9c95c43 rtl constraints``, onto which the gating commits
were applied with ``git show COMMIT -- rtl | git apply``, and the
constraints of commit 51efa88. The tree with all three gating commits is
byte-identical to ``rtl/`` of 51efa88. Revision B is ``rtl/`` of bcd0582.
The command was::

    make synth BUILD_DIR=build/runs/NAME SYNTH_THREADS=4 \
      RTL_FILES="$(echo build/trees/TREE/rtl/*.sv)" FLOW_SDC=build/trees/TREE/constraints/func.sdc

Unless a table says otherwise, a run used the default settings, which
are effort 2 (``SYNTH_EFFORT``) and seed 0. Effort 3 was set with
``SYNTH_EFFORT=3``. Runs at other seeds, the best of several seeds and the
runs with the hierarchy kept used a copy of the synthesis script in the
build folder, whose changes are given in *Tools*, section "Seeds and
effort of synthesis". Cells are the standard cells of the
flow's count, without the 16 SRAMs, and "without buffers" leaves out the
``sg13g2_buf_*`` cells. Areas are LEF areas of the standard cells.

Counts at the default settings
------------------------------

.. list-table:: Default settings (effort 2, seed 0), constraints of 51efa88
   :header-rows: 1

   * - RTL
     - commits
     - cells
     - without buffers
     - area (um2)
     - against 1.0
   * - release 1.0
     - 9c95c43
     - 30,162
     - 28,027
     - 567,481
     -
   * - collars gated
     - 9c95c43, ccae60a
     - 30,111
     - 28,056
     - 566,229
     - -51
   * - queues gated
     - 9c95c43, 8a26f82
     - 30,280
     - 28,008
     - 568,070
     - +118
   * - timers gated
     - 9c95c43, 5a44c7e
     - 30,277
     - 28,313
     - 568,680
     - +115
   * - collars and queues
     - 9c95c43, ccae60a, 8a26f82
     - 31,235
     - 29,019
     - 575,096
     - +1,073
   * - collars and timers
     - 9c95c43, ccae60a, 5a44c7e
     - 31,316
     - 29,076
     - 577,101
     - +1,154
   * - queues and timers
     - 9c95c43, 8a26f82, 5a44c7e
     - 30,413
     - 28,149
     - 570,438
     - +251
   * - release 1.1
     - 51efa88
     - 31,360
     - 29,103
     - 578,500
     - +1,198
   * - revision B
     - bcd0582
     - 30,523
     - 28,242
     - 571,569
     - +361

These reproduce every figure of the plan. The jump is not tied to the
collars and timers, because the collars with the queues jump as well.
Release 1.0 with its own constraints of 9c95c43, which lack the data slew
limit, gave the same netlist byte for byte.

Repeatability
-------------

The same sources and settings gave the same netlist in every repeat.
Changes that leave the logic alone changed nothing, while a one-bit change
of a constant in the TAP or the configuration registers moved the count by
up to 980 cells either way.

.. list-table:: Default settings, RTL of 9c95c43 and 51efa88
   :header-rows: 1

   * - change
     - release 1.0 (30,162)
     - release 1.1 (31,360)
   * - the same run again
     - not run
     - identical netlist
   * - 2 threads instead of 4
     - not run
     - identical netlist
   * - source files in reverse order
     - identical netlist
     - identical netlist
   * - a comment line at the top of ``tag_unit.sv``
     - identical netlist
     - identical netlist
   * - internal signal ``advance`` of the tag unit renamed
     - identical netlist
     - identical netlist
   * - ``IDCODE_VALUE`` 0x1A5C0001 to 0x2A5C0001
     - 31,108 (+946)
     - 30,380 (-980)
   * - ``VERSION`` 0x5C01 to 0x5C02
     - 30,108 (-54)
     - 30,403 (-957)

Seeds
-----

Each RTL was synthesized at seeds 0 to 12. The 117 counts fall into two
groups with none between 30,649 and 31,144. The larger outcome was reached
by 17 runs spread over seven of the nine RTLs, and it always holds 4,956
to 5,129 inverters against 4,038 to 4,511 in the smaller.

.. list-table:: Effort 2, seeds 0 to 12, 13 runs of each RTL
   :header-rows: 1

   * - RTL
     - seed 0
     - smaller outcome: runs
     - range
     - median
     - median against 1.0
     - larger outcome: runs
     - counts
   * - release 1.0
     - 30,162
     - 11
     - 30,136 to 30,378
     - 30,218
     -
     - 2
     - 31,165, 31,185
   * - collars gated
     - 30,111
     - 9
     - 30,087 to 30,403
     - 30,166
     - -52
     - 4
     - 31,144 to 31,274
   * - queues gated
     - 30,280
     - 12
     - 30,042 to 30,452
     - 30,240
     - +22
     - 1
     - 31,287
   * - timers gated
     - 30,277
     - 13
     - 30,219 to 30,587
     - 30,360
     - +142
     - 0
     -
   * - collars and queues
     - 31,235
     - 8
     - 30,051 to 30,287
     - 30,224
     - +6
     - 5
     - 31,234 to 31,287
   * - collars and timers
     - 31,316
     - 12
     - 30,246 to 30,598
     - 30,326
     - +108
     - 1
     - 31,316
   * - queues and timers
     - 30,413
     - 11
     - 30,316 to 30,553
     - 30,382
     - +164
     - 2
     - 31,385, 31,426
   * - release 1.1
     - 31,360
     - 11
     - 30,386 to 30,594
     - 30,464
     - +246
     - 2
     - 31,360, 31,451
   * - revision B
     - 30,523
     - 13
     - 30,258 to 30,649
     - 30,425
     - +207
     - 0
     -

The +1,198 of release 1.1 at seed 0 therefore splits into +56 of release
1.0's seed 0 below its median, +246 for the gates (medians of the smaller
outcome) and +896 for the larger outcome. Revision B's 837 cells fewer
than release 1.1 are mostly the larger outcome left behind, because in the
smaller outcome its median is only 39 cells below that of release 1.1.

The two outcomes
----------------

The larger outcome is a different mapping of the whole block. It reads
many register outputs and next values in both phases, so it holds about
710 more inverters, 220 more ``a22oi`` and ``a221oi`` cells and 110 more
cells of drive strength 2, and about 210 fewer ``a21o``, ``a21oi`` and
``o21ai`` cells. The open row register of the bank timers shows it
plainly. In the larger outcome the next value of each of its 256 bits
(16 banks of 16 bits) is built as a ``sg13g2_nand2_1`` and an inverter,
and one ``a22oi`` cell reads both phases as a bit of a row compare. That
holds for all 256 bits in every one of the 17 larger-outcome runs. In the
27 smaller-outcome runs checked (three of each RTL), 7 to 251 of the bits
have their next value behind an inverter that other cells read too.

.. list-table:: Cells by kind. Medians where runs are given, taken row by
   row, so the rows of a median column need not add up to its total
   :header-rows: 1

   * - kind
     - 1.0, seed 0
     - 1.1, seed 0
     - 1.0, smaller (11 runs)
     - 1.0, larger (2)
     - 1.1, smaller (11)
     - 1.1, larger (2)
     - 1.0, effort 3 (4)
     - 1.1, effort 3 (4)
   * - flops
     - 7,002
     - 7,002
     - 7,002
     - 7,002
     - 7,002
     - 7,002
     - 7,002
     - 7,002
   * - clock gates
     - 147
     - 243
     - 147
     - 147
     - 243
     - 243
     - 147
     - 243
   * - buffers
     - 2,135
     - 2,257
     - 2,084
     - 2,252
     - 2,155
     - 2,272
     - 1,989
     - 1,925
   * - inverters
     - 4,126
     - 5,057
     - 4,279
     - 4,992
     - 4,275
     - 5,042
     - 3,216
     - 3,126
   * - ``xor2``, ``xnor2``
     - 2,077
     - 1,959
     - 2,026
     - 1,955
     - 2,010
     - 1,949
     - 1,937
     - 1,968
   * - ``a22oi``, ``a221oi``
     - 5,439
     - 5,723
     - 5,523
     - 5,744
     - 5,542
     - 5,727
     - 4,190
     - 4,149
   * - ``a21o``, ``a21oi``, ``o21ai``
     - 2,403
     - 2,217
     - 2,440
     - 2,229
     - 2,455
     - 2,241
     - 4,255
     - 4,198
   * - ``nand2`` to ``nand4``, ``nor2`` to ``nor4``
     - 5,869
     - 5,912
     - 5,860
     - 5,837
     - 6,002
     - 5,944
     - 6,258
     - 6,520
   * - ``and2`` to ``and4``, ``or2`` to ``or4``
     - 944
     - 971
     - 862
     - 998
     - 768
     - 966
     - 770
     - 850
   * - ``mux2``, tie cells
     - 20
     - 19
     - 19
     - 19
     - 19
     - 18
     - 20
     - 20
   * - of all these, drive strength 2 and up, buffers aside
     - 26
     - 181
     - 35
     - 145
     - 27
     - 178
     - 33
     - 34
   * - total
     - 30,162
     - 31,360
     - 30,218
     - 31,175
     - 30,464
     - 31,406
     - 29,784
     - 29,944

The extra cells are spread over every unit of the block, including the
window, the tag unit and the logic shared between units, none of which
the gating commits touched. Release 1.0 at seed 5, which reached the larger
outcome with the same RTL, adds cells to the same units as release 1.1 at
seed 0 does, and about as many. Registers and clock gates are
counted in the unit of their name, and any other cell in the unit whose
registers, gates or SRAMs it reaches, or as shared where it reaches
several (``python3 scripts/cell_units.py NETLIST ...`` on the flat
netlists). Units are summed over the 16 banks.

.. list-table:: Cells by unit, default settings but for the seed
   :header-rows: 1

   * - unit
     - 1.0, seed 0
     - 1.1, seed 0
     - 1.1 against 1.0
     - 1.0, seed 5
     - seed 5 against seed 0
   * - ``g_bank[b].u_queue``
     - 1,668
     - 1,809
     - +141
     - 1,819
     - +151
   * - ``g_bank[b].u_sram``, collar aside
     - 5,169
     - 5,202
     - +33
     - 5,187
     - +18
   * - ``g_bank[b].u_sram.u_collar``
     - 1,655
     - 1,794
     - +139
     - 1,763
     - +108
   * - ``g_bank[b].u_timing``
     - 5,880
     - 6,260
     - +380
     - 6,119
     - +239
   * - ``g_bank[b].u_window``
     - 6,007
     - 6,191
     - +184
     - 6,133
     - +126
   * - ``u_pick``
     - 2,870
     - 2,860
     - -10
     - 2,865
     - -5
   * - ``u_tag``
     - 2,299
     - 2,384
     - +85
     - 2,364
     - +65
   * - ``u_egress``
     - 1,249
     - 1,253
     - +4
     - 1,247
     - -2
   * - ``u_ingress``
     - 97
     - 101
     - +4
     - 103
     - +6
   * - ``u_cfg``
     - 590
     - 602
     - +12
     - 602
     - +12
   * - ``u_tap``
     - 212
     - 221
     - +9
     - 220
     - +8
   * - ``u_mbist``
     - 220
     - 231
     - +11
     - 226
     - +6
   * - reset stages
     - 36
     - 36
     - 0
     - 36
     - 0
   * - shared between units
     - 2,200
     - 2,406
     - +206
     - 2,471
     - +271
   * - read by outputs only
     - 10
     - 10
     - 0
     - 10
     - 0
   * - total
     - 30,162
     - 31,360
     - +1,198
     - 31,165
     - +1,003

With the hierarchy of every unit kept (logic still optimized across the
borders, default settings otherwise) the two RTLs gave 30,715 and 31,928
cells. That is +1,213 with 928 more inverters, the same signature, so the
tables above count flat netlists.

By the synthesis estimate of the layout, every run at effort 2 meets the
clock, with 0.000 to 0.190 ns to spare. The 17 larger-outcome runs have
0.031 ns on average and the 100 smaller-outcome runs 0.049 ns, so the
larger outcome buys no timing.

Cost of the gates
-----------------

Compared within the smaller outcome, release 1.1 is 246 cells above
release 1.0 at the median. The gates and the logic of their enables sit
in the timers (+152 with 64 gates) and queues (+55 with 16 gates). The
collars' 16 gates add only 7 cells at the median. The other units move by
less than the spread between seeds.

The timers keep their own hold behind the gate, as the plan describes. The
gate opens only on a load, a count or reset, so with ``scan_en`` low the
hold branch can never be taken, and it now costs cells for nothing. A
trial that dropped the count condition from the timer's register update
(the branch ``else if (count_enable && !zero_flag_q)`` of
``bank_timing.sv`` made a plain ``else``, RTL of 51efa88 otherwise) saved
511 cells in the timers and 559 in the block. That RTL was neither
simulated nor proved, and the same change to the queues and collars was
not tried.

.. list-table:: Cells by unit, medians of the smaller outcome over seeds 0 to 12, effort 2,
   taken row by row
   :header-rows: 1

   * - unit
     - 1.0 (11 runs)
     - 1.1 (11 runs)
     - 1.1 against 1.0
     - 1.1, timer hold dropped (11 runs)
     - against 1.1
   * - ``g_bank[b].u_queue``
     - 1,670
     - 1,725
     - +55
     - 1,738
     - +13
   * - ``g_bank[b].u_sram``, collar aside
     - 5,169
     - 5,183
     - +14
     - 5,183
     - 0
   * - ``g_bank[b].u_sram.u_collar``
     - 1,655
     - 1,662
     - +7
     - 1,666
     - +4
   * - ``g_bank[b].u_timing``
     - 5,827
     - 5,979
     - +152
     - 5,468
     - -511
   * - ``g_bank[b].u_window``
     - 6,045
     - 6,080
     - +35
     - 6,073
     - -7
   * - ``u_pick``
     - 2,873
     - 2,867
     - -6
     - 2,844
     - -23
   * - ``u_tag``
     - 2,302
     - 2,295
     - -7
     - 2,298
     - +3
   * - ``u_egress``, ``u_ingress``, ``u_cfg``, ``u_tap``, ``u_mbist``
     - 2,368
     - 2,366
     - -2
     - 2,367
     - +1
   * - reset stages
     - 36
     - 36
     - 0
     - 36
     - 0
   * - shared between units
     - 2,305
     - 2,253
     - -52
     - 2,268
     - +15
   * - total (median of the totals)
     - 30,218
     - 30,464
     - +246
     - 29,905
     - -559

Settings
--------

Effort 3 builds at effort 2 as well and keeps the better by its estimate,
and the best of several seeds does the same across seeds. Neither reached
the larger outcome in any run, and each avoided the jump on release 1.1.
Effort 3 also gave 29,734 cells for the collars and timers gated, against
31,316 at the default.

.. list-table:: Cells by setting
   :header-rows: 1

   * - synthesis
     - 1.0 (9c95c43)
     - 1.1 (51efa88)
     - revision B (bcd0582)
     - wall time of one run, 1.1
   * - effort 2, seed 0 (the default)
     - 30,162
     - 31,360
     - 30,523
     - 5 s
   * - effort 2, median of seeds 0 to 12
     - 30,314
     - 30,472
     - 30,425
     -
   * - effort 2, best of seeds 0 to 3
     - 30,141
     - 30,450
     - 30,381
     -
   * - effort 2, best of seeds 0 to 7
     - 30,141
     - 30,386
     - 30,296
     - 28 s
   * - effort 3, seed 0
     - 29,896
     - 29,828
     - 29,745
     - 31 s
   * - effort 3, seeds 1 to 3
     - 29,749 to 29,785
     - 29,883 to 30,044
     - not run
     -

At effort 3 and seed 0 the counts without buffers are 27,903 (1.0),
27,961 (1.1) and 27,814 (revision B), and the areas 563,358, 567,180 and
567,354 um2. The estimate met the clock with 0.001 to 0.10 ns to spare in
all ten effort 3 runs.

Conclusion
----------

The +1,154 of the plan, and the +1,198 of release 1.1, are a jump of the
synthesis between two outcomes and not a cost of the gates. The default
synthesis is a single build at effort 2 and seed 0, and any change of the
logic can move it between a mapping of 30,042 to 30,649 cells and one of
31,144 to 31,451 (seeds 0 to 12 of nine RTLs). The larger mapping adds
some 950 cells, mostly inverters, spread over every unit, and gains
nothing by the estimate. Release 1.1 at seed 0 took the larger one, and
release 1.0 and revision B the smaller, which also accounts for revision
B's 837 cells fewer. The gates cost about 250 cells (0.8%). The timers'
hold behind their gates is RTL that costs area for nothing, about 560
cells.

The fix belongs to the next base release. Synthesis at effort 3 (or as the
best of several seeds) avoids the larger outcome at about six times the
run time, and cell counts of two releases should be compared over several
seeds rather than one. Dropping the timers' hold needs a proof that the
gate covers it first. Neither ``rtl/`` nor the synthesis script was
changed here.

What was not run
----------------

No netlist of this trace was placed, routed, timed after layout, checked
for equivalence or simulated, including those at effort 3 and the RTL
without the timer hold, so their timing rests on the synthesis estimate
alone. Seeds went from 0 to 12 at effort 2, and effort 3 ran at seeds 0 to
3 for releases 1.0 and 1.1 and at seed 0 for revision B and for the
collars and timers gated. Effort 4, other synthesis goals and power
figures were not tried. The repeat run and the 2-thread run were made on
release 1.1 only. The open row bits were checked in 44 of the 117 seed
runs.

Timer hold removed
------------------

Commit 3daec31 makes the count arm of each timer a plain ``else``, as in
the trial above, on the RTL of revision B. A gate now holds its timer
alone. The change was proved equal to release 1.2 and passed the bench
(*Hailstone-SCHED verification*, sections Results and Clock gates). Each run used ``make synth`` with ``SYNTH_THREADS=4`` and
seed 0, in a build folder of its own, on ``rtl/`` of commit 8cac886 (the
same as that of revision B) and of 3daec31. The 6.25 ns runs read a copy of
the constraints in which ``core_period`` of ``func.sdc`` is 6.25 ns, the
period that the block is moving to. That copy was not committed. The
timers' column is ``g_bank[b].u_timing`` summed over the 16 banks, from
``scripts/cell_units.py``, and its 880 registers and 80 gates are the same
in every run.

.. list-table:: Cells before and after, seed 0
   :header-rows: 1

   * - synthesis
     - RTL
     - cells
     - without buffers
     - area (um2)
     - timers
     - estimate, to spare
   * - effort 2 (the default), 7.14 ns
     - 8cac886
     - 30,523
     - 28,242
     - 571,569
     - 5,973
     - 0.06 ns
   * -
     - 3daec31
     - 29,834 (-689)
     - 27,667 (-575)
     - 565,672 (-5,897)
     - 5,436 (-537)
     - 0.000 ns
   * - effort 3, 7.14 ns
     - 8cac886
     - 29,745
     - 27,814
     - 567,354
     - 5,767
     - 0.03 ns
   * -
     - 3daec31
     - 29,613 (-132)
     - 27,500 (-314)
     - 565,064 (-2,290)
     - 5,477 (-290)
     - 0.02 ns
   * - effort 3, 6.25 ns
     - 8cac886
     - 29,886
     - 28,283
     - 567,087
     - 5,813
     - 0.02 ns
   * -
     - 3daec31
     - 29,516 (-370)
     - 27,767 (-516)
     - 563,642 (-3,445)
     - 5,372 (-441)
     - 0.007 ns

The timers lose 290 to 537 cells, which matches the 511 of the trial (a
median over 13 seeds, where these are seed 0 alone). The rest of the block
moved by -152 cells at the default, +158 at effort 3 and +71 at 6.25 ns,
within the spread between seeds. Every run met its clock by the synthesis
estimate, the default after the change with no margin left. The latest
path started in ``bank_timing`` in one run only, at effort 3 before the
change, from ``waiting_q`` of bank 14 into the pick's order, a register
that the change leaves alone. The counts before the change equal those of
revision B in the tables above.

No netlist of this section was placed, routed or checked for equivalence,
and no seed other than 0 was run. Of gate-level simulation, only the check
from an unknown start ran, on the default netlist after the change, and it
found no unknown control output. The queues' and collars' own holds were
left as they are.

Mapping of release 2.0
----------------------

Release 2.0 is synthesized at effort 2 and seed 0, named in the build's
settings (``SYNTH_SEED``), rather than at effort 3. Both builds of the
release's RTL at 6.25 ns land in the smaller mapping, 29,738 cells at
effort 3 and 29,746 at effort 2, well under 30,400, which lies between the
two mappings. Laid out with the same flow, the two netlists came apart (run 19).
Both layouts from the effort 3 netlist, with and without the pick's fence,
missed setup by 2.15 and 2.29 ns before the repair stage. The one timed at
sign-off (trial 19b) missed reset recovery by up to 2.17 ns on 240
endpoints, with the core reset behind its planned tree rebuilt by the
repair tool into chains of 20 and more buffers. Both layouts from the effort
2 netlist, with and without the fence, met setup by +0.12 and +0.47 ns
before the repair stage. The netlists drive the
reset registers the same way (4,762 and 1,805 reset pins on the two main
reset nets of each), and the cause in the effort 3 netlist was not traced
further.

The flow now stops when synthesis lands above 30,400 cells, so that the
larger mapping is never taken by default. A change of the RTL that moves
the build there needs a seed chosen again, and the choice recorded with
its count.
