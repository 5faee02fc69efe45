r08: second whole sign-off run of hje_join
==========================================

The join unit took the probe latency change of commit 2b1fac5 (a half that finds the issue
window empty issues straight to the lane registers), was rebuilt to GDS with the flow of commit
a50523f, and ran whole through the sign-off command in both modes at SS, TT and FF, from a clean
checkout of a50523f, in 57 minutes at 4 threads. The layout (DEF sha256 1d8c4f5c) was built
again from the committed flow of commit 09fbccc afterwards and came out identical.

.. code-block:: text

   PASS  design, size, structure, equiv, rtl, placement, macros, grid, crossings, coverage,
         bench, routing, parasitics, slack (36 of 36), corners, power, ir, mutants, clocks,
         sdc, constrained, exceptions
   FAIL  gatesim, drc, lvs, electrical, record: in each only the item
         "nothing fails under the pending row hje_join:CHECK: remove the row"
   SIGNOFF FAIL hje_join (not signed off): 22 passed; failed: gatesim, drc, lvs, electrical, record

Every check of the design passed. The five failures are rows of signoff/pending written for
r05's faults, which the run found fixed: gate-level simulation passed 8 items, DRC 3, LVS 7 and
the electrical check 13. Those rows are removed since. The lock check had no lock beside the
clean checkout and counted as not applicable; CI runs it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r08
   * - Setup slack, func, SS
     - +19.6 ps
     - +33.6 ps
   * - Hold slack, func, FF
     - +10.2 ps
     - +9.9 ps
   * - Probe latency (bench)
     - 12 (unique keys)
     - 12 (worst of unique, one-match and two-match beats)
   * - Lines, branches, mutants, control mutants
     - 
     - 100%, 100%, 100%, 100%
   * - Synthesis cells, placed cells
     - 36,169
     - 36,636, 46,039
   * - Die (width x height), core
     - 
     - 120.798 x 211.68 um (25,571 um2), core 119.718 x 208.44 um (24,954 um2)
   * - Clock latency, skew, slew at TT
     - 477 ps, 37.7 ps, 59.0 ps
     - 461 ps, 26.7 ps, 37.3 ps
   * - Power, static IR drop (share of 1.5%)
     - 63.96 mW, 0.33%
     - 64.33 mW, 0.37% (2.6 mV)
   * - Router violations, DRC
     - 0, failed (GDS stream)
     - 0, 0

Power and IR drop rest on the typical-only memory model and are estimates.
