Run 01: trial synthesis and window depth
========================================

The first synthesis of the whole block (window depth 2, slow corner,
registers kept, technology LEF given) counted:

.. list-table::
   :header-rows: 1

   * - item
     - count
     - area (um2)
   * - standard cells
     - 37,208
     - 655,305
   * - without synthesis buffers
     - 35,017
     - 634,461
   * - flops
     - 7,687
     - 376,584
   * - with every flop as its scan twin
     -
     - 766,883
   * - SRAMs
     - 16
     - 807,826

The plan estimated about 30,000 placed cells and 550,000 um2. Window depth
is the parameter that moves size most, and 2 is already one step above
the smallest legal value. Depth 1 leaves a bank no choice between its
entries, so a row miss at the head of a bank blocks every row hit behind
it, which the review's finding R2 rules out. Depth 2 therefore stays, and
the block is about a fifth over the cell estimate with its function
unchanged. The larger standard-cell area set the outline (see the
implementation plan).

A later synthesis after the timing fixes of run 04 counted 34,758 cells
and 645,037 um2.
