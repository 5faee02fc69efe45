================================
Autonoe-HJE verification plan
================================

The engine is verified by one self-checking testbench (``tb/hje_tb.sv``) around ``hje_top``, written from *Autonoe-HJE interface* with a reference model (``model/hje_model_pkg.sv``).
It drives the ports only and never looks inside the design, so the same runs judge the RTL, the synthesized netlist and the final netlist.
The sign-off command runs it in Verilator at every level, with at most twelve runs a level: the top runs the twelve first runs of the table below, each partition runs the subset of them that exercises it while it stands in the top, and the two last runs stand at the partition they exercise, since the top's list is full (``scripts/gen_designs.py`` lists them).

Runs
====

Each run is named by its plusargs.
Every run checks the port protocols, the memory contents of every chain against the model, heads, tails and histograms, and the ring's forwarding and answers throughout.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it adds
   * - test=workload
     - Partition pass on uniform keys at the full input rate with 100 cycles of write response latency, printing ``FIGURE partition_rows_per_kcycle``.
   * - test=latency
     - Probe beats with unique, one-match and two-match keys, printing ``FIGURE probe_latency``. Then, after those probes, a probe whose rows all miss, with ``res_tready`` held at 0: 200 cycles after its last rows beat the empty ``res_tlast`` beat must wait on the results port while STATUS reads busy and not done, since a job ends only when every result has left (*Autonoe-HJE interface*, Jobs).
   * - test=spill
     - Builds that spill 13, 16 and 24 rows, bank-alternating half beats, and probes of every key. Then builds whose spills outrun the page writer, so the spill packer's two beats fill and the join unit must hold its spill rows once its five credits are out: one of 900 rows, nine in ten on one bucket, while AW is ready in nine cycles in ten, W in one in ten, and each response comes 0 to 250 cycles after its write; and two of 100 to 900 rows, nine in ten on four buckets, that start with PAGE_LIMIT equal to PAGE_NEXT, the host raising PAGE_LIMIT by one page at each read of ``range_wait``. Each must write every spilled row once into chain 0, eight to a beat, with SPILL_COUNT counting them (*Autonoe-HJE interface*, Spill chain).
   * - test=probe_rate
     - Probe rate on uniform keys and result order.
   * - test=multipass
     - A three-pass partitioning, a partition holding a whole page, a pass of one row and one of none, and a pass in which one partition of every lane counts 65,560 rows, past bit 16 of its counter. In release 1.0's revision B it then sends the paired row stream of the scatter_lane run (specification, *Page-half change in the lane*) through each lane in turn, and requires 400 cycles, within two, for 400 beats in each. Release 1.1's revision B patch does not yet carry that addition (see Mutants).
   * - test=backpressure
     - Long stalls on the write and result ports, and commands refused while busy.
   * - test=range
     - Page range exhaustion and resumption, and eight passes that stall every lane with its input FIFO full (see below).
   * - test=epoch
     - Probes before a build, a reset in mid-build, fifteen builds and the epoch wrap.
   * - test=reset_write
     - Clk resets in mid-traffic with the write channel stalled or answering late, a drain that waits with exactly 32 writes outstanding, and a whole-chip reset with a router that forgets its writes, from a random start.
   * - test=reset_ring_command
     - Clk reset pulses of 1 and 4 cycles across a ring command write, from a random start.
   * - test=ring
     - Register access rules, forwarding at every hop count, a busy node, ring resets alone and in mid-access, and ring resets swept across the end of a clk reset.
   * - test=tags
     - Job tags, head clears after resets and on tag reuse, from a random start.
   * - test=reset_drain_edge
     - Twelve clk resets that fall between clock edges while a partition pass streams, at the start or the end of a gap in the W beats, with the write channel always ready, from a random start. The write port is judged from the first edge after the fall. The lane's sign-off runs it.
   * - test=spill_rate
     - A build that fills 64 buckets, eight in each bank, and then sends 6,400 rows that all spill, four banks in every half beat, printing ``FIGURE spill_rows_per_cycle`` (at least 0.95). The join unit's sign-off runs it.

Ring node assertion
===================

The ring monitor checks that the clk side never runs a register access that the node did not take from the ring.
It follows every request for the node: a request whose slot leaves empty is taken and owes one answer, and a ring reset marks any access still owed as cut off, since its answer is dropped while the clk side may still finish it.
The node may refuse a request only while an answer is owed, while a cut-off access may still run, or while it sees the ``clk`` domain in reset.
An answer that appears with nothing owed fails the run, and so does a refusal with nothing owed once the node must see the domain out of reset.

That point is counted in ``ring_clk`` edges from the rise of ``wr_bready`` at the end of a clk reset, which is the cycle in which the domain leaves reset when its drain has ended earlier.
The node's synchronizer clears its view at the second edge and the returned copy falls at the third.
A ring reset in that window can return the request toggle to 0 as late as the second edge, and the clk side, still following the toggle, sends the acknowledge back in time for the fourth.
A request that the node samples from the fourth edge on is therefore served.
The simulator resolves every synchronizer in two edges, so this bound is exact in simulation and has no margin for a third.
After a reset whose drain outlasts the domain's 16 cycles of reset ``wr_bready`` does not fall, and the check starts at the first request that the node takes.

