=========================
Autonoe-HJE specification
=========================

Autonoe-HJE is one of the eight hash join engines of the database accelerator.
A host programs it over a register ring and streams 64-bit rows into it over a 512-bit AXI4-Stream port.
The engine either partitions the rows by a radix field of their hash and writes them to memory as chains of 4 KB pages over a 512-bit AXI4 write port, or builds a hash table from them, or probes that table and returns the matches over a 256-bit AXI4-Stream port.
It is built in ASAP7 for 1.1 GHz and hardened as three levels.

This document is the plan of the design, with its floorplan and clocking.
Everything seen at the ports and registers is defined in *Autonoe-HJE interface*, and the chip-level view is in *Autonoe-HJE integration notes*.
The multi-pass partitioning, the page chaining and the spill handling follow the scheme of *LINQits: Big Data on Little Clients* (section 6.1, Partitioning Mode, and section 6.2, Hash Table Mode for GroupBy and Join).


Function
========

A row is 64 bits, a 32-bit key in bits 31:0 and a 32-bit payload in bits 63:32, so a rows beat carries eight rows.
Every unit hashes a key with CRC-32C of its four bytes.
The host writes a job command while the engine is idle, streams the job's rows, and the job ends after the beat with ``rows_tlast`` has been processed and every write and result has left.
There are three kinds of job.

Partition pass
   Each row goes to one of the 32 partitions of its lane, chosen by the radix field of pass *p*, hash bits 5p+4 to 5p.
   The rows of every partition are written to memory as a chain of pages.
   A second and a third pass over each chain split it further, so three passes give up to 32\ :sup:`3` = 32,768 partitions.

Build
   Each row carries a key and a 28-bit row ID.
   The join unit inserts it into a table of 2,048 buckets of two entries.
   A row whose bucket already holds two live entries of this build is spilled, and the spilled rows are written to memory as one chain.

Probe
   Each row is looked up in the table of the last build.
   Every live entry with an equal key gives one 64-bit result (probe payload, build row ID and entry index), and the results leave in probe-row order.

A typical join partitions both relations until each partition of the build side fits the table, then builds and probes partition by partition, and re-joins the spill chain of each build in a later step.
Clearing the table between builds costs nothing, because every entry carries a 4-bit epoch and only entries of the current epoch are live.


Levels and units
================

The design is hardened as three levels.
The partitions are instantiated in ``hje_top`` with no parameter override.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Cells, plan's estimate
     - Cells, first synthesis (r01)
     - Cells, synthesis at freeze
     - Cells, placed and routed
     - Macros
     - Contents
   * - ``hje_lane``
     - ``u_lane0`` to ``u_lane3``
     - 20,000 each
     - 18,455 each
     - 23,181 each
     - 27,629 each
     - 8 x fakeregfile_128x64
     - hash, fill-count loop, page buffers, histogram counters
   * - ``hje_join``
     - ``u_join``
     - 20,000
     - 26,916
     - 36,636
     - 46,039
     - 8 x fakeram_256x128
     - hash, issue window, lane registers, crossbars, bank slices, reorder buffer, result packer
   * - ``hje_top``
     - top level
     - 11,000 of its own
     - 31,702 of its own
     - 30,694 of its own
     - 42,049 of its own
     - fakeram7_256x34, fakeram7_256x32
     - input steering, page writer, spill packer, result output, registers, ring node

The counts at freeze are those of the sign-off command's synthesis check (the lane and the join unit in r10 on the RTL frozen at 443dc8d, the top in r09; with the boundary change of R30 the top synthesizes to 30,978 in r14).
The placed counts are the sign-off command's counts of the final layouts' standard cells without fill and tap cells: the lane's and the join unit's in r10, and the top's in r14, which carries 8,072 buffers, 4,507 of them hold buffers.
The first synthesis is recorded in r01.

Size as built
-------------

The plan estimated about 111,000 cells in all: four lanes and the join unit at about 20,000 each and 11,000 of the top's own.
The frozen RTL synthesizes to about 160,000 cells (four lanes of 23,181, the join unit's 36,636 and the top's 30,694), and the routed levels hold about 198,000 standard cells once scan, the clock trees, hold buffers and repair are added.
The lane was under its estimate at the first synthesis (18,455) and is 16% over at freeze, after the 16-entry input FIFO of commit 199dc85 and the later fixes.
The join unit is 83% over, most of it in the issue window and the reorder buffer, with the lane registers before the banks and the per-bank copies of the epoch and scrub state (see below).
The top is 2.8 times its estimate, because every partition output enters a registered boundary of 512-bit beats with a hold multiplexer on each enabled register, and because the steering and merge selects of these beats took 7,347 AO32 cells at the first synthesis.
None of this was cut to meet the estimates, since the function and the rates need it.
The locked cell figure of each level (40,000 for a partition and 22,000 for the top) is a size bar at about twice that level's estimate, against which the sign-off command's size check allows 1.5 times, and every level lies inside it (size passes in r09 and r10).

The lane parameter ``PARTS`` sets the fan-out, and the design uses 32.
The plan's 64 gave 25,349 cells per lane at the first synthesis and 32 gave 18,455, and 32 comes nearest the 20,000-cell estimate (commit d417504).
The requirement accepts any fan-out from 32 to 64.
With 32 partitions the radix field is five bits wide.
The partition fields stay six bits wide at every boundary and in the chain numbers, so partitions 32 to 63 exist in the numbering but never receive a row.
Pass 3 does not exist, and a command that asks for it is refused.

The join unit and the top came out well above the plan's estimates.
At the first synthesis 7,353 of the join unit's 26,916 cells were flops, most of them in the reorder buffer, the bank slices' read, write-back and response registers, the input buffer and the issue window (r01).
The issue scheme of commit 82ca09a added the lane registers before the banks, an eighth half to the reorder buffer, reset registers per unit and bank and per-bank copies of the epoch and scrub state, and took the unit to 36,582 cells.
It came back to 36,177 with the input buffer of commit 368b637.
Of the top's 31,702 cells at the first synthesis (the five partitions counted as black boxes), 9,120 were flops, most of them in 512-bit beat registers: the rows pin register, the page writer's two entries per lane, the spill packer's beat and the write port's output and skid registers.
Another 7,347 were AO32 cells, which form the steering and merge selects of these beats.
Taking the beat data straight from the stream entries rather than through a staging register removed about 3,000 cells (commit 289652d).
The boundary registers of commit 6b024f2 dropped the page writer's per-lane read select and took the top to 30,724 cells, with 9,547 flops.


Data path and pipelines
=======================

Input steering
--------------

The top registers every accepted rows beat in its input register at the pins.
In a partition pass the steering register sends rows 2j and 2j+1 to lane j, with their keep bits and the beat's ``rows_tlast``.
Every lane gets every beat, so a lane can receive an entry with no rows, which still carries the last marker.
In a build or probe the join unit's half-beat register takes rows 0 to 3 straight from the pins, through a two-way select driven by a register, in the cycle the beat is accepted, and rows 4 to 7 from the input register in the next cycle, so the bus to the join unit is 256 bits wide and carries two halves per beat.
Both halves are always sent, also when they hold no rows, and the second carries the beat's last marker.
Taking the first half from the pins saves one edge of the probe latency (commit 2b1fac5).
Because the second half occupies the bus in the cycle after a beat is taken, the rows port takes at most one beat every two cycles in a build or probe.

In a partition pass the top accepts a beat only when all four lanes have an input credit, and in a build or probe only when the join unit has credits for both halves (see the section on boundary credits below).
The slowest lane therefore paces the rows port.

Scatter lane
------------

The lane hashes the two rows of each entry as they enter its input FIFO, which packs the present rows into 32 row slots.
The fill-count loop takes up to two rows a cycle from the FIFO, strictly in order.
It then looks up and updates the fill counts of both rows' partitions in a single cycle.
This fill-count loop is the tightest loop of the design, and the second row forwards from the first when both go to one partition.

A fill count is ``{half, slot}``, where the slot runs from 0 to 7.
Slot *k* of a page half lives in macro *k* at address ``{partition, half}`` (7 bits).
A row is therefore one 64-bit write into one macro, and a full half is one 512-bit read across the eight read ports in a single cycle.
The macro is a register file with one write port and one read port, so row writes and page reads never compete.

A half is full when its slot 7 is written.
It is then queued for reading, read into the page read register, and sent through a two-entry output buffer to the page writer as one beat of eight rows.
Row *k* of the beat is slot *k*.

A row waits in three cases.
Two rows of one cycle that need the same macro (different partitions with equal slots) cannot both be written, so the second waits and is paired with the next row of the FIFO.
A row whose partition needs the other half while that half has not yet been read out waits until it has.
In this revision, when the first row of a cycle fills its half and the second row goes to the same partition, the second waits one cycle (the first planned change below removes that wait).
Because the lane takes rows in order, these waits change only timing.
The rows of chain ``{lane j, partition q}`` are the rows that went to lane j with radix q, in input order, eight to a beat.

Each of the 32 partitions has a 32-bit row counter for the host's histogram, which the lane increments by one or two a cycle and clears at the start of a partition pass.
The low four bits of a counter are the partition's fill count, and the upper 28 bits step when the fill count wraps.
A histogram read of a partition from 32 to 63 returns 0.

After the last row of the job, the lane flushes.
Every partition that received rows in the job sends exactly one beat marked last.
If the partition's current half holds rows, that half is the last beat.
If its final half has already left as a full beat, the last beat carries no rows, and the page writer then only records the chain's tail.
The lane then pulses ``flush_done``.

Join unit
---------

