===============================
Autonoe-HJE integration notes
===============================

Autonoe-HJE is delivered as the hardened block ``hje_top``, which contains four ``hje_lane`` partitions and one ``hje_join`` partition.
It abuts the NoC router on its north edge, faces the result aggregator across a channel east of the router, and joins the register ring on its west edge.
These notes give what the chip needs to place, connect, clock, reset, power and test it.
The ports and their behaviour are defined in *Autonoe-HJE interface*, and the derivation of the figures below in *Autonoe-HJE specification*.

The outline is a 1.5:1 rectangle of 403.38 x 268.92 um (commit 8b2266b).
The top has been placed and globally routed in this outline but not yet detail-routed, and the outline is frozen at RTL freeze.


North edge
==========

The north edge carries all three wide interfaces, 1,516 pins, in the NoC router's and the aggregator's order.
From west to east it holds the router interface and then the results.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
   * - rows (512 data, 64 keep, ``tlast``, ``tvalid``, ``tready``)
     - 579
   * - write (512 data, 64 strobes, ``wlast``, ``wvalid``, ``wready``, 59 address channel, 8 response channel)
     - 646
   * - results (256 data, 32 keep, ``tlast``, ``tvalid``, ``tready``)
     - 291
   * - total
     - 1,516

Router interface
----------------

The router interface is made of 64 byte lanes, numbered 0 to 63 from west to east.
Byte lane i holds, from west to east:

#. ``rows_tdata[8i]`` to ``rows_tdata[8i+7]``,
#. ``rows_tkeep[i]``,
#. ``wr_wdata[8i]`` to ``wr_wdata[8i+7]``,
#. ``wr_wstrb[i]``.

Between byte lanes 31 and 32 sits the control group, from west to east:

#. ``rows_tvalid``, ``rows_tready``, ``rows_tlast``,
#. ``wr_wvalid``, ``wr_wready``, ``wr_wlast``,
#. ``wr_awvalid``, ``wr_awready``, ``wr_awid[3:0]``, ``wr_awaddr[39:0]``, ``wr_awlen[7:0]``, ``wr_awsize[2:0]``, ``wr_awburst[1:0]``, each bus from bit 0 upward,
#. ``wr_bvalid``, ``wr_bready``, ``wr_bid[3:0]``, ``wr_bresp[1:0]``, each bus from bit 0 upward.

That is 64 x 18 = 1,152 byte-lane pins and 73 control pins.
Lane j of the engine sits under byte lanes 16j to 16j + 15.

Results
-------

The results follow east of the router interface in the aggregator's order.
Result byte lane i (0 to 31) holds ``res_tdata[8i]`` to ``res_tdata[8i+7]`` and then ``res_tkeep[i]``.
``res_tvalid``, ``res_tready`` and ``res_tlast`` sit between result byte lanes 15 and 16.
The join unit sits under the results.


West edge
=========

The west edge carries the register ring next to the ring node in the north-west corner: ``ring_in_valid``, ``ring_in_data[47:0]``, ``ring_out_valid`` and ``ring_out_data[47:0]``, 98 pins.
The ring's clock and reset (``ring_clk``, ``ring_rst_n``) sit beside them.
``clk``, ``rst_n`` and the scan ports (``scan_en``, ``scan_in[24:0]``, ``scan_out[24:0]``) are also on the west edge, south of the ring pins.


Port budgets
============

The budgets are the delays outside the block, counted from the mean clock arrival at the port registers.
Every input is registered at the pins and every output leaves a flop.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - Driver and load assumed
   * - ``rows_*``, ``wr_*``
     - ``clk``
     - 364 ps
     - BUFx4 driver, 4 fF load
   * - ``res_*``
     - ``clk``
     - 455 ps
     - BUFx4 driver, 10 fF load
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2.5 ns
     - BUFx4 driver, 10 fF load