The ring run sweeps the end of a clk reset with ring resets.
Nine trials hold ``ring_rst_n`` low for three ``ring_clk`` cycles, starting 0 to 8 clk cycles after ``wr_bready`` rises.
Eleven trials pulse it low for two clk cycles, 0 to 10 clk cycles after the rise, so that the node leaves its own reset inside its lag window, and a burst of requests meets its first cycles.
Before commit ec5d11d the node could return its toggle to 0 after the clk side had stopped following it, and the clk side then read address 0 on its own.
That read changes no register, but it keeps the handshake open for about one more ``ring_clk`` cycle, so the node refuses the request of the fourth edge.
With that commit reverted in a scratch copy the run fails on this check, and with the fix it passes (design review row R26).

Page writer boundary register
=============================

In release 1.0, since commit 71a39dc, each lane's boundary register in the page writer loads whenever it is open, and it closes only in the cycles in which both of the lane's entries are full.
Nine registered copies of the open flag drive it, eight for 64 data bits each and one for the header.
A lane whose two credits are spent keeps its next beat on ``out_data`` without a valid, so a register that failed to close would take that beat over the one that waits in it.
The bench sees this at the ports: the waiting beat's rows are lost and the next beat is written twice or in the wrong place, and every chain is compared row by row, with its strobes, links and tail, against the model.

The bench may not look inside the design, so the cases below were counted in a scratch copy at commit 12d15e3, with a probe module bound to the page writer that is not part of the repository.
The counts are summed over the four lanes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Runs that reach it (count)
   * - Register closed while the lane's ``out_data`` or header differs from the beat it holds
     - workload (1,629), multipass (36,362), backpressure (2,194), range (19,328), reset_write (6,158), ring (1,758)
   * - Register closed in a cycle in which the second entry is released and the beat moves, with the lane's next beat arriving three cycles later, the earliest the returned credit allows
     - workload (982), multipass (33,139), backpressure (398), range (575), reset_write (1,451), ring (451), tags (1)
   * - Beat issued from the boundary register while the second entry is full
     - workload (65), multipass (46), backpressure (3), range (11), reset_write (17), ring (7)
   * - Beat with no valid rows released without a write, most of them with the register closed
     - workload (21), multipass (151), backpressure (15), range (17), reset_write (62), ring (7)
   * - Clk reset that meets an entry full or a beat arriving, and beats that the lanes send in the two cycles by which their reset trails the writer's
     - reset_write (16, and 7 beats in the lag), tags (3, and 2 beats in the lag)

In the same copy three properties held in every cycle of all twelve runs: a lane's valid is never high unless all nine copies are open, the nine copies are always equal, and the flag is open exactly when the entries are not both full.

The same copy was mutated by hand.
The flag stuck open at every lane, which is the register with no hold, is caught by workload, multipass, backpressure, range, reset_write and ring, first at 2,505 ns of workload with an address written twice.
Each of the nine copies stuck open in each lane alone, 36 mutants, is caught by the same six runs, a data copy by a wrong row of its slice and the header copy by a misplaced beat.
No test had to be added for them.

Since commit 136b69b release 1.0 has the three properties as immediate assertions in the page writer itself, one set for each lane, so every run of the bench checks them.
They are sampled on the falling edge of ``clk`` while the writer is out of reset, because at the first rising edge the writer's reset input is itself a flop that no reset has reached.
All twelve runs pass with them.
Each was seen to fail alone in a scratch copy that breaks its property: the lane's credit count started at 3, the header copy stuck open, and every copy stuck open.
These fail six, seven and seven of the twelve runs, each run on that property's assertion, first in test=workload at 2,284 ns, 2,248 ns and 2,248 ns.
The assertions add no cell, and the synthesized top is the same netlist as without them.

Release 1.1
-----------

Release 1.1 removes the open flag and its nine copies.
Each lane's boundary register is clocked through nine gates, one for each 64-bit slice and one for the header, and their enable is the lane's valid, so the register loads exactly the beats that the lane sends.
The second entry has nine gates of its own, which open when the beat moves on.
A beat that waits in the boundary register can therefore only be lost to a beat that the lane sends while both of its entries are full, and the lane's two credits rule that out.
That credit rule is the one property of release 1.0 that still applies, since the other two were about the copies.
It stays as the assertion ``valid_with_room`` in each lane's entry: the lane's valid is never high while both entries are full.
It is sampled as before, on the falling edge of ``clk`` while the writer is out of reset.

``valid_with_room`` was seen to fail in a scratch copy of commit 687a81d whose lanes start their credit count at 3 (the copies and the bench build are described under Release 1.1 assertions).
Six of the twelve runs fail, as in release 1.0, each first on this assertion: workload at 2,284 ns (lane 2), multipass at 2,300 ns (lane 2), backpressure at 2,324 ns (lane 3), range at 2,327 ns (lane 0), reset_write at 2,284 ns (lane 2) and ring at 4,279 ns (lane 2).
The other six pass, and so do all twelve without the change.
The case counts of the table above were not repeated for release 1.1.

