r03: first placement of every level
===================================

Every level was taken through floorplan, power grid, scan flop swap, placement with repair and a
first clock tree at the slow corner, from the netlists of r01 (the lane at 32 partitions,
commit d417504; the join at 92794a8; the top at edd3e9e with the partitions as abstracts). The
congestion maps of these runs moved the floorplan away from the plan in three places.

.. list-table::
   :header-rows: 1

   * - Figure
     - hje_lane
     - hje_join
     - hje_top
   * - Die, um
     - 47.736 x 198.72
     - 111.618 x 198.72
     - 369.36 x 246.24
   * - Utilization on the floorplan (target)
     - 45.96% (46%)
     - 47.75% (48%)
     - no target
   * - Setup WNS / TNS at placement, ps
     - +43.9 / 0
     - +56.4 / 0
     - +78.1 / 0
   * - Setup / hold after the first clock tree, ps
     - +32.5 / +9.3
     - +14.5 / +10.9
     - +3.5 / +7.2
   * - Global-route overflow estimate, edges
     - 47 (at most 1 each)
     - 0
     - 0
   * - SLVT share of cells
     - 3.4%
     - 11.2%
     - 2.1%

The fill-count loop of the lane kept 228.6 ps of setup slack at placement and 164.5 ps after
the clock tree, against the 100 ps the specification reserves for the fill-count change.

Changes that the congestion maps forced
---------------------------------------

* Join unit. Only M5 crosses a macro, so logic joining the west and east channels between the
  bank rows had to go round them. With a 2.16 um gap between the rows the global route
  overflowed 13,800 edges, and 6,700 with 8.64 um. A second logic band of 19.44 um between the
  rows took it to 0 to 4 edges. The crossbars now sit mostly in that band and the channels.
* Head and tail memories. Over the middle of the router interface they overflowed 7,200 edges,
  because the 1,560 wires crossing the die meet there. Over lane 0 they overflowed none.
* Scan chains. Stitched in columns from west to east, no chain hop crosses a macro, which
  removed part of the join's overflow.

Fault found by the floorplan check
----------------------------------

The top's ring_clk chain ended on the acknowledge synchronizer's first stage, because two
synchronizers stood last in the chain order. Commit 90117d1 moves the last flop that may end a
chain to the end.