The results travel across a channel to the aggregator, so the aggregator must size its skid buffer to the probe bound of 12 cycles given in the specification.
The engine's latency without contention equals that bound (the testbench's latency run measured 12 at commit 5a1d6bf), so no edge is left inside the engine for another stage.


Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Source
   * - ``clk``
     - 1.1 GHz (0.909 ns)
     - 100 MHz (10 ns)
     - the chip's engine clock, also clocking the NoC router and the aggregator ports
   * - ``ring_clk``
     - 200 MHz (5 ns)
     - 100 MHz (10 ns)
     - the chip's ring clock, asynchronous to ``clk``

Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks.
The block contains its own clock trees, and its Liberty view gives the insertion delay from each clock pin to the registers, which the chip's tree must balance against the NoC router's and the aggregator's registers.
The ring ports are timed against ``ring_clk`` as it arrives at the block's pin.
If the chip divides ``ring_clk`` from a faster clock, it must deliver that divided clock, or its phase, to the ring neighbours at their boundary too.
There are no clock gates in the block.


Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each is synchronized inside the block.
Each may be asserted alone, at any time, and there is no required order between them.
Both clocks must run during a reset, because the flops reset synchronously.
The ``clk`` domain stays in reset for at least 16 ``clk`` cycles however short ``rst_n`` is.
Its write port drains beside it, completing writes already begun, and takes its own reset only when it owes nothing more, at the latest 2,051 ``clk`` cycles after ``rst_n`` rises.
The rest of the domain leaves reset when the 16 cycles end, and does not wait for the drain.
The NoC router must keep answering writes while the drain lasts.
The ring node answers every request with an error until the domain has left reset and the drain has ended, so the host can poll STATUS over the ring to see when the engine is ready.
The join unit enters and leaves reset one cycle after its reset input, which the top registers, and then empties its table for 256 cycles, and build and probe rows wait for it without further action by the chip.

At power-up both resets should be held until both clocks are stable.
The write port's registers then hold arbitrary values, and its drain can present an address or a W beat with arbitrary contents.
The NoC router must therefore be reset with the engine at power-up, and must take no address or W beat and send no response until 2,051 ``clk`` cycles after ``rst_n`` rises.
From then on the write channel is idle until the first job.


Power
=====

The block's supply pins are its M8 and M9 straps.
The top's M8 and M9 straps reach the partitions' M5 straps through via stacks, and the partitions carry M1 and M2 followpins.
Signals use M1 to M7 only, and the chip's grid connects to the block's M9 straps.

Static IR drop inside the block is at most 3% of the supply on each rail, counted from the M9 straps, of which 1.5% is taken in the top and 1.5% in the partitions.
The drop of the chip's own grid above the block comes on top of that.
The analysis takes the following macro powers.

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


Scan
====

The block has 25 scan chains with a common ``scan_en``.
In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz.
In functional mode ``scan_en`` must be 0.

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
The first placement gives the chain lengths, and this section will then list them.


What the chip provides
======================

- ``clk`` at 1.1 GHz and ``ring_clk`` at 200 MHz, and both at 100 MHz in shift mode.
- ``rst_n`` and ``ring_rst_n``, with both clocks running while either is low.
- A write channel that answers every write within 200 cycles of its address and accepts up to 255 outstanding writes, and that keeps answering during a ``clk`` reset.
- A NoC router that is reset with the engine at power-up and takes no address or W beat and sends no response until 2,051 ``clk`` cycles after ``rst_n`` rises.
- Memory for the page range, 4 KB per page, that the host programs into PAGE_NEXT and PAGE_LIMIT before each job (PAGE_LIMIT never below PAGE_NEXT).
- A host on the ring that addresses the engine by its position (hops) and reads the results of a job from the heads, tails, histogram and SPILL_COUNT.
- ``scan_en`` tied to 0 outside test, and ``scan_in`` driven by the chip's scan network or tied to 0.
- ``wr_bid`` may carry any value, and the engine ignores it. The seven upper keep bits of each row in ``rows_tkeep`` are ignored as well, but stay connected to keep the router's pin order.


Hand-off views
==============

The Makefile builds the hand-off views of each revision from a clean checkout into ``build/``.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the merged layout of ``hje_top`` with its partitions
   * - LEF
     - the abstract of ``hje_top``: outline, pins, routing blockages up to M7 and the M8 and M9 supply straps
   * - Liberty
     - timing models of ``hje_top`` at the SS, TT and FF corners, for the func mode
   * - netlist
     - the routed Verilog netlist, with the partitions as separate modules
   * - SPEF
     - parasitics of the top level and of each partition
   * - SDC
     - the block's constraints for the func and shift modes

The timing views rest on the kit's typical-only memory models, derated by 10%, and their figures through the macros are estimates.