Lane assertions
===============

Two survivors of the first mutant draws change only the lane's timing, which the ports leave free (top 5 and lane 11 in the table below).
Since commit ddf4377 the lane checks the two stated properties that they break with immediate assertions of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Assertion
     - Module
     - Property
   * - ``last_beat_has_rows``
     - ``hje_lane``
     - Every beat that leaves the lane with ``out_last`` set belongs to a partition that got rows in the job (specification, *Scatter lane*).
   * - ``pair_taken``
     - ``hje_lane_fill``
     - The loop takes two rows when it holds two, the half queue has room, the first row's half is not waiting, and either the rows go to different partitions with different slots and the second row's half is not waiting, or they go to one partition and the first does not fill its half (specification, *Lane throughput*). Release 1.0's revision B patch adds the case in which the first row fills its half and the other half of that partition has been read out. Release 1.1's patch does not, so its revision B checks revision A's rule, which revision B's pairs also meet.

Neither reads the logic that its mutant changes.
The lane marks a partition when the fill loop writes a row to it and clears the marks at reset and at job start, apart from the histogram's ``touched`` bits that the flush walks.
The fill check counts the rows that the loop holds from the FIFO's candidates of the cycle before, less the rows taken then, and looks up both rows' fill counts and waiting bits by partition number rather than through the one-hot selects.
Both are sampled on the falling edge of ``clk`` while the lane is out of reset, as the page writer's checks are, and only once the lane has seen a reset, so that the runs from a random start judge no state that a reset has not reached.

Their state is simulation only and stands with the assertions under ```ifndef SYNTHESIS``, because the synthesis script keeps every register that the text holds, and synthesis defines that macro.
With the RTL of commit 29e5d6d, which is that of 54ba906, ``make synth-hje_lane synth-hje_top`` gives netlists that are byte for byte those of release 1.0, and ``make synth-hje_lane-b synth-hje_top-b`` gives revision B's netlists byte for byte as they are at commit 84cbc32 (compared with ``cmp``).
The sign-off command's design check accepts the guard only around assertions: with the assertion taken out of the block it reports the guard as code that one tool reads and another does not.

Each assertion was seen to fail on its mutant, applied by hand in a scratch copy and run with ``signoff run CONFIG -j 4 --only design,bench``.
For top 5 and top-b 7 the scratch copy confined the change to the mutant's own lane by its instance name.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Mutant
     - Bench
     - Runs that fail, each first on the assertion named
   * - top 5
     - hje_top
     - ``last_beat_has_rows`` in ``u_lane1``: multipass at 26,531 ns, range at 27,937 ns, tags at 2,998 ns. The other nine runs pass.
   * - lane 11
     - hje_lane
     - ``pair_taken``: workload at 2,346 ns (``u_lane0``), multipass at 2,199 ns (``u_lane0``), backpressure at 2,202 ns (``u_lane1``), range at 2,206 ns (``u_lane2``), so all four runs.
   * - top-b 7
     - hje_top-b
     - ``pair_taken`` in ``u_lane3``: workload at 2,964 ns, multipass at 2,310 ns, reset_write at 33,360 ns, ring at 28,877 ns. The other eight runs pass.

Without the mutants every run passes with the sources of commit 29e5d6d: hje_lane 4 of 4, hje_top 12 of 12, hje_lane-b 5 of 5 and hje_top-b 12 of 12.

The assertions do not count against the sign-off command's mutants, however.
Its mutant runs simulate the RTL as Yosys reads it, without assertions, so a mutant that changes no port still survives there (see Mutants).
They still catch these faults in the bench's own runs on the RTL, as the table shows, and they state the two properties where the next change to the lane will meet them.

Release 1.1 carries both assertions unchanged (commit 73de9eb).
Its lane mutant 13 is release 1.0's lane 11 at the same line, and both fail again on the release 1.1 sources (see Release 1.1 assertions).

Release 1.1 assertions
======================

The clock gates of release 1.1 left two kinds of survivor that change no port in the bench's runs.
The gate of the histogram's ``touched`` flags can miss a partition's first row (lane 14, 102 and 107 in the table below), and the gate of slot 7 of the spill packer's beat can be inverted (top 93).
Since commit 687a81d two more immediate assertions, in the style of the lane's, state the properties that these break.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Assertion
     - Module
     - Property
   * - ``rows_marked``
     - ``hje_lane_histogram``
     - In every cycle the ``touched`` flags are exactly the partitions that have had a row written in the job. The flush sends a last beat for each flag that is set, and every partition that received rows in the job must send one (specification, *Scatter lane*).
   * - ``beat_held``
     - ``hje_spill_packer``
     - A spill beat keeps its rows, mask, sequence number and last flag from the cycle its valid rises until the page writer releases it, since a full beat waits for the writer (specification, *Boundary credits*).

``rows_marked`` keeps marks of its own from the histogram's row inputs, cleared at reset and at job start, and compares them with the flags, so it reads neither the gate's enable nor the terms that form it.
A first row that fails to open the gate shows in its own cycle, even where a later row marks the partition before the flush walks the flags.
``beat_held`` takes the beat's outputs at each rising edge and compares them at the falling edge while the beat waits, without reading any gate.
Both arm only once their module has seen a reset and are sampled on the falling edge while it is out of reset, like the lane's.

Their state stands with the assertions under ```ifndef SYNTHESIS``.
``make synth-hje_lane synth-hje_top`` at commit 687a81d gives netlists that are byte for byte those of commit 8622e64, which has none of the four lane and spill packer checks (compared with ``cmp``).
Revision B's netlists were not compared.

