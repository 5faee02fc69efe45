r23: make release of both revisions from a clean checkout
=========================================================

``make release`` (``make signoff`` with ``SIGNOFF_FLAGS=--release``, so that every sign-off run
is held to the release bars) ran on a fresh clone of commit c16f113 with an empty build folder,
at the flow's 4 threads and 4 sign-off cores, from 22:32 to 02:07 UTC (3 h 34 min). It rebuilt
revision A to GDS, then ran two streams side by side: A's partitions, A's top and A's own checks;
and revision B's change stages on A's routed databases, then B's partitions. B's top followed
once A's top had ended, then the scan shift on B's chains.

Revision A came out as the same layouts as in r15, r16 and r21, and revision B as the same
layouts as in r22 (final DEF sha256 below), so both revisions repeat from a clean checkout.

Verdicts
--------

A release run allows nothing open, so the tops' drop, which signoff/pending lists as a fault of
the command, fails there where a plain run reports it OPEN (r21)::

   SIGNOFF PASS hje_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hje_join: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL hje_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hje_lane-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hje_join-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL hje_top-b (not signed off): 29 passed; failed: ir, record; not applicable: antenna, rebuilt, faults

The drop at each top, as in r21 and r22::

   FAIL  ir           0 of 2 items passed, 1704 s      (hje_top)
         fail drop/VDD: 10.148 % (at most 1.5), 71 mV at u_lane3 (232.764, 108.54)
         fail drop/VSS: 6.8066 % (at most 1.5), 47.6 mV at u_lane2 (167.964, 108.542)
   FAIL  ir           0 of 2 items passed, 2099 s      (hje_top-b)
         fail drop/VDD: 10.149 % (at most 1.5), 71 mV at u_lane3 (232.764, 108.54)
         fail drop/VSS: 6.8073 % (at most 1.5), 47.7 mV at u_lane2 (167.964, 108.542)

hje_top-b also failed record on one figure::

   FAIL  record       16 of 17 items passed, 0 s
         fail power_mw: 373.29, recorded as 308.94 (within 6.18)

The recorded 308.94 mW came from r22, whose top run started before the join unit's own run had
ended and so counted no power for the join unit (its macro power was 285.2 mW, four lanes and
the memories; r23 counts 64.4 mW more). A run of the power check alone with ``--record`` on r23's
layouts renewed the row (373.29 mW, commit 5222b43). The levels check, which failed in r22 for
the same cause, passed in r23, where B's top started after both B partitions' runs had ended:
``PASS levels 2 of 2 items passed``.

A second release run of hje_top-b on the same layouts and the renewed record (run by hand at
6 sign-off cores from the same clone at commit e60b0d3, with the renewed row of 5222b43, from 02:32 to
03:28, folder build/signoff/hje_top-b.release) failed the drop alone::

   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL hje_top-b (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - hje_lane
     - hje_join
     - hje_top
     - hje_lane-b
     - hje_join-b
     - hje_top-b
   * - Final DEF sha256
     - 120a66e2
     - 1d8c4f5c
     - 47da6515
     - 876bba4f
     - f924b8b0
     - 4c096866
   * - Setup, func, SS (ps)
     - +2.8
     - +33.6
     - +32.4
     - +1.0
     - +2.1
     - +32.4
   * - Hold, func, FF (ps)
     - +15.5
     - +9.9
     - +10.4
     - +15.5
     - +9.9
     - +10.4
   * - Setup, shift, SS (ps)
     - +4,548.8
     - +4,579.6
     - +655.0
     - +4,547.0
     - +4,548.1
     - +654.7
   * - Clock slew at TT (ps, limit 60)
     - 50.3
     - 37.3
     - 25.1
     - 50.3
     - 40.4
     - 25.1
   * - Static drop, worst rail (limit 1.5%)
     - 0.53%
     - 0.37%
     - 10.15% (command, listed); 0.93% / 1.29% own
     - 0.53%
     - 0.37%
     - 10.15% (command, listed); 0.93% / 1.29% own
   * - Power at TT, workload (mW)
     - 69.36
     - 64.33
     - 373.24 (all levels)
     - 69.37
     - 64.36
     - 373.29 (all levels)
   * - Mutants caught, all / control (limits 85% / 70%)
     - 96.7% / 100%
     - 100% / 100%
     - 93.3% / 95.0%
     - 96.7% / 100%
     - 100% / 100%
     - 90.0% / 95.0%
   * - Cells placed (added, moved; goal 400 each)
     - 27,629
     - 46,039
     - 41,798
     - 27,758 (146, 3)
     - 46,249 (211, 1)
     - 41,821 (31, 0)
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The bench figures are 7,099 partition rows per thousand cycles in A and 7,103 in B (limit 7,000),
and a probe latency of 12 cycles (limit 12) in both.

Own checks
----------

Revision A's ran inside the target (``make checks``). Revision B's are the targets that later
commits add to ``make signoff``; they ran on this build from commit e60b0d3: the equivalence tool
on each B level's final netlist (``make equiv-LEVEL-b``, by its command) and ``make checks-b``.
Every one passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - Flat timing across the levels: setup func SS, hold func FF, setup shift SS, hold shift FF (ps)
     - +24.2, +9.9, +655.0, +9.9
     - +23.7, +9.9, +654.7, +9.9
   * - Clock levels at the boundaries (limit 45.5 ps)
     - SS -8.5 to +19.6, TT -5.5 to +28.5, FF -4.4 to +32.6
     - SS -8.4 to +21.7, TT -5.4 to +30.0, FF -4.3 to +33.8
   * - Top drop, own analysis, VDD / VSS (limit 1.5%)
     - 0.9309% / 1.2924%
     - 0.9309% / 1.2923%
   * - IR split, top plus partition (limit 3%)
     - lane 1.293% / 1.214%, join unit 0.882% / 0.916%
     - lane 1.294% / 1.215%, join unit 0.882% / 0.910%
   * - SLVT share (limit 32%)
     - lane 1.3%, join unit 8.8%, top 1.5%
     - lane 1.6%, join unit 9.0%, top 1.5%
   * - Scan shift
     - every chain of every level, 41,703 scan flops on the top's chains
     - every chain; the top's chain 20 one flop longer (2,355), 41,704 in all
   * - Four-state reset check
     - every control output known after reset at every level
     - every control output known after reset at every level
   * - Utilization and channels
     - lane 45.66% / 50.17%, join unit 47.81% / 54.18%, channels 11.18 to 11.72 um
     - not repeated: B keeps A's floorplans (frozen check)
   * - Equivalence tool, final netlist against the patched RTL
     - not run in this target (r15 and earlier)
     - EQUIVALENT at each of the three levels (scan_en held at 0, scan outputs left out)

Hand-off
--------

``make handoff`` and ``make handoff HANDOFF_REVISION=rev_b`` ran on this build from commit
e60b0d3: 34 files for each revision, each matching its manifest, and ``make test-handoff-check``
failed the damaged copy of each as expected. The first wrote the top's views, which sign-off does
not need. The second reran revision B's change stages, views and GDS (21 minutes): a stage stamp
of B read as changed after the clone was moved from c16f113 to e60b0d3, although no input of
those stages differs between the two commits, and the cause was not found. Every file they wrote
is byte-identical to the one r23's runs judged (DEF, GDS, netlist, abstracts and models of each B
level against the hashes in each B report), so the records above stand; the equivalence proofs
had ended before the rewrite began.

Not run
-------

A plain (not ``--release``) run of each level in this build; r21 gave those verdicts for A at
commit de77467 on the same layouts (PASS, PASS, OPEN).
