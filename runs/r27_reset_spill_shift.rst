r27: the write port's first reset edge, the spill path's rate and the shift constraints' clock gates
=====================================================================================================

What was run
------------

Three faults were mended together: the write port loaded a new W beat at the first edge of a
``clk`` reset, spill rows left the join unit at half a row per cycle, and the shift constraints
held every clock gate's test enable at 1, where the timer passes no clock edge, so every register
and memory behind a gate went untimed in shift mode. The RTL of both revisions changed in the top
(reset control, spill packer) and the join unit (spill credits), so every level was laid out
again from its RTL, and revision B's change stages ran again on the new revision A databases.

The layouts of commit 4a8746a were built by ``make`` in the working checkout, on a build folder
that held earlier layouts of the same series, so each stage ran again only where the content of
its inputs had changed. The sign-off runs and own checks are those of ``make signoff``, in its
order, each started by hand (a script) as its inputs were ready, with ``--record`` on every
sign-off run so that runs/signoff.csv took this run's figures. It is not one ``make signoff``
call from a clean clone.

Final DEFs, sha256: hje_lane 74b4a027, hje_join 55227b5d, hje_top dd1933ef; revision B
hje_lane 3daefcfd, hje_join c3aca76c, hje_top 7b9d92cd.

Before this run, the first layouts of the series (commits fbecead and 7c1ccd4) were judged by
the sign-off command's slack and electrical checks alone, and its whole runs of the partitions
were started on 7c1ccd4's layouts. They found three faults of the flow and one of a
simulation-only check, each mended before this run:

* the top's scan_en tree left one scan flop 120 um from the other 23 loads of a BUFx8 leaf, at
  0.333 ns of slew against 0.32 (4 pins, both modes). The tree stage now repairs the tree's own
  nets with every other net held (fbecead); on a trial the top then passed slack and electrical,
  +22.3 ps setup;
* with the shift constraints now leaving scan_en free at the port, the electrical check found it
  wired straight into logic in both partitions (port_buffers): the place stage's port buffering
  passes over inputs held by case analysis. The place stage now gives scan_en a buffer at its pin
  (7c1ccd4), and the tree stage leaves that buffer's size alone (ebf79f9, after the first try
  stopped with ODB-0368);
* the lane's gate-level runs from all flops at 1 failed the page writer's credit check
  ``valid_with_room`` at 0 ns in every run: its guard, ``rst_n`` high, is itself a flop that
  starts at 1. The check now waits for a reset, as the lane's and the spill packer's do
  (4a8746a). The synthesized netlists are unchanged by it.

Faults and mends
----------------

