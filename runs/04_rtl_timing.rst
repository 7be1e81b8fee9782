Run 04: RTL timing fixes
========================

Three RTL changes answered the long paths of run 02, with the ports'
behaviour unchanged (the original and new RTL were compared cycle by
cycle over the twelve bench runs): the tile's read register holds all 64
bits and loads on test reads, so the BIST compare reads a register; each
window registers its stale flag and the tag unit combines the 16 flags a
cycle later, with *V* holding in the same cycles; row hits are registered
per slot and only pairs with an arriving entry are compared again.

Both columns come from the same flow and the slow corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - path
     - before
     - after
   * - SRAM out into the BIST compare
     - 6.637 ns, -0.058
     - path gone
   * - SRAM out into the tile register
     - 5.803 ns, +0.729
     - 5.640 ns, +0.964
   * - into the V step
     - 7.145 ns, -0.568
     - 6.007 ns, +0.389
   * - offer cycle into the order bits
     - 6.287 ns, +0.303
     - 6.059 ns, +0.519
   * - pick loop into bank timers
     - 5.562 ns
     - 5.225 ns
   * - worst slack, total negative slack
     - -1.638, -38.6 ns
     - -0.729, -6.1 ns
   * - cells, area (synthesis)
     - 37,269, 654,532 um2
     - 34,758, 645,037 um2

The pick loop proper now meets its 5.5 ns budget. The remaining
violations are wire delay on the enqueue bus and on the refill word from
tile to window, driven by small cells into 0.2 to 0.4 pF, which is
layout work.
