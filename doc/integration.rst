===============================
Autonoe-HJE integration notes
===============================

Autonoe-HJE is delivered as the hardened block ``hje_top``, 403.38 x 268.92 um, which contains four ``hje_lane`` partitions and one ``hje_join`` partition.
It abuts the NoC router on its north edge, faces the result aggregator across a channel east of the router, and joins the register ring on its west edge.
These notes give what the chip needs to place, connect, clock, reset, power and test it, and what the hand-off views contain.
The ports and their behaviour are defined in *Autonoe-HJE interface*, and the derivation of the figures below in *Autonoe-HJE specification*.

The block comes in two revisions.
The first is the design as frozen at RTL freeze.
The second adds the lane's page-half change and the null-key drop to the frozen layout by a change of at most 400 cells per partition.
Both have the same outline, the same top-level pins and the same power grid, so a chip floorplan made with the first takes the second unchanged.
The second revision adds one register bit (see Registers) and one pin between the top and the join unit, which the chip never sees.

These notes describe release 1.0 (*Autonoe-HJE release notes*).
In both revisions the lane and the join unit are signed off, and the top passes every check of the sign-off command but its static drop, which the project lists as a fault of the command's feed model (r23, see Power); the items still open are listed at the end.
Figures name the run that made them, and every figure that rests on the kit's typical-only memory models (power, IR drop, timing through a memory) is an estimate.


Outline and pins
================

The outline is a 1.5:1 rectangle, 403.38 x 268.92 um, frozen at RTL freeze.
The block routes signals on M2 to M7 and carries its power grid on M8 and M9, so its abstract obstructs M1 to M9 over the whole outline and the chip routes no signal across it.
Every signal pin is on the north edge (M7) or the west edge (M6).
The complete table, with every port's edge, layer and extent, is generated from the layout and given under Pin table below.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
     - Layer
     - Extent (um from the south-west corner)
   * - north
     - rows (512 data, 64 keep, ``tlast``, ``tvalid``, ``tready``)
     - 579
     - M7
     - x 11.3 to 257.9, interleaved with the write data
   * - north
     - write (512 data, 64 strobes, ``wlast``, ``wvalid``, ``wready``, 59 address channel, 8 response channel)
     - 646
     - M7
     - x 13.0 to 259.6
   * - north
     - results (256 data, 32 keep, ``tlast``, ``tvalid``, ``tready``)
     - 291
     - M7
     - x 271.1 to 391.4
   * - west
     - ring, clocks, resets and scan
     - 153
     - M6
     - y 184.1 to 266.6

Router interface
----------------

The router interface is made of 64 byte lanes, numbered 0 to 63 from west to east.
Byte lane i holds, from west to east:

#. ``rows_tdata[8i]`` to ``rows_tdata[8i+7]``,
#. ``rows_tkeep[i]``,
#. ``wr_wdata[8i]`` to ``wr_wdata[8i+7]``,
#. ``wr_wstrb[i]``.

Between byte lanes 31 and 32 (x 129.7 to 141.3 um) sits the control group, from west to east:

#. ``rows_tvalid``, ``rows_tready``, ``rows_tlast``,
#. ``wr_wvalid``, ``wr_wready``, ``wr_wlast``,
#. ``wr_awvalid``, ``wr_awready``, ``wr_awid[3:0]``, ``wr_awaddr[39:0]``, ``wr_awlen[7:0]``, ``wr_awsize[2:0]``, ``wr_awburst[1:0]``, each bus from bit 0 upward,
#. ``wr_bvalid``, ``wr_bready``, ``wr_bid[3:0]``, ``wr_bresp[1:0]``, each bus from bit 0 upward.

That is 64 x 18 = 1,152 byte-lane pins and 73 control pins.
Lane j of the engine sits under byte lanes 16j to 16j + 15.
The 16 byte lanes of each lane are spread evenly over that lane's width, so the pins do not stand at one pitch across the edge.
The channels between lanes 0 and 1 (x 64.8 to 76.1 um) and between lanes 2 and 3 (x 194.8 to 206.2 um) hold no pins, and the control group stands over the channel between lanes 1 and 2, reaching over the edges of both.
The router's pins must therefore be placed from the pin table, not from a pitch.

Results
-------

