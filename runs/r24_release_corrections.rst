r24: release 1.0's layouts rebuilt after its corrections, and its record renewed
==============================================================================

The corrections to release 1.0 change no layout on purpose, but two of them touch inputs of the
layout stages: the floorplan scripts lost their empty keep-out procedures (commit cc3d317), and
the lane's RTL gained two simulation-only assertions, with revision B's patch gaining one more
and a longer multipass run (commits 9947ba6 to 4233187). We rebuilt every level of both
revisions to find out whether anything moved.

A fresh clone of commit 12a3897 (the floorplan change) with an empty build folder ran
`make -j 2 signoff-layouts` in 8 minutes and `make -j 2 eco-layouts` in 24, at 4 threads a
level. Every final DEF and GDS equals release 1.0's (r23):

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF, sha256 (r23 and r24)
     - GDS, sha256 (r23 and r24)
   * - hje_lane, hje_join, hje_top
     - 120a66e2, 1d8c4f5c, 47da6515
     - 21f333c7, 427e7d8c, f5e1897f
   * - revision B, the same
     - 876bba4f, f924b8b0, 4c096866
     - ec8d4a5a, 182ca281, 2bf05e8e

The same clone then moved to commit 4c39931 (the assertions, revision B's test and the stage
stamps of commit cc771c4) and ran the same two targets again:

.. code-block:: text

   make -j 2 signoff-layouts    40 s   synthesis of hje_lane and hje_top only, netlists unchanged
   make -j 2 eco-layouts       6.5 min the patched copy, revision B's synthesis of the lane and
                                       the top, and the lane's and the top's change stages;
                                       netlists and final DEFs unchanged
   make -j 2 eco-layouts         1 s   nothing
   make -j 2 signoff-layouts   0.3 s   nothing
   make handoff HANDOFF_REVISION=rev_b   43 s  the B top's views and B's constraints, which
                                       eco-layouts does not make; 34 files, check passes
   make handoff HANDOFF_REVISION=rev_b    7 s  the gather and its check only

The change stages ran once more in the second pass because this build had none of the new
content stamps yet. A stamp written for the first time takes the date of its newest input, and
the patched sources had just changed, so the chain below them ran once, to byte-identical
results. Revision B's synthesized netlists equal r23's (lane a7c79a89, join unit 055208a3, top
8982cb5c).

Why the change stages reran in r23
----------------------------------

After r23, `make handoff HANDOFF_REVISION=rev_b` reran revision B's change stages although none
of their inputs had changed. The patched copy's rule built `build/rev_b.new` and then replaced the
whole of `build/rev_b` with it. Under `make -j 2 eco-layouts` the stamps that wait on nothing
(the change stages' `.eco.sha256` of each level and the lane's views stamp) were written while the
copy was still being made, and the replacement deleted them, so the next make found them missing.
A copy of r23's build showed it: `make --debug=why` printed "update target
'build/rev_b/hje_lane/.eco.sha256' due to: target does not exist" before the replacement, and the
same line again at the next make. The copy now writes only changed files into `build/rev_b`, the
copy, revision B's synthesis, its edits and its stage databases have content stamps, and a stamp
written for the first time takes the date of its newest input (commits cc771c4 and 659b3f3).

Record
------

Each level's row of runs/signoff.csv was renewed from r23's layouts by
`signoff run signoff/LEVEL.toml --only bench,size,placement,routing,power,slack,constrained,exceptions --record`,
at 4 threads, two partitions side by side and the tops one at a time. The rows of the partitions
came out as recorded in r10 and r22. The top's row still held r14's figures:

.. list-table::
   :header-rows: 1

   * - hje_top
     - r14 (recorded until now)
     - r23 layouts (renewed)
   * - Setup at SS
     - +28.9 ps
     - +32.4 ps
   * - Hold at FF
     - +6.9 ps
     - +10.4 ps
   * - Cell area
     - 6,473.3 um2
     - 6,444.4 um2
   * - Wire length
     - 756,334 um
     - 759,701 um
   * - Power at TT
     - 373.27 mW
     - 373.24 mW