Each assertion of the lane and the spill packer was seen to fail on its release 1.1 mutant in a scratch copy of commit 687a81d, which is not committed.
Each fault sits behind a plusarg, and the copy is built with the sign-off command's Verilator command line for the top's bench and run with the plusargs of the twelve runs.
The lane's faults act in all four lanes, as the lane's own mutant runs apply them, each on the one term that the draw names (partition 20 for lane 14, partition 11 for lane 102, the sum after partition 24 for lane 107).
Top 5 acts only in ``u_lane1`` and top 93 only in slot 7 of the packer, as drawn.
The lane's mutants were run with the lane's four runs, the others with all twelve.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Mutant
     - Assertion
     - Runs that fail, each first on the assertion named
   * - lane 14
     - ``rows_marked``
     - workload at 2,201 ns (``u_lane2``), multipass at 2,202 ns (``u_lane2``), backpressure at 2,204 ns (``u_lane0``), range at 2,212 ns (``u_lane1``), so all four runs.
   * - lane 102
     - ``rows_marked``
     - workload at 2,244 ns (``u_lane2``), multipass at 2,210 ns (``u_lane0``), range at 2,214 ns (``u_lane2``). backpressure passes.
   * - lane 107
     - ``rows_marked``
     - workload at 2,208 ns (``u_lane0``), multipass at 2,206 ns (``u_lane2``), backpressure at 2,209 ns (``u_lane2``), range at 2,213 ns (``u_lane1``), so all four runs.
   * - lane 13
     - ``pair_taken``
     - workload at 2,346 ns (``u_lane0``), multipass at 2,199 ns (``u_lane0``), backpressure at 2,202 ns (``u_lane1``), range at 2,206 ns (``u_lane2``), the same as release 1.0's lane 11.
   * - top 5
     - ``last_beat_has_rows``
     - In ``u_lane1``: multipass at 26,531 ns, range at 27,937 ns, tags at 2,998 ns. The other nine runs pass.
   * - top 93
     - ``beat_held``
     - spill at 2,230 ns, probe_rate at 2,430 ns, backpressure at 26,906 ns. The other nine runs pass.

