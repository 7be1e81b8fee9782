Hailstone-SCHED integration notes
=================================

Hailstone-SCHED is handed to the chip as one flat hard block in IHP
SG13G2. It contains the scheduler's standard cells and its 16 SRAMs,
routed on Metal1 to Metal5, and its power grid on Metal5 and TopMetal1.
The chip feeds the grid from its own TopMetal2 grid through four taps
per rail, and clocks the block with ``core_clk`` and ``tck``. What the
block does at its ports is specified in *Hailstone-SCHED interface*, and
its structure, clocking and floorplan in *Hailstone-SCHED implementation
plan*.

Release 2.3 is the 160 MHz grade of the block, with ``core_clk`` at
6.25 ns. Its outline, pins, pin order and supply taps are release 2.2's,
which are release 1.2's, so it drops into a chip in place of release 2.2
with no change at the block's edge. What changes for the chip is inside
the outline, in the timing views and in the TAP's update edge:

* New RTL: the TAP loads the start bit and the instruction on the falling
  edge of ``tck`` in Update-DR and Update-IR, as IEEE 1149.1 requires,
  and the memory test's fail flags keep their value through a core reset
  (*Hailstone-SCHED interface*, section Memory built-in self-test and
  TAP). A tester that follows the standard needs no change.
* A new layout with its own placement, clock tree and wiring, so a chip
  that carries release 2.2 takes new masks for every layer of the block.
* New timing views (Liberty at both corners), netlist, parasitics and
  SDC, which replace release 2.2's. The ports' arcs, their pins and
  clocks are of the same kinds, but their figures differ, as do the
  registers' clock arrivals (section Clocks), so the chip's timing is run
  again with the new views.
* The abstract's pins, outline, supply taps and obstructions are release
  2.2's; only the antenna figures of the pins (the partial metal and cut
  areas that the block's own wires give) differ.

Sign-off's frozen check compares the final layout's ports, pins, pin
order and outline with release 2.2's final layout, rebuilt from its
commit, and the supply taps are the same TopMetal1 pin shapes. Release
2.1 replaced release 2.0, whose SRAM strips stood 25.9 um further from the
west and east edges; its pins were the same.

Release 2.3's slack and power are given in the release table of the
README, *Hailstone-SCHED*, section Targets and results. Every other figure
in these notes comes from a table that a script generates from the layout
of record and its sign-off run, and each table names that run (here
|timing_run|). ``make handoff`` regenerates all of them, and ``make views``
writes the views below.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``hailstone_sched.gds``
     - the layout, SRAMs included as the kit's cells
   * - ``hailstone_sched.lef``
     - the abstract: outline, pins, supply taps and obstructions
   * - ``hailstone_sched.v``
     - the final netlist, scan chains and clock tree included
   * - ``hailstone_sched_slow.lib``, ``hailstone_sched_fast.lib``
     - timing views at 1.08 V, 125 C and at 1.32 V, -40 C, each written
       in a session of its own corner from the functional constraints
       without their driving cells
   * - ``hailstone_sched_slow.spef``, ``hailstone_sched_fast.spef``
     - parasitics of each corner, extracted by OpenROAD from the final DEF
       with the kit's nominal rules and the capacitance scaled by 1.12 and
       0.88, as sign-off extracts them
   * - ``hailstone_sched_func.sdc``, ``_shift.sdc``, ``_capture.sdc``,
       ``_bist.sdc``
     - the constraints of each mode as sign-off reads them, written flat
       with their case analysis, port budgets and exceptions

The func constraints hold ``scan_en`` and ``test_mode`` low, as the
chip's functional mode must. The timing views come from the flow's
functional constraints, which leave both inputs free, so the views also
carry their arcs, both bounded by the 40 ns shift period. The views
describe no other mode.

Abstract
--------

.. include:: ../runs/handoff/abstract.rst

The view obstructs |obstructed_layers| over the whole outline, so the chip
can route over the block on |free_layers| only. TopMetal2 is left wholly
to the chip, and the block has no shape on it.

Signal pins
~~~~~~~~~~~

Requests enter on the west edge, commands leave on the east edge and the
status channel on the north edge. Clocks, resets, the TAP and the scan
ports are on the south edge, at the south end of the spine. Every signal
pin is a rectangle at the die's edge.

.. include:: ../runs/handoff/pins.rst

Supply taps
~~~~~~~~~~~

Each rail has four taps on TopMetal1, at a quarter and three quarters of
the width on the north and south edges, with VDD and VSS side by side.
The chip's TopMetal2 grid must land on each tap with TopVia2. The solver
fed each rail at all four taps with ideal sources, so the chip's grid
must hold the four taps of a rail at one voltage. At 1.25 times the BIST
peak a rail draws |rail_current| and the busiest tap |tap_current|.

