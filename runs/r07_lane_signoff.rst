r07: whole sign-off runs of hje_lane
====================================

The lane was rebuilt to GDS after the output port buffer fix (commit 486b4f5) and run whole
through the sign-off command twice, in both modes (func and shift) at SS, TT and FF, at 4
threads.

First run (layout from the flow at commit 70282f5, 41 minutes). The bench files changed in the
working tree while the run went on, so its bench, coverage, mutant and gate-level results are
not those of any commit and are left out here. Of the layout checks, structure and equivalence
now pass, which the output port buffer fault had failed, and so do DRC and LVS. The clocks
check failed:

.. code-block:: text

   FAIL  clocks  slew/func/TT: 147.69 ps (at most 60), u_input.slot_row[11][30]$_DFFE_PP_/CLK;
                 87 of 5648 pins over

The leaf buffers of the register tree that also take a register file's two clock pins (25 fF
each, against 0.5 fF for a register) were BUFx4. Such a leaf is now a BUFx16f (commit acb676b);
a BUFx12f left 60.8 ps on the same leaf. The flow also repairs slew on the scan enable's tree
with its constant lifted (commit a50523f).

Second run (layout from the flow of commit a50523f at RTL commit 443dc8d, DEF sha256 9a93f1b7,
39 minutes):

.. code-block:: text

   PASS  lock, design, bench (7 of 7), coverage, mutants, gatesim (8 of 8), size, equiv, rtl,
         structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners,
         parasitics, slack (36 of 36), electrical, sdc, constrained, exceptions
   FAIL  clocks  slew/func/TT: 64.183 ps (at most 60), u_input.slot_row[25][13]$_DFFE_PP_/CLK;
                 2 of 5648 pins over (the same in shift)
   SIGNOFF FAIL hje_lane (not signed off): 26 passed; failed: clocks

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, func, SS
     - +17.0 ps
     - +23.7 ps
   * - Hold slack, func, FF
     - +11.5 ps
     - +10.8 ps
   * - Worst clock slew at TT (limit 60 ps)
     - 147.7 ps, 87 pins
     - 64.2 ps, 2 pins
   * - Clock latency and skew, SS
     - 
     - 463 ps, 25.9 ps
   * - Power (typical, workload activity)
     - 69.3 mW
     - 69.3 mW
   * - Static IR drop (share of 1.5%)
     - 
     - 0.85% (5.9 mV)
   * - Lines and branches covered
     - 
     - 99.6% and 99.2% (as a level under the top's bench)
   * - Mutants caught
     - 
     - 96.7%, control 95.0%
   * - Router violations, DRC
     - 0, 0
     - 0, 0

The remaining slew was a leaf with a register file and 20 registers on one BUFx16f, whose input
slew comes from its parent. The lane's leaves now take 12 registers (commit 09fbccc). Built from
that commit, the lane routes at +4.0 ps setup and +7.9 ps hold in the flow with 0 router
violations, and the sign-off command's clocks, slack and electrical checks pass on it (run with
``--only``; the DEF, sha256 120a66e2, came out identical in a scratch build and in the build
folder):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed   setup +2.8 ps (func, SS), hold +15.5 ps (FF)
   PASS  clocks       10 of 10 items passed   worst clock slew 50.3 ps at TT, skew 21.0 ps

The other checks of the whole run were not repeated on this layout, and runs/signoff.csv still
holds the second run's figures. Power and IR drop rest on the typical-only register file model
and are estimates.
