r01: first synthesis and the lane fan-out
=========================================

We synthesized every level at full size at the slow corner (SS, 0.63 V, 100 C) with the
functional constraints, RVT first with LVT and SLVT allowed, registers kept by name. The lane
was run at both accepted fan-outs to set its partition count. The partitions were synthesized
apart, and the top with them as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL commit
     - Cells
     - Registers
     - Area, um2 (macros)
     - SLVT
     - Estimated slack
   * - hje_lane, 64 partitions
     - 798195f
     - 25,349
     - 5,774
     - 5,916 (2,202)
     - 4.5%
     - +3.6 ps
   * - hje_lane, 32 partitions
     - d417504
     - 18,455
     - 4,526
     - 4,966 (2,202)
     - 5.3%
     - -7.0 ps
   * - hje_join
     - 92794a8
     - 26,916
     - 7,353
     - 15,340 (11,008)
     - 3.8%
     - -73 ps
   * - hje_top
     - edd3e9e
     - 31,702
     - 9,120
     - 5,433 (710)
     - 0.7%
     - -58 ps

The slack column is the synthesis tool's own timing before buffering, so it reads pessimistic
on high-fanout nets. The layout estimate of the same runs met 909 ps at every level.

Decision
--------

The plan estimates 20,000 cells per lane. 32 partitions come to 1,545 cells from it and 64
partitions to 5,349, so the lane parameter ``PARTS`` is set to 32 (commit d417504). Three
passes then give 32,768 partitions. Most of the difference is the 64 upper counters of the
histogram with their incrementers and the two 64-to-1 selects for histogram reads and sequence
numbers.

The join unit and the top are well above the plan's estimates (20,000 and 11,000). In the join
the reorder buffer (about 8,800 cells) and the eight bank slices (about 8,500) dominate. In the
top nearly every register costs a flop, an inverter and a hold multiplexer, and the page
writer's lane entries, write and results registers hold most of its 9,120 registers. Both stay
inside the sign-off size bar of 1.5 times the planned cells.
