=========================
Autonoe-HJE design review
=========================

The plan of Autonoe-HJE was reviewed before any design work by reviewers who had no part in it and who were given only the requirements and the plan.
They worked concrete cases through it step by step, recomputed its budgets, and reported only faults they could show with a failing case.
The plan was then fixed, and *Autonoe-HJE specification* and *Autonoe-HJE interface* are written from the fixed plan.
The table lists every finding, the change it caused, and the testbench run or layout report that covers it.
Testbench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The lane buffers were planned on a single-port 128x64 SRAM, with page reads squeezed into cycles without row writes, while the kit offers fakeregfile_128x64 with a separate write and read port (8.36 x 33.6 um).
     - high
     - The lanes use fakeregfile_128x64. Row writes take the write port and page reads the read port, and the lane's area and outline were derived again.
     - the floorplan check script (macro masters and orientation), test=workload
   * - R2
     - A build that spills 13 rows sends a second spill beat of 5 rows, but beats carried no row count, so the strobes could not mark the 5 rows and no register reported how many rows spilled.
     - high
     - Every beat carries an 8-bit mask of valid rows, which sets ``wr_wstrb``, and SPILL_COUNT counts the spilled rows.
     - test=spill (13 and 16 spilled rows, memory bytes, strobes and counter)
   * - R3
     - A chain whose last page half is exactly full, such as 24 spilled rows or about 32 of the 256 chains of a pass, never received a beat marked last, so its tail was never written.
     - high
     - At the end of a job every chain that received rows gets exactly one last beat, which has no valid rows when its final half has already left, and the writer then only records the tail.
     - test=spill (24 spilled rows), test=workload (every tail checked)
   * - R4
     - With ``wr_wready`` low, 32 writes outstanding and one address accepted ahead of its data, a pulse on ``rst_n`` left stale responses that upset the outstanding count after reset, and the next data beat paired with the stale address.
     - high
     - Write data is presented no later than its address. The write port drains, sending the data it owes and taking every response, before it takes the reset, and the engine answers ring requests with an error until then.
     - test=clk_reset (reset in mid-traffic with ``wr_wready`` low, command in the first cycle after reset)
   * - R5
     - The table banks are not cleared by reset, so after power-up about 256 random entries were live, and a build rerun after a reset at the same epoch stored its rows twice.
     - high
     - The join unit rewrites all buckets when it leaves reset and when the epoch wraps from 15 to 1.
     - test=clk_reset (reset in mid-build, rerun, probe without duplicates), test=epoch, gate-level runs from random start states
   * - R6
     - A ``clk`` reset of 4 cycles that falls after the ``clk`` side has carried out a ring write, but before the acknowledge has crossed, made the write happen again after reset, and a reset shorter than a ``ring_clk`` period could go unseen by the ring side.
     - medium
     - The crossing is an edge-based toggle handshake whose ``clk``-side edge register resets to the value it sees. The ``clk`` reset is stretched to at least 16 cycles, and requests during it get an error answer.
     - test=clk_reset (reset pulses of 1 and 4 cycles during a ring command write), test=ring_reset (ring access in the first cycle after each reset)
   * - R7
     - The page-half change adds about two gate levels, about 100 ps at SS, to the one-cycle fill-count loop after the clock tree is frozen, and the plan kept no slack for it.
     - medium
     - The base loop keeps at least 100 ps of setup slack at SS, with spare AO cells, which serve as selects, beside it. The null-key enable is timed as an ordinary one-cycle path.
     - the fill-count loop slack report, in every lane run and in the change's run
   * - R8
     - Issuing probe rows half beat by half beat reaches four different banks in only 41% of halves, which gives about 2.4 rows per cycle.
     - medium
     - An eight-row issue window sends up to four rows a cycle to different banks, and a reorder buffer restores probe order, for about 3.9 rows per cycle.
     - test=probe_rate (rate printed, order checked by the scoreboard)
   * - R9
     - With 32 outstanding single-beat writes the port keeps 0.89 beats per cycle only if responses return within 36 cycles, and at 100 cycles a pass falls to about 2.6 rows per cycle.
     - medium
     - Up to 255 writes may be outstanding, and the NoC router's response latency is taken to be at most 200 cycles.
     - test=workload (100 cycles of response latency, throughput figure printed)
   * - R10
     - When edges were counted the same way at both ends, the planned probe path took 11 cycles rather than 10, so using both spare stages would break the bound of 12.
     - medium
     - The latency is defined in edges from acceptance to the first edge at which the last result is valid, and the results output register counts as the top-side register of the join unit's result path. The count is 10.
     - test=latency (``FIGURE probe_latency``)
   * - R11
     - Each bank pair of the join unit sent 532 signals through a 10 um channel of 488 vertical tracks, and about 1,080 join pins sat over macros, reachable only on M5.
     - high
     - Compare and insert moved into a slice beside each bank, so the crossbars carry about 74 bits out and 62 bits back. Spill rows leave one at a time and are packed in the top, and the crossbars sit in a band along the north edge.
     - global-route congestion map of hje_join in runs/
   * - R12
     - A ring answer did not say which node sent it, a request for a busy node could not be forwarded, and there was no way to mark an error answer.
     - low
     - Every node increments hops on each answer it forwards, packets carry an error bit, and a busy node answers at once with the error set.
     - test=ring (accesses at several hop distances and to a busy node)
   * - R13
     - The count of wires crossing the middle of the die left out the join unit's 256-bit input bus, so it came to about 1,300 instead of about 1,560.
     - low
     - The wire budget of the floorplan and the estimate of the top's repeaters include the bus.
     - global-route congestion map of hje_top in runs/

One risk stays open after R11.
At 48% starting utilization the join unit's channels are narrow.
If its global route overflows, the floorplan is redesigned within the requirements, and the utilization is not lowered.

The other runs of the testbench (test=backpressure, test=range, test=multipass) cover the interface's rules for held ports, page range exhaustion and repeated passes, which no finding concerned.

Any later change to the architecture is reviewed in the same way before it is designed, and its findings are added to this table with their fixes and covering runs.
