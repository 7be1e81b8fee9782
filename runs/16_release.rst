Run 16: the frozen depth-1 RTL, signed off and released
=======================================================

Run 16 is the layout that ``make signoff`` builds on a clean checkout of
commit 3d20453: the frozen RTL at window depth 1 with the fix of review
finding D1, the testbench at depth 1, and the flow of runs 10 to 15. The
build from synthesis to views took about six minutes, and an earlier
build of the same RTL and flow in the working tree gave the same
outline and the same ECO figures. The whole
sign-off was run twice on it, first with ``--record`` through
``make signoff`` and then with ``--release``::

    make signoff SIGNOFF_FLAGS=--record
    PASS  drc          3 of 3 items passed, 1480 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       30 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hailstone_sched: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    signoff run signoff/hailstone_sched.toml --release --out build/signoff/release
    PASS  drc          3 of 3 items passed, 470 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS hailstone_sched: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks of ``make signoff`` passed on the same layout::

    current_density PASS: worst 0.839 of the limit          (BIST peak)
    current_density PASS: worst 0.461 of the limit          (functional peak)
    tm2_spacing PASS: no wide TopMetal2 line is too close to another
    clock_slew PASS: func slow_1p08V_125C: worst 0.79 of the limit   (0.236 ns)
    outline_utilization PASS: 56.00% against 55.50 to 56.50%
    outline_aspect PASS: die 1.504 against 1.425 to 1.575
    xstate_reset PASS: 82 samples of the control outputs, none unknown
    scan_shift PASS: 9 chains
    bist_faults PASS: 6 runs, 20 faulted SRAMs flagged and no other flag set, 48 commands through

Against run 08, the last layout signed off at depth 2:

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 16
   * - synthesized cells
     - 34,958
     - 30,162
   * - die (um2)
     - 3,114,937
     - 2,909,833
   * - setup, worst of all modes (ns)
     - +0.167
     - +0.150
   * - hold, worst of all modes (ns)
     - +0.052
     - +0.113
   * - gcell edges over adjusted capacity, route taken by detailed routing
     - 12
     - 0
   * - current density at 1.25 x BIST peak, worst of limit
     - 0.980
     - 0.839
   * - clock slew, slow corner (ns)
     - 0.291
     - 0.236
   * - port-register skew (ns)
     - 0.121
     - 0.107
   * - mean clock latency, slow corner (ns)
     - 2.656
     - 2.592
   * - register skew, slow corner (ns)
     - 0.273
     - 0.305
   * - least SRAM clock lead, slow / fast (ns, the ECO's timing)
     - 1.734 / 0.724
     - 1.618 / 0.740
   * - clock network cells (leaf balance)
     - 3,655 (1,713)
     - 3,289 (1,587)
   * - clock network power, BIST peak
     - 15.6 of 117.0 mW (13.4%)
     - 15.8 of 116.1 mW (13.6%)
   * - clock network power, functional peak
     - 17.3 of 63.8 mW (27.1%)
     - 17.3 of 56.4 mW (30.7%)
   * - static drop, BIST peak, worst rail
     - 0.58%
     - 0.51%
   * - coverage, lines / branches
     - 99.2% / 98.7%
     - 99.2% / 98.4%
   * - mutants caught, all / control
     - 27 of 30 / 17 of 20
     - 29 of 30 / 18 of 20

The worst setup path at the slow corner is the data path from
``g_bank[2].u_queue.inflight_q[0]`` to ``g_bank[2].u_sram.address_q[1]``, at
+0.150 ns in sign-off's func setup report (path group core_clk). An earlier
version of this record named the core reset's recovery into a bank timer
instead. That check is the first path of the report, because the report
lists the asynchronous group first, and its slack is +1.967 ns.

The first global route after the tree left 2 gcell edges one track over
the adjusted capacity, in the east corridor beside bank 4; the stage's
final route, which detailed routing takes, has none::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    ...
    Total          2317356        540389           23.32%             0 /  0 /  0

Detailed routing ended with 0 violations. Power and drop are at the
typical corner, with the SRAMs as abstract cells, and are estimates.
