Run 03: floorplan repair and the first clock tree
=================================================

Placement had pulled tile cells across the SRAM strips, because the
placer measures wires as if they could cross a strip, while the macros
block Metal1 to Metal4 and no signal layer above them runs north-south.
Tiles were fenced into their channels together with every cell whose
loads all lie there, repair buffers were moved into the fence of their
loads, scan chains were built one per channel, and the channel's track
budget was taken from Metal3 and Metal5 inside the channel alone (90.7
um). The grid builder had failed (PDN-0179) because it took a rail under
a Metal5 strap of its own net as unconnected: the straps now run mid-row,
2 um wide, over the strips, spine and band. The congestion map of the best
placed trial is ``congestion_placed_trial.png``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - best placed trial
     - after the tree
   * - global-route overflow
     - 6,841
     - 32
     - 12,521 to 20,158
   * - clock latency, skew
     -
     -
     - 1.45 to 2.44 ns, 991 ps
   * - largest clock slew at a register
     -
     -
     - 774 ps
   * - SRAM clock lead, slow and fast
     -
     -
     - 0.95 and 0.375 ns
   * - worst setup slack
     - -1.06 ns
     - -0.70 ns
     - -10.6 ns

The stock tree builder spread 580 mm of clock wire across the die and
missed the skew and slew limits. The worst setup path after the tree is
reset recovery from ``u_core_reset`` to collar registers in the outer
channels, whose buffer tree was built across strips. Two fixes followed:
a local reset stage in each tile (RTL), and a clock trunk from the centre
of the band to a tap at each channel's mouth with a tree per tap (flow).
The picture after the tree is ``placed_cts_trial.png``.
