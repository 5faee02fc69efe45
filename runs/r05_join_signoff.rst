r05: first whole sign-off run of hje_join
=========================================

The sign-off command ran whole on the join unit in both modes (func and shift) at the slow,
typical and fast corners, started at commit b44ce94 on the layout of r04. The flow rewrote the
join's final database and GDS seven minutes into the run, so the layout and timing checks read
the later files. It took 53 minutes at 4 threads.

.. code-block:: text

   PASS  size, structure, coverage, placement, grid, crossings, equiv, macros, bench,
         parasitics, slack (36 of 36), corners, rtl, routing, power, ir, exceptions,
         constrained, clocks, sdc, mutants
   FAIL  electrical   port_buffers: 13 ports meet logic with no buffer or pad between
   FAIL  lvs, drc     gds/wires: 966284 wires, vias or pins of the database are missing from the GDS
   FAIL  gatesim      synth/test=latency: fails from seed3: SPILL_COUNT reads 00000000, expected 00000040
   ERROR record       runs/signoff.csv has no row for hje_join
   figures: synth_cells=36169 core_area_um2=24864 power_mw=63.958
            setup_slack_ns=0.019637 hold_slack_ns=0.010155

Diagnosis and what followed
---------------------------

* Electrical: the input ports fed gates directly. The flow now buffers every input port at
  placement (commit ead40e7); not yet rerun through the sign-off command.
* DRC and LVS: the GDS holds neither the database's wires nor its fill cells where the database
  has them, so the deck compared two different layouts. The GDS merge is being checked.
* Gate-level simulation: the latency, spill and probe_rate runs from the third random start
  disagree with the model on the spill count, on the synthesized and on the final netlist. Whether a bench variable or an unreset design register is at fault is
  being traced.
* Record: runs/signoff.csv is written by a run with --record once the figures settle.

Static IR drop was 0.33% (2.28 mV) against the partition's 1.5%, with the partition fed over its
31 M5 strap pins, at 63.96 mW. Clock latency was 477 ps, skew 37.7 ps and clock slew 59.0 ps
against 60. Power and drop rest on the typical-only memory model and are estimates.
