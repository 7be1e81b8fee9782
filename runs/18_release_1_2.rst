Run 18: revision B as a metal-only change, release 1.2
======================================================

Run 18 is release 1.1's layout (run 17) with revision B of the
specification made in the metal layers alone, on the spare cells that run 17
placed for it. Revision B changes three read values: ``VERSION`` reads
0x5C02, ``IDCODE`` reads 0x2A5C0001, and the new read-only ``BIST_STATUS``
at 0x1B gives the memory test's done and any-fail flags through the request
channel. ``make signoff`` rebuilds release 1.1 from commit 51efa88 in its own
build folder (``make base``), shows it equal to the release's manifest, and
then runs the change (``make metal-eco``) on that base.

The change
----------

The revision B RTL touches the configuration read-back word
(``u_cfg.sts_data_q[1:0]``, loaded one cycle after a read leaves the input
register) and the TAP's shift register at Capture-DR
(``u_tap.dr_shift_q[29:28]``). Each of the four registers keeps its old
next-state logic, and a spare XNOR flips it where revision B reads
differently:

.. list-table::
   :header-rows: 1

   * - RTL change
     - registers
     - flipped when
     - gates
   * - ``VERSION`` 0x5C01 to 0x5C02, ``BIST_STATUS`` at 0x1B
     - ``u_cfg.sts_data_q[0]``, ``[1]``
     - read-back of 0x1F (both bits), of 0x1B with done (bit 0), of 0x1B
       with done and any of the 16 fail flags (bit 1)
     - address decode 5, fail flags OR 14, done and its AND 2, flips 2 OAI21
       and 2 XNOR, buffers 8
   * - ``IDCODE`` version field 1 to 2
     - ``u_tap.dr_shift_q[28]``, ``[29]``
     - Capture-DR with ``IDCODE`` selected
     - 3, and 2 XNOR, with two existing gates of the base (the NAND2 of the
       state's bits 0 and 3 and the OR4 of the instruction)

The TAP's state register and bit 0 of its instruction register reset to 1,
and the kit's flops reset only to 0, so synthesis stores them as their
complement. The first try read them as true values, and sign-off's
equivalence check failed on ``u_tap.dr_shift_q[28]`` and ``[29]``. The same
try added a ninth load to the state's bits 0 and 3, which drive eight
inputs, and the electrical check failed on fanout in every mode and corner.
The change script now reads those registers as stored and takes the base's
own NAND2 of bits 0 and 3, found by its function and inputs.

38 spares carry the change and 404 are left. No spare flop was needed and
no cell was retired, since every old next-state net still feeds its XNOR.
``runs/18_spares.rst`` lists each gate with its spare, its place and the
distance to the driver of each input. Six inputs lie more than 300 um from
their drivers, the longest 542 um (the decode of 0x1B and 0x1F into bit 1's
OAI21). Five of those are driven by spare buffers. The sixth, 362 um from
the AOI21 of done and any fail to its first buffer, has the layout's worst
data slew, 0.612 ns at the slow corner. The registers' data inputs (or the
inputs of the base's repeaters in front of them) moved to new nets driven
from 113 to 310 um away, by buffers for the read-back word and by the XNORs
for the TAP.

.. image:: eco_nets_run18.png
   :alt: run 18: the change's new nets in red, the nets that gained or lost a pin in blue, the spares used in green

The first pass routed only the change's 90 nets: the 38 new nets, 32
existing nets that gained or lost a pin (register outputs, the two gates of
the base that the change reads, and the four old next-state nets) and 20
tie nets that gave up inputs. ``scripts/eco_moved.py`` found no other net
moved. Two tie cells lost their last load and keep an open net.

.. list-table::
   :header-rows: 1

   * - layer
     - nets with changed wiring
   * - Metal1 (Via1 landings on cell pins)
     - 90
   * - Metal2, Metal3
     - 90, 83
   * - Metal4, Metal5
     - 45, 21
   * - Via1, Via2, Via3, Via4
     - 90, 83, 45, 21
   * - TopVia1, TopMetal1, TopVia2, TopMetal2
     - none

(``scripts/def_layer_diff.py`` on the base's DEF and run 18's.)

Trials
-------

Each trial was judged with sign-off's ``--only`` run of the checks it
touched, on a build of the same base in a scratch folder.

.. list-table::
   :header-rows: 1

   * - trial
     - outcome
   * - registers read as true values, no fanout care
     - equivalence failed on ``u_tap.dr_shift_q[28]`` and ``[29]``; fanout 9
       of 8 on the TAP state's bits 0 and 3
   * - polarity as stored, base gates by query
     - every check passed; worst data slew 0.739 ns at a register's data
       input, an XNOR driving 250 um
   * - flips ahead of the repeaters, buffers after the XNORs, reach by driver
     - 0.653 ns; the first pass moved twelve other nets beside a long net
       of the change
   * - a spare left out where other nets moved (two passes)
     - only the change's nets routed; whole sign-off recorded (SIGNOFF PASS,
       30 passed); worst data slew 0.720 ns at an XNOR's output, where the
       second pass had parted the XNOR from its buffer
   * - read address bit 2 buffered, reach excess counted five times (kept)
     - 0.612 ns at a buffer's input; one pass, no other net moved

