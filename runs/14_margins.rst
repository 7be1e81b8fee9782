Runs 12, 14 and 15: headroom on current density, clock slew and hold
=====================================================================

Run 08 passed sign-off with three thin margins: current density at 0.980
of its limit, clock slew at 0.291 ns against 0.3 ns, and hold at
+0.052 ns. The depth-1 layouts of runs 12, 14 and 15 take each at its
cause, and two faults that showed on the way.

Current density
---------------

The worst segment of run 08 was a 2 um Metal5 strap over the bottom
south strip, beside the tap at three quarters of the width, on VSS. Each
strip had two VDD straps (over ``VDD!`` and ``VDDARRAY!``) but one VSS
strap, so the VSS strap beside a tap carried the strip's current on its
own. Every strip now gets a second VSS strap, with the same row-middle
rule as the others. The worst segment moved to the VDD strap beside the
same tap::

    run 08: Metal5     worst 0.980 (1.373 of 1.4 mA/um) on VSS at (1621.4, 77.49) to (1624.93, 77.49), 2 um wide
    run 15: Metal5     worst 0.825 (1.155 of 1.4 mA/um) on VDD at (1565.64, 62.37) to (1568.98, 62.37), 2 um wide

Clock slew
----------

The worst clock pin of run 12 was the input of a leaf driver of size 16
behind a gated net, driven by a ``sg13g2_dlygate4sd1_1`` that the leaf
balance had put in front of it: 0.293 ns at the slow corner. The leaf
balance now puts a ``sg13g2_buf_4`` between a delay cell and a leaf driver
of size 8 or 16, and adds later delay cells ahead of the chain. The worst
clock pin of run 15 is 0.227 ns at the slow corner, on a tree builder's
inverter, and no clock pin comes from a delay cell.

Hold and the ECO
----------------

Sign-off read run 09's scan shift path into the tag unit's gated branch
at -0.023 ns where the ECO had read +0.051 ns. The platform's RC settings
give each via a tenth of the kit's resistance, which the ECO's extraction
took over; the hand-off views showed the same error as about 60 ps of
clock latency. The ECO and the views now take the technology LEF's via
resistance before they extract, and the ECO repairs hold to 0.12 ns, with
no cell sized down to make room.

In run 14 the ECO's first round then left setup at -0.597 ns once routed.
Its design repair had resized two NOR gates on a net from the band to the
tile of bank 15, timed by estimate at about 320 um, which routed round
the strips at 930 um::

    2  192.6842    2.4467    2.1107    6.3983 ^ _25408_/Y (sg13g2_nor2_1)
    2  207.9060    1.5461    2.1656    8.5639 v _25943_/Y (sg13g2_nor2_1)

While the routed layout misses by the ECO's own timing, it now runs a
further round without the design repair, on the extracted wires. In
run 15 the second round added 11 cells and took setup from -0.366 to
+0.668 ns.

Port buffers
------------

Sign-off's port check failed runs 12 and 14 on ``cmd_ready``. Port
buffering had passed over it, since its only load is a NAND gate that
also takes ``cmd_valid``, and in earlier runs a buffer that timing
repair added there had been folded away again. Every input without a
buffer now gets one after placement repair, and every port buffer is kept
from later repair.

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 12
     - run 14
     - run 15
     - aim
   * - current density, worst of limit
     - 0.980
     - 0.833
     -
     - 0.825
     - 0.90
   * - clock slew, slow corner (ns)
     - 0.291
     - 0.293
     - 0.230
     - 0.227
     - 0.27
   * - hold (ns)
     - +0.052
     - +0.079
     - +0.118
     - +0.119
     - +0.052
   * - setup (ns)
     - +0.167
     - +0.903
     - +0.602
     - +0.696
     - 0
   * - port buffer check
     - pass
     - fail
     - fail
     - pass
     - pass

Current density comes from the project's check on sign-off's static
IR results at the BIST peak, and slack from sign-off's slack check;
run 14's IR was not run.