The results follow east of the router interface in the aggregator's order.
Result byte lane i (0 to 31) holds ``res_tdata[8i]`` to ``res_tdata[8i+7]`` and then ``res_tkeep[i]``.
``res_tvalid``, ``res_tready`` and ``res_tlast`` sit between result byte lanes 15 and 16.
The join unit sits under the results.

West edge
---------

From north to south the west edge holds ``ring_in_valid``, ``ring_in_data[0]`` to ``ring_in_data[47]``, ``ring_out_valid``, ``ring_out_data[0]`` to ``ring_out_data[47]``, then ``ring_clk``, ``ring_rst_n``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in[0]`` to ``scan_in[24]`` and ``scan_out[0]`` to ``scan_out[24]``.
The ring pins sit next to the ring node in the north-west corner.

Partitions
----------

The partitions are inside the block, so the chip never connects to them, but their views are handed off for flat timing and for the chip's own checks.
Each has all its signal pins on its north edge, on M3 and M5, where the top's boundary registers stand.
They are placed by the pin placer to face the logic behind them, so they are not in bit order.
The join unit keeps 1 um of its north edge free (29.96 to 30.96 um from its west corner, as its floorplan stage reports) for the null-key enable of the second revision.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Signal pins
     - Supply pins
   * - ``hje_lane``
     - 53.622 x 211.68
     - 743 (M3 452, M5 291)
     - M5 straps, 0.12 um wide, 3.84 um apart for each net
   * - ``hje_join``
     - 120.798 x 211.68
     - 607 (M3 342, M5 265)
     - M5 straps, as in the lane


Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Source
   * - ``clk``
     - 1.1 GHz (909 ps)
     - 100 MHz (10 ns)
     - the chip's engine clock, which also clocks the NoC router's and the aggregator's ports
   * - ``ring_clk``
     - 200 MHz (5 ns)
     - 100 MHz (10 ns)
     - the chip's ring clock, asynchronous to ``clk``

Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks.
The block has no generated clock and no clock output.
Release 1.0 has no clock gate. Release 1.1 clocks every memory port, and every group of registers that holds under an enable, through one of the kit's integrated clock gates inside the block: 117 in each lane, 84 in the join unit and 110 in the top's own logic, 662 in all.
Their test enable is ``scan_en`` (Scan, below). The chip sees none of them: ``clk`` enters as in release 1.0, and each level's Liberty views carry the gated trees' delays in their arcs.

Delivery inside the block
-------------------------

The ``clk`` pin (west edge, y 213.6 um) drives a single head buffer beside it.
From there a trunk of BUFx12f repeaters runs east just above the partitions' north edge, with a repeater at each partition's clock pin and no segment longer than 120 um.
Each partition's clock pin hangs on a BUFx4 branch buffer of its own, fed by the trunk segment that reaches it.
The top's register tree (BUFx4 to BUFx12f, leaves of up to 20 registers within 30 um, routed on M5) joins the trunk segment nearest its root, and the head and tail memories hang on its nearest leaves.
``ring_clk`` has a tree of its own, which clocks only the ring node.
The clock structure is described in *Autonoe-HJE specification*, section Clocks and modes.

Each partition has its own tree.
Their final stages at commit c7e469f read a late insertion delay at SS of 482.3 ps in the lane (475.8 to 499.8) and 494.7 ps in the join unit (482.8 to 512.4), from the partition's clock pin.
Each branch of the top is delayed so that a partition's registers arrive about 45 ps ahead of the top's registers that meet it at its pins.
That advance is what the routed top needed to see both sides of every boundary at the same mean arrival, and the project's flat clock-level check read the boundary registers on the two sides -8.5 to +19.6 ps apart at SS, -5.5 to +28.5 ps at TT and -4.4 to +32.6 ps at FF (r21, limit 45.5 ps).

What the chip must do
---------------------

Every port budget counts from the mean clock arrival at the block's port registers, not from the clock pin.
The chip must therefore bring ``clk`` to the NoC router's and the aggregator's registers at the same time as it reaches the block's port registers, that is, late by the block's insertion delay.
The block's Liberty models carry that insertion delay in their arcs, so the chip's timing with them shows any mismatch.
In the top built from commit c7e469f, its final stage read a late insertion delay of ``clk`` at SS of 747.4 ps (728.8 to 762.1) over the top's 9,385 registers, and 353.3 ps early, and of ``ring_clk`` 110.6 ps late and 49.9 ps early over its 195 registers.
The clock tree stage placed the partitions' registers 36 to 45 ps ahead of the top's registers at their pins, by its placement estimate.
These figures are the flow's own, and no sign-off run has yet judged that layout.

