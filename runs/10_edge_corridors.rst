Runs 10 to 12: edge corridors and no global-route overflow
===========================================================

Run 08 started detailed routing with 12 gcell edges over the router's
adjusted capacity, and the depth-1 outline of run 09 with 51. The
router's congestion report names the edges and the nets over each. In
run 09 they fell into three groups:

* the outermost gcell columns at the die's west and east edges, beside
  the fields nearest the band (vertical, up to 3 tracks over). The nets
  there were the column copies of the enqueue bus
  (``u_tag.enq_word_column_q``), the queue pointers and the SRAM read data
  of the banks, all between the band and the outer half of a channel;
* the gcells at the west strips' inner ends and the spine column beside
  them, at x = 828 um, where a TopMetal1 strap's rail via stacks leave 19
  vertical tracks in place of 26;
* single tracks in the channels and the band.

A wire to the outer half of a channel is shorter round the strip's outer
end than through the spine, and with the strips flush with the core edge
that route had only the 5.76 um die margin. Run 08 had blocked the margin
and made it worse (227 edges): those wires are the design's, and need a
route.

Fix
---

* Each column of strips now stands off the core edge by a corridor that
  carries, north-south on Metal2 and Metal4 at 70% of the free tracks,
  the column's enqueue bus and half the wires of its channels' two banks
  (56 + 66 wires, 47.8 um with the die margin). The spine keeps 427.4 um
  against the 257.8 um it needs.
* The corridors hold no rows beside the fields, so no cell and no rail via
  stack takes their tracks.
* After the last repair of the global route stage every net is routed
  again. Each incremental session reroutes only the nets it touched,
  round the congestion the others leave.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - edges over, first route
     - edges over, end of stage
     - setup at global route (ns)
   * - 09
     - none (flow of run 08)
     - 12
     - 51
     - +0.160
   * - 10
     - corridor for the enqueue bus alone (22.1 um)
     - 2
     - 33
     - +0.578
   * - 11
     - corridor for the bus and half the banks' wires (48.0 um), full
       reroute at the end
     - 9
     - 24
     - +0.864
   * - 12
     - no rows in the corridors
     - 0
     - 0
     - +0.907

Run 10's two remaining edges were in the west corridor beside the strip
nearest the band, where the wires to both channels of the column pass.
In run 11 all 24 were in the east corridor, on the gcell columns under
the TopMetal1 straps at x = 2,062.6 and 2,085.4 um, whose rail via stacks
left 17 to 20 vertical tracks. Run 12 cut those rows out; the router's
final report reads::

    Total          2320074        530254           22.86%             0 /  0 /  0
    global route after the last repair: setup 0.907 ns (total 0.000 ns), hold 0.078 ns

No edge is over its adjusted capacity after the tree, from the first
route to the last, and detailed routing then ended with 0 violations.
The continuous-integration check of the floorplan now holds every strip
off its core edge by one corridor with no cell in it, and fails on the
flush strips of run 09.
