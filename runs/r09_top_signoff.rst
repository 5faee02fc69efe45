r09: the top's first whole sign-off run, flat timing and the project's own checks
===================================================================================

The top took the RTL of the six cases of the plan's second reading (commits 2b1fac5, 356aab8,
ec5d11d, 443dc8d), the clock delivery of commit e29e5d7 (a buffered trunk above the partitions,
one branch buffer per partition pin, each branch balanced against the top's registers that meet
that partition) and the flow of commit 09fbccc, over the lane of r07 (leaves of 12) and the
join unit of r08. The sign-off command then ran whole on it in both modes at SS, TT and FF, from
a clean checkout of 09fbccc, at 4 threads, in 116 minutes.

Routing
-------

The top's detailed route proved fragile with the frozen RTL. The same flow and netlist routed
clean in one build (8 threads, with the partitions' views copied into a scratch build folder)
and stopped at 4,601 router violations in another (8 threads, in the build folder, with the
lane's views of before its leaf change): 3,186 of them in a 25 um square where lane 0's and lane
1's boundary registers and their select logic sit at the strip's lower edge. The clean build is
the one this run judged. The cause of the difference was not traced.

.. code-block:: text

   PASS  design, size, rtl, placement, bench (16 of 16), equiv, coverage, grid, lvs,
         electrical, parasitics, corners, power, gatesim (24 of 24), macros, exceptions,
         constrained, sdc, routing, mutants, goals
   FAIL  structure   20 constant outputs and 60 unread inputs not listed
   FAIL  crossings   80 crossings of the ring handshake with no entry
   FAIL  slack       setup/func/SS: -0.10748 ns, u_lane2/out_valid to
                     u_page_writer.g_entry[2].arrival_data[141]$_DFFE_PP_/D;
                     171 of 20095 endpoints miss, by 10.86 ns in all
   FAIL  ir          drop/VDD: 11.015 % (at most 1.5), 77.1 mV at u_join (330.204, 108.54)
                     drop/VSS: 8.1501 % (at most 1.5), 57.1 mV at u_join (332.124, 108.544)
   FAIL  clocks      slew/func/TT: 64.126 ps (at most 60), u_page_writer.s3_tail_data[27]$_DFF_P_/CLK;
                     2 of 9578 pins over
   FAIL  drc         rule/M6.W.2: 495 of 'Max. vertical width of M6 : 640nm' at (149.29, 223.56),
                     (153.13, 223.56), (156.97, 223.56) and 492 more, in 222 of 1107 windows
   FAIL  levels      hje_lane: no run of its own has judged this GDS
                     hje_join: build/signoff/hje_join/report.json says FAIL
   SIGNOFF FAIL hje_top (not signed off): 21 passed; failed: structure, crossings, ir, drc,
   slack, clocks, levels
   figures: synth_cells=30694 die_area_um2=1.0848e+05 core_area_um2=1.0602e+05 power_mw=96.011
            setup_slack_ns=-0.10748 hold_slack_ns=0.008668

Diagnosis and what followed
---------------------------

* Structure and crossings: the top's configuration listed neither the interface's fixed write
  outputs and ignored inputs nor the ring handshake's crossings. Both are listed since, with
  their reasons (commits c002abe and d72d826), and the two checks pass with ``--only`` on the
  same layout (structure 7 of 7, crossings 6 of 6).
* Setup: the worst path leaves lane 2 at 0.990 ns, spends 0.44 ns in the page writer's
  load-enable tree, then passes eight hold buffers (0.24 ns at SS) before the entry register,
  which is clocked at 1.604 ns. The hold buffers were added at the tree stage, global route and
  after routing for the fast corner, where the partitions' registers run ahead of the top's.
  The flat timing check across the levels agrees (-104.7 ps at SS); lanes 0 and 1 pass the same
  paths with +53.7 and +95.4 ps. Open. A fix needs the partition and top clocks to track across
  corners, or the lane's valid taken by a register before it fans out at the top.
* IR drop: the static drop into the join unit reaches 11% on VDD, fed over the top's 9 M9 pin
  shapes; the partitions alone drop 0.85% (lane) and 0.37% (join unit). The path from the top's
  M8 and M9 straps into the join unit's M5 straps has not been analysed. Open.
* DRC: 495 M6 shapes wider than 640 nm in the vertical direction, 3.84 um apart along the strip,
  the pitch of the M5 straps, so they are most likely the grid's via landings on M6. Not yet
  traced. Open.
* Levels: the lane's whole run (r07) judged its layout before the leaf change, and the join
  unit's run ended FAIL on its stale pending rows, so neither counts as a passing partition run.
* Clock slew: the leaf that drives the tail memory's clock pin and the page writer's stage 3
  registers reaches 64.1 ps at TT. The lane's fix (leaves of 12 registers) is not applied at the
  top. Open.

The project's own checks
------------------------

Flat timing took the top's and each partition's exported netlist and parasitics from the
sign-off runs (the lane's from its ``--only`` run on the leaf change), every copy of each
partition, one mode and corner a session:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func, SS (setup)
     - fail: -104.7 ps, lane 2 to the page writer; lanes 0, 1, 3 and the join unit pass
   * - flat timing, func, FF (hold)
     - pass: +9.6 ps
   * - flat timing, shift, SS and FF
     - pass: setup +616.2 ps at SS, hold +9.6 ps at FF
   * - clock levels, SS
     - pass: boundary registers inside and outside each partition -14.0 to +33.0 ps apart (limit 45.5)
   * - clock levels, TT and FF
     - pass: -10.5 to +39.8 ps apart at TT, -8.6 to +42.4 ps at FF
   * - four-state reset check, top with partitions
     - pass: every control output known after reset; wr_awvalid and wr_wvalid known from cycle 2,049, at the drain bound
   * - four-state reset check, lane and join unit
     - pass
   * - scan shift, lane and join unit
     - pass: 4 chains each, every scan flop on a chain, patterns through every chain
   * - scan shift, top with partitions
     - pass: 25 chains, 41,667 of 41,667 scan flops on them, patterns through every chain with 0 wrong bits
   * - utilization and channels
     - pass: lane 45.66% and join unit 47.81% on the floorplan (50.17% and 54.18% at the end), channels 11.18 to 11.72 um, die 403.38 x 268.92 um (1.500:1)
   * - SLVT share of placed cells
     - pass: lane 1.3%, join unit 8.8%, top 3.9% (limit 32%)
   * - IR split
     - fail: top 11.0% on VDD and 8.2% on VSS against its 1.5% share, sums with each partition up to 11.9% against 3%; lane 0.85% and join unit 0.37% within their shares

Power and IR drop rest on the typical-only memory models and are estimates.