The ring ports are budgeted the same way against ``ring_clk`` at the ring node's registers.
If the chip divides ``ring_clk`` from a faster clock, it must deliver that divided clock, or its phase, to the ring neighbours at their boundary too.


Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each is synchronized inside the block.
Each may be asserted alone, and there is no required order between them.
``ring_rst_n`` may be asserted at any time, and ``rst_n`` within the limits on its pulses below.
Both clocks must run during a reset, because the flops reset synchronously.
Inside the block each reset's wire from its pin to its synchronizer is bounded by 909 ps, with no hold check.

The ``clk`` domain leaves reset 16 cycles after the synchronized rise of ``rst_n``, however short the pulse (*Autonoe-HJE interface*, Resets).
Its write port drains beside it, completing writes already begun, and takes its own reset only when it owes nothing more.
The rest of the domain leaves reset when the 16 cycles end, and does not wait for the drain.
The NoC router must keep answering writes while the drain lasts, because the drain of a short reset has no time bound.
A reset of the ``clk`` domain alone must therefore be a pulse on ``rst_n`` of at most 28 ``clk`` cycles.
Between two such resets ``rst_n`` must stay high for at least 4 ``clk`` cycles.
Pulses closer together count as one reset, the gap included, because the reset synchronizer does not pass a shorter rise to the register that times the drain, and together they can end the drain as a long reset does (*Autonoe-HJE interface*, Resets).
A reset of 30 cycles or more ends the drain 33 cycles after ``rst_n`` falls, whether or not writes are still owed, and is meant for power-up and for resets that the router shares.
If the router stops answering during a short reset, the domain stays in its drain until a reset of 30 cycles or more ends it.
The ring node answers every request with an error until the domain has left reset and the drain has ended, so the host can poll STATUS over the ring to see when the engine is ready.
The partitions get a registered copy of the top's reset and register it once more, so they enter and leave reset two cycles after the top's logic, and the join unit then empties its table for 256 cycles, which build and probe rows wait for without help from the chip.

At power-up both resets must be held until both clocks are stable, and ``rst_n`` for at least 40 ``clk`` cycles with ``clk`` running.
The write port's registers start with arbitrary values, and while ``rst_n`` is low its drain can present an address or a W beat with arbitrary contents.
The NoC router must therefore be reset with the engine, and must take no address or W beat and send no response while ``rst_n`` is low.
The port has taken its reset by the time ``rst_n`` rises, so from the first cycle after that every control output is known and the write channel is idle until the first job.
A reset of the whole chip in mid-traffic follows the same rule, and the writes that the port still owes are lost on both sides.
The full behaviour at the ports, the first cycle after each reset included, is given in *Autonoe-HJE interface*, section Resets.


Power
=====

The block's supply pins are its M9 straps, 2.0 um wide and 10.8 um apart for each net, running north to south over 265.7 of the block's 268.92 um.
Under them the top has M8 straps (0.4 um wide, 10.8 um apart for each net) and via stacks down to the partitions' M5 straps and to its own M5 straps and M1 and M2 rails.
The partitions carry M1 and M2 followpins and M5 straps, which are their supply pins.
The chip's grid connects to the block's M9 straps along their whole length, with feed points at most a bump pitch apart on each strap, because M9 is thin and a strap fed only at its ends would drop tens of millivolts on its own.

The static IR drop inside the block may be 3% of the supply on each rail, counted from the M9 straps.
The drops of the levels add, so the limit is shared out as 1.5% in the top and 1.5% in each partition, and the drop of the chip's own grid above the block comes on top of the 3%.
The budget is taken with the power of the typical corner, the kit's TT libraries at 0.7 V and 25 C with the clock at 1.1 GHz and the activity of the testbench's workload, so a share is 10.5 mV on each rail.
The top's share carries the current of the whole block, that of the strip's own cells and memories included.
Those cells have no partition under them, so their whole drop is the top's and is held to the top's 1.5%.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Power through its grid
     - Static drop (worst rail)
     - Run
   * - ``hje_lane``
     - 1.5%
     - 69.4 mW (99.1 mA)
     - 0.53% (3.7 mV), estimate
     - r10
   * - ``hje_join``
     - 1.5%
     - 64.3 mW (91.9 mA)
     - 0.37% (2.6 mV), estimate
     - r10
   * - ``hje_top``
     - 1.5%
     - 373.2 mW (533.2 mA), 31.5 mW of it in the strip's own cells and memories
     - 1.29% (9.05 mV) on ``VSS`` and 0.93% on ``VDD`` by our own analysis, at the strip's own cells and memories, estimate
     - r16