The join unit takes one half beat of four rows a cycle into an input buffer of eight half beats, which returns a credit for each half that leaves it.
It hashes the keys of the buffer's oldest half beat as they move into an issue window of three half beats (12 rows).
A row's bucket is the hash's bank field (bits 23:21) and row field (bits 31:24).

Each cycle up to four rows of the window issue, from any positions, to four different banks.
A row may issue when no older row of the window waits for its bank and no write-back is due on its bank, so every bank sees its rows in input order.
The rows travel through four issue lanes.
Each half uses each lane once, in any order, and the halves take free lanes oldest first.
A half's place in the window refills in the cycle its last row issues when it is the oldest half, or else once it is empty.
A half that finds the window empty goes from the input buffer to the lane registers in the same cycle, each row on the lane of its position, under the same bank-order and write-back rules, and rows that cannot go stay in the window (commit 2b1fac5).
Each lane ends in a lane register, and the request crossbar carries a key, a 32-bit payload and a tag from the four lane registers to the eight banks, about 74 bits.
For example, when rows 0 and 2 of the oldest half both go to bank 3, row 2 waits for row 0, while rows of younger halves that go to other banks can issue beside row 0.

Each bank has a slice beside its macro.
The macro takes the bank address as its input register, and the slice compares the request's key and the current epoch with both entries of the bucket.
For a build the slice inserts the new entry into entry 0 if it is not live, else into entry 1 if it is not live, and writes the bucket back one cycle after the read data returns.
The write-back holds the bank's port for that cycle, so a bank takes at most one build row every two cycles.
A later build row that reads a bucket whose write is still in the slice takes the bucket from that write, so rows of one build to one bucket are inserted in input order and the set of spilled rows is fixed by the input.
The response crossbar returns two match flags, two row IDs and the tag, about 62 bits, to the lane that carried the row.
A reorder buffer of eight half beats puts the results back in probe-row order.
A half is allocated in input order when it enters the issue window, and each response is written into the entry of its lane together with the row's position, so the buffer retires the half through that permutation of lanes to positions.
A cycle retires rows of the oldest half while their results fit the result beat being filled and at most one of them spills.

Retired results go into the next free slots of the result register, which is the join unit's result boundary register.
While no result credit is free, the results stay there and later results join them, so a blocked output sends fuller beats, and the beat leaves once a credit is back.

A build row that finds both entries live leaves the join unit as a spill row.
The top's spill packer gathers spill rows into beats of eight and sends them to the page writer as chain 0.
A full beat moves into the packer's entry register, which the page writer reads, so the next beat fills while it waits.

The table is scrubbed (the epoch fields of all entries written with 0) when the join unit leaves reset and when the epoch wraps from 15 to 1.
A scrub writes all eight banks in parallel for 256 cycles, and the join unit signals ``ready`` when it has finished.
The top starts build and probe rows only while ``ready`` is high.

Page writer
-----------

The page writer holds two beats of each lane and the spill packer's beat, and takes one beat a cycle from these five streams in round-robin order.
For each beat it reads the chain's tail from the single-port tail macro, computes the beat's slot in the page from its sequence number (modulo 63), and issues one single-beat write.
The tail writes of the two beats ahead of a read may not have reached the macro yet, so the writer takes the page from those beats when their chain matches.
When a chain needs a new page, the writer takes the next page number from the host's range and first writes the link beat of the previous page.
It writes the tail only when a chain takes a page (its first page included) or ends, and the head only at a chain's first beat.
The head macro's port serves, in this order, a clear of all heads, the writer's head write and a ring read.
A clear runs only while no job moves data: after every reset, and between the command and the start of a pass or build whose tag was used since the last clear.
It therefore never meets a head write of the writer, and a ring read waits for it (commit 443dc8d).
A ring read of a tail waits while the writer writes the tail macro, and after waiting one cycle it goes ahead of the writer's own tail reads.
The write port presents the W beat of a write before its address and lets up to 255 writes be outstanding.

Boundary registers and result output
------------------------------------

Every partition output that the top uses ends at a register of the top right at the boundary (commit 6b024f2).
A lane's beat lands in a boundary register that is the first of the page writer's two entries for that lane, and the writer reads only the second entry, so it needs no 512-bit select between them.
Spilled rows and their valid pass a boundary register before the spill packer, and every lane's histogram word has a boundary register of its own.

A result beat lands in the top's result boundary register and moves on to the results pin register when that is free, or else waits in a queue of three beats.
The boundary register and the queue are the four entries that the join unit's result credits count, and a credit goes back when a beat moves into the pin register.
``res_tready`` only holds the pin register and steers a few control registers.

Ring node
---------

The ring node runs on ``ring_clk`` and forwards the ring's packets with a fixed delay of two ``ring_clk`` cycles.
It takes requests addressed to this engine off the ring and reaches the registers of the ``clk`` domain by a toggle handshake.
The request data is held stable while a request toggle crosses through a synchronizer, and the answer data is held while an acknowledge toggle crosses back, so only the two toggles pass through synchronizers.
The ``clk`` side acts only on a new edge of the synchronized request, and its edge register resets to the value it sees, so a reset of either domain neither repeats nor invents a register access.
The node resets its request toggle only while it sees the ``clk`` domain in reset, and it sees that through a synchronizer, two or three ``ring_clk`` cycles late.
A ring reset that began just after the ``clk`` domain left reset could therefore return the toggle to 0 after the ``clk`` side had stopped following it, and the ``clk`` side took that as a new request.
The node therefore sends its view back, one ``ring_clk`` cycle later, through a synchronizer of its own, and the ``clk`` side keeps following the toggle until that copy falls, while the node takes no request (commit ec5d11d).


Throughput and latency
======================

The figures of this section are derived from the design's structure on uniform random keys, and measured figures are given beside them with the commit they come from.
The testbench measures the partition rate in its workload run and the probe latency in its latency run, and prints them as ``FIGURE partition_rows_per_kcycle`` (at least 7,000) and ``FIGURE probe_latency`` (at most 12).
The workload run gave 7,032 to 7,067 rows per thousand cycles with seeds 1 to 3 at commit 199dc85, and 7,056 to 7,126 at commit 5a1d6bf.
The latency run gave 12 at commit 5a1d6bf.
These bench figures are given in the commit messages, and no run record holds them.

Lane throughput
---------------

A partition pass must sustain 7 rows per cycle, so each of the four lanes needs 7 / 4 = 1.75 rows per cycle.
A lane takes two rows a cycle unless they need the same macro.
On uniform keys the slots of two different partitions are independent and uniform over 0 to 7, so they are equal in one cycle of eight.
The lane then takes one row, which gives 2 x 7/8 + 1 x 1/8 = 1.875, or 1.87 rows per cycle, 7% above the need.
The other waits cost little.
Two rows of one cycle fall into one partition with probability 1/32, and only one case in eight of those loses a cycle, so the base revision loses about 1 cycle in 256.
A half waits for its other half only if a partition receives eight more rows before its previous half is read, and the read takes one cycle.
A unit testbench of the lane, run when the lane was written and not kept in the repository, took 1.85 rows a cycle on uniform keys (commit 574906c).
The four lanes are fed in lock step, one entry each per rows beat, so the rows port runs at the pace of the slowest lane, and the input FIFOs must absorb the lanes' differing waits (see Boundary credits).

Join issue rate
---------------

Four probe rows of one half go to four different banks with probability 8 x 7 x 6 x 5 / 8\ :sup:`4` = 0.41, so issuing half by half would give only about 2.4 rows per cycle.
The eight-row window instead picks four different banks from eight rows.
Eight uniform rows cover fewer than four banks with probability 0.020 (the number of ways to spread eight rows over at most three of eight banks, 331,696, over 8\ :sup:`8`), so a full window issues four rows in 98% of cycles.
With the window refilled one half at a time, the plan's estimate was about 3.9 rows per cycle, against the 4 rows per cycle that the 256-bit input bus delivers.

The window as built holds three half beats (12 rows), and a row issues only when no older row of the window waits for its bank.
The first window sent row k of a half only on issue lane k and reached 3.45 rows per cycle with its credits always available (commit 38eef51).
With rows issued from any position through the four lanes it reaches 3.77 rows per cycle (commits 82ca09a and 7ddf12c), and 3.73 with the result register of commit e46079a.
These three figures come from a unit testbench of the join unit on uniform keys, which is not kept in the repository.

At the top the rate was limited by the results port rather than the window.
The probe_rate run gave 3,222 rows per thousand cycles through the rows port before commit e46079a, because each retired group of results left as a beat of its own and four result credits (see Boundary credits) carried too few results per cycle.
With results waiting in the result register the same run gave 3,831, and 3,820 with the input buffer of eight half beats of commit 368b637 (commit 1324612).
The testbench's bar is 3,500, and the plan's estimate of 3.9 rows per cycle has not been reached.
Builds are slower, because each build row holds its bank for a second cycle to write the bucket back.
No build rate has been recorded in a run or commit.

Spill rows leave the join unit one at a time, so a build in which most rows spill is paced at one row per cycle.

Write channel load
------------------

At 7 rows per cycle the lanes send 7 / 8 = 0.875 data beats per cycle.
Every 63 data beats fill a page and cost one link beat, so the write channel carries 0.875 x 64 / 63 = 0.889 beats per cycle.
The writer issues at most one write per cycle, which leaves 1 - 0.889 = 11% spare.
The tail macro sees one read per data beat and one write per filled page, 0.875 x (1 + 1/63) = 0.889 accesses per cycle, and ring reads of heads and tails use the spare cycles.

Outstanding writes
------------------

