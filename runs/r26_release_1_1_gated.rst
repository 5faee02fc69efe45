r26: release 1.1's clock-gated design built and signed off from a clean clone
==============================================================================

What was run
------------

A fresh clone of commit 4fce1a5 (release 1.1's clock gates, with revision B's change stages for
the gated design) with an empty build folder ran `make signoff` at 4 threads a level, on a
machine of 15 cores and 47 GB. The run was not the whole target in one piece:

* The first start had no copy of the locked limits beside the clone, so the first sign-off runs
  reported the lock check as not applicable. It was stopped 27 minutes in, after every layout of
  revision A had been built, and started again with the limits in place; the second start found
  every layout stage up to date and built nothing again.
* The record check of every level failed, because runs/signoff.csv still held release 1.0's
  figures (power, cell counts, area and wire length moved by far more than its 2%).
* hje_top's whole run was killed by the kernel for want of memory while revision B's two
  partition runs, two record runs and a trial change stage ran beside it (our doing, not the
  flow's). It was run again with the same command on the same build, with the partition runs and
  the trial beside it.
* `make signoff` was then stopped before revision B's top: revision B's join unit had failed
  (below), and a new join unit layout changes the views that the top's change stage and run read.
* The project's own checks that `make signoff` had started read the killed top run's folder and
  were stopped; they ran after the top's second run (below).

Revision A's final DEFs, sha256: hje_lane 47675526, hje_join 1e1d1858, hje_top e165b78a.

Pictures of the final layouts: runs/img/hje_top_release_1_1.png, hje_lane_release_1_1.png and
hje_join_release_1_1.png (``make final-picture-LEVEL PICTURE_WIDTH=480`` on this build).

.. image:: img/hje_top_release_1_1.png

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict (r26)
     - What did not pass
   * - hje_lane
     - SIGNOFF FAIL, 28 checks passed
     - record only (release 1.0's figures)
   * - hje_join
     - SIGNOFF FAIL, 28 checks passed
     - record only
   * - hje_top
     - SIGNOFF FAIL, 27 checks passed, ir OPEN
     - record; levels, since it reads the partitions' verdicts, which failed on the record; ir is the listed 'tool:' row (2.57% VDD, 1.55% VSS)
   * - hje_lane-b
     - SIGNOFF FAIL, 29 checks passed
     - record only
   * - hje_join-b
     - SIGNOFF FAIL, 26 checks passed
     - slack, electrical, equiv and record (below)
   * - hje_top-b
     - not run
     - (below)

Figures of revision A's whole runs, SS setup and FF hold in both modes at every corner's worst:
lane +8.8 / +10.8 ps, join unit +12.9 / +10.0 ps, top +19.8 / +11.7 ps. Mutants caught, all and
control: lane 93.3% / 90.0%, join unit 100% / 100%, top 93.3% / 85.0%. Partition pass 7,099 rows
per kcycle and probe latency 12 cycles. Clock slew at TT: lane 28.8 ps, join unit 27.9 ps, top
30.9 ps. Drop by the sign-off command: lane 0.25%, join unit 0.20%.

The project's own checks on these layouts: flat timing by `make -k checks` while the top's
second run was in its later checks, on the layout and parasitics that run had already written;
the rest by their targets under `make -k -j 3`, and the ir split once more afterwards, since in
that run it started before the top's drop analysis had written its figures (commit 8363940 makes
it wait):

* flat timing across the levels: setup +5.1 ps at SS (func), +704.6 ps (shift); hold +10.0 ps at
  FF in both modes (release 1.0: +24.2 and +9.9 ps);
* clock levels at the partition boundaries at SS, TT and FF: -23.2 to +33.5 ps (limit 45.5);
* the top's own drop analysis: 0.78% VDD and 0.85% VSS; each partition and top sum at most
  0.87% (limit 3%);
* SLVT share: lane 1.2%, join unit 13.4%, top 2.5% (limit 32%);
* scan shift through every chain of every level, with the clock gate model: 0 failures (661
  gates at the top);
* the four-state reset check on the routed top, both resets low for 40 cycles: every control
  output known from the first cycle after ``rst_n`` rises, so design review R33 is now covered
  on a routed top;
* utilization: **failed**. On the partition outlines frozen at release 1.0's widths, the gated
  netlists start at 42.37% (lane) and 42.44% (join unit) against the specification's 46% and
  48% (+-1); their final utilization is 47.75% and 49.19%. Release 1.0 started at 45.66% and
  47.81%. The channels and the die's aspect pass.

Power at TT on each level's workload
------------------------------------

The sign-off power check, mW. Memories include the specification's adder of each macro (1.0,
2.2 and 0.8 mW), which no gate removes; registers are sequential power, logic combinational.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.0 (r23)
     - Release 1.1 (r26)
     - Goal
     - Memories
     - Clock tree
     - Registers
     - Logic
     - Leakage
   * - hje_lane (each of four)
     - 69.36
     - 15.76
     - 30
     - 9.58
     - 1.73
     - 2.35
     - 2.11
     - 1.04
   * - hje_join
     - 64.33
     - 28.22
     - 35
     - 20.89
     - 1.92
     - 2.41
     - 2.99
     - 1.12
   * - hje_top, every level
     - 373.24
     - 105.04
     - 183
     - 93.34 with the partitions
     - 2.61
     - 4.20
     - 4.89
     - 0.28
   * - hje_top, own cells (clock, registers, logic)
     - 23.70
     - 11.70
     - 20
     - -
     - 2.61
     - 4.20
     - 4.89
     - -