At a lane's pins the top's own analysis reads 0.76% on ``VDD`` and 0.89% on ``VSS``, so the lane and the top add up to 1.29% and 1.21% of the 3%.
At the join unit's pins it reads 0.51% and 0.70%, and the sums are 0.88% and 0.92%.
The sign-off command reads 10.1% on ``VDD`` and 6.8% on ``VSS`` on the same layout (r18), because it feeds each partition's whole current into the middle of each of its pins, which signoff/pending lists as a fault of the command.

The chip's grid brings 533.2 mA into each net's M9 straps, and one strap takes at most 37.8 mA (r16, own analysis).
Fed at points p apart, such a strap carries up to about 0.071 mA for every um of p next to a feed.
The specification's power plan gives the current densities of the top's straps and via stacks.
The kit has no current-density limit, so they are figures for a real process to judge, not a check.

The drop analysis takes the following macro powers, which are the specification's, not the kit's.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power each
   * - fakeregfile_128x64
     - 32
     - 1.0 mW
   * - fakeram_256x128
     - 8
     - 2.2 mW
   * - fakeram7_256x34, fakeram7_256x32
     - 2
     - 0.8 mW

Each level's sign-off run reports its power at the typical corner with the activity of the testbench's workload: 69.4 mW for a lane and 64.3 mW for the join unit (r10), and 373.2 mW for the whole block, 31.5 mW of it in the top's own cells and memories (r16).
In release 1.1, with its clock gates, the same checks read 15.8 mW a lane, 28.2 mW for the join unit and 105.0 mW for the whole block, 13.8 mW of it in the top's own cells and memories (r26).
All are estimates, because the memories have typical views only.


Port budgets
============

The budgets are the delays outside the block, counted from the mean clock arrival at the port registers.
Every input is registered at the pins and every output leaves a flop.
Every input is taken as driven by a BUFx4.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay, max and min
     - Load
   * - ``rows_*``, ``wr_*``
     - ``clk``
     - 364 ps, 0
     - 4 fF
   * - ``res_*``
     - ``clk``
     - 455 ps, 0
     - 10 fF
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2,500 ps, 0
     - 10 fF
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - ``clk``
     - 30% of the period (273 ps, 3,000 ps in shift mode), 0
     - 4 fF
   * - ``scan_in[24]``, ``scan_out[24]``
     - ``ring_clk``
     - 30% of the period (1,500 ps, 3,000 ps in shift mode), 0
     - 4 fF
   * - ``rst_n``, ``ring_rst_n``
     - none
     - 909 ps from the pin to the synchronizer, no hold check
     -

In shift mode the data ports keep their functional outside delays against the 10 ns clock.
The results travel across a channel to the aggregator, so the aggregator must size its skid buffer to the probe bound of 12 cycles given in the specification.
The engine's latency without contention equals that bound (12 in the testbench's latency run of r09), so no edge is left inside the engine for another stage.

Inside the block every partition port has a register on both sides of the boundary and counts 541 ps as outside delay (200 ps of the top's repeated wire and the far side's 341 ps), which the top's flat timing check covers.
The second revision's null-key enable is the one exception, timed as an ordinary one-cycle path from the top's register into the join unit.


Registers
=========

The host reaches the engine over the ring with 10-bit word addresses.
The map is given in full in *Autonoe-HJE interface*, section Registers, and in outline here.

.. list-table::
   :header-rows: 1

   * - Addresses
     - Registers
   * - 0x000 to 0x0FF
     - HIST, the lanes' per-partition row counters
   * - 0x100 to 0x1FF
     - HEAD, the first page and job tag of each chain
   * - 0x200 to 0x2FF
     - TAIL, the last page of each chain
   * - 0x300 to 0x306
     - CMD, STATUS, PAGE_NEXT, PAGE_LIMIT, WRITE_ID, SPILL_COUNT, TAIL_SLOT
   * - 0x307 to 0x3FF
     - not mapped in the first revision