Without the faults all twelve runs pass in the same build, with every assertion in place.
As before, none of these raises the sign-off command's mutant figures, whose runs leave assertions out.

Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in control logic at each level, and the bench must catch them.
The first draws left the survivors below, at commit c7e469f, and the release 1.0 run of hje_top-b left one more (top-b 7).
Each was either given a test that kills it or shown to leave every port unchanged, or to change only the cycle timing that the interface leaves free.
The first table is the record of release 1.0, with release 1.1's effect added where it changed, and the second holds the survivors of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Mutant
     - Effect
     - Answer
   * - top 1: bit 5 of the write port's outstanding-address count inverted (``hje_write_port.v:226``)
     - The count feeds only the drain's end. It toggles by 32 every cycle, so it reads 0 at the wrong times.
     - Killed by test=reset_write, which now holds 32 responses owed for about 140 cycles during a drain. The drain runs on to its bound and the ring is served late. In release 1.1 (``hje_write_port.v:227``, top 1 again) the drain has no time bound (design review row R33), so the false 0 ends it while responses are still owed and the port takes its reset. test=reset_write (from its random start, seed 1) then fails at 2,994 ns, because the ring's first write after the reset was served while the bench still counted responses owed. The next job then never ends (113,264 ns), which fits the late responses being counted against it.
   * - top 7: bit 16 of lane 2's partition 26 dropped from the histogram read (``hje_lane_histogram.v:70``)
     - Wrong HIST value once that counter passes 65,535.
     - Killed by test=multipass, whose last pass sends 65,560 rows to partition 26 of lane 2 (and to one partition of every other lane).
   * - lane 90 (control): the second row's slot written also when an entry brings fewer than two rows, Yosys's copy for FIFO slot 4 (``hje_lane_input_fifo.v:80``)
     - The slot after the last row is free except when the FIFO holds 31 rows, where it is the oldest row. That row is overwritten only if the FIFO stays there without taking it.
     - Killed by test=range, whose last eight passes stall every lane with 31 rows in its FIFO. Each pass moves the oldest row of a stalled FIFO on by one position, and the four lanes stand 8 positions apart.
   * - top 21: the default partition of the hash's radix select changed from 0 to 16 (``hje_lane_hash.v:74``)
     - Equivalent. The default applies only when the lane's pass is 3. A partition pass 3 is refused, and ``job_pass`` becomes 3 only for a build or probe, in which the steering sends the lanes no rows. A new pass reaches the lane's pass register one cycle after its command is accepted and at least two cycles before its first row.
     - None possible at the ports. The sign-off command's proof cuts the lane from the control, so it cannot see this. The lane's coverage lists this default (``hje_lane_hash.v:75``) as its one line never reached.
   * - top 97 (control): ``flush_active`` stuck at 0 in the page read's normal issue (``hje_lane_page_read.v:79``)
     - Equivalent. The flush walks only after ``rows_done``, which needs an empty input FIFO, an idle write stage and an empty half queue. A half is queued only from the write stage, so the queue stays empty for the whole walk and the term it guards is already 0.
     - None possible at the ports. The module's own proof cannot see the queue's state from the flush.
   * - top 5: lane 1 treats partition 20 as always holding rows at the end of a job (``hje_lane_flush.v:40``)
     - When that partition got no rows, the flush sends one more last beat with no rows and sequence 0, which the page writer drops without a write, head or tail. Only the timing of lane 1's last beats and the order in which chains take pages change, and the interface leaves both free.
     - Not killed by the sign-off command. No check at the ports can tell it without a cycle count that the interface does not give. The assertion ``last_beat_has_rows`` catches it in the bench's runs on the RTL (see Lane assertions), but the command's mutant runs leave assertions out.
   * - lane 11: the second row of the fill loop taken as valid only when the FIFO holds four rows (``hje_lane_fill.v:130``)
     - A second row is never made valid wrongly, only held back one cycle when fewer than four rows are queued. The queue then grows until pairs are taken again, so contents, order and the sustained rate stay the same, and only the latency of a few rows changes.
     - Not killed by the sign-off command, for the same reasons. The assertion ``pair_taken`` catches it in all four of the lane's runs on the RTL.
   * - top-b 7: ``first_select[q] & other_waiting[q]`` stuck at 1 in lane 3's fill loop, revision B (``hje_lane_fill.v:67`` of the patched copy)
     - The other half of the first row's partition always reads as not yet read out, so lane 3 stalls the second row whenever the first fills its half and both go to one partition, exactly as revision A does. Rows, beats, sequence numbers, last beats and histograms stay the same, and lane 3 loses about one cycle in 256 on uniform keys. The scatter_lane run measures this wait, but only in lane 0 and only at the lane's level, and the twelve runs of the top cannot see one cycle of one lane.
     - Killed by revision B's multipass run, which since commit 29e5d6d sends the paired stream of the scatter_lane run through each lane in turn. With the mutant applied by hand, and the assertion taken out as the command's mutant runs take it out, lane 3 took 480 cycles where 400 are required, and the run failed at 178,790 ns. The other eleven runs passed. Revision B's ``pair_taken`` also catches it in the bench's runs on the RTL.

