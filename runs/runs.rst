Runs
====

Each run that decided something has a record beside this table. Setup is at the slow corner
(SS) and hold at the fast corner (FF), in ps. Overflow is global-route overflow in edges, DRC the
router's violation count, area the core area in um2. A dash means the stage did not give it.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - r01
     - hje_lane (64 partitions)
     - 798195f
     - synthesis
     - +3.6 (estimate)
     - 0
     - -
     - -
     - -
     - 5,917 (cells and macros)
   * - r01
     - hje_lane (32 partitions)
     - d417504
     - synthesis
     - -7.0
     - -7.0
     - -
     - -
     - -
     - 4,966 (cells and macros)
   * - r01
     - hje_join
     - 92794a8
     - synthesis
     - -73.4
     - -2,209
     - -
     - -
     - -
     - 15,340 (cells and macros)
   * - r01
     - hje_top
     - edd3e9e
     - synthesis
     - -58
     - -758
     - -
     - -
     - -
     - 5,433 (cells and macros)
   * - r03
     - hje_lane
     - d417504
     - placement
     - +43.9
     - 0
     - +16.1
     - 47
     - -
     - 9,120
   * - r03
     - hje_join
     - 92794a8
     - placement
     - +56.4
     - 0
     - +5.2
     - 0
     - -
     - 21,608
   * - r03
     - hje_top
     - edd3e9e
     - placement
     - +78.1
     - 0
     - +4.7
     - 0
     - -
     - 88,705
   * - r04
     - hje_lane
     - 0d01bb9
     - GDS and views
     - +8.3
     - 0
     - +12.1
     - 0
     - 0
     - 10,952
   * - r04
     - hje_join
     - 0d01bb9
     - GDS and views
     - +15.8
     - 0
     - +10.2
     - 0
     - 0
     - 24,864
   * - r04
     - hje_top
     - 0d01bb9
     - global route
     - -165.5
     - -884
     - +4.3
     - 0
     - 457,907 (stopped)
     - 98,411
   * - r05
     - hje_join
     - b44ce94
     - whole sign-off
     - +19.6
     - 0
     - +10.2
     - -
     - 0
     - 24,864

   * - r06
     - hje_top
     - 8b2266b
     - GDS
     - +14.0
     - 0
     - -6.6
     - 0
     - 0
     - 106,022

   * - r07
     - hje_lane
     - a50523f
     - whole sign-off
     - +23.7
     - 0
     - +10.8
     - 0
     - 0
     - 10,952

   * - r07
     - hje_lane (leaves of 12)
     - 09fbccc
     - clocks, slack, electrical
     - +2.8
     - 0
     - +15.5
     - 0
     - 0
     - 10,952

   * - r08
     - hje_join
     - a50523f
     - whole sign-off
     - +33.6
     - 0
     - +9.9
     - 0
     - 0
     - 24,954

   * - r09
     - hje_top
     - 09fbccc
     - whole sign-off
     - -107.5
     - -10,860
     - +8.7
     - 0
     - 0
     - 106,022
   * - r10
     - hje_lane
     - c7e469f
     - whole sign-off, PASS
     - +2.8
     - 0
     - +15.5
     - 0
     - 0
     - 10,952
   * - r10
     - hje_join
     - c7e469f
     - whole sign-off, PASS
     - +33.6
     - 0
     - +9.9
     - 0
     - 0
     - 24,954
   * - r14
     - hje_top
     - 12d15e3
     - whole sign-off (levels failed, drop open)
     - +28.9
     - 0
     - +6.9
     - 0
     - 0
     - 106,022
   * - r15
     - hje_lane, hje_join
     - a6278d7
     - whole sign-off, PASS (repeat)
     - +2.8, +33.6
     - 0
     - +15.5, +9.9
     - 0
     - 0
     - 10,952, 24,954
   * - r19
     - hje_join-b
     - c595d37
     - change stage and whole sign-off, PASS
     - +2.1
     - 0
     - +9.9
     - -
     - 0
     - 24,954
   * - r20
     - hje_top-b
     - 7d813c0
     - change stage, sign-off of seven checks (slack failed on the lanes' own minimum period)
     - +33.0
     - 0
     - +10.4
     - -
     - 0
     - 106,022
   * - r21
     - hje_lane, hje_join, hje_top
     - de77467
     - make signoff from a clean checkout: PASS, PASS, OPEN (ir)
     - +2.8, +33.6, +32.4
     - 0
     - +15.5, +9.9, +10.4
     - -
     - 0
     - 10,952, 24,954, 106,022
   * - r22
     - hje_lane-b, hje_join-b, hje_top-b
     - e8c2c7f
     - change stages and whole sign-off: PASS, PASS, top FAIL (ir, levels)
     - +1.0, +2.1, +32.4
     - 0
     - +15.5, +9.9, +10.4
     - -
     - 0
     - 10,952, 24,954, 106,022
   * - r23
     - all six levels, both revisions
     - c16f113
     - make release from a clean checkout: PASS, PASS, top FAIL (ir); B: PASS, PASS, top FAIL (ir, record; a second release run after the record's renewal: ir only)
     - +2.8, +33.6, +32.4; +1.0, +2.1, +32.4
     - 0
     - +15.5, +9.9, +10.4; +15.5, +9.9, +10.4
     - -
     - 0
     - 10,952, 24,954, 106,022
   * - r24
     - all six levels, both revisions
     - 12a3897, 4c39931
     - rebuilt to GDS from a clean clone after release 1.0's corrections: every final DEF and GDS as in r23; sign-off record renewed from r23's layouts
     - as r23
     - 0
     - as r23
     - -
     - 0
     - as r23
   * - r26
     - all six levels, both revisions (release 1.1, clock gates)
     - 4fce1a5
     - make signoff from a clean clone, the top's run repeated alone: A lane and join unit FAIL (record only), top FAIL (record, levels; ir OPEN); B lane FAIL (record only), join unit FAIL (setup, slew, equiv, record), top not run; 105.04 mW in all
     - +8.8, +12.9, +19.8; B +10.1, -145.1
     - 0; B join unit -1,001 ps over 48 endpoints
     - +10.8, +10.0, +11.7; B +10.9, +10.0
     - -
     - 0
     - 10,952, 24,954, 106,022
   * - r27
     - all six levels, both revisions (three mends of release 1.1)
     - 4a8746a
     - layouts by make on a working build, then the steps of make signoff by hand with --record: A lane and join unit PASS, top OPEN (ir, the 'tool:' row); B lane PASS, join unit FAIL (setup, slew), top FAIL (slack and levels from the join unit; ir OPEN); 105.10 mW in all
     - +6.4, +4.7, +15.7; B +6.1, -41.6
     - 0; B join unit -352.8 ps over 31 endpoints
     - +6.1, +4.8, +12.0; B +6.2, +5.1
     - -
     - 0
     - 10,952, 24,954, 106,022
   * - r28
     - all six levels, both revisions (the reset mend)
     - 0905c24
     - layouts by make on a new machine (both tops new), then the steps of make signoff by hand with --record: A lane and join unit PASS, top OPEN (ir, the 'tool:' row); B lane PASS, join unit OPEN (setup, slew, listed), top OPEN (slack, levels, ir, listed); 104.63 mW in all
     - +6.4, +4.7, +24.1; B +6.1, -41.6
     - 0; B join unit -352.8 ps over 31 endpoints
     - +6.1, +4.8, +11.4; B +6.2, +5.1
     - -
     - 0
     - 10,952, 24,954, 106,022
   * - r29
     - all six levels, both revisions
     - 534351e
     - one make signoff from a clean clone, every final DEF as in r28: A lane and join unit PASS, top OPEN (ir, the 'tool:' row); B lane PASS, join unit OPEN (setup, slew, listed), top no verdict at the landing (slack and ir open, both listed); 104.63 mW in all
     - as r28
     - as r28
     - as r28
     - -
     - 0
     - as r28

Records
-------

* r01_first_synthesis.rst: cell counts and the lane's fan-out of 32.
* r02_input_credits.rst: boundary credits against the bench's rates.
* r03_first_placement.rst: every level placed; the floorplan changes the congestion maps forced.
* r04_partitions_routed.rst: the lane and the join unit to GDS, the top's first global route.
* r05_join_signoff.rst: the first whole sign-off run of the join unit.
* r06_top_routed.rst: the top routed and streamed over the partitions' views.
* r07_lane_signoff.rst: two whole sign-off runs of the lane and the clock slew fixes.
* r08_join_signoff.rst: the join unit's second whole sign-off run, after the probe latency change.
* r09_top_signoff.rst: the top's first whole sign-off run, flat timing and the project's own checks.
* r10_partitions_signoff.rst: the lane and the join unit signed off on the layouts the top uses.
* r11_top_power_grid.rst: the top's grid redrawn from the current; the M6 landings inside their limit, and where the check's drop lies.
* r12_top_boundary_timing.rst: the top's setup miss at the partition boundary and its clock slew, their causes and fixes.
* r13_top_routing.rst: the top routes the same way twice; the untracked input behind r09's two builds, and the boundary cones spread.
* r14_top_signoff.rst: the top's whole run on the closed boundary, with the project's own checks.
* r15 (below, in r10_partitions_signoff.rst): the partitions' whole runs repeated after the top's boundary change.
* r16_top_memory_straps.rst: via stacks over the lanes' memory columns; the own drop analysis passes.
* r17_revision_b_eco.rst: revision B's change stage on the partitions; the lane closes, the join unit misses setup.
* r18_top_signoff_partial.rst: the top's whole run on the committed grid, stopped part way.
* r19_join_b_eco.rst: the join unit's revision B change closes on A's database (setup +2.1 ps at sign-off, 0 router violations).
* r20_top_b_eco.rst: revision B's change stage at the top, on a provisional join abstract; the new register on a leaf and chain, scan shift on B.
* r21_make_signoff.rst: make signoff of revision A from a clean checkout; the partitions pass, the top is open on the command's drop only.
* r22_revision_b_signoff.rst: revision B's change stages in one folder and each level's whole run; both partitions pass.
* r23_make_release.rst: make release of both revisions from a clean checkout, the release verdicts, and the own checks and equivalence proofs of both revisions.
* r24_release_corrections.rst: release 1.0's layouts rebuilt unchanged after its corrections, why revision B's change stages had rerun, and the record renewed.
* r26_release_1_1_gated.rst: release 1.1's gated design from a clean clone: power per level against release 1.0, the gated trees, the hold cells at the memory inputs, revision B's join unit change that does not close, and the record renewed.
* r27_reset_spill_shift.rst: the write port's first reset edge, the spill path's rate and the shift constraints' clock gates mended, every level laid out and signed off again; revision B's join unit still misses.
* r28_reset_first_edge.rst: one register takes each reset synchronizer's fall at the first edge (write port, ring node), the new own check reset-fanout, both tops laid out again and every level signed off.
* r29_make_signoff.rst: one make signoff of release 1.1 from a clean clone, every layout as in r28; a closing repair of revision B's join unit tried and stopped on the route's shorts.
* r30_bench_mutants.rst: testbench runs only; test=latency's held tlast probe and test=spill's builds held back by the page writer, each failing with its mutant, and the mutant draws of the three levels.

RTL freeze
----------

The RTL is frozen at commit 443dc8d, the last RTL change, after the runs of r07 to r09. From then
on an RTL change needs a reason from a report, a review or a failing test, named in its commit.
The top's setup miss of r09 may be such a reason.

Not yet behind any run
----------------------

The layouts of r04 to r06 are superseded by r07 to r10. The lane's layout at commit 09fbccc
(leaves of 12 registers) passed its whole run in r10.

The bad inputs of the flat timing and clock level checks get a small SPEF for each level,
written at test time by scripts/bad_case_spef.py beside a copy of the case; they are test
inputs, not extracted parasitics of any layout.
The test inputs of the own drop analysis (the small top's DEF with and without its upper
stacks, and its partition's DEF and instance power) and of the utilization check (the lane's and
the top's floorplan DEF) are written at test time by scripts/bad_case_def.py beside a copy of the
case. They are byte for byte the hand-written files they replace, which are no longer committed,
and they are test inputs, not layouts of the design.