The second revision adds one register bit, which enables the null-key drop.
Its address, access and reset value are given in *Autonoe-HJE interface*, section Second revision.
Host software written for the first revision runs unchanged on the second, because the bit resets to the first revision's behaviour.


Scan
====

The block has 25 scan chains with a common ``scan_en``.
In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz.
In functional mode ``scan_en`` must be 0.
In release 1.1 ``scan_en`` is also the test enable of every clock gate, so in shift mode every gate is open whatever its enable computes, and every flop behind a gate shifts.
``scan_en`` must therefore be steady before the first shift edge, as for any scan enable.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops of
   * - 0 to 15
     - ``clk``
     - lane j at chains 4j to 4j + 3
   * - 16 to 19
     - ``clk``
     - join unit
   * - 20 to 23
     - ``clk``
     - top
   * - 24
     - ``ring_clk``
     - ring node

Each chain holds flops of one clock domain only, so ``scan_in[24]`` and ``scan_out[24]`` are timed to ``ring_clk`` and the others to ``clk``.
The project's scan shift run passed patterns through all 25 chains, 41,703 scan flops in all, with no wrong bit (r21).

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops a chain (first revision, r21)
   * - 0 to 15
     - 1,412
   * - 16 to 18
     - 2,375
   * - 19
     - 2,376
   * - 20 to 22
     - 2,354
   * - 23
     - 2,355
   * - 24
     - 193

The longest chain, 2,376 flops, sets the shift depth at 100 MHz to about 23.8 us a pattern.
In the second revision chain 20 takes the null-key register and holds 2,355 flops (r20).


What the chip provides
======================

- ``clk`` at 1.1 GHz and ``ring_clk`` at 200 MHz, and both at 100 MHz in shift mode, balanced to the block's port registers as described under Clocks.
- ``rst_n`` and ``ring_rst_n``, with both clocks running while either is low. ``rst_n`` is held low for at least 40 ``clk`` cycles at power-up and in every reset that the router shares, and for at most 28 cycles in a reset of the ``clk`` domain alone, with ``rst_n`` high for at least 4 cycles between two such resets.
- A write channel that answers every write within 200 cycles of its address and accepts up to 255 outstanding writes, and that keeps answering during a ``clk`` reset.
- A NoC router that is reset with the engine at power-up and takes no address or W beat and sends no response while ``rst_n`` is low.
- Memory for the page range, 4 KB per page, that the host programs into PAGE_NEXT and PAGE_LIMIT before each job (PAGE_LIMIT never below PAGE_NEXT).
- A host on the ring that addresses the engine by its position (hops) and reads the results of a job from the heads, tails, histogram and SPILL_COUNT.
- ``scan_en`` tied to 0 outside test, and ``scan_in`` driven by the chip's scan network or tied to 0.
- A grid on M9 or above that lands on the block's M9 straps.
- ``wr_bid`` may carry any value, and the engine ignores it. The seven upper keep bits of each row in ``rows_tkeep`` are ignored as well, but stay connected to keep the router's pin order.


Hand-off views
==============

``make handoff`` gathers the views of every level into ``build/handoff/rev_a/``, one folder a level, and ``make handoff HANDOFF_REVISION=rev_b`` gathers the second revision's into ``build/handoff/rev_b/`` beside it.
Make first builds whatever is missing or out of date, from synthesis to the views, so on a clean checkout the target runs the whole layout flow.
Each folder holds these files.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - the layout, the top's with its partitions in it, and the memories as empty cells, since the kit has no layout of them
   * - ``LEVEL.lef``
     - the abstract: outline, pins, supply straps and obstructions
   * - ``LEVEL.ss.lib``, ``.tt.lib``, ``.ff.lib``
     - timing models, func mode, one a corner
   * - ``LEVEL.v``
     - the routed netlist without fill and taps, in which the top instantiates ``hje_lane`` and ``hje_join`` as modules whose netlists are their own files
   * - ``LEVEL.ss.spef``, ``.tt.spef``, ``.ff.spef``
     - parasitics of the level's own nets, one a corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the level's constraints in each mode, as the project keeps them

