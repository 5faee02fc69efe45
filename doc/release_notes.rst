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
- the reset X-check, every control output known after reset but the write port's ``wr_awvalid`` and ``wr_wvalid``, which it judges only from cycle 2,100 (see Open in 1.0);
- in A, utilization and channels; in B, the equivalence tool on each level's final netlist against the patched RTL (EQUIVALENT at all three).

Open in 1.0
===========

- The top's static drop by the sign-off command, above; both tops are not signed off while it stands.
- Revision B's setup margins are thin: the lane +1.0 ps and the join unit +2.1 ps at SS (revision A: +2.8 and +33.6 ps).
  The join unit's change stage reads its new input's path about 8.6 ps better than sign-off does, since the boundary driver setting of revision A's constraints does not name the new port.
- After a power-up reset the write port drains from an unknown state for up to 2,047 cycles after ``rst_n`` rises, and in that window it can present an address or a W beat with arbitrary contents, and drop ``wr_awvalid`` or ``wr_wvalid`` without a handshake, while the rest of the engine is out of reset.
  The four-state reset check allows for it by judging those two outputs only from cycle 2,100, and the integration notes ask the NoC router to take nothing from the engine for 2,051 cycles after ``rst_n`` rises.
  The requirement that no control output is unknown after reset is therefore not met by release 1.0.
  Release 1.1 changes the reset control to meet it: a reset held for 32 cycles of the synchronized reset ends the drain while ``rst_n`` is still low, so a power-up reset of at least 40 cycles leaves every control output known when ``rst_n`` rises, and a reset of the ``clk`` domain alone of at most 28 cycles still drains as in release 1.0.
- Two mutants of revision A survive the sign-off command's mutant runs although each changes a property that the specification states: top 5 (a lane's flush sends a last beat for a partition that got no rows) and lane 11 (the fill loop holds back a second row that needs another macro).
  Since commit 9947ba6 each property is an assertion in the lane that fails on its mutant in the bench, but the command simulates its mutants without assertions, so both still count as survivors (*Autonoe-HJE verification plan*, Mutants).
- The memories have typical-only models, so every power, drop and memory timing figure that rests on them is an estimate (*Autonoe-HJE specification*, Memories).
- The SDC files source the sign-off tool's procedure (*Autonoe-HJE integration notes*, Hand-off views).

Changes since 0a07255
=====================

These commits correct what the release's documents and records said, and change no layout: a rebuild of every level of both revisions from a clean clone gave the release's final DEFs and GDS files (r24, *Runs*).

- The release is named by its commit, with the commands that rebuild it. No tag is claimed, since a clone of the repository carries none.
- hje_top-b's mutant 7 (in the page-half change, ``first_select[q] & other_waiting[q]`` stuck at 1, which brings back revision A's stall in lane 3) is named in *Autonoe-HJE verification plan* and killed by revision B's multipass run, which now times the paired stream through every lane (commit 4233187). hje_top-b then catches 28 of 30 mutants (93.3%, one set aside) and 19 of 20 in control logic.
- The timing-only survivors top 5 and lane 11 break properties that the specification states. Each is now an assertion in the lane, seen to fail on its mutant (commit 9947ba6). The sign-off command simulates mutants without assertions, so both still count as survivors.
- Each level's worst setup path at SS, for both revisions, is in the r23 record (start, end, depth, clock arrivals and what limits it).
- The design review's closing paragraph says that R21 and R23 are covered by the whole runs.
- The floorplan scripts lost three empty keep-out procedures.
- Revision B's change stages reran without a changed input, because the patched copy's rule replaced the whole revision B folder and deleted stamps that a parallel make had just written. The copy now writes only changed files, and every stage of revision B reruns on the content of its inputs (r24 shows two runs, the second doing nothing).
- runs/signoff.csv holds each level's figures from the release layouts (renewed in r24). The top's row had kept r14's.
- The write port's unknown outputs after a power-up reset are listed under Open in 1.0, with the reset X-check's allowance that had hidden them.