Leakage is counted within the other columns as well. The join unit's power check simulates its
own workload, test=latency, as in release 1.0.

Gated clock trees
-----------------

Each level's tree at its final stage (flow reports, late arrival at SS from the level's clock pin)
and the sign-off clock check:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock gates
     - Insertion delay, mean (range)
     - Clock slew at TT, worst
     - Port register skew at SS
   * - hje_lane
     - 117 (16 on memory ports)
     - 505.4 ps (482.3 to 558.7); release 1.0 482.3
     - 28.8 ps (50.3 in 1.0)
     - 43.0 ps (limit 45.45)
   * - hje_join
     - 84 (8 on banks)
     - 495.9 ps (423.3 to 519.3); release 1.0 494.7
     - 27.9 ps (37.3 in 1.0)
     - 19.5 ps
   * - hje_top
     - 109 (2 on memories)
     - 748.5 ps (700.0 to 762.8) over its 9,405 sinks; release 1.0 747.4
     - 30.9 ps (25.1 in 1.0)
     - 20.1 ps

The two partitions keep a common insertion delay within 9.5 ps (12.4 ps in release 1.0). The
top's tree brings each partition's registers 35 to 55 ps ahead of the top's registers at its pins
(lanes at 715.9 to 735.6 ps, the join unit at 725.0, the top's boundary registers at 770.4 to
773.3 ps, tree stage estimate).
The own clock-level check read the boundary registers on the two sides -23.2 to +33.5 ps apart
over SS, TT and FF (release 1.0: -8.5 to +32.6 ps; limit 45.5 ps).

Memory clock pins and the hold cells at the memory inputs
---------------------------------------------------------

Every memory clock pin is on its own gate's output. In the lane each gate hangs on a register
leaf, with ICGx5 or ICGx5p33DC, and at FF its pins' early arrival is 7.7 to 15.7 ps after that
leaf's registers (late 8.1 to 17.3 ps), with a slew of 24.9 to 30.6 ps. The clock stage met the
15 ps margin; after routing, g_slot[5]'s write clock stands 0.7 ps beyond it; the join unit's and the top's gates hang where their writers'
clock path leaves the free tree (flow reports 6_final.memory_clock.*.rpt).

Hold cells on the buffer chains into the memories' data inputs, counted the same way in both
releases (scripts/memory_hold_cells.py on each final netlist; release 1.0's layouts rebuilt from
commit 0a5800e to its final DEFs 120a66e2, 1d8c4f5c and 47da6515):

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.0
     - Release 1.1
     - Worst hold slack at a memory input, FF (flow)
   * - hje_lane
     - 68
     - 228
     - 30.5 ps
   * - hje_join
     - 1,362
     - 406
     - 16.4 ps
   * - hje_top
     - 8
     - 3
     - 18.0 ps

The lane's memory pins now arrive up to 17 ps after their registers, which the lane's 15 ps
margin allowed for, and its memory inputs took 160 more hold cells. The join unit's banks are
measured against the registers that write them, which are themselves behind gates, and took 956
fewer.

All hold cells: lane 946 to 1,157, join unit 3,647 to 3,154, top 4,352 to 14,492. The top's rise
is at its page writer: 2,184 chains end at the lanes' entry data registers ``g_entry[].g_data[]``
(1,117 chains at their release 1.0 form ``arrival_data``), 523 at the steering's row registers
and 213 at the write port's skid register. Those registers now sit behind gates, one gate later
than the free registers that the top's tree balances against the partitions' early registers, so
the partitions' outputs reach them earlier against their clock, and the chains are longer (3.7
cells on average against 1.8). The hold buffers' power is within the top's own cells' figure
above. Balancing gated leaves against free ones at the top's boundary is left open.

