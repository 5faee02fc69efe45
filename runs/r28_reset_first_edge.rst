r28: one register takes a reset synchronizer's fall at the first edge
=====================================================================

What was run
------------

The write port's first-edge stop fed the ``clk`` reset synchronizer's output, which falls
asynchronously with ``rst_n``, into six registers of the port that the reset does not clear, so a
fall shortly before an edge could leave a W beat without its address or an address without its W
beat. The ring node had the same cause on ``ring_clk``: its request toggle and the request's
fields all took the ring synchronizer's output. The mend (commit 5bd5ce7) changes the top's RTL
alone, in both revisions; the new own check ``make reset-fanout`` came with commit 0905c24.

On a new machine with an empty build folder, the layouts of commit 0905c24 were built by
``make`` (every level of revision A, then revision B's change stages) and signed off by the steps
of ``make signoff`` run by hand with ``--record``, two runs side by side at most. It is not one
``make signoff`` call from a clean clone. Revision A's top was signed off twice: its first run
started before the join unit's run had ended, so its levels check found no run of the join unit
and its power lacked the join unit's share. The figures below are the second run's.

Final DEFs, sha256: hje_lane 74b4a027, hje_join 55227b5d, hje_top 90585253; revision B
hje_lane 3daefcfd, hje_join c3aca76c, hje_top d0ab6811. The four partition layouts are byte for
byte those of r27, since no input of theirs changed; both tops are new.

.. image:: img/hje_top_r28.png

The check and the mend
----------------------

``make reset-fanout`` (scripts/reset_fanout.tcl) on the synthesized top:

* commit 2cf34a2, before the mend: 2 failures. The ``clk`` synchronizer reaches ``wr_wvalid``,
  ``w_loaded``, ``skid_valid``, ``push_ready``, ``wr_awid`` and ``error_response`` of the write
  port; the ring synchronizer reaches ``answer_address``, ``answer_data_held``,
  ``answer_error_held``, ``answer_kind``, ``request_address``, ``request_data`` and
  ``request_write`` beside the listed ring node registers.
* commit 5bd5ce7: 0 failures; of the write port only ``wr_wvalid``, of the ring node's deciding
  registers only ``request_toggle``. The final netlists of both tops (r28) pass as well.

The top's bench list (12 runs) and the lane's (with ``reset_drain_edge``) passed on the mended RTL
in the sign-off command's bench runs and in every sign-off run below.

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict (r28)
     - Setup SS / hold FF
     - Power at TT
     - What did not pass
   * - hje_lane
     - SIGNOFF PASS, 28 checks
     - +6.4 / +6.1 ps
     - 15.77 mW
     - -
   * - hje_join
     - SIGNOFF PASS, 28 checks
     - +4.7 / +4.8 ps
     - 28.02 mW
     - -
   * - hje_top
     - SIGNOFF OPEN, 28 checks passed
     - +24.1 / +11.4 ps
     - 104.63 mW (own cells 11.45)
     - ir, the listed 'tool:' row: 2.55% VDD at u_join, 1.55% VSS at u_lane2
   * - hje_lane-b
     - SIGNOFF PASS, 29 checks
     - +6.1 / +6.2 ps
     - 15.77 mW
     - - (35 cells added, 0 moved)
   * - hje_join-b
     - SIGNOFF OPEN, 27 checks passed
     - -41.6 / +5.1 ps
     - 28.04 mW
     - slack (31 of 20,190 endpoints) and electrical (26 pins over the slew limit at SS), both
       listed; the same layout as in r27
   * - hje_top-b
     - SIGNOFF OPEN, 27 checks passed
     - +28.6 / +11.4 ps (the top's own paths)
     - 104.65 mW
     - slack (the join unit view's minimum period, -55.2 ps), levels (the join unit's run is
       open) and ir, all listed

Lines from the reports::

    SIGNOFF PASS hje_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hje_join: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN hje_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS hje_lane-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN hje_join-b (not signed off): 27 passed; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN hje_top-b (not signed off): 27 passed; open: ir, slack, levels; not applicable: antenna, rebuilt, faults, record

The same sign-off command (1.6d) read revision B's join unit and top as FAIL in r27 and OPEN here,
on the same join unit layout and the same pending rows. Mutants caught, all and control: lane
93.3% / 90.0%, join unit 100% / 95.0%, top 90.0% / 90.0%, revision B's lane 96.7% / 95.0%, join
unit 100% / 95.0%. Bench figures: 7,099 rows per kcycle (7,103 in revision B), probe latency 12,
spill rate 1.007 rows per cycle. The equivalence tool proved revision A's top and revision B's
lane, join unit and top final netlists equal to their RTL (EQUIVALENT each); revision A's
partitions are r27's layouts, proved then.

Own checks
----------

Revision A (``make checks``' targets, side by side):

* flat timing across the levels: passes, setup +4.7 ps at SS in func mode (r27's -3.4 ps at a
  rows input of the top is gone with the new top layout), hold +6.1 ps at FF, shift setup
  +624.0 ps;
* clock levels at the partition boundaries: -6.4 to +32.3 ps over SS, TT and FF (limit 45.5);
* the top's own drop: 0.49% VDD, 0.68% VSS; sums with each partition at most 0.88%;
* SLVT share: lane 1.6%, join unit 12.3%, top 2.7%;
* scan shift, the four-state reset check, shift clocks (0 of 42,280 pins without an edge) and
  reset fan-out: pass;
* utilization: **fails** as in r27 (42.37% and 42.53% against 46% and 48%), listed.

Revision B (``make checks-b``): the same pass, and flat timing fails at -41.6 ps, revision B's
join unit's own miss (listed as hje_join-b:slack).

The A flat-timing row was taken out of signoff/pending, since the check passes on r28's layouts.