.. image:: img/hje_top_r27.png

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Before (RTL or constraints of f3c3b1e)
     - After (r27)
   * - A new W beat after ``rst_n`` falls
     - The drain register of ``hje_reset_control`` is set one edge after the synchronized reset
       falls, so at the first edge ``hje_write_port`` still loaded a pushed beat
       (``w_new = (skid_valid | push) & !drain``) and presented it at the second.
     - The port's ``drain`` input is ``port_stop``, the drain register or the synchronizer's
       output, so the port takes no push, clears its skid register and loads no W beat from the
       first edge (bb7b865). The drain register alone still ends the drain.
     - ``reset_drain_edge``: a new beat at the second edge, its address taken two edges later
       and the write in memory, in 8 to 11 of the 12 resets of each of seeds 1 to 6 (the run
       stops at its fourth error)
     - passes, seeds 1 to 6 in the four-state simulator and seed 1 in the sign-off command's
       bench and gate-level runs of the lane
   * - Spill rows at half a row per cycle
     - The spill packer had one beat of eight rows and held the join unit's credits back
       whenever its free rows did not cover them, so the join unit waited while a full beat
       waited for the page writer; and the credit loop is five cycles, so four credits carried
       at most 0.8 rows per cycle.
     - An entry register takes the full beat (the eighth row straight into it when it is
       free), the next beat fills meanwhile, and the credit rule counts both; the join unit
       starts with five credits (5829714). The specification's credit table gives the five
       cycles.
     - ``spill_rate``: 0.504 rows per cycle
     - 1.007 rows per cycle (``FIGURE spill_rows_per_cycle``, the join unit's bench)
   * - Gated registers untimed in shift mode
     - ``set_case_analysis 1 [get_ports scan_en]`` reaches every clock gate's test enable, and
       the timer passes no clock edge through ``ICGx1_ASAP7_75t_R`` with its SE held at 1.
     - The shift constraints hold ``scan_en`` at 1 at the scan flops' SE pins alone, and give
       it an input delay like the scan inputs (53c9d53); ``make shift-clocks`` fails on any
       clock pin without an edge (5e0adcd).
     - on r27's final netlists: lane 4,540 of 5,664 clock pins without an edge, join unit 8,765
       of 9,509, top with its partitions 34,769 of 42,280
     - 0 of each; shift-mode hold at FF now covers the gated registers: lane +6.1 ps, join
       unit +4.8 ps, top +12.0 ps

Each test and check was seen to fail before its mend: the two bench runs on f3c3b1e's RTL, the
shift clock check on r27's final netlists with f3c3b1e's shift constraints and on its own bad
case (``make test-shift-clocks``).


Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict (r27)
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
     - +15.7 / +12.0 ps
     - 105.10 mW (own cells 11.92)
     - ir, the listed 'tool:' row: 2.55% VDD at u_join, 1.55% VSS at u_lane2
   * - hje_lane-b
     - SIGNOFF PASS, 29 checks
     - +6.1 / +6.2 ps
     - 15.77 mW
     - - (35 cells added, 0 moved)
   * - hje_join-b
     - SIGNOFF FAIL, 27 checks passed
     - -41.6 / +5.1 ps
     - 28.04 mW
     - slack (31 of 20,190 endpoints, 352.8 ps in all) and electrical (26 pins over the slew
       limit at SS, worst 0.619 ns); 203 cells added, 0 moved
   * - hje_top-b
     - SIGNOFF FAIL, 27 checks passed
     - +10.4 / +12.2 ps (the top's own paths)
     - 105.12 mW (own cells 11.92)
     - slack: the join unit view's minimum period, -55.2 ps at u_join/clk at SS; levels, since revision B's join unit fails; ir, the listed 'tool:' row; 32 cells added, 0 moved

Lines from the reports::

    SIGNOFF PASS hje_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hje_join: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN hje_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS hje_lane-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL hje_join-b (not signed off): 27 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.041609 ns (at least 0), u_window.row_bank[10][4]$_DFFE_PP_/QN to u_window.lane_row_id[25]$_DFF_P_/D; 31 of 20190 endpoints miss, by 0.3528 ns in all
    fail slew/func/SS: 26 pins over; worst load_slew4394/A 0.6193 ns (at most 0.32), _39217_/A 0.6193 ns (at most 0.32)
    SIGNOFF FAIL hje_top-b (not signed off): 27 passed; failed: slack, levels; open: ir; not applicable: antenna, rebuilt, faults, record
    fail min_period/func/SS: -0.055196 ns (at least 0), u_join/clk; 1 of 1 endpoints miss, by 0.0552 ns in all
    fail hje_join: build/signoff/hje_join-b/report.json says FAIL

The record check reads not applicable in runs with ``--record``, which write the figures it
would compare; runs/signoff.csv now holds r27's figures for every level. Bench figures: partition
pass 7,099 rows per kcycle (7,103 in revision B), probe latency 12 cycles, spill rate 1.007 rows
per cycle. Mutants caught, all and control: lane 93.3% / 90.0%, join unit 100% / 95.0%, top
90.0% / 90.0%, revision B's lane 96.7% / 95.0%, join unit 100% / 95.0%. Clock slew at TT: lane
29.3 ps, join unit 33.6 ps, top 31.1 ps. The equivalence tool proved revision A's three final
netlists equal to the RTL and revision B's three to the patched RTL (EQUIVALENT each).

Revision B's join unit
----------------------

Its change stage on the new revision A join unit made 152 gates of the change (2 on spares) and
35 buffers on the placed change, with setup at -1.2 ps on estimated wires. The first detailed
route left violations, and two route rounds laid again the wires of the nets in violations and
of 94 to 406 nets beside them; setup read -131.0 ps after the first route and -55.2 ps at the
stage's end (flow), -41.6 ps in the sign-off run. Two causes show in the paths:

* revision A's own paths, such as u_window.row_bank[10][4] to u_window.lane_row_id[25], on nets
  that the route rounds took round crowded places;
* the change's endpoints in the bank slices (forward, response_match, write_valid), 17 to 38 ps
  short: the new input ``job_null_key_drop`` arrives by the boundary budget 541 ps after the
  clock reference (560.5 ps at SS), and their registers are clocked at 482.5 ps, 78 ps before
  it. In flat timing across the levels the same input's worst path into the join unit has
  +103.2 ps, since the top drives it from a register.

A boundary register on the new input, as every other input of a partition has, would give the
change's paths a whole cycle. It changes revision B's RTL and was not made here.

Own checks
----------

The project's own checks ran on r27's layouts of revision A (``make checks``, the flat timing
alone and then its other targets side by side) and of revision B (``make checks-b``):

* flat timing across the levels: **failed** at SS in func mode, -3.4 ps at
  ``u_steering.join_in_rows[147]`` from ``rows_tdata[147]``. The rows input's budget counts from
  the mean clock arrival, and in the flat netlist the constraints' reference register is a gated
  register of the join unit at 804.5 ps, later than in the top's own run, which passes this
  path. Hold +6.1 ps at FF; shift setup +669.3 ps, hold +6.1 ps. Listed in signoff/pending;
* clock levels at the partition boundaries at SS, TT and FF: -9.2 to +30.3 ps (limit 45.5);
* the top's own drop analysis: 0.63% VDD and 0.74% VSS; each partition and top sum at most
  0.88% (limit 3%);
* SLVT share: lane 1.6%, join unit 12.3%, top 1.2% (limit 32%);
* scan shift through every chain of every level: 0 failures (42,202 scan flops at the top with
  its partitions);
* the four-state reset check: every control output known from the first cycle after ``rst_n``
  rises, at every level;
* shift clocks: every register and memory clock pin with an edge at every level (above);
* utilization: **failed**, as it did in r26: 42.37% (lane) and 42.53% (join unit) at the start against
  46% and 48%, on the frozen outlines; listed in signoff/pending.

Revision B's own checks (``make checks-b``, its targets side by side after its flat timing):
flat timing **fails** at SS in func mode by -41.6 ps, the join unit's own miss above (hold +6.2
ps, shift setup +670.3 ps); clock levels -9.0 to +39.2 ps; the top's own drop 0.63% VDD and
0.74% VSS, sums at most 0.88%; SLVT share at most 12.5%; the reset X-check, the shift clock
check and scan shift (0 failures at every level) pass.

What was not run
----------------

* One ``make signoff`` call on a clean clone: the steps ran by hand on a working build, whose
  earlier layouts of the same series the stamps compared against.
* The hand-off views were not gathered again (``make handoff``).

