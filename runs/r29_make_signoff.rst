r29: make signoff of release 1.1 from a clean clone
====================================================

What was run
------------

One ``make signoff`` call on a clean clone of commit 534351e, with an empty build folder, on a
new machine. Commit 534351e changes only documents and a comment of the write port against
r28's commit 0905c24, so every layout input is r28's. The call built every level of revision A,
ran its sign-off runs, proved its final netlists with the equivalence tool and ran the own
checks, and built and signed off revision B beside it, in the order that the Makefile gives. The
record (``runs/signoff.csv``) was not renewed: the runs compared against it and passed that
check.

Final DEFs, sha256: hje_lane 74b4a027, hje_join 55227b5d, hje_top 90585253; revision B
hje_lane 3daefcfd, hje_join c3aca76c, hje_top d0ab6811. All six are byte for byte r28's, so the
layout picture is r28's (img/hje_top_r28.png) and no new picture was made.

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict (r29)
     - Setup SS / hold FF
     - Power at TT
     - What did not pass
   * - hje_lane
     - SIGNOFF PASS, 29 checks
     - +6.4 / +6.1 ps
     - 15.77 mW
     - -
   * - hje_join
     - SIGNOFF PASS, 29 checks
     - +4.7 / +4.8 ps
     - 28.02 mW
     - -
   * - hje_top
     - SIGNOFF OPEN, 29 checks passed
     - +24.1 / +11.4 ps
     - 104.63 mW (own cells 11.45)
     - ir, the listed 'tool:' row: 2.55% VDD at u_join (330.204, 108.54), 1.55% VSS at
       u_lane2 (167.964, 108.542)
   * - hje_lane-b
     - SIGNOFF PASS, 30 checks
     - +6.1 / +6.2 ps
     - 15.77 mW
     - - (35 cells added, 0 moved)
   * - hje_join-b
     - SIGNOFF OPEN, 28 checks passed
     - -41.6 / +5.1 ps
     - 28.04 mW
     - slack and electrical, both listed (203 cells added, 0 moved)
   * - hje_top-b
     - no verdict at this landing: its run was still in its last check; slack OPEN on the listed row (the join unit view's minimum period, -55.2 ps), ir OPEN on the 'tool:' row (2.55% VDD, 1.55% VSS), and every other check reported by then passed
     - the top's own paths as r28 (+28.6 ps); -55.2 ps at u_join/clk from the join unit's view
     - 104.65 mW (r28; r29's power check passed on the same layout)
     - as the verdict says

Lines from the reports::

    SIGNOFF PASS hje_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hje_join: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN hje_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS hje_lane-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN hje_join-b (not signed off): 28 passed; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults
    (hje_top-b: its run had not ended at this record's writing; see the verdict above)

Each level has one check more than in r28, the record check, which r28's runs skipped because
they renewed the record themselves. The drop row was tried again with the same command (1.6d)
and reads as in r28. The equivalence tool proved the final netlists of all six levels equal to
their RTL (EQUIVALENT each).

Own checks
----------

Revision A (``make checks``, in the same call, one target after the other):

* flat timing across the levels: passes, setup +4.7 ps at SS in func mode, hold +6.1 ps at FF,
  shift setup +624.0 ps;
* clock levels at the partition boundaries: pass at SS, TT and FF;
* the top's own drop: 0.49% VDD, 0.67% VSS, and the IR split passes;
* SLVT share: lane 1.6%, join unit 12.3%;
* scan shift at each level, the four-state reset check at each level, shift clocks and reset
  fan-out: pass;
* utilization: **fails** as in r27 and r28 (42.37% and 42.53% against 46% and 48%), listed.

Revision B's own checks (``make checks-b``) come after revision B's top in ``make signoff`` and
had not run when this record was written.

A second try on revision B's join unit
--------------------------------------

Beside the clean run, revision B's join unit change stage was run once more on the same
revision A database, with one more step at its end (not committed). Where setup or slew still
failed on the extracted wires, that step let the repair size revision A's cells and buffer their
nets as well, placed only the new and resized cells, and routed their nets again, up to two
rounds. The stage's own figures:

* after the change's route rounds: setup -55.2 ps, 32 slew misses;
* the first closing round sized 132 of revision A's cells and added 9 buffers;
* its route left violations on 35 nets; the route rounds laid again those nets and 239 nets
  beside them, then 68 nets and 584 beside them, and left 33 violations (shorts);
* the extraction of the second closing round refused the layout with its shorts (26 faults), and
  the stage stopped.

The worst path after the change's route rounds (-131.0 ps on extracted wires, before the
stage's repairs) ends in an AO32 cell of revision A that drives 38.8 fF through a wire the rounds
laid long, a miss that sizing or a buffer can mend. Whether the closing round mended it was not
measured, since the next extraction refused the layout. Every new route of this crowded unit
leaves violations, and the route rounds, which take off the wires of
every net beside a violation, spread them further. A next try has to change the route rounds
first, for example by routing again only the nets in violations, several times, before taking
off their neighbours. The stage as committed is unchanged, and revision B's join unit stays as
listed in signoff/pending.
