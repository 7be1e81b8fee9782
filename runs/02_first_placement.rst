Run 02: first placement
=======================

The first placement of the whole design on the planned floorplan (56%
starting utilization, die 2,094.72 x 1,527.12 um, channels 83.2 um, spine
506.6 um, band 506.5 um) gave, at the slow corner with ideal clocks:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst slack, total negative slack
     - -1.059 ns, -12.44 ns
   * - worst slack with global-route parasitics
     - -2.362 ns
   * - offer cycle and pick, among u_pick, u_timing and u_window
     - 6.344 ns
   * - global-route overflow
     - 6,841 of 2.35 M tracks (0.29%)
   * - utilization after placement repair
     - 57% (45,483 cells, 6,315 buffers)

The worst paths::

    g_bank[0].u_sram.u_macro/A_DOUT -> u_collar.byte_mismatch_q   -1.06 ns
    g_bank[7].u_queue.stored_q -> (12-bit wrap compare) -> g_bank[*].u_window.v_advance   -0.41 ns

The SRAM's data out arrives about 5.4 ns into the cycle and the BIST
compare added 2.2 ns behind it. The hold of *V* reduced a 12-bit compare
of every window entry over all 16 banks in one cycle, 23 logic levels.
Both went to the RTL (run 04). Congestion sat at the mouths of the inner
channels and on Metal5 over the strips nearest the spine.