``revision.txt`` names the revision, the commit and the folders the views came from, and ``manifest.sha256`` lists every file with its SHA-256 in the format that ``sha256sum -c`` reads.
The target then checks the folder (``make check-handoff``): every view of every level must be there, non-empty and of its kind (a GDSII header, the level's MACRO, a library named for the level and corner, the level's SPEF design, its module, a clock in each SDC), with no other file, and every file must match the manifest.
A view that is missing fails the target, and so does any make rule that can't build one.
``make test-handoff-check`` shows the check failing on a damaged copy of the hand-off (a missing model, a model of the wrong corner, a changed SDC and a stray file).

How the views are made
----------------------

The layout flow's final stage writes the routed database, its DEF and netlist, and one SPEF, which it reads for the slow and fast corners alike.
The views are then written from the final database in one session a corner, because with several corners loaded every model gets the slow corner's clock-to-output, which hides hold at the level above.
Each session reads the cell and memory Liberty of its corner (the memories' typical view at every corner), and at the top also the partitions' models of that corner.
It extracts the corner's parasitics from the routed database and writes them as that corner's SPEF, reads the level's functional SDC without its ``set_driving_cell`` lines, whose cell the model would otherwise count into every arc, and writes the timing model.
The slow session also writes the abstract.
At the top the model leaves out the timing exceptions that name a ``-to`` point, which there are the bounds on paths between the two clocks inside the block.

The kit's extraction rules hold a single model, for every corner, so the three SPEF files of a level carry the same resistances and capacitances.
On the layouts of commit c7e469f every level's three files had identical net totals (every ``*D_NET`` line), equal to those of the final stage's SPEF, and differed only in the numbering of internal nodes of a few coupling capacitors, which the extractor does not keep from run to run.
They are kept as three files so that a kit with corner rules changes only the model index in the views script.
The partitions' models written this way were byte-identical to those of the earlier single-SPEF flow.

Using the views
---------------

For the chip's timing, ``hje_top``'s Liberty at each corner is enough.
For flat timing, read ``hje_top.v``, ``hje_lane.v`` and ``hje_join.v``, link ``hje_top``, and read the top's SPEF and each partition's with ``read_spef -path`` for each of its instances (``u_lane0`` to ``u_lane3``, ``u_join``), one corner a session.

The SDC files are the project's own, not rewritten for the chip.
Their port budgets use the sign-off tool's procedure ``at_mean_arrival`` (sourced from ``/opt/signoff/sdc.tcl``), which places the outside delays against the mean clock arrival at the registers.
A chip flow without that procedure needs its own equivalent, or the Liberty models, which already hold the result.

Second revision
---------------

The second revision is built from the first's frozen databases by a change stage of each level, which writes ``build/rev_b/LEVEL/`` beside the first revision's ``build/LEVEL/``.
For the hand-off it must write ``6_final.odb``, ``6_final.def``, ``6_final.v`` and ``6_final.gds`` there, the top's GDS merged with the second revision's partitions.
The views rules of the flow then write the abstract, the models and the SPEF of each corner beside them, with the top reading the second revision's partition models, and ``make handoff HANDOFF_REVISION=rev_b`` gathers and checks them.
The join unit's views read its second revision's constraints after the first's, so that its models time the new input and the top sees the path into it.
Its constraints come from ``build/rev_b/constraints/``, where each level's file is the first revision's followed by the level's own second-revision file, which only the join unit has.


Open items
==========

These items are open in release 1.0, after r23 (``make release`` of commit c16f113, both revisions).
Each stands in the project's list of open items (signoff/pending) with its figure, or is an open point of these notes.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Item
     - Figure
     - What it means for integration
   * - top IR drop
     - 0.93% on ``VDD`` and 1.29% on ``VSS`` by our own analysis in each revision, against 1.5%, and 10.15% and 6.81% by the sign-off command's feed model, which puts each partition's current into the middle of each pin (r23)
     - neither revision's top is signed off while the command's figure stands; see Power for the budget and shares
   * - second revision's setup margins
     - the lane +1.0 ps and the join unit +2.1 ps at SS (r23), against +2.8 and +33.6 ps in the first revision
     - the partitions' models carry these margins; the second revision's top keeps +32.4 ps at SS, and flat timing across its levels +23.7 ps (r23)
   * - SDC procedure
     - the SDC files source the sign-off tool's procedure
     - see Using the views


Pin table
=========

.. include:: pin_table.inc