In release 1.1 the draws of commit 8622e64 left the survivors below.
A number names the mutant in the draw of its level, and top-b and lane-b are revision B's.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Mutant
     - Effect
     - Answer
   * - lane 13 and lane-b 13: ``second_go`` stuck at 1 as the select of ``second_valid_next`` (``hje_lane_fill.v:156``)
     - Release 1.0's lane 11, at the same line. The second row register is valid only when the FIFO holds four rows, so a second row waits a cycle, and only timing changes.
     - Not killed by the sign-off command. ``pair_taken`` catches it in all four of the lane's runs (see Release 1.1 assertions).
   * - lane 14 and lane-b 14: ``first_valid`` stuck at 0 in the ``first_new`` term of partition 20 (``hje_lane_histogram.v:78``)
     - The touched flags' gate no longer opens for partition 20's first row when it comes as the first row of a cycle whose second row is not new, so the flag stays 0 until a later row opens the gate. A partition whose rows all come that way is never marked, and the flush then sends no last beat for it, so its last half and its tail are never written. This is a real fault, but on uniform keys every partition gets later rows that mark it, so no port shows it in the bench's runs.
     - Not killed by the sign-off command. ``rows_marked`` catches it in all four of the lane's runs. No run of the locked bench has a partition whose rows all arrive this way.
   * - lane 102 and lane-b 102 (control): ``second_valid && second_part == n`` inverted in the ``second_new`` term of partition 11 (line 79)
     - The same fault for partition 11's first row when it comes as the second row of a cycle whose first row is not new. The gate opens in many more cycles otherwise, which only costs power.
     - Not killed by the sign-off command. ``rows_marked`` catches it in three of the lane's four runs.
   * - lane 107 (control): the sum of the ``second_new`` terms inverted after partition 24 (line 79)
     - The same fault for partitions 0 to 24 when their first row comes as a second row of a cycle whose first row is not new.
     - Not killed at revision A's lane, and ``rows_marked`` catches it in all four runs. Revision B's scatter_lane run reaches it at the ports: lane-b 107 is caught there (chain 20 tail slot 1, expected 15, at 3,829 ns), which shows the fault is real.
   * - top 93 and top-b 93 (control): the enable of ``u_spill_packer.g_slot[7].u_gate_slot`` inverted (``hje_spill_packer.v:115``)
     - Slot 7 loads in every cycle except the one that should load it. In a full beat it holds the seventh row for the first cycle of the valid and the eighth from the next, and the page writer reads the beat's data in its stage 2, later than that. In a last beat slot 7 is never a row, and it holds the last spilled row instead of an old one. A scratch copy traced the write channel with and without the mutant in the spill, probe_rate and backpressure runs: ``wr_wvalid``, ``wr_wstrb`` and every byte with strobe 1 are the same, and ``wr_wdata`` differs only in cycles with ``wr_wvalid`` low (76, 30 and 7 cycles) and in bytes 56 to 63 of a beat whose strobe for them is 0 (2, 1 and 1 beats).
     - Not killed by the sign-off command. The interface defines a row beat's bytes only for rows whose strobe is 0xFF (*Autonoe-HJE interface*, section Write channels, Memory layout), and no write data is transferred while ``wr_wvalid`` is low. ``beat_held`` catches the mutant in three of the twelve runs on the RTL.
   * - top 97 (control): ``row_count == 2'd2`` stuck at 1 in the second row's enable of lane 2's FIFO slot 13 (``hje_lane_input_fifo.v:79``)
     - The same kind of fault as release 1.0's lane 90: slot 13 takes the entry's second row whenever the write pointer is at 12, even with no entry. It loses a row only when lane 2 holds 31 rows with its oldest in slot 13 and does not take it. In a scratch copy the range run's stalls held lane 2 at 31 rows with its oldest row in slots 0 to 7 only, and lane 3 in slots 8 to 15, so slot 13 is reached in lane 3 alone.
     - Not killed in revision A. This is a weakness of the locked bench: each FIFO slot meets the full-FIFO case in one lane only. The property it breaks (no row lost) is checked at the ports already, and an assertion of it would fire only in the same state. In revision B the reset_write run from its random start reaches it and top-b 97 is caught (histogram 140 reads 15, expected 16, at 83,559 ns).
   * - top 100 and top-b 100 (control): ``flush_active`` stuck at 0 in lane 1's normal issue (``hje_lane_page_read.v:87``)
     - Release 1.0's top 97 (96 in the release draw). Equivalent, for the reason given above.
     - None possible at the ports.
   * - top 21 and top-b 21: bit 4 of the radix select's default inverted in lane 2 (``hje_lane_hash.v:74``)
     - Release 1.0's top 21. Equivalent.
     - None possible at the ports. The lane's coverage still misses only that default.
   * - top 5 and top-b 5: lane 1 treats partition 20 as touched at the end of a job (``hje_lane_flush.v:40``)
     - Release 1.0's top 5. Only timing and page order change.
     - Not killed by the sign-off command. ``last_beat_has_rows`` catches it in three runs on the RTL.
   * - top-b 7: ``first_select[q] & other_waiting[q]`` stuck at 1 in lane 3's fill loop (``hje_lane_fill.v:68`` of the patched copy)
     - Release 1.0's top-b 7: lane 3 waits as revision A does when the first row fills its half.
     - Not killed in release 1.1. Revision B's patch was regenerated from the gated lane without the two changes that answered it in release 1.0, the multipass addition of commit 4233187 and ``pair_taken``'s revision B case of commit fad423a. Both still have to be carried into release 1.1's patch.
   * - join 20 and join-b 20: bit 108 of bank 0's write-back word stuck at 0 (``hje_join_bank.v:181``)
     - Bit 108 is bit 12 of the row ID of a bucket's second entry. A probe that matches the second entry of a bank 0 bucket returns a row ID with bit 12 cleared, a wrong result at the ports whenever the build row's ID has that bit set. The bench numbers build rows serially, and a scratch copy counted no second entry of bank 0 with that bit in the join unit's four runs (latency, spill, probe_rate, epoch). test=backpressure has 13 such entries and 28 probes that match them.
     - Not killed at the join unit's level. Run by hand on the level's own mutant build, test=backpressure fails on it at 27,391 ns (result 5 is 1000011df65faf46, expected 1000111df65faf46) and passes without it. Adding test=backpressure to the join unit's runs (``scripts/gen_designs.py``) would kill it in both revisions, which release 1.1 has not yet done.

.. list-table:: Mutant figures of release 1.0 (caught of drawn)
   :header-rows: 1

   * - Level
     - c7e469f
     - bbc845e
     - Release 1.0
     - 29e5d6d
   * - hje_top, all
     - 26 of 30
     - 28 of 30
     - 28 of 30
     - 28 of 30
   * - hje_top, control
     - 19 of 20
     - 19 of 20
     - 19 of 20
     - 19 of 20
   * - hje_lane, all
     - 29 of 30
     - 29 of 30
     - 29 of 30
     - 29 of 30
   * - hje_lane, control
     - 19 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - hje_top-b, all
     -
     -
     - 27 of 30
     - 28 of 30
   * - hje_top-b, control
     -
     -
     - 19 of 20
     - 19 of 20
   * - hje_lane-b, all
     -
     -
     - 29 of 30
     - 29 of 30
   * - hje_lane-b, control
     -
     -
     - 20 of 20
     - 20 of 20