Equivalence
-----------

The equivalence tool proved each of revision A's three final netlists equal to the RTL
(EQUIVALENT, scan enable held at 0, the memories and the partitions as boxes), by the command
that `make signoff` now runs as its step (commit 4650db7), and each of revision B's three final
netlists equal to the patched RTL (within `make signoff`).

Revision B's change stages
--------------------------

Revision B's change stages ran on r26's revision A databases within `make signoff`:

.. list-table::
   :header-rows: 1

   * - Level
     - Edits (change generator)
     - Placed cells, A to B
     - Stage's own figures at SS (flow)
     - Sign-off run
   * - hje_lane-b
     - 213 compared points changed; 42 gates, 7 of them on spares; 1 dead gate removed
     - 24,939 to 24,966
     - setup +1.9 ps; fill-count loop +88.1 ps after the change (72.5 in release 1.0)
     - 29 checks passed, record failed; setup +10.1 ps, hold +10.9 ps, 15.77 mW, frozen 0 changes
   * - hje_join-b
     - 64 compared points changed; 152 gates, 2 on spares; the new port on M3 at x 30.465 um
     - 37,823 to 38,012
     - +5.0 ps placed, with 16 buffers on the new input; -30.7 ps after the first route; -192.1 ps at the end
     - failed setup (-145.1 ps at SS, 48 endpoints), slew (35 pins over at SS, the worst 646 ps), equiv (one register's next state left undecided, ``u_window.row_bank[8][0]``) and record; 26 checks passed
   * - hje_top-b
     - 33 compared points changed; 34 gates, 7 on spares; ``null_key_drop`` on ``clknet_leaf_167_clk``, a leaf of the free clock, beside ``page_next_load`` in its scan chain
     - -
     - setup +15.6 ps
     - not run (below)

The equivalence tool proved all three of revision B's final netlists equal to the patched RTL.

Why the join unit's change missed. The first detailed route of the change left 13 router
violations (in the trial below, those its later routes left lay on M2 to M5 near y = 86 um,
between x = 43 and 45 um and between 77 and 82 um). A second call went on from its wires and left 13; the route round then took off the wires of the
17 nets in violations and of 191 nets beside them and laid them again, which ended with 0
violations but took revision A's own nets round: net ``_11080_`` (driven by ``_30519_``,
AO221x1) grew from 13.2 fF in revision A to 40.2 fF, and the path from
``u_window.lane_bank[1]`` to ``gen_bank[1]``'s address reads -192.1 ps at the stage and -145.1 ps
at sign-off. The change's own path through the new gate ``eco_35`` into
``gen_bank[1].u_bank.response_match[0]`` was already at -30.7 ps after the first route, where
release 1.1's gated join unit holds less slack than release 1.0's (+12.9 ps against +33.6 ps),
and the repair with revision A's cells held could not close it.

One attempt was run outside `make signoff` on a copy of the stage's inputs (not committed): up
to three passes of repair and route, each on the parasitics of the route before, the later ones
free to size revision A's cells on failing paths. The second pass's repair closed setup on the
parasitics it had (+0.02 ps), but its route again left violations, and the route round laid 291
neighbouring nets again; setup read -175.5 ps after it, with another of revision A's nets taken
round (``_30534_``, AO221x2, into 42.0 fF at ``gen_bank[1]``'s address). The third pass's route
round was still running after 15 minutes with violations left, and the attempt was stopped. The
route round's rip-up of neighbouring nets is what each time takes revision A's wires round; the
next attempt must keep revision A's wires (or bound their detours) where the change's route
leaves violations.

Revision B's top was not signed off: a new join unit layout changes the views its change stage
and run read.

Record
------

runs/signoff.csv held release 1.0's figures, so every level's record check failed. It was
renewed from r26's layouts by runs of the sign-off command with ``--only
bench,size,placement,routing,power,slack,constrained,exceptions --record``, each with a folder of
its own, for the levels whose layouts stand: hje_lane, hje_join, hje_top and hje_lane-b. Revision B's join unit and top keep
release 1.0's rows until their layouts are made again. No whole run has yet read the renewed
record; a run of the lane with the same checks and the record check, without ``--record``, passes
the record check (14 of 14 items) on r26's lane.
