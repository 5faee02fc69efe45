r20: revision B's change stage at the top (hje_top-b)
====================================================

Revision B's top is revision A's routed top with one new register, the OPTIONS bit that enables
the null-key drop (address 0x307, bit 0, in ``u_control``), and its net to the join unit's new
input ``job_null_key_drop``. The change stage starts from A's final DEF with revision B's
partition abstracts, applies the edits that scripts/eco_patch.py writes from A's final netlist
and B's resynthesized one, and joins the new register to the clock leaf and scan chain of the
nearest register of its block (flow/hje_top/eco.tcl). This was the stage's first run.

Revision A's final databases and views of the three levels were copied into the build folder,
not rebuilt. Revision B's lane was made from them by the committed scripts. Its join unit was
not: the join unit's change stage stopped at its first extraction, with router violations left
on 43 nets and the extractor refusing the layout (37 faults), and stays open. The top therefore ran on a provisional join abstract, made in a scratch script from
the same edits placed but not routed, with views extracted over the unrouted new nets and
written from both of the join unit's constraint files. Its pin place is the committed one, so
the top's layout does not depend on it. Its timing arcs at the new input do, and every timing
figure below that involves ``job_null_key_drop`` is an estimate until the join unit's own views
replace it.

Faults found on the way
-----------------------

The first runs stopped three times before any layout was written:

- The patch generator stopped with ``KeyError: 'SE'``. It adds the new register as the scan
  twin of the synthesized flop, with only D and QN connected, and then simulated its SE and SI
  as missing. Open scan pins now read 0, as the held scan enable does.
- The generator then failed after 200 rounds. On a later set of vectors the ``error`` register's
  next state differed again, and each round reconnected it to the same realization, built
  earlier from an old net that had agreed with a new one on every vector drawn until then.
  Such a realization is now dropped when new vectors tell the two apart, and is made again; the
  run converged in 10 rounds (32 gates, 4 of them spares, and the register).
- The top's own script called a procedure of the shared stage before the stage defines it
  (``eco_is_new``).

The generator places a new cell at the mean of the cells it connects to. For the register that
mean took in the join unit's origin and put it over lane 0 at (60.9, 200.3) um. The stage now
measures from the gate that computes the register's next state, joins the nearest register of
``u_control`` with a scan successor, and sets the new register beside it. It was placed at
(38.394, 226.26) um, one row from ``u_control.write_id[3]``, on leaf ``clknet_leaf_44_clk`` and
in that register's chain ahead of ``u_steering.lane_in_rows[76]``.

The generator also took nets from sets, whose order changes between runs. Two runs on the lane
gave the same 63 gates but wired one point to two different nets of equal function. It now takes
them in name order: runs under two hash seeds gave the same lane edits, and the top's edits came
out as in this run. The lane of this run was made before that change, so a rebuild now differs
from it at that one connection.

The views of revision B's join unit were written from revision A's join constraints alone, so
its timing model had no check at the new input and the top left the path into it untimed. They
now take revision B's constraints file too (flow/flow.mk).

Results
-------

Sign-off ran with ``--only frozen,equiv,rtl,slack,electrical,routing,clocks`` on the stage's
layout (build/signoff/top_b.only).

.. list-table::
   :header-rows: 1

   * - Figure
     - hje_top (A, r18)
     - hje_top-b
   * - Cells added, moved (goal 400 each)
     - -
     - 31, 0 (8 removed: 4 dead gates, 4 spare ties)
   * - Router violations after the change
     - 0
     - 0
   * - Setup at SS, func / shift (ps)
     - +32.4 / -
     - +33.0 / +654.7
   * - Hold at FF, func / shift (ps)
     - +10.4 / -
     - +10.4 / +10.4
   * - Slack of the new path at SS (ps)
     - -
     - +34.0 (estimate, provisional join abstract)
   * - frozen, equiv, rtl
     - -
     - pass, pass, pass
   * - Scan chain that took the register (flops)
     - chain 20: 2,354
     - chain 20: 2,355

A second run with ``--only frozen,goals,constrained`` (build/signoff/top_b.goals) passed
constrained (19 of 19 items, so the path into the join unit's new input is timed) and the two
goals of the change, cells added and moved. Its other three goals need figures of checks that it
did not run, and erred for that reason.

The stage's log and the checks read::

  eco: u_control.null_key_drop$_SDFFE_PP0P_ on clock leaf clknet_leaf_44_clk, scan chain after u_control.write_id\[3\]$_SDFFE_PP0P_, before u_steering.lane_in_rows\[76\]$_DFF_P_
  eco: 28 new cells, 4 spares taken,  71 nets changed, 4 nets removed
  setup WNS 15.4 ps, TNS 0.0 ps (slow), hold WNS 10.5 ps, TNS 0.0 ps (fast)
  FAIL  slack        41 of 42 items passed, 1233 s
        fail min_period/func/SS: -0.000384 ns (at least 0), u_lane0/clk; 4 of 4 endpoints miss, by 0.001536 ns in all
  PASS growth/20: 2354 flops before, 2355 now
  PASS growth/total: chains +1 flops, scan flops +1 (41703 before, 41704 now)

The first route of the changed nets left the new path at -359.4 ps, with the two inverters that
the generator had put over lane 0 legalized into the channels (one moved 23.7 um). Repair on
extracted parasitics added three buffers on that net and sized two of the new cells. The path
from the new register to ``u_join/job_null_key_drop`` then arrives 494 ps after the register's
clock edge and meets setup at SS by 34.0 ps against the provisional abstract. The two
inverters still stand in the channels beside lanes 0 and 1, about 30 um and 100 um from
``u_control``; the generator's placement of gates that drive a partition pin is left as it is.

The slack check fails on one item, the minimum period of the lanes' clock pins at SS (909.384 ps
against 909 ps). That is revision B's lane itself: its change stage ends 0.4 ps short of setup at
SS (``u_fill.first_select[23]`` to ``u_input.read_pointer[5]``, -0.4 ps in the stage's own
report), and its timing model carries that as the minimum period. The top's own paths meet.

Scan shift on revision B
------------------------

``make scan-shift-b`` flushes every chain of each level's revision B netlist and traces it
against revision A's. Every chain shifted its pattern through with no wrong bit.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain, A
     - Flops a chain, B
   * - hje_lane-b
     - 4
     - 1,412
     - 1,412
   * - hje_join-b (provisional netlist)
     - 4
     - 2,375 to 2,376
     - 2,375 to 2,376
   * - hje_top-b, own chains 20 to 24
     - 5
     - 2,354, 2,354, 2,354, 2,355, 193
     - 2,355, 2,354, 2,354, 2,355, 193

Not run or open: the join unit's change on its routed layout, and the top again on its views;
the other sign-off checks of the top (DRC, LVS, power, drop, levels and the rest); flat timing
across the three levels of revision B.
