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

Worst setup paths
-----------------

Each sign-off run keeps the five worst setup paths of each path group with the clock expanded
(``build/signoff/LEVEL/timing/func/SS/setup.rpt``). At SS in the functional mode the worst path
of every level starts at an input port, and its slack equals the level's figure above, so we did
not run the timer again. A port's input delay counts from the clock arrival at a reference
register (the mean arrival, taken at the late derate), and that arrival is given here as the
clock at the start. Both arrivals count from their own clock edge. Depth counts the cells from
the port to the register. Registers are named without their synthesis suffix.

.. list-table::
   :header-rows: 1

   * - Level
     - Start
     - End
     - Slack (ps)
     - Depth
     - Clock arrival, start / end (ps)
     - Skew (ps)
     - Limit
   * - hje_lane
     - ``hist_addr[4]``
     - ``u_histogram.address_select[11]``
     - +2.8
     - 7, of them 3 hold buffers
     - 481.7 / 414.0
     - -67.7
     - port budget (341 ps inside) and hold buffers (87 ps)
   * - hje_join
     - ``in_rows[180]``
     - ``u_input.buffer_rows[0][180]``
     - +33.6
     - 5, of them 3 hold buffers
     - 495.0 / 421.5
     - -73.5
     - port budget (341 ps inside) and hold buffers (121 ps)
   * - hje_top
     - ``rows_tdata[49]``
     - ``u_steering.join_in_rows[49]``
     - +32.4
     - 3
     - 773.2 / 675.4
     - -97.8
     - about 215 um of wire from the pin (518 ps inside)
   * - hje_lane-b
     - ``hist_addr[0]``
     - ``u_histogram.address_select[28]``
     - +1.0
     - 8, of them 4 hold buffers
     - 481.4 / 414.2
     - -67.2
     - as in A, with a buffer from the change stage
   * - hje_join-b
     - ``job_null_key_drop``
     - ``gen_bank[6].u_bank.forward[3]``
     - +2.1
     - 8, of them 6 repeaters
     - 495.9 / 425.3
     - -70.6
     - the new input's wire and fan-out to the eight banks
   * - hje_top-b
     - ``rows_tdata[49]``
     - ``u_steering.join_in_rows[49]``
     - +32.4
     - 3
     - 773.3 / 675.4
     - -97.9
     - as in A

Most of the skew is derate. The launch arrival carries the 5% late derate and the capture arrival
the 5% early one over the whole tree, and the reports give no reconvergence credit for the shared
trunk (0.0 ps). That accounts for 45 to 46 ps of each partition's skew and 72 ps of the top's.
Without the derates the capture registers sit 22 to 28 ps ahead of the reference register.

The lane's worst path is the histogram read address. ``hist_addr[4]`` passes an OR3, an INVx1
with a fanout of 16 and an AND3 into a select register 18 um from its pin, so wire plays no part.
The hold buffers are there because the minimum input delay is 0 ps, and this endpoint keeps
+38.4 ps of hold slack at FF. In B the change stage's timing repair put a buffer
(``rebuffer5202``, 32 ps) on the decode of ``hist_addr[0]``, a path that already carried four
hold buffers, and that path became the worst at +1.0 ps. In A the worst path into
``address_select[28]`` has +14.5 ps.

The join unit's worst path is a row bit into the input buffer. Three hold buffers take 121 ps of
the 216 ps from the port to the register, and the endpoint keeps +34.2 ps of hold slack at FF.

The top's worst path is a row bit from the router. ``rows_tdata[49]`` enters at x = 31.6 um on
the north edge, and the steering register that hands it to the join unit is placed 165 um east
and 49 um south of the pin. The BUFx2 input buffer drives 18.4 fF at a slew of 150 ps, a repeater
and an AO32 take 128 and 114 ps, and the path uses 342 ps of the 518 ps that the row budget
leaves. The second release run of hje_top-b reads the same path at the same slack.

Revision B's new join-unit input, ``job_null_key_drop``, runs 49 um from its pin on the north
edge to its first buffer, then about 130 um through the repeater chain to the banks in the middle
of the unit and the two gates that the change added (``eco_125``, ``eco_129``). It has the job
controls' budget of 541 ps outside. The change stage's own report reads this path at +10.7 ps.

A faster clock costs the partitions' port paths half of the change, because their budget splits
what is left after the 200 ps wire between the two sides. Lane A's port paths therefore allow a
period at most 5.6 ps shorter, and lane B's 1.9 ps. Register paths lose the whole change, and the
worst of them come next: the lane's +32.6 ps (B +32.2 ps) from ``u_write.second_slot[2]`` to
``u_histogram.read_data[17]``, the join unit's +37.0 ps (B +27.2 ps) from
``u_reorder.head_spill[0]`` to ``u_packer.credit_left`` and the top's +51.0 ps from
``u_spill_packer.row_new`` to ``u_spill_packer.held[1]`` (B +43.8 ps, from
``u_ring_bridge.access_address[4]`` to ``u_control.read_data[0]``). These come from each run's
endpoint list (``sta.tsv`` beside the report). In the partitions the hold buffers on the port
paths are the first place to find setup time, within the hold slack at FF given above. The top's
row budget is fixed at 364 ps, so its port paths lose the whole change, and a longer clock
insertion delay (0.7 ns at SS) widens the derate share of their skew. An area change should not
move the top's steering registers farther from the row pins, nor load the lane's histogram decode
further (its INVx1 drives 16 loads at a slew of 108 ps).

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
