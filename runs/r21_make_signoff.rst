r21: make signoff of revision A from a clean checkout
===================================================

``make signoff`` ran on a fresh clone of commit de77467 with an empty build folder, at the
flow's 4 threads and 4 sign-off cores. It rebuilt every level to GDS (both partitions side by
side, about 9 minutes in all), signed off the two partitions side by side, then the top, then
ran the project's own checks. The whole target took 3 h 45 min. The routed layouts are the
same files as in r15 and r16, so the flow repeats from a clean checkout:

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF sha256
     - Verdict
     - Checks
   * - hje_lane
     - 120a66e2
     - SIGNOFF PASS
     - 29 passed
   * - hje_join
     - 1d8c4f5c
     - SIGNOFF PASS
     - 29 passed
   * - hje_top
     - 47da6515
     - SIGNOFF OPEN
     - 29 passed, ir open (the pending row)

The verdict lines and the one open item::

   SIGNOFF PASS hje_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hje_join: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  ir           0 of 2 items passed, 2501 s
         drop/VDD: 10.148 % (at most 1.5), 71 mV at u_lane3 (232.764, 108.54)
         drop/VSS: 6.8066 % (at most 1.5), 47.6 mV at u_lane2 (167.964, 108.542)
   SIGNOFF OPEN hje_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

This is the first complete whole run of the top on the committed grid (r18 stopped part way).
Its DRC passes (258 rules), so the M6 width faults of r09 do not come back with the extra
stacks of r16, and its levels check passes on the partitions' runs of the same build. The
worst drop points sit at the middle of a lane's M5 pins (y = 108.54 um), where the command
feeds each partition's current, as signoff/pending says.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - hje_lane
     - hje_join
     - hje_top
   * - Setup, func, SS (ps)
     - +2.8
     - +33.6
     - +32.4
   * - Hold, func, FF (ps)
     - +15.5
     - +9.9
     - +10.4
   * - Setup, shift, SS (ps)
     - +4,548.8
     - +4,579.6
     - +655.0
   * - Clock slew at TT (ps, limit 60)
     - 50.3
     - 37.3
     - 25.1
   * - Port skew at SS (ps, limit 45.5)
     - 5.1
     - 14.1
     - 18.3
   * - Static drop VDD / VSS (limit 1.5%)
     - 0.53% / 0.32%
     - 0.37% / 0.22%
     - 10.15% / 6.81% (command, open); 0.93% / 1.29% (own analysis)
   * - Power at TT, workload (mW)
     - 69.36
     - 64.33
     - 373.24 (all levels)
   * - Mutants caught, all / control
     - 96.7% / 100%
     - 100% / 100%
     - 93.3% / 95.0%
   * - Lines / branches covered
     - 99.6% / 99.2%
     - 100% / 100%
     - 100% / 100%
   * - Cells: synthesized / placed
     - 23,181 / 27,629
     - 36,636 / 46,039
     - 30,978 / 41,798
   * - Router violations
     - 0
     - 0
     - 0

The bench figures are 7,099 partition rows per thousand cycles (limit 7,000) and a probe latency
of 12 cycles (limit 12), in the lane's and the top's runs.

Own checks
----------

Every check that ``make checks`` ran passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing across the levels
     - setup func SS +24.2 ps, hold func FF +9.9 ps, setup shift SS +655.0 ps, hold shift FF +9.9 ps
   * - Clock levels at the boundaries, SS, TT and FF
     - 0 failures; the partitions' registers lie -8.5 to +32.6 ps from the top's (limit 45.5)
   * - Top drop, own analysis
     - 0.9309% VDD at u_heads.u_macro, 1.2924% VSS at clock_memory_2
   * - IR split, summed per rail
     - lane and top 1.293% / 1.214%, join unit and top 0.882% / 0.916% (limit 3%)
   * - Utilization and channels
     - lane 45.66% at the floorplan and 50.17% at the end, join unit 47.81% and 54.18%, channels and aspect pass
   * - Scan shift
     - every chain of every level flushed without a wrong bit (41,703 of 41,703 scan flops on the top's chains)
   * - Four-state reset check
     - every control output known after reset at every level

One check did not run. The SLVT share rule that de77467 added named its levels before they
were set, so it had no prerequisites and did nothing, without an error. The share was taken by
hand afterwards on this run's final DEF files with scripts/slvt_share.py: lane 1.3%, join unit
8.8%, top 1.5% (limit 32%). Commit 982bf98 makes ``make checks`` call the flow's own SLVT rule
of each level, which reads the final layout.

Not run in this target: revision B (its sign-off was not yet part of ``make signoff`` at this
commit), the hand-off views, and ``signoff run --release``.