.. include:: ../runs/handoff/taps.rst

Clocks
------

``core_clk`` enters on Metal2 at the south end of the spine (see the
signal pins) and is rooted in the centre of the band. ``tck`` clocks the
TAP and scan chain 8, and is asynchronous to ``core_clk``. Sign-off times
both at a 50% duty cycle, ``core_clk`` at 6.25 ns (160 MHz, and 40 ns in
shift) and ``tck`` at 50 ns.

.. include:: ../runs/handoff/clocks.rst

The chip must deliver each clock with an edge no slower than the one in
the table above (|core_clk_slew| at ``core_clk`` at the slow corner),
because the block's tree was built and timed from it and holds every
clock-path slew under 0.3 ns. A duty cycle away from 50% must stay within
the slack of the tightest pulse-width check in func at the slow corner,
which the README's release table gives. The falling edge of ``tck``
launches ``tdo``.

The SRAM clock pins lead their tile registers on purpose, by at least
1.0 ns at the slow corner and 0.4 ns at the fast one, and hold repair pads
the SRAM inputs for the rest of the macro's input hold. The chip's clock
tree sees only the ``core_clk`` pin and none of this.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's
registers, |core_latency_slow| after ``core_clk`` at the slow corner and
|core_latency_fast| at the fast corner. The chip must therefore clock the
neighbouring registers at that latency, which it does by treating the
block's ``core_clk`` pin as a sink with this insertion delay. The
request inputs share their pins with the configuration packets, whose
3.6 ns binds over the requests' 3.2 ns, so the constraints give every
request input 3.6 ns.

The port delays are the specification's, in ns, and are those of release
1.2, so the chip's logic and wires outside the block keep their budgets.
The shorter period is taken from the block's side. After the 0.2 ns setup
uncertainty, a request or status port leaves the block 6.25 - 3.6 - 0.2 =
2.45 ns between the pin and its register, and a command port
6.25 - 2.9 - 0.2 = 3.15 ns. *Timing constraints*, section Port budgets,
gives every port's figures.

.. include:: ../runs/handoff/budgets.rst

The path register column names, for each group, the register at the end
of a worst setup or hold path that lies furthest from the mean arrival.
Clock gates on port paths, such as those of the east buffer behind
``cmd_ready``, are not registers and do not count. Sign-off's port-register
skew takes every register on a path from or to a port, the scan and TAP
ports included, and was |port_skew| at the slow corner (section Clocks).

Liberty views
~~~~~~~~~~~~~

The chip's timer sees each view as one cell. Its setup and hold arcs at
the inputs, and its clock-to-output arcs, count from the ``core_clk`` pin
and contain the block's clock tree. The table compares the views with
flat timing of the block under the same constraints, drivers and loads.
The views are timed with the block's 5% derates, as a chip's timer with
the same derates would time them.

.. include:: ../runs/handoff/correlation.rst

The views are extracted as sign-off extracts the layout: by OpenROAD from
the final DEF, with the kit's nominal rules, the technology LEF's via
resistance and the capacitance scaled by 1.12 at slow and 0.88 at fast. Their
SPEF files are therefore sign-off's, and the flat session with the views' own
parasitics gives the same figures as the table above.

The views match sign-off's timing within |view_difference| at both corners,
and by more than 20 ps in |view_differences_over| rows. On run 17 the
largest difference is at ``sts_data[5]``. At an input with a long wire
inside the block, such as ``sts_ready`` (15 ps on run 16), the view gives that wire to the chip's driver as one pin
capacitance (the last column of the port budgets), while flat timing sees the
wire's resistance shield part of it. The view is then pessimistic for setup
and optimistic for hold at such a pin. At the slow corner the views' hold
slack at a port is up to |view_hold_slow| larger than sign-off's, and a chip
that times hold at the block's ports from the slow view must keep that much
margin there. The views' clock to output is up to |view_output_slow| longer
than sign-off's at the slow corner, and at the fast corner the views differ
from sign-off by |view_difference_fast| at most.

