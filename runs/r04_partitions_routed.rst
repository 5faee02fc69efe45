r04: partitions to GDS, and the top's first global route
========================================================

The lane and the join unit were taken from placement through the clock tree, global and
detailed routing, repair on extracted parasitics at the slow and fast corners, fill and GDS, with
the RTL of commits 199dc85 (lane FIFO) and 368b637 (join issue scheme). Each partition then wrote
its abstract and a Liberty view per corner, each corner in a session of its own. The top was
placed and its clock tree built over views of an earlier partition build.

.. list-table::
   :header-rows: 1

   * - Stage (SS setup / FF hold, ps)
     - hje_lane
     - hje_join
     - hje_top
   * - Placement
     - +38.6 / +27.6
     - +48.3 / +26.8
     - +66.0 / +2.0
   * - Clock tree
     - +3.1 / +10.1
     - +3.8 / +10.0
     - +1.2 / +0.2
   * - Global route
     - +1.7 / +12.0, no overflow
     - -2.0 / +10.2, no overflow
     - -165.5 (TNS -884) / +4.3, no overflow, one 157% hotspot
   * - Routed and extracted
     - +8.3 / +12.1, 0 router violations
     - +15.8 / +10.2, 0 router violations
     - detailed route stopped at 457,907 violations
   * - Clock insertion delay, late
     - 491.8
     - 487.3
     -

The lane's fill-count loop kept 134.0 ps of setup slack after routing, against the 100 ps the
specification reserves for the fill-count change.

Changes these runs forced
-------------------------

* The deeper lane FIFO of r02 widened the lane, which left the top's channels 3.9 um wide, too
  narrow for the router's 73 control pins. The partition height went from 198.72 to 211.68 um and
  the die to 388.8 x 259.2 um, with 9.06 um channels.
* Two rows of four register files left 1,770 router violations in the lane's 11 um channels. The
  lane now stands its register files as four rows of one mirrored pair around a 35.8 um channel,
  with both macro columns on the M4 tracks (off-track pins left 5 to 24 violations).
* The join unit's middle band went from 19.44 to 25.92 um, because global route overflowed at the
  new height.
* The sign-off command's electrical check found 13 of the join unit's row inputs wired straight
  into gates, so every input port now gets a buffer at placement.

Open
----

* The top: global route is 165.5 ps short. Its worst path runs from lane 0's output flop through
  23 fF of top wire to a buffer in channel 0, and the head and tail memories fill the strip only
  2.16 um above lane 0's pins, where the one routing hotspot sits. Detailed routing was stopped
  because it was not converging.
* The lane's scan outputs share their driver with inside logic, which the electrical check fails.