Paths through the change
------------------------

``make eco-paths`` timed every path through the change's nets in each mode
and corner, on sign-off's extraction of run 18, one mode and corner a
session:

::

    mode     corner            paths  setup_ns  hold_ns  slew_ns
    func     slow_1p08V_125C      61     1.573    1.084    0.612
    func     typ_1p20V_25C        60     3.715    0.632    0.358
    func     fast_1p32V_m40C      61     4.921    0.386    0.209
    shift    slow_1p08V_125C      61    34.433    1.084    0.612
    shift    fast_1p32V_m40C      61    37.781    0.386    0.209
    capture  slow_1p08V_125C      61     1.573    1.084    0.612
    bist     fast_1p32V_m40C      61     4.921    0.386    0.209
    64 paths from start to end through the change; worst slew 0.612 ns at spare_spine_south_aoi21_2/Y in func at slow_1p08V_125C
    eco_paths PASS: every path through the change keeps 0.1 ns of setup and hold, and every pin of its nets a slew within 0.75 ns

``runs/18_paths.rst`` lists the 64 paths with both slacks. The least
setup slack, +1.573 ns, is from bit 1 of the read address to
``u_cfg.sts_data_q[0]`` at the slow corner, and the least hold slack,
+0.386 ns, is the TAP's shift from ``u_tap.dr_shift_q[30]`` into
``[29]`` at the fast corner. No hold fix was needed. Capture and bist
read as func, since the change's paths carry no test input.

Sign-off
--------

The whole sign-off ran through ``make signoff`` with ``--record`` on the
working tree at commit d954a8e, whose build had rebuilt release 1.1 from
its commit, matched its manifest and made the change, and then with
``--release`` on a clean checkout of commit 8947283, which adds the
recorded figures, documents and a fix of the own checks' inputs (below).
Sign-off's goals keep the metal change's cell counts at 0 and record its
rerouted nets::

    make signoff SIGNOFF_FLAGS=--record
    PASS  frozen       9 of 9 items passed, 219 s
    PASS  drc          3 of 3 items passed, 1525 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       35 figures were written to runs/signoff.csv, not compared
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=90
    SIGNOFF PASS hailstone_sched: 30 passed; not applicable: rebuilt, levels, faults, record