On the release 1.0 layout (run 16) the views were first extracted by the
place and route tool's own extraction, from its database, with the same
rules file, scaling and via resistance. They then differed from sign-off by
up to 37 ps. The two extractions agree in resistance within 1% on nine nets
in ten, and in capacitance within 1% (median) on nets over 50 fF at the slow
corner. On shorter nets the first views had more capacitance, a
median of 11% more below 5 fF and 3 to 4% more from 5 to 20 fF, and most
stages of a port path were a few picoseconds slower. The timers count
coupling capacitance as load, so the different share of it in each file does
not matter. The nets of the worst paths at the slow corner (``cmd_bank[2]``
from its register and ``cmd_ready`` to its register) follow, in ohms and fF.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - net
     - resistance, first views
     - resistance, sign-off
     - ground, first views
     - ground, sign-off
     - coupling, first views
     - coupling, sign-off
   * - ``net7074``
     - 817.7
     - 820.7
     - 52.91
     - 85.05
     - 37.59
     - 3.06
   * - ``net10649``
     - 277.8
     - 278.1
     - 20.52
     - 30.87
     - 11.37
     - 0.02
   * - ``cmd_bank[2]``
     - 64.3
     - 64.6
     - 3.55
     - 6.77
     - 3.53
     - 0.00
   * - ``_01333_``
     - 387.0
     - 388.1
     - 7.10
     - 8.24
     - 2.60
     - 0.23
   * - ``_01320_``
     - 186.9
     - 187.7
     - 1.79
     - 2.06
     - 0.98
     - 0.27

With OpenROAD's extraction the views of run 16 were written again and
compared with the same sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run 16, views against sign-off
     - first views
     - views extracted by OpenROAD
   * - largest difference, slow corner
     - 37 ps (``cmd_bank[2]``)
     - 15 ps (``sts_ready``)
   * - largest difference, fast corner
     - 13 ps (``cmd_bank[2]``)
     - 11 ps (``sts_ready``)
   * - rows over 20 ps
     - 8 of 28
     - 0 of 28
   * - clock to output longer, slow corner
     - 37 ps
     - 7 ps
   * - hold slack at a port larger, slow corner
     - 27 ps
     - 14 ps

Timing in every mode
--------------------

.. include:: ../runs/handoff/timing_modes.rst

Release 2.2's worst setup and hold slack are given in the README's
release table. The worst paths follow. The func, capture and bist modes
share their worst paths, since their case analysis leaves the same paths
timed at 6.25 ns.

.. include:: ../runs/handoff/timing_paths.rst

Resets, TAP and test
--------------------

``core_rst_n`` must be held low for at least 4 cycles of ``core_clk``
and ``trst_n`` for at least 2 cycles of ``tck``. Each reset's effect and
the behaviour of the ports around it are specified in
*Hailstone-SCHED interface*, section Resets. Both are asynchronous, and
the block bounds each by one core period (6.25 ns) from its pin.

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no
boundary register. ``IDCODE`` (0001) reads 0x2A5C0001 and is selected by
Test-Logic-Reset. Memory BIST runs as follows:

#. Load the instruction ``MBIST`` (1000).
#. Shift the 18-bit ``MBIST`` register with bit 0 at 0 and update it,
   then shift it again with bit 0 at 1 and update. The start bit changes
   on the falling edge of ``tck`` in Update-DR, so ``tck`` may stop low
   there. The scheduler starts when it sees the start bit rise.
#. Wait for the test, during which ``req_ready`` is low.
#. Capture and shift out the register. Bit 1 is done, and bits 17 to 2
   are the fail flags of SRAMs 15 to 0. The flags read 0 until done is 1.

The register and the start rule are given in *Hailstone-SCHED
interface*, section Memory built-in self-test and TAP.

Software can read done and whether any SRAM failed without the TAP, with
a configuration read of ``BIST_STATUS`` (0x1B). The flags of single SRAMs
come only from the ``MBIST`` register.

Scan has eight chains on ``core_clk`` and one on ``tck``. In shift
``scan_en`` and ``test_mode`` are held at 1 and ``core_clk`` runs at
40 ns. In capture ``scan_en`` is 0 and ``test_mode`` 1, so that the core
reset bypasses its synchronizer. In func and bist both are held at 0.
The modes are tabled in *Timing constraints*, section Modes.

.. include:: ../runs/handoff/scan.rst

Power and grid
--------------

The grid was judged at the larger of the specification's two peak
workloads, here the |larger_workload|. The BIST peak is memory BIST on
all 16 SRAMs at once, and the functional peak is all 16 sources at full
rate with the queues loaded. The power of both at 6.25 ns is given in the
README's release table.

.. include:: ../runs/handoff/power.rst

The block uses at most |drop_share| of the 2% drop at 1.25 times the
peak power, which leaves |drop_left| to the chip's grid up to the taps.

.. figure:: ../runs/handoff/drop_VDD.png
   :alt: static drop of VDD, SRAM strips outlined, taps in black

   Static drop of VDD at the |larger_workload|, on a scale of 0 to |drop_scale|.

.. figure:: ../runs/handoff/drop_VSS.png
   :alt: static drop of VSS, SRAM strips outlined, taps in black

   Static drop of VSS at the |larger_workload|, on the same scale.

The drop is largest around the middle of the spine and the band, which
are furthest from the taps and hold most of the logic.

.. include:: ../runs/handoff/density.rst