Each column comes from ``signoff run signoff/LEVEL.toml --only mutants`` at its commit, and the release column from the sign-off runs of release 1.0.
The last column was run with ``-j 4`` after ``make rev-b``, one level at a time, and drew the same mutants as the release at every level.
Its only change is top-b 7, now caught by test=multipass at 178,790 ns, as in the hand run above.
The remaining survivors are the equivalent and timing-only mutants above, in both revisions: 5, 21 and 97 (numbered 96 in the release draw) at the top, and 11 in the lane.
At bbc845e the bench, with its coverage, passes at all three levels under the sign-off command: 100% of lines and branches at the top and in the join unit, and 99.6% of lines and 99.2% of branches in the lane, where only that default is missed.
At 29e5d6d the coverage check gives 99.7% of lines and 99.3% of branches in the lane, with the same default missed, and 100% of both at the top.
The twelve runs take 15.0 s of simulation together, and revision B's multipass run takes 0.4 s more for the four paired streams.

Release 1.1 figures
-------------------

The figures below come from commit 8622e64, after ``make designs rev-b``, with ``signoff run signoff/CONFIG.toml -j N --only design,bench,coverage,mutants --out build/signoff/CONFIG.fn``, one configuration at a time (N = 4 for hje_lane and hje_top, 3 for the others).
Every check passed its bar in all six runs.
The mutant runs leave assertions out, so the four assertions of the lane and the spill packer added since then do not change them.

.. list-table:: Release 1.1 function figures (commit 8622e64)
   :header-rows: 1
   :widths: 14 10 16 12 12 16 20

   * - Configuration
     - Runs passed
     - Lines, branches
     - Mutants, all
     - Mutants, control
     - Survivors
     - Bench figures
   * - hje_lane
     - 4 of 4
     - 99.6%, 99.2%
     - 28 of 30
     - 18 of 20
     - 13, 14; 102, 107
     - 7,099 rows per 1,000 cycles, 14.7 s
   * - hje_join
     - 4 of 4
     - 100%, 100%
     - 29 of 30
     - 20 of 20
     - 20
     - probe latency 12, 1.9 s
   * - hje_top
     - 12 of 12
     - 100%, 100%
     - 28 of 30
     - 17 of 20
     - 5, 21; 93, 97, 100
     - 7,099 rows per 1,000 cycles, probe latency 12, 27.9 s
   * - hje_lane-b
     - 5 of 5
     - 99.6%, 99.2%
     - 28 of 30
     - 19 of 20
     - 13, 14; 102
     - 7,103 rows per 1,000 cycles, 17.3 s
   * - hje_join-b
     - 5 of 5
     - 100%, 100%
     - 29 of 30
     - 20 of 20
     - 20
     - probe latency 12, 2.7 s
   * - hje_top-b
     - 12 of 12
     - 99.5%, 99.3%
     - 27 of 30
     - 18 of 20
     - 5, 7, 21; 93, 100
     - 7,103 rows per 1,000 cycles, probe latency 12, 34.8 s

Survivors of the control draw follow the semicolon.
The seconds are the simulation time of the level's runs together (the sign-off command's ``rtl_simulation_s``), 27.9 s for the top's twelve runs against 15.0 s in release 1.0.
The top's mutant draw set aside one more mutant without proof in each revision (an inverted address bit of the tail macro, which only reorders its words) and drew another.
The lane still misses only the hash's default (``hje_lane_hash.v:75``).
Revision B's top misses the options register's write (``hje_control.v:165``, ``:309`` and ``:310``), because the null-key run that writes it stands at the join unit's level.

The draws of commit 69ae9a0 (``make mutants-LEVEL``, ``-j 4``) differ from those above, since the bench's sources are an input to the draw.
The top catches 28 of 30 and 18 of 20, with survivors 5, 21; 96, 99, which are release 1.1's top 5, 21, 97 and 100 above.
The join unit catches 30 of 30 and 20 of 20, and the lane 28 of 30 and 18 of 20, with release 1.1's survivors 13, 14; 102, 107.
Three survivors of later draws are answered by runs, each seen to fail with its mutant in a scratch copy (*Runs*, r30):

* the clear of ``join_finished`` at an accepted command removed (``hje_control.v:115``): test=latency's probe whose tlast beat waits on the held results port;
* the spill credit count's reset value with bit 1 stuck at 1 (``hje_join_spill.v:29``, seven credits where five are meant), and the credit-left test ``credits_next != 3'd0`` stuck at 1 (``hje_join_spill.v:37``): test=spill's builds whose spills outrun the page writer, which lose rows with either fault; both are caught by test=spill in the draws of commit 69ae9a0 (top 30, join unit control 102).

At commit 687a81d, ``signoff run signoff/hje_top.toml -j 4 --only design,bench`` passes with every assertion in place: all twelve runs pass, and the design check finds no system task and no code that one tool reads and another does not, outside assertions.
The figures are those above (7,099 rows per 1,000 cycles, probe latency 12).

