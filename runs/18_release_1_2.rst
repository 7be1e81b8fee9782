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
distance to the driver of each input. Every input more than 300 um from
its driver is driven by a spare buffer, the longest 542 um (the decode of
0x1B and 0x1F into bit 1's OAI21). The registers' data inputs (or the
inputs of the base's repeaters in front of them) moved to new nets driven
from 113 to 310 um away.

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

|eco_paths|

Sign-off
--------

|signoff_lines|

Run 17 and run 18
-----------------

|comparison|

What failed or was not run
--------------------------

|open_items|
