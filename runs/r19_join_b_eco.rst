r19: the join unit's revision B change closed on revision A's routed database
==========================================================================

Revision B adds the input ``job_null_key_drop`` to the join unit. It has the boundary's input
budget (541 ps of outside delay) and gates four registers of every bank slice (``forward``,
``write_valid``, ``response_match`` and ``response_spill``, 64 in all), up to 220 um from its
pin. In r17 the change missed setup by 180.8 ps. These runs start from revision A's final
database of the main build (DEF sha256 1d8c4f5c), in a build folder of its own. Every figure
below comes from commit c595d37 unless the table says otherwise.

Cause
-----

Three things added up. B's synthesis read only A's constraints, so it did not see the input as
late. Synthesis then merged the null-key gating into each register's cone, and the patch
generator found no net it could gate with. It copied the whole new data cone behind a select
instead (380 gates, 23 for a single ``response_match``). The generator also placed each new gate
at the mean of its nets' pins. The input's own net reaches every bank, so that mean pulled the
gates into the band between the bank rows. Last, the input was left unbuffered until the repair
after routing, which held revision A's cells and could not make up 300 ps there.

Fix
---

* B's synthesis reads ``constraints/hje_join_b.func.sdc`` after A's (a variable of the
  synthesis script, set by the revision B rules). Synthesis now builds the gating as an OR of
  the input's complement with the key's all-ones terms at the end of each cone.
* The generator takes that net through one inverter (new ``and_inverse`` and ``or_inverse``
  forms). It may also use a gating net from another register's cone whose inputs are a subset
  of this data's. Inputs that the held late input makes constant are folded into a smaller
  cell; before, the held scan enable stood in for 0. The change is now 152 gates: per bank eight
  AND2 cells at the register inputs, one NAND2 and one inverter behind the input, and the
  all-ones tree.
* New gates are placed without the input's net. A net spread over more than 30 um counts by its
  driver alone, and placed neighbours count four times (``--spread 30 --placed-weight 4``, set
  for the join unit only).
* The stage calls ``eco_level_placed`` once the new cells are legal. For the join unit it
  repairs the input's tree on estimated wires with 30 ps of margin, with A's cells held. This
  added 60 buffers and gave +31.8 ps on those wires.
* When the detailed route leaves violations, the stage first calls the router again on its own
  wires. Only if that fails are the named nets and the nets of the cells beside them ripped up.

The first route of the change always stopped with 2 to 13 violations at the top-left corner of
bank 1's macro, near (43.6, 86.4) um. That corner is where the slices of banks 0 and 1 meet the
band, and the macro's address pins sit there. In three stage runs, ripping up the named nets
(and, in the second run, 59 to 79 neighbours) left 13, 3 and then 2 violations, after 42
minutes of routing. A further router call on its own wires cleared the 3 violations that the
first route had left, and the stage log then reported 0 violations.

The input's worst path at sign-off, SS (ns)::

   0.5410    1.0369 v input external delay
   0.0231    1.0600 v job_null_key_drop (in)
   0.0292    1.0893 v load_slew13301/Y (BUFx6f_ASAP7_75t_SL)
   ...
   0.0333    1.2211 ^ eco_125/Y (NAND2x2_ASAP7_75t_SL)
   0.0242    1.2453 ^ rebuffer13363/Y (BUFx3_ASAP7_75t_SL)
   0.0258    1.2711 ^ eco_129/Y (AND2x2_ASAP7_75t_SL)
             1.2729   data arrival time
             0.0021   slack (MET)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r17, first stage
     - r19, run 1 (generator and placement only)
     - r19, run 3
   * - Gates of the change (spares reused)
     - 334 (13)
     - 152 (1)
     - 152 (1)
   * - Buffers on the input
     - none
     - none before the route
     - 60
   * - Cells added, moved (frozen goal: 400 each)
     - 358, 2
     - -
     - 211, 1
   * - Router violations
     - 0
     - 13 (stage stopped at extraction)
     - 0
   * - Setup at SS, stage's own / sign-off
     - -180.8 ps
     - -
     - +10.7 ps / +2.1 ps
   * - Hold at FF, stage's own / sign-off
     - +8.8 ps
     - -
     - +10.1 ps / +9.9 ps
   * - frozen, equiv, rtl
     - pass, pass, not run
     - not run
     - pass, pass, pass

At sign-off (``--only frozen,equiv,rtl,slack,electrical,routing,clocks,goals``, folder
build/signoff/join_b.only), the seven checks named pass. Setup is +2.1 ps in func at SS and hold
is +9.9 ps at FF. In shift mode, setup is +4.55 ns and hold +9.9 ps. Clock skew is 28.1 ps, port
skew 14.2 ps, and clock slew 40.4 ps. The frozen check counts 211 cells added, 1 moved, 1 resized
and 1 removed (a spare taken into use and its tie), with 2,399 nets rerouted. Both cell goals
pass. The goals check itself stops on the die area goal, which needs the placement check, and
that check was not part of this subset. Every one of the 20 worst setup paths at SS starts at
the new input. The rtl check proves all but 268 of 29,945 compare points, which rest on 20,000
random cycles (``u_window.lane_address``, not part of the change).

A whole run on the same layout (build/signoff/hje_join-b) passed 29 checks, bench, coverage,
mutants, gatesim, drc, lvs, ir and power among them. Four checks were not applicable (antenna,
rebuilt, levels and faults). The run failed only the record check, because runs/signoff.csv had
no row for hje_join-b yet. A second whole run with ``--record`` wrote its 13 figures to
runs/signoff.csv and gave the same results:

::

   SIGNOFF FAIL hje_join-b (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   error run: runs/signoff.csv has no row for hje_join-b: run once with --record, and commit it
   ...
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hje_join-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check has not yet compared a run against these rows.

Still open
----------

* The margin on the input is thin. The stage reads the input 8.6 ps better than sign-off,
  because A's constraints set the pin driver on the inputs that existed when they were read, and
  the new port comes later. Setting it in revision B's own file would let the stage's repair
  see it. That was not done, because this layout was built without it.
* The neighbour rip-up did not close any route in these runs. It stays as the step after the
  second router call.
* The stage's log of run 3 was overwritten when a later make call started the stage again, and
  was stopped. The figures above come from the stage's reports and the sign-off folder.
* The lane's change stage was not run again after the shared edits. It does not define
  ``eco_level_placed`` and routed clean at once in r17, so it takes none of the new steps.
* The scan shift simulation on B and the top's revision B change are not covered here.