The synthesized netlists of commit 687a81d were also run with ``signoff run signoff/LEVEL.toml -j 4 --only size,gatesim`` for the lane and the join unit.
Size passes (20,669 and 29,307 cells), and every run passes on the synthesized netlist from three random starts and from all ones (16 of 16 at each level).
The gate-level check still fails at both levels, because its final-netlist part needs the layout's ``6_final.def``, which was not built for release 1.1 in this tree.
The top's and revision B's gate-level runs were not made.

In r26 (*Runs*, r26, commit 4fce1a5 built from a clean clone) the whole runs of five configurations repeated these checks on the final layouts.
Mutants caught, all and control: hje_lane 28 and 18 (of 30 and 20), hje_join 30 and 20 (test=backpressure added to its list by commit 32d0ff9), hje_top 28 and 17, hje_lane-b 29 and 19, hje_join-b 30 and 20.
The gate-level check, final netlists included, passed in all five, and the bench figures were those above.
hje_top-b was not run in r26.

Shift-mode clocks
=================

The shift clock check (``scripts/shift_clocks.tcl``) reads a level's netlist with the kit's slow Liberty and the memories' views, reads the level's shift constraints, and counts the register and memory clock pins that no rising clock edge reaches.
A memory's write clock is not a register clock to the timer, so every clock pin of a memory's Liberty is counted as well.
The check fails if any pin goes without an edge, and also if a file is missing, a cell has no Liberty view, or a name in the constraints matches nothing in the netlist.
``make shift-clocks`` runs it on each level's final netlist, the top's with its partitions' netlists, and ``make shift-clocks-b`` on revision B's. ``make checks`` and ``make checks-b`` include them.
Its test case (``tests/cases/shift_clocks``, run by ``make test-shift-clocks`` within ``make test-checks``) is one clock gate in front of a scan flop and a register file.
With ``scan_en`` held at the port, the flop's clock and both of the register file's have no edge and the check fails, and with the shift constraints as the levels state them it passes.

The table gives the check's counts on the final netlists of run r27, with ``scan_en`` held at the port and with the shift constraints, which hold it at the scan flops' enable pins only.
With it held at the port, the lane's pins without an edge are its 4,524 gated flops and the 16 clock pins of its register files, the join unit's its 8,757 gated flops and 8 bank clocks, and the top's own 7,842 gated flops and 2 memory clocks, as the specification's table of gated flops has them.
Before the final netlists, the synthesized and placed netlists of commit f3c3b1e gave the same counts for the partitions.

.. list-table:: Clock pins without a rising edge in shift mode (final netlists, r27)
   :header-rows: 1

   * - Netlist
     - Clock pins
     - ``scan_en`` held at the port
     - Held at the scan flops' enable pins
   * - ``hje_lane``
     - 5,664
     - 4,540
     - 0
   * - ``hje_join``
     - 9,509
     - 8,765
     - 0
   * - ``hje_top`` with its partitions
     - 42,280
     - 34,769
     - 0

Reset synchronizer fan-out
==========================

Each reset synchronizer's output falls asynchronously with its reset input, so a register that takes it as data can see a fall shortly before a clock edge at that edge or at the next, independently of every other register that takes it.
No simulation with zero delays shows two registers taking different views of one edge, so this is checked on the netlist.
The check (``scripts/reset_fanout.tcl``) reads the top's netlist with the kit's slow Liberty and traces the output of each synchronizer, the ``clk`` domain's in the reset control and the ``ring_clk`` domain's in the ring node, through every combinational cell to the pins of registers, clock gates, memories, hardened blocks and output ports.
It passes only if the registers reached are exactly those listed in *Autonoe-HJE specification*, Resets, each with its reason: it fails on any other register, clock gate, memory, block or port reached, on a listed register that is not reached (the write port's W valid register and the ring node's request toggle carry the first-edge behaviour), on a missing file and on a netlist that does not link.
``make reset-fanout`` runs it on the top's final netlist (in ``make checks``), ``make reset-fanout-b`` on revision B's (in ``make checks-b``), and ``make reset-fanout-synth`` on the synthesized top (in CI).
Its test (``tests/cases/reset_fanout``, run by ``make test-reset-fanout`` within ``make test-checks``) writes two small netlists: one that reaches exactly the listed registers, which must pass, and one in which the ``clk`` synchronizer reaches two more registers of the write port and not its W valid register and the ring synchronizer reaches a request field, which must fail with those three failures.

On the synthesized top of commit 2cf34a2, before the reset mend, the check fails: the ``clk`` synchronizer reaches six registers of the write port (``wr_wvalid``, ``w_loaded``, ``skid_valid``, ``push_ready``, ``wr_awid`` and ``error_response``), and the ring synchronizer reaches the ring node's request fields and answer holds beside its toggle.
On the synthesized top of commit 5bd5ce7 it passes.

What the check does not show: the reasons in the list are argued in the specification and were not checked by a run; the steering's and reset control's cases rest on that argument alone.
A register that takes the fall inside its setup and hold window can also go metastable for a time, like a synchronizer's first stage; the time left for it to resolve before its output is used within the cycle was not analysed.