The worst item at the BIST peak reaches |density_ratio| of its limit, on
|density_layer|. On the bars, straps and top vias the worst items lie
beside the taps, where each tap's current spreads into its bar. At the functional peak the
worst item reaches |density_ratio_functional|.

Spare cells
-----------

The block holds 34 groups of spare cells for fixes in the metal layers: two
in each channel, three in each quarter of the band and three in each half of
the spine, 442 cells with 170 tie cells. Each group has two scan flops,
inverters, a buffer, NAND2, NOR2, AND-OR, OR-AND and XNOR gates, with every
input tied and every output open. The spare flops take ``core_clk`` from
the tree, so that no timer reports them as unclocked. Their kinds and places
are given in *Hailstone-SCHED implementation plan*, section Spare cells, and
``make check-spares`` counts them on a layout.

Release 1.2 made revision B on 38 spares of release 1.1, in the metal
layers alone. Releases 2.1 to 2.3 carry revision B in their own
synthesized logic on a new base, so every spare of their layouts must be
free, as the spare check requires of a base layout. A later change to
release 2.3 can then
be made on any of them with new Metal1 to Metal5 and Via1 to Via4 masks
alone. The method is described in *Hailstone-SCHED implementation plan*,
section Metal-only changes.

256-word derivative
-------------------

Release 3.2 is ``hailstone_sched_q256``, the same scheduler with bank
queues of 256 words, for controllers that keep more requests in flight.
It is a block of its own, with its own outline, layout and views, and no
cell or file name in common with ``hailstone_sched`` but the kit's cells.
Its ports, their names, widths and sides, its clocks, resets, modes and
port budgets in ns are those of the 64-word block, so the two are
interchangeable at the ports and differ only in size and power.
Release 3.2 replaces release 3.1 with the same outline, pins and taps,
which sign-off's frozen check holds against release 3.1's final layout,
the RTL of release 2.3 and a new layout inside, whose repair stage holds
data slew to 0.73 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - ``hailstone_sched`` (release 2.3)
     - ``hailstone_sched_q256`` (release 3.2)
   * - die
     - 2,091.84 x 1,391.04 um
     - 2,515.20 x 1,674.54 um
   * - SRAMs
     - 16 x ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 16 x ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   * - views
     - ``hailstone_sched.gds``, ``.lef``, ``.v``, ``_slow.lib`` ...
     - ``hailstone_sched_q256.gds``, ``.lef``, ``.v``, ``_slow.lib`` ...
   * - ``VERSION`` (0x1F), ``IDCODE``
     - 0x5C02, 0x2A5C0001
     - 0x5C22, 0x2A5C2001

Software tells the two apart by ``VERSION`` or by the TAP's ``IDCODE``:
bits 5:4 of ``VERSION`` and bits 13:12 of the ``IDCODE`` (the low bits of
the part number) hold log2 of the queue depth over 64. Every other
register, its address and reset value are the same. A bank's queue-full
flag rises at 256 requests (255 with one for the bank in the input
register), and the memory test runs over 256 words instead of 64.

The pins follow the same rules on the larger outline: requests on the
west edge, commands on the east, status on the north, and clocks,
resets, TAP and scan at the south end of the spine. The supply taps stand
at a quarter and three quarters of the width on the north and south
edges, VDD and VSS side by side, as at 64 words (VDD at x = 621.80 and
1,879.42 um). At 1.25 times the BIST peak of 156.01 mW the block uses
44% of the 2% drop, which leaves 1.12% to the chip's
grid, and its grid's worst item carries 0.637 of the current density
limit; each tap's current is in ``runs/handoff_q256/taps.rst``. The views
are written the same way, one session for each corner (``make views
TOP=hailstone_sched_q256``, into ``build/q256/flow/views``), and the
hand-off tables of the derivative (abstract, pins, taps, clocks, timing,
power and drop) are generated into ``runs/handoff_q256/`` by ``make
handoff TOP=hailstone_sched_q256`` (run 24). The views time the ports
within 15 ps of the flat layout, and the SRAM clock pins lead their
tiles by 1.153 ns slow, 0.485 ns fast. Its power and timing are given in the README's
table of the two releases.

Estimates and what was not run
------------------------------

The following figures are estimates:

* Power and drop are at the typical corner (1.2 V, 25 C) from switching
  activity of a zero-delay simulation, so glitch power is left out.
* The SRAMs are abstract cells. Their power comes from the kit's
  Liberty, and the solver draws it at their supply pins, so the drop and
  current density inside an SRAM are not included.
* The drop assumes ideal sources at the taps.

The following was not run: dynamic drop, electromigration of signal
wires, timing of the block inside the chip, and the views in any mode
other than func. The correlation covers the request, command and status
ports, and not the scan and TAP ports.