At 0.889 beats per cycle the writer issues 255 writes in 255 / 0.889 = 287 cycles.
Taking a few cycles off for the writer's own port registers, a write response latency of up to about 280 cycles at full rate never stops the writer.
The NoC router is assumed to answer within 200 cycles, which leaves 80 cycles of margin, and the workload run uses 100.
With the 32 outstanding writes of the first plan the writer stalled beyond 32 / 0.889 = 36 cycles of latency.

Probe latency
-------------

The probe latency of a beat is counted in ``clk`` edges.
Edge 0 is the edge at which the beat is accepted on the rows port, and the latency is the number of the first edge that samples the beat's last result on the results port with ``res_tvalid`` high.
It is counted without contention, which means that the four rows of each half go to four different banks, ``res_tready`` is high, and no result of an earlier beat still waits for the results port.
A row gives one result for each live entry with an equal key, so a beat of eight rows gives up to sixteen results.

.. list-table::
   :header-rows: 1

   * - Edge
     - First half (rows 0 to 3)
     - Second half (rows 4 to 7)
   * - 0
     - top input register at the pins, and beside it the join unit's half-beat register, which takes rows 0 to 3 from the pins
     - top input register at the pins
   * - 1
     - join input buffer, whose entries are the boundary register
     - join unit's half-beat register, from the input register
   * - 2
     - lane register (hashed on the way, straight from the input buffer)
     - join input buffer
   * - 3
     - bank address (the macro's own input register)
     - lane register
   * - 4
     - bank slice response register
     - bank address
   * - 5
     - reorder buffer
     - bank slice response register
   * - 6
     - join result register, the join unit's result boundary register (first result beat)
     - reorder buffer
   * - 7
     - top's result boundary register
     - (see below)
   * - 8
     - results output register at the pins, first sampled at edge 9
     - (see below)

A half goes from the input buffer to the lane registers in one cycle when it finds the issue window empty, which is the case without contention.
Otherwise it waits in the window for one cycle or more.

The reorder buffer retires one result beat a cycle, and the two results of a row always leave in the same beat.
Any two rows fit into one beat, so a half leaves in one beat when its rows give one to four results and in two beats when they give five to eight.
The second half reaches the reorder buffer one cycle after the first, so its first beat is ready when the first half has one beat left or none, and the beats reach the pins in consecutive cycles.
The results output register therefore loads the beats as follows.

.. list-table::
   :header-rows: 1

   * - Beats of the first half
     - Beats of the second half
     - Edges that load the results output register
     - Latency
   * - 1
     - 0
     - 8
     - 9
   * - 2
     - 0
     - 8, 9
     - 10
   * - 0
     - 1
     - 9
     - 10
   * - 1
     - 1
     - 8, 9
     - 10
   * - 0
     - 2
     - 9, 10
     - 11
   * - 1
     - 2
     - 8, 9, 10
     - 11
   * - 2
     - 1
     - 8, 9, 10
     - 11
   * - 2
     - 2
     - 8, 9, 10, 11
     - 12

With one result per row the latency is 10, and with two results per row, sixteen results in four beats, it is 12, which equals the bound.
The 256-bit port carries one beat a cycle, so the last of four beats leaves three cycles after the first, and no edge is left for another stage before the first beat.

The plan counted 10 edges for four results per half.
The top's result boundary register (commit 6b024f2) and the lane registers (commit 82ca09a) each added one, so the first beat was sampled at edge 11, one result per row gave 12, and two results per row gave 14.
Two stages then came out of the path: the join unit's half-beat register takes rows 0 to 3 from the pins instead of from the input register, and a half that finds the issue window empty issues straight to the lane registers instead of spending a cycle in the window.
The bench's latency run measures beats of unique keys, beats whose rows each find two live entries and a beat with one match.
It gave 12, 14 and 12 edges before the change (at commit 70282f5) and 10, 12 and 10 after it, and ``FIGURE probe_latency`` prints the worst of the three.
The aggregator sizes its skid buffer to the bound of 12.

Boundary credits
----------------

Every signal that crosses a partition boundary leaves a flop on the sending side and is captured by a flop on the receiving side.
Flow control is by credits.
The sender starts with C credits after reset and spends one per transfer, and the receiver pulses its credit output for one cycle for each entry it frees.
The receiver's buffer, including its boundary register when that holds an entry, has C entries.

The number of credits needed follows from the round trip of a credit, the number of cycles from the edge at which the sender sets its valid register to the first edge at which it can set it again with the same credit.
C credits sustain C divided by the round trip transfers per cycle.
Every round trip contains the sender's valid register, the receiver's boundary register, the receiver's credit register and the sender's credit input register, and each boundary adds the receiver's own stages to these four.
The round trips below are read from the RTL, with every entry freed as early as it can be, and the two input round trips were checked in a short simulation of the steering with one lane and with the join unit.

For the lane input the round trip is nine cycles:

#. edge t, the top's valid register is set (the beat is accepted at the same edge),
#. edge t + 1, the lane's boundary register holds the entry,
#. edge t + 2, the present rows are in the FIFO's row slots,
#. edge t + 3, the rows are in the fill-count loop's row registers,
#. edge t + 4, both rows are written and their slots are free,
#. edge t + 5, the free-slot count includes them,
#. edge t + 6, the lane's credit register is set,
#. edge t + 7, the top's credit input register captures the pulse,
#. edge t + 8, ``rows_tready`` is set from the returned credit,
#. edge t + 9, the next beat is accepted and the valid register is set again.

When the entry's two rows are written in different cycles the round trip is ten cycles.
An entry with fewer than two rows returns its unused slots at edge t + 2, so its credit comes back three cycles earlier.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Entry
     - C
     - Receiver's buffer
     - Round trip (cycles)
     - Needed (transfers per cycle)
     - Sustained (C / round trip, at most 1)
   * - top to lane (``LANE_IN_CREDITS``)
     - up to two rows
     - 16
     - 32 row slots, two kept for every credit outstanding
     - 9
     - 1 (one entry per rows beat)
     - 1
   * - lane to top (``LANE_OUT_CREDITS``)
     - one 512-bit beat
     - 2
     - the page writer's two entries for the lane, of which the first is the top's boundary register
     - 6
     - 0.234 (1.875 / 8)
     - 0.33
   * - top to join (``JOIN_IN_CREDITS``)
     - one half beat of four rows
     - 8
     - the join unit's input buffer of eight half beats, whose entries are its boundary register
     - 6
     - 1
     - 1
   * - join to top, results (``JOIN_RES_CREDITS``)
     - one result beat
     - 4
     - the top's result boundary register and a queue of three beats
     - 5
     - up to 1
     - 0.8
   * - join to top, spills (``JOIN_SPILL_CREDITS``)
     - one row
     - 5
     - the spill packer's beat of eight rows and its entry register of eight
     - 5
     - 1
     - 1

The lane's input needs nine credits for the round trip, and the other seven entries (14 rows) absorb the lanes' differing waits.
Because the four lanes are fed in lock step by one beat, a lane that has just lost a cycle to a macro conflict must not stop the other three, and that takes real buffering beyond the round trip.
The first RTL had 8 lane credits and 4 join credits (the plan's figures).
Eight lane credits cover less than the round trip, so the lanes could never take a beat every cycle, and the workload run gave 6,243 rows per thousand cycles.
With 16 the workload run meets the target (see Throughput and latency), and 32 credits gave 7,130 to 7,142 for three times the FIFO, so 16 were chosen (commit 199dc85).
The join unit spends two credits per beat, and with 4 credits the probe rate through the rows port was 2,289 rows per thousand cycles. With 8 it rises to the rate given under Join issue rate.

The lane's output needs only 0.234 beats per cycle against 0.33 sustained, so two entries suffice, and the flush at the end of a job, at most 32 beats per lane, runs at the sustained rate.
The page writer's boundary register for a lane does not wait for the lane's valid, but loads in every cycle except those in which both of the lane's entries are full, which the writer works out a cycle ahead from its own state (commit 71a39dc).
This relies on the lane holding exactly two credits, because a lane with a third credit could send while both entries are full and overwrite the beat that waits in the boundary register.
A beat that needs a new page costs the page writer one more cycle for the link beat, which lengthens that round trip by one.
The results port sustains 0.8 beats per cycle with four credits, so a probe whose rows give more than about 3.2 results per cycle is paced by the results port.
A result credit returns when a beat moves from the boundary register or the queue into the pin register, so the boundary register did not lengthen the round trip (commit 6b024f2).
Because results wait in the result register while no credit is free, every beat that leaves a blocked output carries as many results as have gathered, up to four.
The spill round trip has a fifth stage on the join unit's side, its ready register, which keeps the credit count off the retire path:

#. edge t, the join unit's valid register is set,
#. edge t + 1, the spill packer's boundary register holds the row,
#. edge t + 2, the packer's credit register is set,
#. edge t + 3, the join unit's credit input register captures the pulse,
#. edge t + 4, the join unit's ready register is set from the returned credit,
#. edge t + 5, the next row is taken and the valid register is set again.

The spill packer returns a credit only while the free rows of its beat and its entry cover every credit outstanding.
The eighth row of a beat goes straight into the entry when the entry is free, and the page writer releases an entry two cycles after it is loaded when no other stream and no link beat comes first.
At most ten rows are then stored while the entry waits, which leaves room for the five credits, so spills flow at one row per cycle.
A beat that finds the entry still full waits in its own slots, and the packer returns no credit while the rows stored and the credits outstanding fill all sixteen rows.


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - ``clk``
     - 1.1 GHz (0.909 ns)
     - every level, all logic but the ring node's ring side
   * - ``ring_clk``
     - 200 MHz (5 ns), asynchronous to ``clk``
     - ``hje_top`` only, the ring side of the ring node

There are two modes, named func and shift in every constraint file and configuration.
In shift mode ``scan_en`` is held at 1 and every clock runs at 100 MHz (10 ns).
Timing is signed off at the SS corner (0.63 V, 100 C), TT and FF, with 27 ps of setup uncertainty and 8 ps of hold uncertainty on every clock.
Release 1.0 has no clock gate. Release 1.1 gates the memory clocks and the clocks of registers that hold under an enable (Clock gates, below).

The only crossings between the two clocks are the ring node's request and acknowledge toggles and the reset status of the ``clk`` domain, each through a two-flop synchronizer, plus the held request and answer data, which are stable whenever the toggle that guards them is sampled.

Each level has its own ``clk`` tree.
The partitions are built to a common insertion delay, and the top's tree delivers the partitions' clock pins early by that delay, so that the registers on both sides of every boundary see the same mean clock arrival.
The first clock tree of each partition gives the insertion delay, and the lanes and the join unit are then built to one common value.
In release 1.0 the SRAM clock pins hang on the register tree rather than on a separate tree.
In release 1.1 each SRAM clock pin is driven by its own clock gate, and the gate hangs on the register tree instead.


Clock gates
===========

Release 1.0 draws 373.2 mW at TT in the sign-off power check (r23), and most of it is clocked memories.
The 128x64 register file's Liberty charges 1.345 pJ on each edge of ``rclk`` and of ``wclk`` whether or not the port is used, which is about 5.9 mW a memory at 1.1 GHz, so the lanes' 32 register files took 193 mW.
In a partition pass each register file is written and read in only a fraction of the cycles, and the join unit's banks are idle.
Release 1.1 therefore clocks every memory port, and every group of registers that holds under an enable, through a clock gate.
The function at the ports is that of release 1.0 in every cycle.

Every gate is an instance of the wrapper ``hje_clock_gate``, which holds one of the kit's integrated clock gates (``ICGx1_ASAP7_75t_R`` in the RTL, instance ``u_cell``).
The gate latches its enable while ``clk`` is low and passes the next high phase when the latched enable is 1.
Its enable is therefore timed like the D input of a flop, and every enable in the design is computed from registers through a few gates.
Its test enable is the level's ``scan_en``, so in shift mode every gate is open and every flop behind a gate shifts.
A gate that drives a group of registers is named ``u_gate_<group>``, and a generate block name makes it unique where a group repeats (``u_input.g_slot[3].u_gate_slot``).
The names and the groups are the same in every synthesis of both revisions, because the layout's clock stage and revision B's change stage find the gates by name.

Memory gates
------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Gates in its wrapper
     - Enable
   * - register file of a lane, 128x64, two ports (8 a lane)
     - ``u_write_gate`` on ``wclk``, ``u_read_gate`` on ``rclk``
     - ``wen_in``, decoded from the write stage's registers one cycle after the fill-count loop decides, and ``ren_in``, the page read's request register
   * - join unit bank, 256x128, single port (8)
     - ``u_gate`` on ``clk``
     - ``ce_in`` of the bank slice
   * - head and tail memories of the top, single port
     - ``u_gate`` on ``clk``
     - ``ce_in`` (head clear, head and tail writes of the page writer, ring reads)

The gated macro sees an edge only in a cycle in which it is accessed, which is the cycle in which its own enable pin was 1 in release 1.0.

Register groups
---------------

A group's registers are clocked by their gate's output, and the enable is taken out of their D logic, so the hold multiplexers go.
Where a group has a synchronous reset, its gate opens while ``rst_n`` is low, so a reset still reaches it.
Registers that load every cycle stay on ``clk``, unless their readers are qualified by a valid bit, in which case the register may load only with that valid bit: its held value is then never used.
The table gives the groups, the flops behind gates and the saving each was expected to give, from the flops' clock-pin energy in the kit's TT Liberty at 1.1 GHz and the share of cycles in which each enable is high in the testbench's run that the level's power check simulates.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups (gates)
     - Flops gated
     - Expected saving
   * - ``hje_lane``
     - input FIFO row slots (32), histogram counters (32) and touched flags, fill counts (32) and pending halves, the page read's queue and its head and back output buffers
     - 4,524 of 5,648
     - about 6.1 mW a lane
   * - ``hje_join``
     - input buffer entries (8), reorder buffer answers (32) and payloads (8), each bank slice's read stage, write-back word and response (3 x 8), the issue window's slots and lane data, the allocation register and the spill row
     - 8,757 of 9,501
     - about 10.1 mW, and 21.4 mW for the bank gates
   * - ``hje_top``
     - page writer boundary and second entries (36 each) and pipeline stages, result buffer queues, arrival and pin register, spill packer slots and entry, steering, read path, ring bridge, and the control registers
     - 7,842 of 10,113
     - about 4.7 mW, and 5.7 mW for the head and tail gates

The fill counts of the lane start and end the fill-count loop, so their gate opens whenever a valid row register names the partition, straight from registers, and the exact load stays a hold multiplexer, as the loop's own decision comes too late in the cycle for an enable.
The page writer's nine copies of each lane's open flag (R30) are gone with its gated entries, whose loads no longer fan out to 2,220 hold multiplexers, and the assertion ``valid_with_room`` checks the credit rule in their place.
The control registers are split in two.
Those written only by register accesses share ``u_control.u_gate_access``, which opens at reset and in every access of the register space, and the status flags, job sequence, head clear and ``write_id`` stay on ``clk``.
Revision B's ``null_key_drop`` joins that ungated group beside ``write_id``, as a plain register with a hold multiplexer, so it needs no gate of its own and the frozen clock tree of revision A serves it.

Gates in the clock tree
-----------------------

The tree is built through the gates.
Each memory gate is placed beside its macro's clock pin, and its output drives that pin alone, with no buffer.
Its clock input hangs on the tree near where release 1.0 hung the macro's clock pin, at the net the table gives, and the gate is sized so that the macro pin arrives within a margin of a reference, early at FF, with a slew under 60 ps at TT.
The reference and the margin are set per level:

.. list-table::
   :header-rows: 1

   * - Level
     - Gate's clock input
     - Reference
     - Margin
   * - ``hje_lane``
     - the net that feeds the nearest register leaf whose buffer has no gate above it, or that leaf's feed where no gate master brings the pin within the margin
     - that leaf's registers
     - at most 15 ps behind them
   * - ``hje_join``
     - the last net with no gate above it over most of the registers that launch into the bank's inputs, so that the bank shares their clock path as far as it can; where no master meets the margin, up to four buffers higher
     - those registers
     - no later than they are
   * - ``hje_top``
     - as in the join unit
     - the registers that launch into the head and tail memories
     - no later than they are

The lane's 15 ps come from its worst hold at the memory inputs in release 1.0 (+25.7 ps at FF) less the 10 ps hold margin of repair, so a memory pin that late was meant to need no hold cells that release 1.0 did not. In r26 it did not hold: the lane's memory inputs carry 228 hold cells against release 1.0's 68, and one memory pin stood 0.7 ps beyond the margin after routing (*Runs*, r26).
The join unit's banks take their inputs from registers that are themselves behind gates, so a bank pin measured against a plain leaf arrived after its launching registers, and the tree stage added 3,197 hold cells at the bank inputs; measured against the launching registers it added 760 (1,311 in release 1.0 at the same stage).
Release 1.0 clocked the top's head and tail memories within 1 ps of the registers that write them, and release 1.1 keeps that.
ICGx5 is the smallest gate that keeps the slew of a register file's 25 fF clock pin under 60 ps.
A register group's gate is a leaf of the tree like a register, and the tree builder gives its output net a tree of its own.
A gate with few registers, which the builder may leave unbuffered, gets one buffer.

Scan
----

In shift mode ``scan_en`` is 1 at every gate's test enable, so every gate is open whatever its enable computes from the shifting flops.
The timer passes no clock edge through the kit's gate while case analysis holds its test enable at 1, so holding ``scan_en`` at the port would leave every register and memory behind a gate untimed in shift mode.
The shift constraints therefore hold ``scan_en`` at 1 only at the scan flops' enable pins and leave the gates' test enables free, where the timer lets each gate pass the clock as an open gate does, and ``scan_en`` is timed into them like a scan input.
A synthesized netlist has no scan flops, and there the constraints hold nothing.
The project's shift clock check fails if any register or memory clock pin of a level has no clock edge under these constraints (*Autonoe-HJE verification plan*, Shift-mode clocks).
The sign-off configurations hold ``scan_en`` at 0 only to compare the final netlist with the RTL in the functional mode.
The project's scan shift simulation takes its cell models from Liberty, which leaves out the gate's function, so it adds a written model of the kit's clock gate.

Power
-----

The goals of release 1.1 are at most 30 mW a lane, 35 mW for the join unit, 20 mW for the clock, register and logic power of the top's own cells, and 183 mW for the whole block, all at TT in the sign-off power check.
A lane's floor is its memories' adders (8.0 mW) and about 1.0 mW of leakage, plus what its memories' and registers' clocks draw when gated to their access rates.
No gating removes a memory's adder (1.0, 2.2 and 0.8 mW).
In the first build of release 1.1 (r26) the sign-off power check read 15.76 mW a lane, 28.22 mW for the join unit, 11.70 mW for the top's own cells and 105.04 mW for the whole block, against 69.36, 64.33, 23.70 and 373.24 mW in release 1.0 (r23).


Resets
======

Each clock domain has its own reset.
``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain.
Both are asynchronous, active-low inputs of ``hje_top``, and each goes through a reset synchronizer in its own domain that asserts at once and deasserts synchronously.
All other flops use a synchronous reset, because the kit's scan flops have no reset pin.
The partitions get a registered copy of the top's core reset, so their reset input is an ordinary synchronous input that arrives one cycle after the top's own logic resets.
Each partition registers it once more, so that its reset tree gets a full cycle.
The join unit gives every unit and every bank a reset register of its own, and the whole unit enters and leaves reset one cycle after its reset input, two cycles after the top's logic.
Only its job command registers take the reset input directly, so that a command started in the first cycle after reset is kept.
The lane's logic likewise resets two cycles after the top's.
No transfer crosses a boundary in these cycles, because a job needs a command from the ring, which takes several cycles to arrive.

No port accepts a transfer while the logic behind it is in reset.

Reset of the ``clk`` domain alone
   The synchronized reset is stretched for 16 ``clk`` cycles after its rise, whatever the length of the pulse on ``rst_n``.
   16 x 0.909 ns = 14.5 ns is 2.9 ``ring_clk`` periods, so the ring side always sees the reset, however short the pulse on ``rst_n``.
   The whole domain except the write port resets at once, and it leaves reset when the stretch ends.
   ``rows_tready`` and ``res_tvalid`` are registers cleared from the reset synchronizer's output at the first rising edge of ``clk`` after ``rst_n`` falls, so both are 0 from the second edge.
   Of the write port's registers, only the W valid register takes the same output, beside the drain register, so the port loads no W beat at that first edge.
   The drain register is set at the same first edge, and taken by the port's decisions from the second.
   Every other decision of the port takes it or follows from the W valid register's output: the count of W beats presented, which releases their addresses, reads whether a beat was loaded from that register and a copy of whether it was free.
   The write port first drains. It takes no new write, presents no new W beat, finishes the writes whose W beat it has already presented, keeps ``wr_bready`` at 1 until every accepted address has its response, and only then takes the reset.
   An address owed in the drain keeps its ``wr_awid``, although WRITE_ID itself is reset from the drain's first cycle (commit 356aab8).
   Without the drain, stale responses would upset the outstanding count after reset, and a data beat would pair with an address accepted before the reset.
   Error responses taken in the drain belong to the abandoned job, so they set no status bit.
   The rest of the domain leaves reset without waiting for the drain, and a short reset drains, during and after the pulse, for as long as the port owes anything.
   A long reset ends the drain while ``rst_n`` is still low.
   The reset control shifts the synchronized reset into a 32-stage register, and once every stage shows the reset the port takes its reset, drained or not.
   The synchronized reset stays low two cycles longer than ``rst_n``, so a pulse of 28 cycles or fewer never does this, and a reset of 30 cycles or more resets the port at the 33rd edge after ``rst_n`` falls.
   This is how the domain leaves power-up, where the port's registers hold random values and its drain would wait for responses that never come, and the integration notes require ``rst_n`` low for at least 40 cycles there.
   We measure the reset with a shift register rather than a counter because of the four-state simulation from power-up.
   While ``rst_n`` is held low the inputs do not change, and a register that starts unknown then never counts, but each stage of the shift register becomes known one cycle after the one before it.
   After 32 cycles every stage, and so the port's reset, is known, and every register that decides a control output of the port is known when ``rst_n`` rises (the four-state reset check of the synthesized top at commit aab33ba passes from 33 cycles of reset).
   The registers and the histogram counters return to 0, and the join unit scrubs its table before it accepts rows again.
   The head macro is cleared to 0 in the 256 cycles after the domain leaves reset, and commands are refused until then, so no head from before the reset or from power-up looks current (commit 443dc8d).
   The join unit's scrub starts a cycle later and is as long, so ``join_ready`` rises after the clear.
   The tail macro is not cleared.
   The ring node keeps running and answers every request with an error until the domain has left reset and the write port's drain has ended, so no command can start a job during the drain.

The synchronizers' outputs fall asynchronously with their reset inputs, so a register that takes one as data can see a fall shortly before a clock edge at that edge or at the next, independently of any other register that takes it.
The design keeps such registers to those whose own view of the first edge is safe, and ``make reset-fanout`` traces each synchronizer's output through the top's netlist and fails on any other register that it reaches, or on a listed register that it does not reach:

.. list-table:: Registers that take a reset synchronizer's output as data
   :header-rows: 1

   * - Registers
     - Why either view of the first edge is safe
   * - Write port: the W valid register
     - It alone decides whether a W beat is loaded at the first edge, and the rest of the port follows from it or from the drain register.
   * - Steering: ``rows_tready`` and its internal copy
     - If they disagree, a beat taken at the second edge is dropped, or one not taken is read and dropped inside. The steering's registers are reset at the third edge at the latest and the partitions after them, so those rows go no further than the abandoned job, and the write port presents no W beat for them.
   * - Result buffer: ``res_tvalid``
     - The only register of the results port that takes it; the queue pops the beat either way, so the beat is presented at the first edge or dropped with the abandoned job.
   * - Reset control: the stretch counter, the core reset, the first stage of the 32-stage register, the drain register and the port's reset register
     - Each times its own interval from its own view, so a later view moves the end of the stretch, of a long reset's drain or of the port's reset by one edge. The stated figures count from the edge at which each register sees the reset.
   * - Ring node: the request toggle
     - It alone decides whether a request sampled at the first edge starts an access. The request's address, kind and data load whenever a request for the node finds it free, outside the reset, and the ``clk`` side reads them only after the toggle changes.
   * - Ring node: ``ring_out_valid``, the waiting flag and the answer flag
     - Each is cleared again at the next edge, which samples the reset too, so none outlasts it.

Reset of the ``ring_clk`` domain alone
   The ring node drops every packet it holds and sends nothing while in reset.
   The ``clk`` domain keeps running, and a job in progress is not disturbed.
   A register access that the ``clk`` side has already started completes, but its answer is dropped.
   The node counts as busy until the acknowledge of that access has returned.

The full behaviour seen at the ports, including accesses in the first cycle after a reset ends, is given in *Autonoe-HJE interface*, section Resets.


Memories
========

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Level
     - Use
   * - fakeregfile_128x64
     - 32
     - 8.36 x 33.6
     - 8 per lane
     - page halves, address ``{partition, half}``, slot k in macro k, 64 of the 128 words used
   * - fakeram_256x128
     - 8
     - 16.72 x 84.0
     - join unit
     - table banks, bank = hash bits 23:21, word = hash bits 31:24, two entries per word
   * - fakeram7_256x34
     - 1
     - 8.93 x 42.0
     - top
     - tails, one word per chain, 128 of the 256 words used
   * - fakeram7_256x32
     - 1
     - 8.36 x 42.0
     - top
     - heads, one word per chain, 128 of the 256 words used

Every macro is reached through a wrapper (``hje_sram_rf128x64``, ``hje_sram_256x128``, ``hje_sram_256x34``, ``hje_sram_256x32``).
The kit ships no usable model of fakeregfile_128x64, so the project writes its behavioural model from the macro's Liberty and LEF pins.
The kit's memory timing views are typical only.
Timing through the macros is therefore derated by 10%, so the 218 ps clock-to-output becomes 240 ps, and every figure that rests on these views is an estimate.
The macro setup time is 50 ps.


Timing budgets
==============

A cycle is 909 ps, of which 882 ps remain after the setup uncertainty.
At SS that holds about 20 gate levels of the usual mix.

Partition boundaries
--------------------

Every boundary signal has a register on both sides, and both registers see the same mean clock arrival.
The longest boundary wire of the top is about 350 um on M6 and M7, which takes about 200 ps at SS with a repeater every 80 um (estimate).
The two partitions at its ends share the rest of the cycle equally.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Budget
   * - sending partition, clock arrival to output pin
     - (909 - 27 - 200) / 2 = 341 ps
   * - top, repeated wire between the pins
     - 200 ps
   * - receiving partition, input pin to register, with setup
     - 341 ps
   * - setup uncertainty
     - 27 ps

A partition's constraints therefore count the wire and the far side's share, 200 + 341 = 541 ps, as outside delay on every boundary input and output, from the mean clock arrival.
A boundary register of the top sits next to the partition's pins, so its side of the path is short.
The only exception is the null-key enable that the second planned change adds to the join unit, which has no register on the join side and is timed as an ordinary one-cycle path.
Flat timing across the hierarchy is checked by a script of the project.

Top-level ports
---------------

Every top-level input is registered at the pins, and every output leaves a flop.
An AXI ready input may drive the hold enable of its own channel's output register.
Port budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside delay
     - Left inside (909 or 5,000 ps, less outside delay and 27 ps)
   * - rows and write channels (abutting NoC router)
     - 364 ps
     - 518 ps
   * - results (aggregator, across a channel)
     - 455 ps
     - 427 ps
   * - register ring (``ring_clk``)
     - 2,500 ps
     - 2,473 ps

Macro paths
-----------

A macro read leaves 882 - 240 = 642 ps for the logic behind it, before its capturing register's setup.
This covers the lane's gather of eight read ports into the page read register and the bank slice's compare of two 32-bit keys and two epochs.
A path into a macro must arrive 50 ps before the clock at the macro.

Fill-count loop
---------------

The lane's fill-count lookup and update, with forwarding between the cycle's two rows, stays one cycle.
It must keep at least 100 ps of setup slack at SS after placement, because the first planned change adds about two gate levels (about 100 ps at SS) to it after the clock tree is frozen.
A script of the project reports the loop's worst slack in every lane run and in the change's run.
After routing the loop kept 134.0 ps (r04).


Floorplan
=========

The die is 403.38 x 268.92 um, a rectangle of aspect ratio 1.5:1 (commit 8b2266b).
The partitions stand in one row under a top strip along the north edge.
Lanes 0 to 3 sit from west to east under the NoC router interface, so that lane j's input rows drop straight down from byte lanes 16j to 16j + 15.
The join unit sits at the east end under the results.
The strip holds the input registers, the steering, the page writer's per-byte-lane merge and output registers, the spill packer and the results output registers.
The tail and head macros stand in the strip over lane 0, and the ring node with its synchronizers sits in the north-west corner.

Partitions route on M1 to M5, and their pins sit on their north edge on M3 and M5.
The top routes signals on M2 to M7 in the strip and the channels and on M6 and M7 over the partitions, its pins sit on M7 on the north edge and on M6 on the west edge, and M8 and M9 carry its power grid.
Channels between partitions are at most 12 um wide and hold the top's repeaters.
Where a channel is too narrow for the router's control group above it, those pins reach over the lanes beside it (commit e4a48af).

The floorplans are scripts that find the macros, partitions and pins by query and place them from the figures below.
Each placed design is checked against its global-route congestion map, and the changes that this check and the router forced on the plan are listed in *Autonoe-HJE design review*.

Partition sizes
---------------

Utilization is standard-cell area, taps included and fill excluded, over the core area less the macros, measured on the floorplan with scan flops in.
The plan's cell areas were estimates, and synthesis replaced them.
The figures below are those of the floorplans of r04, built from the lane with its 16-entry input FIFO and the join unit of commit 368b637.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Join unit
   * - macros
     - 8 x 8.36 x 33.6 = 2,250 um\ :sup:`2`
     - 8 x 16.72 x 84.0 = 11,240 um\ :sup:`2`
   * - starting utilization, target
     - 46%
     - 48%
   * - utilization on the floorplan (r04)
     - 45.66%
     - 47.80%
   * - core (r04)
     - 10,952 um\ :sup:`2`
     - 24,864 um\ :sup:`2`
   * - outline
     - 53.622 x 211.68 um
     - 120.366 x 211.68 um

The partitions share one height, because they stand in one row.
Four lanes, the join unit and six channels of at most 12 um must fill the 1.5:1 die with its strip, and the height is 211.68 um, 98 macro rows of 2.16 um (see Outline).
The width of each partition then follows from its core area at its utilization.

The lane carries its eight register files in its south part as four rows of one mirrored pair, stacked from its south edge, so the macros fill the lowest 146 um of its height.
Both macros of a row face their pins into one channel of 35.8 um in the middle, which holds their write multiplexers and page read register bits.
Both macro columns stand on the M4 tracks, because pins a track off left router violations (commits 07ff6f6 and 0d01bb9).
The rest of the lane's logic sits in the channel and above the macros.

The join unit carries its eight banks in two rows of four.
In each row the banks stand as two mirrored pairs, each pair's pins facing a channel of 26.2 um that holds the two banks' slices, and the inner banks of the two pairs stand back to back.
Between the two bank rows lies a logic band 25.92 um tall.
Only M5, which runs north and south, crosses a macro, so logic that joins the west and east channels needs a place to sit between the rows, and the crossbars sit mostly in that band and in the channels rather than in a band along the north edge.
The north edge keeps a free pin position 1 um wide above the middle of the west channel, at 29.85 to 30.85 um from the west corner, for the null-key enable of the second planned change.

At placement every input port of a level gets a buffer, and every output port whose driver also feeds logic inside the level gets a buffer of its own (commits ead40e7, 9f3ef98 and 486b4f5).
The lane places 106 such output buffers, most of them on ``out_data``, whose registers feed their own hold path.

Outline
-------

The top macros are 42 um tall and the strip is 55.08 um, and a margin of 2.16 um lies below the partitions.
The die is 2.16 + 211.68 + 55.08 = 268.92 um tall and 1.5 x 268.92 = 403.38 um wide.
The row of partitions takes 4 x 53.622 + 120.366 = 334.854 um, which leaves (403.38 - 334.854) / 6 = 11.42 um for each of the six channels (one at each end and four between partitions).
The partitions are placed on a 0.432 um grid of sites and M5 tracks, so the channels come out 11.2 to 11.7 um wide.

The head and tail macros stand side by side at the top of the strip over lane 0, with their pins facing each other across a channel of 10.8 um that holds their logic.
The strip is 55.08 um rather than the 45.36 um that the macros alone need, so that a row of 10.8 um stays free between the macros and lane 0's pins for the top's boundary registers and the wires that cross there (commit 8b2266b).

After global placement the top moves every register that captures a partition output, together with the gates before its D pin, to 2.43 um above the partition's pin (4,507 cells at commit 8b2266b).
The registers that drive partition inputs stay where the placer puts them, because moving them as well put the join unit's row registers 300 um from the lanes'.

Wires across the die
--------------------

Each lane's 512-bit output and the spill packer's beats must reach every byte lane of the write channel, and the join unit's input comes from the whole router interface.
The wires that cross the middle of the router interface (between byte lanes 31 and 32) are counted below.
The fan-out of 32 leaves them unchanged, because the partition field stays six bits wide.

.. list-table::
   :header-rows: 1

   * - Source
     - Wires across the middle
   * - lanes 0 and 1, bytes 32 to 63 of their beats, eastward
     - 2 x 256 = 512
   * - lanes 2 and 3, bytes 0 to 31 of their beats, westward
     - 2 x 256 = 512
   * - spill packer beats, bytes 0 to 31, westward
     - 256
   * - join unit input bus, eastward
     - 256
   * - masks, valids, sequence and chain fields (estimate)
     - about 24
   * - total
     - about 1,560

They run east and west on M6 over the lanes.
The 211.68 um partition height holds 211.68 / 0.064 = 3,307 M6 tracks, so these wires take about half of them, and they are buffered in the channels.

The north edge carries 1,516 pins over 403.38 um, one pin per 0.27 um.
Pin density is therefore not the limit. The fan-out from the pins to five partitions, and the five-way merge beside it, are what fill the strip and the M6 tracks.


Power plan
==========

Partitions have M1 and M2 followpins and M5 straps, which cross the macros and form the partitions' supply pins.
The top adds M8 and M9 straps with via stacks down to the partitions' M5 straps and to its own rails.

Static IR drop may be 3% of the supply on each rail.
The drops of the levels add, so the limit is shared out as 1.5% inside each partition and 1.5% in the top.
The drop analysis takes 1.0 mW per fakeregfile_128x64, 2.2 mW per fakeram_256x128 and 0.8 mW per top macro.
The macros then draw 8 mW in each lane, 8 x 2.2 = 17.6 mW in the join unit and 1.6 mW in the top, 4 x 8 + 17.6 + 1.6 = 51.2 mW in all.
The standard-cell power comes from the activity of the level's first testbench run (see Drop budget).

The top's grid is sized from the densest partition.
The drop is judged at the typical corner, 0.7 V, so the top's share is 10.5 mV on each rail.
A lane draws 69.4 mW, 99 mA over 53.6 x 211.7 um (8.7 uA per um2), the join unit 64.3 mW over 120.8 x 211.7 um (3.6 uA per um2), and the top's own cells and memories 32 mW, mostly in the strip.
The current of a lane reaches the top's grid through three resistances in series, and each is kept to a few millivolts.

.. list-table::
   :header-rows: 1

   * - Path
     - Rule of thumb
     - Value in a lane
   * - M5 strap between two via stacks of its net (0.12 um at 3.84 um, 3.86 ohm per um)
     - J x 3.84 x L^2 / 8 x 3.86 ohm/um, L the M8 pitch of one net
     - 1.9 mV at L = 10.8 um
   * - Via stack M5 to M8 (one column of 5 cuts in V5, V6 and V7, 5.6 ohm)
     - J x 3.84 x L x 5.6 ohm
     - 2.0 mV
   * - M8 strap between two M9 straps of its net (0.4 um wide, 1.0 ohm per um)
     - J x L x P^2 / 8 x 1.0 ohm/um, P the M9 pitch of one net
     - 1.4 mV at P = 10.8 um

Each net therefore has an M8 strap every 10.8 um and an M9 strap every 10.8 um, with the two nets interleaved at half that pitch.
With the first grid (M8 1.0 um wide every 21.6 um, M9 every 43.2 um) the same terms come to 7.5, 1.6 and 17.6 mV.
The M8 width is bound by the stack's M6 landing, which takes the M8 strap's width and may be at most 0.64 um wide (and not a multiple of 64 nm).
The 0.4 um straps leave 0.366 um landings, which block about 7 M6 tracks every 5.4 um, fewer than the first grid's 17 every 10.8 um.
That matters at the strip's lower edge, where the top's routing is tightest.
The M9 straps are 2.0 um wide and are the block's supply pins.

Note that the rule of thumb takes a lane's current as even over its area, and it is not.
The lane's memories stand in two columns along its west and east edges and draw 56 of its 69 mW (their Liberty power plus the adder above).
Each memory is crossed by two pins of each net, so those four pins of a net carry about 14 mW each, against about 1 mW for a pin over the logic.

Memory columns
--------------

A memory draws 7 mW, 10 mA, through the two pins of each net that cross it, so each of those pins carries 5 mA over the memory's 33.6 um, 0.15 mA per um.
With a stack every 10.88 um of a net (the straps' pitch after snapping to the grid) the same three terms give 8.5 mV along M5, 9.1 mV in the stack (1.6 mA through 5.6 ohm) and about 3 mV along M8, which is what the analysis below read at the middle of the columns (20.8 mV on VDD).
VSS was worse at the foot of the columns.
The pins start at 4.30 um from the die's south edge, and the lowest VSS strap stands at 10.28 um, so the bottom 6 um of each VSS pin hang from one stack and add 10 mV along M5 alone (J x L^2 / 2 x 3.86 ohm/um), while VDD's lowest strap at 4.84 um leaves only 0.5 um.

Over the columns each net therefore gets two more M8 straps a pitch, one every 3.63 um, with a stack on each column pin that they cross.
The M5 and stack terms fall to 0.9 and 3.0 mV, the lowest VSS strap moves down to 6.65 um, and the two nets' straps alternate every 1.81 um there.
The extra straps run the whole width of the die like the generated ones, so that each stack is fed along M8 from the M9 straps of its net on both sides, the nearer within 5.44 um, but they carry stacks only on the 16 column pins of each strap.
Elsewhere over the lanes the M6 and M7 tracks stay as free as before, which matters for the wires that cross the lanes on M6.
Each stack is a copy of the generated ones (5 cuts in V5, V6 and V7, M6 landing 0.054 x 0.366 um filled out to one rectangle), and the extra straps end within 1.82 um above the memories.
On the routed layout with these straps the analysis below reads 5.3 mV on VDD and 6.3 mV on VSS at the lanes' pins, against 20.8 and 24.6 mV before.
The worst VSS point is still the foot of a column, where the pins now end 2.35 um below the lowest stack.

Drop at the top
---------------

Sign-off's drop analysis treats a hardened partition as one instance.
It joins the centres of all the partition's supply pins into one terminal and draws the partition's whole current there, so a lane's 99 mA leaves through the middle of fourteen 0.12 um M5 pins (run r11).
No grid of the top can meet 10.5 mV that way, and the current never flows like that in the chip.
The lane's cells draw from the rails under them and its memories from their M4 straps, and both reach the M5 pins at every crossing along the pins' length.

The top's share is therefore judged by an analysis of our own (scripts/top_ir.py, run by ``make top-ir``).
It runs OpenROAD's static solver on the top's routed layout at the typical corner, fed over the top's M9 pin shapes as sign-off feeds it, with the kit's sheet and cut resistances.
Only the partitions are modelled differently:

* A partition's M5 pins become wires of the top, so its current flows along them to the via stacks, and the pins are no longer joined to each other.
* Each cell of the partition draws its power from its own run's power report, at the row where it is placed, from the nearest pin of each net on either side of it, the nearer pin taking the larger part.
* Each memory of the partition draws its power evenly from every crossing of its nets' pins with its outline, one point per row height.
* The load points of a partition add up to exactly the power figure of its sign-off run, and the analysis fails when its instances and memory adders do not give that figure within 0.5%.
* The top's own cells and memories draw their own sign-off power at their own pins.

This is the right model for the split of the limit.
The partition's own run feeds its grid over its M5 pins along their whole length, so it measures the drop from the pins down to its cells and nothing above them.
The top's analysis measures everything above that: along the pins, through the via stacks and along the top's M8 and M9 straps.
The two add at the pins, and the IR split adds the partition's figure to the top's worst drop at that partition's pins on the same rail.
The analysis leaves out the partitions' rails between pins, which would let a heavily loaded pin share some current with its neighbours, so it errs slightly high.
While sign-off's figure at the top is listed as pending for its feed model, the IR split takes the top's share from this analysis.

Drop budget
-----------

The 3% and its two shares of 1.5% are taken with the power of the typical corner.
That is the kit's TT libraries at 0.7 V and 25 C, the clock at 1.1 GHz, the activity of the first of the level's testbench runs and the memory powers above, which is how every level's sign-off run reports its power.
That run is the workload run (a partition pass) at the top and in the lane, and the latency run in the join unit, whose runs have no workload run.
The slow corner, at which timing is signed off at 0.63 V, is not used for the drop.
A share of 1.5% is then 10.5 mV on each rail and the sum 21 mV.

Each share covers the drop in its own level's metal with all the current that flows through it.
A partition's share runs from its M5 pins down to its cells.
The top's share runs from its M9 straps down to the partitions' pins and to its own cells, so it carries the whole block's current, that of the strip included.
The strip's own cells and memories hang on the top's grid alone, so their whole drop is the top's and is held to the top's 1.5%, not to the 3%.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Power at 0.7 V through its grid
     - Worst drop, VDD and VSS
     - Run
   * - ``hje_lane``
     - 1.5%
     - 69.4 mW (99.1 mA)
     - 0.53%, 0.32%
     - r10
   * - ``hje_join``
     - 1.5%
     - 64.3 mW (91.9 mA)
     - 0.37%, 0.22%
     - r10
   * - ``hje_top``
     - 1.5%
     - 373.2 mW (533.2 mA), of which the four lanes draw 277.4 mW (74%), the join unit 64.3 mW (17%) and the strip's own cells and memories 31.5 mW (8%)
     - 0.76% and 0.89% at a lane's pins, 0.51% and 0.70% at the join unit's, 0.93% and 1.29% at the top's own cells and memories (9.05 mV at ``clock_memory_2`` in the strip)
     - r16
   * - lane and top added
     - 3%
     -
     - 1.29%, 1.21%
     - r10 and r16, IR split
   * - join unit and top added
     - 3%
     -
     - 0.88%, 0.92%
     - r10 and r16, IR split

The top's power is that of its sign-off power check on the layout of r16 (373.24 mW, also read by r18's whole run), and the partitions' is that of their whole runs in r10.
The tightest margin is at the strip's own cells, 1.45 mV inside the top's share, while the lanes' sums leave 1.7% of the 3%.
All of these figures rest on the typical-only memory models and are estimates.

Current density
---------------

The kit's technology LEF has no current-density rule for any layer (no DCCURRENTDENSITY or ACCURRENTDENSITY), and a text search of its design rule manual finds none either, so in this kit the grid has no electromigration limit to meet.
We still record the densities, since a chip built in a real process will judge them.
They come from the branch currents of our own drop analysis on the routed top of r16 (``make -f Makefile -f scripts/grid_em.mk grid-em``, scripts/grid_em.py), at the power of the table above.
For comparison, the same figures are taken from the sign-off command's drop run of r18 on the same layout, which feeds each partition's current into the middle of each of its pins.
A via figure adds up all the solver's branches of one via and divides by its cuts.

.. list-table::
   :header-rows: 1

   * - Element on the path into a partition
     - Own analysis
     - Sign-off command's run
   * - M8 strap, 0.4 um, over a lane
     - 0.72 mA, 1.8 mA/um (VSS, lane 0, y = 6.65 um)
     - 8.10 mA, 20.2 mA/um (VSS, lane 3, y = 108.20 um)
   * - M8 strap over the join unit
     - 0.37 mA, 0.93 mA/um (VDD)
     - 2.96 mA, 7.4 mA/um (VSS)
   * - M8 strap over the strip and channels
     - 0.57 mA, 1.4 mA/um (VSS)
     - 1.54 mA, 3.9 mA/um (VSS)
   * - Stack M5 to M8 into a lane, 5 cuts in each of V5, V6 and V7
     - 0.58 mA, 0.115 mA a cut (VSS, lane 0, y = 6.65 um)
     - 6.36 mA, 1.27 mA a cut (VSS, lane 0, y = 108.20 um)
   * - Stack into the join unit
     - 0.25 mA, 0.051 mA a cut (VDD)
     - 2.71 mA, 0.54 mA a cut (VSS)
   * - V8 array, 3 x 18 cuts, over a lane
     - 0.97 mA, 0.018 mA a cut (VDD)
     - 14.8 mA, 0.27 mA a cut (VSS)
   * - V8 array anywhere
     - 1.20 mA, 0.022 mA a cut (VDD, strip)
     - 14.8 mA, 0.27 mA a cut (VSS, over lane 0)
   * - Partition's M5 pin, 0.12 um (the partition's own metal)
     - 0.36 mA, 3.0 mA/um (VSS, lane 0)
     - 7.16 mA, 59.7 mA/um (VSS, lane 0)
   * - What one M9 strap, 2.0 um, takes through its V8 arrays
     - 37.8 mA (VDD, x = 81.0 um)
     - 26.2 mA (VDD, x = 81.0 um)

Our analysis loses no current on the way, because the stacks into each lane carry 99.09 mA and those into the join unit 91.90 mA, which is their runs' power at 0.7 V, and the M9 straps of each net take 533.20 mA in all.
Its densest points are where the drop is worst, at the foot of the lanes' memory columns and in the strip.
In the command's model the same current enters each pin at one point on the row y = 108.2 um, so its figures there are ten to twenty times ours and belong to no current path of the chip.

Neither analysis gives a current along M9, because both hold every M9 strap at the supply along its whole length.
That current depends on where the chip feeds the strap.
A strap that takes 37.8 mA evenly along its 265.7 um and is fed at points p apart carries at most about 37.8 mA x p / 531.4 um next to a feed, 0.071 mA for every um of p, or 9.5 mA/um of its width if it were fed at its two ends alone.


Scan and cell mix
=================

Scan chains are stitched by location after the first global placement, one clock domain per chain.
The flops are ordered in columns 5.4 um wide from west to east, up one column and down the next, so hops within a column run north and south, where M5 crosses the macros, and no hop east or west spans a macro.
No chain ends on the first stage of a synchronizer.
Each partition has its own chains and scan ports in its RTL, four per partition, and the top chains them out to 25 top-level chains.

.. list-table::
   :header-rows: 1

   * - Top-level chains
     - Flops
   * - 0 to 15
     - lane j, its chain k, at top-level chain 4j + k
   * - 16 to 19
     - join unit
   * - 20 to 23
     - top, ``clk`` domain
   * - 24
     - top, ``ring_clk`` domain

Chain 24 holds only the ring node's flops, so it is much shorter than the others.
The first placement gives the flop count and length of each chain.

SLVT cells may be at most 32% of each level's cells.


Planned changes
===============

Both late changes are planned from the start.
They are made after netlist freeze as changes to the frozen database.
The clock tree, the macros, the pins (except the one new join input), and the outlines stay frozen, and at most 400 cells may be added or moved per partition.

Page-half change in the lane
   When the first row of a cycle fills its half and the second goes to the same partition, the second row is written to slot 0 of the other half if that half has been read out, instead of waiting.
   The change is about 40 gates in the fill-count loop, so the loop's 100 ps slack reserve is kept for it.
   Spare AO, NAND, NOR and inverter cells sit next to the fill-count logic.

Null-key drop in the join unit
   An all-ones key is dropped at build (neither inserted nor spilled) and never matches at probe, while a new register bit in the top enables it.
   The bit reaches the join unit on one new input, the one boundary signal without a register on the join side.
   The change is about 110 gates and one flop.
   The join unit keeps a free pin position on its north edge for that input (see Floorplan).
   The new flop goes into a register block of the top whose clock leaf and scan chain (one of chains 20 to 23) can take one more flop.
   The all-ones key hashes to 0xFFFFFFFF, which is bank 7, word 255, so without the change the null keys of a build all fall into one bucket and all but two of them spill.

Each level carries spare gates, placed after global placement, as a cluster next to the logic of its change and as a grid of single cells across the level.
The kit has no multiplexer cell, so AO22 and AO222 cells serve as spare selects.
Each cluster holds at least as many cells as its change's estimated gate count, about 40 in a lane and about 110 in the join unit, and both changes stay far inside the 400-cell limit.


Revision B
==========

Revision B is revision A with the planned changes applied.
Revision A's RTL and testbench stay as they are, so that the frozen database can always be rebuilt from them.
Each change of revision B is a patch in ``eco/`` against revision A, and ``make rev-b`` copies ``rtl``, ``tb``, ``model`` and ``macros`` into ``build/rev_b`` and applies the patches there in a fixed order, stopping if one of them does not apply exactly.
The design files ``designs/LEVEL_b.json`` name that copy, and ``make designs`` writes them with those of revision A.

Page-half change in the lane
----------------------------

In revision A the second row of a cycle waits when it goes to the same partition as the first row and the first row fills its half (slot 7).
In revision B it is written to slot 0 of the other half in the same cycle, unless that half is still waiting to be read out, in which case it waits as before.
For example, with partition 5 at ``{half 0, slot 7}`` and half 1 already read out, the cycle writes the first row to macro 7 at address ``{5, 0}`` and the second row to macro 0 at address ``{5, 1}``, and the fill count becomes ``{half 1, slot 1}``.
The two rows always use macros 7 and 0, so they never meet on a macro.

The change is confined to the fill-count loop (``hje_lane_fill``).
Next to the waiting bit of the half being filled, the lookup now also returns the waiting bit of the other half of the first row's partition, through the same one-hot AND-OR tree, and that bit is one more input of the gate that stalls the second row.
The new column has the same depth as the existing one, because both pick a pending bit by the partition's half bit and then pass one AND-OR tree.
The fill count already steps by two across the half boundary (``{h, 7}`` plus 2 gives ``{not h, 1}``), and the second row's position, the first row's plus one, is ``{not h, 0}``, so nothing else changes.
The lane keeps its ports and gains no register.
Completed halves are still queued one at a time, since only the first row writes a slot 7, and the read path's beat sequence rule already covers a half that is one beat behind the half being filled.
Beat contents, sequence numbers, last beats and histogram counts are the same in both revisions, only the lane's timing differs.

The table gives the synthesis of the lane in each revision with the project's synthesis script (revision A at commit c7e469f, revision B with the patch added together with this section), and the fill-count loop's worst setup slack at SS read from the synthesized netlist by static timing without wires.
The synthesis script builds every path into the loop's registers 100 ps short of the period, so its own slack for the loop is the loop's margin above that reserve.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Lane cells after synthesis
     - 23,189
     - 23,146
   * - Loop slack in the synthesis report, 100 ps reserve taken off
     - +2.7 ps
     - -0.3 ps
   * - Loop slack into the fill counts, netlist without wires
     - 253.4 ps
     - 244.2 ps
   * - Area of ``hje_lane_fill`` synthesized alone
     - 172.4 um\ :sup:`2`
     - 175.9 um\ :sup:`2`

The worst loop path after synthesis runs in both revisions from the FIFO's read pointer into the second row's select register, which the change does not touch.
The synthesis results of the whole lane move by more than the change between the two runs, for example the histogram's read path, also untouched, went from -41.2 ps to +5.7 ps.
The loop's slack after routing is measured by the change's layout run on the frozen database.

The testbench's ``scatter_lane`` run shows the difference.
It is told the revision it faces with ``+revision=a`` or ``+revision=b``, since the two revisions differ only in timing.
Its first job sends lane 0 alone a row stream in which revision B pairs the rows two a cycle, with partition P at slot 7 on the first row of a pair once every ten rows and every half of P read out five cycles after it filled.
Revision A stalls on each of these pairs, and one pair of equal slots later brings it back in step.
Once the lane's input FIFO is full the rows port follows the lane, and the run requires the cycles per 400 beats given below to within two cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision A
     - Revision B
   * - Cycles for ten rows of lane 0
     - 6
     - 5
   * - Cycles for 400 beats, expected and measured
     - 480
     - 400

Its other two jobs hold the write channel so that the read path fills and a half of P stays unread, and send rows of P alone aligned so that the lane reaches that half at a slot-7 pair.
Both revisions must then stall the second row.
A revision B that wrote it would overwrite the unread half's first row, and the chain check finds that.
The two jobs leave different halves of P unread, so that each of the two pending bits is covered.
With the pending check taken out of the change, or with either pending bit forced to 0, the run fails on the chain contents.

On uniform keys the change removes the base revision's loss of about 1 cycle in 256 (see Lane throughput).
The workload run gave 7,099 rows per thousand cycles in revision A and 7,103 in revision B, with the same seed and the bench simulated by the sign-off command.
With the project's simulator, seeds 1 to 3 gave 7,091, 7,056 and 7,075 in revision A and 7,111, 7,067 and 7,079 in revision B.
The gain is small, as expected, since the wait that the change removes cost about 1 cycle in 256 (0.4%, or about 28 rows per thousand cycles at most).
Null-key drop in the join unit
------------------------------

Revision B makes the null-key drop with ``eco/null_key.patch``, which changes the join unit, the top's control registers, the reference model and the testbench.
What the host sees is given in *Autonoe-HJE interface* (Revision B).

The bit is OPTIONS bit 0 (address 0x307), a new flop named ``null_key_drop`` in ``hje_control``, reset with the rest of the control.
No existing register has a free bit that revision A's hosts are sure to write as 0, because every register ignores its unlisted bits on a write.
The control's register number 7 already stands for every address that is not mapped, so the decode gains a compare of address bits 7:0 with 0x07.
A write of OPTIONS is refused while busy is set, so the bit changes only while no job runs and no row is in the join unit.

The bit reaches the join unit on the new input ``job_null_key_drop``, at the pin position kept free on its north edge, and goes straight to the eight bank slices.
It is the only boundary input without a register on the join side, and it is timed as an ordinary one-cycle path from the control's flop.
A register there would add only a cycle of delay that no job can see, since the bit holds still through every job, so the join unit gets no new flop.

Each bank slice takes the read stage's key and forms ``null_key`` when all 32 bits are 1 and the drop is on.
A null key clears the write-back, the spill flag and both match flags of its row.
It also clears the forwarding select of a build row that reads the same bucket in the next cycle, because the write-back register still holds the bucket with the null key inserted, and that word must not reach the next row.
The drop sits in the slices because that is where build and probe rows meet the table.
A dropped row still issues, takes its bank cycle and retires from the reorder buffer with no result and no spill, so the issue rate and the probe latency do not change.

Each changed module was synthesized alone from the patch of commit e0ba5de, with the project's synthesis settings and a plain clock constraint.
A bank slice grows by 9 cells (1,216 to 1,225 besides its macro), and the control by one cell, its new flop, because its decode came out with the same gate count as before, so the change is about 73 cells and 7.6 um\ :sup:`2` in all.
Whole-level synthesis moves by more than that from restructuring alone: the join unit goes from 36,644 to 36,174 cells with the same 9,501 registers, and the top from 30,696 to 30,459 cells with one register more (9,579).
The cell count of the change itself therefore comes from the ECO run.
With the bit tied to 0, a bank slice of revision B was proved equal to that of the first by an equivalence check that is not kept in the repository.


Estimates and their replacement
===============================

The plan's cell counts, cell areas and core areas have been replaced by those of synthesis, and the partition height, widths and outline by the floorplans built from them (r04 for the partitions, commit 8b2266b for the top).
Synthesis counts stay estimates until the placed and routed netlists give them.
The lane and the join unit have been routed to GDS (r04), and the join unit has had one whole sign-off run (r05), which did not pass.
The top has been placed and globally routed but not detail-routed, so the wire count across the die and the boundary wire delay remain estimates.
The partitions' common insertion delay comes from their clock trees (r04), and the chain lengths are not yet listed.
The partition rate, the probe rate and the probe latency are measured by the testbench at the commits named where they are given, and no run record holds them yet.
The join unit's rate with ideal credits comes from a unit testbench that is not kept in the repository.
Every timing figure through a macro stays an estimate because the macro views are typical only.
The run records hold the reports that the other measured figures come from.
