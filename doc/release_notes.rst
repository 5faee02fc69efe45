=========================
Autonoe-HJE release notes
=========================

Release 1.0
===========

Release 1.0 is commit 0a07255. The repository carries no tag, so the commit names the release.
It holds the two revisions of the hardened block ``hje_top`` with its four ``hje_lane`` partitions and its ``hje_join`` partition, the scripts that build every level of both revisions from the RTL to GDS, and the targets that gather and check their hand-off views.
Its figures come from run r23 (*Runs*, r23), one ``make release`` on a clean checkout of commit c16f113 with an empty build folder; ``make release`` is ``make signoff`` with every sign-off run at the release bars (``--release``).
The commits between c16f113 and the release change no input of a layout.
They add the equivalence proofs and the own checks of the second revision to ``make signoff`` (run on r23's build by the same commands), the tests of the own checks to ``make ci``, the picture width, and the documents and records.
Of the sign-off runs' inputs they change only runs/signoff.csv (the second revision's top's power row, renewed as r23 describes) and the wording of the drop's pending row.

What it holds
=============

- Revision A, the design as frozen at RTL freeze, with every level rebuilt from the committed RTL, constraints and scripts to the same layouts in every clean build (final DEF sha256 120a66e2, 1d8c4f5c and 47da6515 in r21 and r23).
- Revision B, revision A with the two functional changes of ``eco/``: the lane writes a cycle's second row to slot 0 of the other, flushed page half instead of stalling (*Autonoe-HJE specification*, Revision B), and the join unit drops the all-ones key when the new ring register bit ``null_key_drop`` is set (*Autonoe-HJE interface*, Revision B).
  Its layouts come from revision A's routed databases by a scripted change stage at each level, with clock tree, macros, pins and outlines kept.
- The hand-off views of every level of both revisions (``make handoff`` and ``make handoff HANDOFF_REVISION=rev_b``): GDS, LEF, Liberty at SS, TT and FF written one corner a session, the netlist, SPEF per corner and SDC per mode, with a manifest of hashes.
- *Autonoe-HJE integration notes* for chip integration, and the specification, interface, design review and verification plan.

Sign-off verdicts
=================

Each level of both revisions ran the sign-off command with ``--release`` in r23.
A release run allows nothing open, so an item that signoff/pending lists fails there, where a plain run reports it OPEN.

.. list-table::
   :header-rows: 1

   * - Level
     - Release verdict (r23)
     - What did not pass
   * - hje_lane
     - SIGNOFF PASS, 29 checks
     - nothing
   * - hje_join
     - SIGNOFF PASS, 29 checks
     - nothing
   * - hje_top
     - SIGNOFF FAIL, 29 checks passed
     - ir only: the command's static drop of 10.15% VDD and 6.81% VSS against 1.5%
   * - hje_lane-b
     - SIGNOFF PASS, 30 checks
     - nothing
   * - hje_join-b
     - SIGNOFF PASS, 30 checks
     - nothing
   * - hje_top-b
     - SIGNOFF FAIL, 30 checks passed (second release run)
     - ir only, as at hje_top; r23's first release run also failed record, on a power figure that r22 had recorded without the join unit's power, which a power run with ``--record`` renewed (373.29 mW) before the second

The two tops are therefore not signed off.
The one item that stops both is the sign-off command's static drop at the top, which signoff/pending lists as a fault of the command (a row whose reason starts with 'tool:'): the command feeds each partition's whole current into the middle of each of its M5 supply pins, where the partitions draw it along the pins' whole length.
The project's own analysis of the top's drop (``make top-ir`` and ``make top-ir-b``), which draws each partition's current along its pins where its cells and memories sit, stands in and reads 0.93% on ``VDD`` and 1.29% on ``VSS`` for each revision (limit 1.5%).
The item was tried again in r23 with the same command and gave the same figures as in r21.

Own checks
==========

The project's own checks ran on r23's layouts, revision A's within ``make release`` and revision B's by ``make checks-b`` on the same build.
Every one passed, in both revisions:

- flat timing across the levels, setup at SS and hold at FF in both modes: func setup +24.2 ps (A) and +23.7 ps (B), hold +9.9 ps in each;
- clock levels at the partition boundaries at SS, TT and FF: -8.5 to +32.6 ps (A) and -8.4 to +33.8 ps (B), limit 45.5 ps;
- the top's own drop analysis, 0.93% ``VDD`` and 1.29% ``VSS``, and the sums of top and partition per rail, at most 1.29% (limit 3%);
- the SLVT share, at most 9.0% (limit 32%);
- scan shift through every chain of every level, the top's chain 20 one flop longer in B (41,704 scan flops);
- the reset X-check, every control output known after reset;
- in A, utilization and channels; in B, the equivalence tool on each level's final netlist against the patched RTL (EQUIVALENT at all three).

Open in 1.0
===========

- The top's static drop by the sign-off command, above; both tops are not signed off while it stands.
- Revision B's setup margins are thin: the lane +1.0 ps and the join unit +2.1 ps at SS (revision A: +2.8 and +33.6 ps).
  The join unit's change stage reads its new input's path about 8.6 ps better than sign-off does, since the boundary driver setting of revision A's constraints does not name the new port.
- The memories have typical-only models, so every power, drop and memory timing figure that rests on them is an estimate (*Autonoe-HJE specification*, Memories).
- The SDC files source the sign-off tool's procedure (*Autonoe-HJE integration notes*, Hand-off views).

Rebuilding
==========

``make release`` on a clean checkout rebuilds every level of both revisions and signs each off, with the project's own checks; it took 3 h 34 min in r23 on 15 cores.
From a clean clone, release 1.0 is rebuilt by

.. code-block:: sh

   git clone REPOSITORY autonoe-hje && cd autonoe-hje && git checkout 0a07255
   mkdir -p /var/cache/autonoe-hje && ln -s /var/cache/autonoe-hje build
   make release

where ``build`` may be any folder with about 30 GB free.
``make handoff`` and ``make handoff HANDOFF_REVISION=rev_b`` then gather the views.