The release run rebuilt release 1.1 in its own build folder (2 min 52 s at
the tree's 8 threads), matched its manifest and made the change with the
same final DEF and netlist as the record run's build::

    base_check PASS: 1.1: 4 of 4 files match runs/releases/1.1.sha256
    eco_moved PASS: only the 90 nets of the change were routed again

    make signoff SIGNOFF_FLAGS=--release
    PASS  frozen       9 of 9 items passed, 213 s
    PASS  lvs          10 of 10 items passed, 479 s
    PASS  drc          3 of 3 items passed, 491 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS hailstone_sched: 31 passed; not applicable: rebuilt, levels, faults

A first release run on a clean checkout of commit dd36b93 gave the same
sign-off verdict (31 passed), but its own checks stopped at the outline
check, which read the floorplan of the full flow of the current RTL, a
build that a clean checkout of release 1.2 does not make. In the record
run's working tree that check had read run 17's floorplan, left in the
build folder by release 1.1's own build, which is the base's. Commit
8947283 points the outline and scan checks at the base release's floorplan
and scan report, and the release was run again.

An earlier whole sign-off with ``--record`` on the fourth trial's layout
(commit b3dc9ec) also passed (30 passed, frozen included). It wrote no
figure of the frozen check, because no goal named one then; the goals were
added and the kept layout was recorded afresh.

The own checks of ``make signoff`` passed on the kept layout::

    current_density PASS: worst 0.763 of the limit          (BIST peak)
    current_density PASS: worst 0.329 of the limit          (functional peak)
    clock_slew PASS: func slow_1p08V_125C: worst 0.80 of the limit   (0.240 ns)
    outline_utilization PASS: 56.34% against 55.50 to 56.50%
    spares_outputs PASS: 404 spare cells free with open outputs, 38 used with loads on their outputs
    spares_used PASS: the 38 used spare cells are those in .../metal_eco/spares.tsv, with the same inputs off their ties
    xstate_reset PASS: 82 samples of the control outputs, none unknown
    scan_shift PASS: 9 chains
    bist_faults PASS: 6 runs, 20 faulted SRAMs flagged and no other flag set, BIST_STATUS right during and after each run, 48 commands through
    eco_paths PASS: every path through the change keeps 0.1 ns of setup and hold, and every pin of its nets a slew within 0.75 ns

Run 17 and run 18
-----------------

Run 17 figures are from the report of release 1.1's release run, run 18's
from the record run above (the release run gave the same).

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 18
   * - worst setup, slow corner (func, capture, bist; shift)
     - +0.701; +2.553 ns
     - +0.702; +2.538 ns
   * - worst hold, fast corner
     - +0.119 ns
     - +0.119 ns
   * - clock slew, slow corner (own check)
     - 0.240 ns
     - 0.240 ns
   * - worst data slew
     - 0.607 ns
     - 0.612 ns, at a spare buffer's input
   * - DRC (main and extra rules), LVS
     - clean
     - clean
   * - static drop, BIST and functional peaks
     - 0.437% and 0.380%
     - 0.437% and 0.380%
   * - current density, BIST and functional peaks
     - 0.763 and 0.329 of the limit
     - 0.763 and 0.329 of the limit
   * - power, BIST and functional peaks
     - 104.98 and 47.66 mW
     - 104.98 and 47.67 mW
   * - port-register skew, register skew
     - 0.225 and 0.640 ns
     - 0.225 and 0.640 ns
   * - wire length, vias
     - 3,858,352 um, 359,173
     - 3,867,822 um, 359,477
   * - coverage, lines and branches
     - 99.2% and 98.0%
     - 99.2% and 98.0%
   * - mutants caught, all and control logic
     - 29 of 30, 19 of 20
     - 30 of 30, 18 of 20

What failed or was not run
--------------------------

* The change needed no spare flop and retired no cell, and every item of
  revision B fits the spares within reach, so nothing is left for a base
  layer change.
* Sign-off's mutants of the control logic caught 18 of 20 against 19 of 20
  in release 1.1. No drawn mutant lies on revision B's lines. The bank-2
  refill mutant stayed undecided and counts as a survivor
  (*Hailstone-SCHED verification*, Known weaknesses).
* Only the memory test with planted faults can set a fail flag, and it is
  not one of sign-off's benches, so a mutant of ``BIST_STATUS`` bit 1
  drawn by sign-off would survive. Hand edits of that bit were caught by
  the memory test and listed in the verification document.
* The SRAM clock lead and the global route are run 17's, since the clock
  tree and base wiring are unchanged. The first global route's one edge
  over capacity, port-register skew 0.225 ns against the 0.2 ns aim (one
  attempt) and register skew 0.640 ns stay open from release 1.1, as does
  throughput from empty queues (0.9998).
* Not run: dynamic drop, electromigration of signal wires, chip-level
  timing with the views.