Release 1.1, in preparation
===========================

Release 1.1 is release 1.0's function with clock gating designed in, made because release 1.0 drew 373.2 mW at TT on the workload, most of it in clocked memories (r23).
It is not released yet: not every level of both revisions passes.
*Runs*, r26, records the first build and sign-off of the gated design from a clean clone, r27 the layouts and sign-off of every level after the three mends below, r28 those after the reset mend, and r29 one ``make signoff`` of them from a clean clone.

What it changes
---------------

- Every memory port is clocked through a clock gate enabled by that port's access in the cycle, and every group of registers that holds under an enable through a gate of its own: 117 gates in each lane, 84 in the join unit and 110 in the top, 662 in all, each an instance of the wrapper ``hje_clock_gate`` with a fixed name (*Autonoe-HJE specification*, Clock gates).
  Each gate's test enable is ``scan_en``, so in shift mode every gate is open.
- The clock stage keeps each memory clock pin on its gate's output, places the gate beside its macro, and sizes it so that the pin arrives within a stated margin of its reference (lane: 15 ps behind its register leaf; join unit and top: no later than the registers that write the memory).
- The scan shift simulation models the kit's clock gate, and its test case fails with one gate's test enable tied low.
- The change generator of revision B reads the clock gates from Liberty, matches them by name and compares their enable, test enable and clock inputs; revision B's new register joins a leaf that no gate drives.
- The write port's reset: a reset held for 32 cycles of the synchronized reset ends the drain while ``rst_n`` is still low, so a power-up reset of at least 40 ``clk`` cycles leaves every control output known from the first cycle after ``rst_n`` rises (design review R33), and the four-state check judges every control output from that cycle.
- The write port starts no W beat at the first edge of a ``clk`` reset: its W valid register alone takes the reset synchronizer's output, beside the drain register, set at the first edge and taken by the port's decisions from the second, and every other decision of the port follows from one of the two, so whatever the moment at which ``rst_n`` falls every W beat presented gets its address and no address goes out without its W beat (run ``reset_drain_edge``).
- The ring node decides with its request toggle alone whether a request sampled at the first edge of a ``ring_clk`` reset starts an access, and the request's fields load outside the reset, so an access always carries its own request's address, kind and data.
- The own check ``make reset-fanout`` traces each reset synchronizer's output through the top's netlist and fails on any register that takes it as data other than those that *Autonoe-HJE specification*, Resets, lists with their reasons.
- The spill path sustains one row per cycle: the spill packer moves a full beat into an entry register that the page writer reads, so the next beat fills meanwhile, and the join unit starts with five spill credits for the five-cycle round trip (run ``spill_rate``, 1.007 rows per cycle against 0.50 before).
- The shift constraints hold ``scan_en`` at 1 at the scan flops' enable pins alone, so the timer passes the clock through every gate in shift mode and every register and memory is timed there. The own check ``make shift-clocks`` fails on any clock pin without an edge.
- The flow gives ``scan_en`` a buffer at each level's pin, and the top's tree stage repairs the slew of the ``scan_en`` tree's own nets.
- The page writer's credit check waits for the first reset, like the lane's and the spill packer's checks, so that it holds in runs that start with every flop at 1.
- *Autonoe-HJE interface* and *Autonoe-HJE integration notes* state the edges of a ``clk`` reset at every port, the drain's end, the least time between two ``clk`` resets (4 cycles), the rows taken before an epoch's rewrite, when a job clears its counters, the ring slot after a node's answer and the order of the first writes to the pages.
- The partition outlines stay at release 1.0's widths, and the partitions' utilization on them is listed as open by the floorplan check (the gated netlists are smaller).
- Power goals at every level of both revisions: at most 30 mW a lane, 35 mW for the join unit, 20 mW for the top's own cells' clock, register and logic power, and 183 mW for the whole block.

Figures so far (r29)
--------------------

*Runs*, r29, one ``make signoff`` on a clean clone of commit 534351e with an empty build folder.
Every final DEF is byte for byte that of r28, whose layouts came from commit 0905c24.

