r02: partition boundary credits against the bench's rates
=========================================================

The first bench runs on the whole RTL (commit d417504, 32 partitions) gave a partition pass of
6,243 rows per kcycle against the specification's 7,000, and a probe stream of 2,289 rows per
kcycle.

Diagnosis
---------

Every input beat goes to all four lanes at once, so ``rows_tready`` waits for the lane with
the fewest credits. The credit round trip from the lane's FIFO to the top's counter and back
through the pin register is 9 cycles, so 8 credits left almost nothing to absorb the lanes'
own stalls (the same-macro pairing and the waiting-half rule), and the slowest lane set the
pace. The join's input took 4 credits at two half beats per beat against a 6-cycle round trip,
which caps it near 2.7 rows per cycle before its issue window is reached.

Fix
---

Commit 199dc85 deepens the lane input FIFO to 16 entries (32 row slots) and the join input
buffer to 8 half beats, with the top's counters to match.

.. list-table::
   :header-rows: 1

   * - Figure (bench, seeds 1 to 3)
     - 8 lane / 4 join credits
     - 16 / 8
     - 32 / 8 (trial only)
   * - partition pass, rows per kcycle
     - 6,243
     - 7,032 to 7,067
     - 7,130 to 7,142
   * - probe stream, rows per kcycle
     - 2,289
     - 3,207
     - not run

The 32-credit trial was not kept: it doubles the FIFO again for 1% more rate. The lane grows from
18,455 to about 23,055 cells with the deeper FIFO.

Open
----

The partition pass passes with under 1% to spare, and the probe stream is below the bench's
3,500 (the plan expects about 3.9 rows per cycle); the join's issue scheme is the next limit.
