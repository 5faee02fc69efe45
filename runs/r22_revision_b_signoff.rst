r22: revision B built in one folder and signed off level by level
================================================================

Revision B's three change stages ran in one build folder on revision A's final databases of r21
(copied from that run's folder, DEF sha256 120a66e2, 1d8c4f5c and 47da6515), with the flow of
commit e8c2c7f: the join unit's stage of r19, the top's of r20, the generator with both sets of
fixes, and the join unit's views written from both of its constraint files. The partitions'
stages ran side by side at 4 threads each, then their views, then the top's stage. Each level
then had a whole sign-off run with ``--record``, the two partitions side by side and the top
beside them.

The first try of the views stopped on a missing constraints file: making the patched copy
replaces the whole rev_b folder, and under ``make -j 2`` it did so after the join unit's combined
constraints had been written into it. The file is now written after the copy (e8c2c7f).

.. list-table::
   :header-rows: 1

   * - Figure
     - hje_lane-b
     - hje_join-b
     - hje_top-b
   * - Verdict
     - SIGNOFF PASS (29 checks)
     - SIGNOFF PASS (29 checks)
     - SIGNOFF FAIL, 28 passed: ir and levels (below)
   * - Cells added, moved (goal 400 each)
     - 146, 3
     - 211, 1
     - see below
   * - Setup at SS, func (ps)
     - +1.0
     - +2.1
     - see below
   * - Hold at FF, func (ps)
     - +15.5
     - +9.9
     - see below
   * - frozen: clock tree, placement, pins, outline
     - 0 changes each
     - 0 changes each
     - see below
   * - Clock slew at TT (ps)
     - 50.3
     - 40.4
     - see below
   * - Static drop, VDD (limit 1.5%)
     - 0.53%
     - 0.37%
     - see below
   * - Mutants caught, all / control
     - 96.7% / 100%
     - 100% / 100%
     - see below
   * - Power at TT, workload (mW)
     - 69.37
     - 64.36
     - see below

The lane's change costs its fill-count loop the reserve that revision A kept for it: the loop's
worst slack after the stage is 72.5 ps against 129.3 ps in A (the stage's report), and the
level's setup slack is +1.0 ps at SS, the thinnest of any run. The change added 146 cells: 56 new
gates of the change (7 spares were taken into use as well) and 90 cells that the repair added. r20
read this lane 0.4 ps short, on a layout made before the generator took its nets in name order.

The join unit's change came out as in r19 (152 gates, 60 buffers on the new input, setup
+2.1 ps), so the generator's fixes of r20 left its edits unchanged.

hje_top-b
---------

The top's whole run read the change as in r20 and passed every check that had reported when
this record was written: lock, design, size, structure, equivalence, frozen (the clock tree
with its one allowed change, the new register's leaf), crossings, rtl, bench, LVS, placement,
power, electrical, parasitics, slack (42 of 42 items), corners, coverage and grid. It failed
the command's drop, as revision A's top did, at the same points::

   FAIL  ir           0 of 2 items passed, 1951 s
         fail drop/VDD: 10.149 % (at most 1.5), 71 mV at u_lane3 (232.764, 108.54)
         fail drop/VSS: 6.8073 % (at most 1.5), 47.7 mV at u_lane2 (167.964, 108.542)

The run counted this as a failure, not an open item, because the pending row was keyed to
hje_top alone. The row now reads ``hje_top*``, and a run of the power and ir checks alone on the
same layout (build/signoff/top_b.ir) then reported the drop as open, 10.149% as before. Clocks,
exceptions, constrained, sdc, routing, macros, gate-level simulation, mutants, DRC and goals
(31 cells added, 0 moved) passed as well. The verdict was SIGNOFF FAIL with 28 checks passed:
ir as above, and levels, which found no run of the join unit that had judged the GDS the top
used (``fail hje_join: no run of its own has judged this GDS``). The join unit's GDS was written
at 20:36 and its whole run started after that; the lane's item passed. Cause, found afterwards:
the top's run started at 20:47, before the join unit's run wrote its report at 21:24 (the lane's
was written at 20:59), and the check found the lane's report but none for the join unit. A run of the levels check alone on the same files then passed (2 of 2), as
did r23's, where the top followed both partitions' runs. The same cause left the join unit's
power out of this run's power figure (308.9 mW, recorded in runs/signoff.csv until r23).

Scan shift on revision B (``make scan-shift-b``) ran on the netlists of these runs, each traced
against revision A's: the lane and the join unit keep their chains (5,648 and 9,501 scan
flops), and the top's chain 20 grows by the one new register to 2,355 flops (41,704 in all),
with no wrong bit in any chain.

Hand-off views of both revisions were gathered from these databases (``make handoff`` and
``make handoff HANDOFF_REVISION=rev_b``, 34 files each, every file matching its manifest, and
the check failing on a damaged copy). Revision B's join unit carries ``job_null_key_drop`` in
its abstract, its models and its functional constraints.

Not run: our own checks on revision B other than the scan shift (flat timing, clock levels,
the top's own drop analysis), and ``signoff run --release``.