.. list-table::
   :header-rows: 1

   * - Level
     - Power, 1.0 (r23)
     - Power, 1.1 (r29)
     - Goal
     - Sign-off verdict (r29)
   * - hje_lane
     - 69.36 mW
     - 15.77 mW
     - 30 mW
     - PASS, 29 checks
   * - hje_join
     - 64.33 mW
     - 28.02 mW
     - 35 mW
     - PASS, 29 checks
   * - hje_top
     - 373.24 mW (own cells 23.70)
     - 104.63 mW (own cells 11.45)
     - 183 mW (own cells 20)
     - OPEN, 29 checks passed; ir open on its 'tool:' row
   * - hje_lane-b
     - 69.37 mW
     - 15.77 mW
     - 30 mW
     - PASS, 30 checks
   * - hje_join-b
     - 64.36 mW
     - 28.04 mW
     - 35 mW
     - OPEN on its listed rows: setup -41.6 ps at SS, slew (26 pins over); 28 passed
   * - hje_top-b
     - 373.29 mW
     - 104.65 mW (r28; r29's power check passed on the same layout)
     - 183 mW
     - no verdict at this landing: its run was still in its last check; slack OPEN on the listed row (the join unit view's minimum period, -55.2 ps), ir OPEN on the 'tool:' row (2.55% VDD, 1.55% VSS), and every other check reported by then passed

Revision A's timing in its whole runs, SS setup and FF hold over both modes: lane +6.4 and +6.1 ps, join unit +4.7 and +4.8 ps, top +24.1 and +11.4 ps.
Shift mode times the gated registers too: its setup at SS reads +3,334.5 ps (lane), +3,385.3 ps (join unit) and +624.0 ps (top), and its hold at FF is the functional mode's.
Own checks on revision A, in the same call: flat timing +4.7 ps setup at SS and +6.1 ps hold at FF, clock levels at the boundaries pass, the top's drop by our own analysis 0.49% ``VDD`` and 0.67% ``VSS``, SLVT share at most 12.3%, scan shift, the reset X-check, the shift clock check and the reset fan-out check pass; utilization fails (listed). Revision B's own checks had not run when these notes were written.
Every final netlist of both revisions was proved equal to its RTL by the equivalence tool.

Open in 1.1
-----------

- Revision B's join unit misses setup by 41.6 ps at SS and slew on 26 pins (signoff/pending). Its change stage's route rounds lay some of revision A's nets round crowded places, and the change's own endpoints read the new input ``job_null_key_drop`` against the boundary budget from the mean clock arrival, while their registers are clocked 60 to 100 ps before that mean. Flat across the levels that input's worst path has +103.2 ps. A boundary register on the new input would take the change's endpoints off the budget, but the plan keeps that input as the one boundary signal without a register on the join side, and it would not mend revision A's own paths. A closing repair that also sizes revision A's cells after the route was tried in r29 and stopped: each new route of the unit left violations that the route rounds spread. The route rounds have to change first.
- Revision B's top is open on the join unit's minimum period that its view carries (-55.2 ps at ``u_join/clk``) and on the levels check, which reads that join unit's run, besides the drop row.
- Starting utilization: on the partition outlines frozen at release 1.0's widths, the gated netlists start at 42.37% (lane) and 42.53% (join unit) against the specification's 46% and 48%, so the project's utilization check fails. The outlines are frozen by the same requirements, and the design is not padded; the item waits for a decision on which of the two gives way.
- The top's hold buffers, most of them at the page writer's gated entry registers, which sit one gate later than the free registers that the top's tree balances against the partitions (*Runs*, r26). Their power is within the top's own cells' figure.
- The lane's memory inputs carry more hold cells than in release 1.0, since its memory pins arrive up to 17 ps after their register leaves (*Runs*, r26).
- Everything listed under Open in 1.0 that this release does not change: the top's drop by the command, the memories' typical-only models, the SDC files' procedure, and the assertion-only survivors top 5 and lane 11.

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
