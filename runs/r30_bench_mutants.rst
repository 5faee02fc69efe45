r30: testbench runs that answer three mutant survivors
======================================================

What was run
------------

RTL simulation and mutant draws only; no RTL and no layout input changed, so r29's layouts and
verdicts stand. Every command ran with the sign-off command 1.6d from the repository root:

* ``make bench-LEVEL``, that is ``signoff run signoff/LEVEL.toml -j 4 --only lock,design,bench``;
* ``make mutants-LEVEL``, that is ``signoff run signoff/LEVEL.toml -j 4 --only mutants``, the
  three levels side by side;
* for each mutant, the same bench command on a scratch copy of the repository with the one
  line changed by hand (not committed), with ``--out`` in the copy's own build folder.

The bench's sources are an input to the mutant draw, so every commit that changes the bench
draws other mutants.

The clear of the join flag (commit f5e70f7)
-------------------------------------------

The top's draw at commit 91e8891 left a mutant that no run saw: the clear of ``join_finished``
at an accepted command removed (``rtl/top/hje_control.v:115``). The flag then stays 1 from the
previous job, so a probe ends as soon as its rows are processed and the results path is empty,
before the join unit's empty ``res_tlast`` beat has left (*Autonoe-HJE interface*, Jobs). In a
scratch run of test=latency with the mutant that window lasted about nine cycles, shorter than
one STATUS read over the ring.

Commit f5e70f7 ends test=latency with a four-beat probe whose keys all miss, sent with
``res_tready`` held at 0; 200 cycles after its last rows beat the tlast beat must wait on the
port with STATUS busy and not done.

* f5e70f7: the top's bench passes 12 of 12 (7,099 rows per 1,000 cycles, probe latency 12); the
  join unit's 9 of 9 items (probe latency 12, 1.007 spill rows per cycle).
* Scratch copy with the mutant: test=latency FAILS at 4,119.0 ns (STATUS 00000042: done set, busy
  clear); the other eleven runs pass.
* Draws at f5e70f7: top 27 of 30 and 18 of 20 (survivors 5, 21, 30; 96, 99), join unit 30 of 30
  and 19 of 20 (control 102), lane 28 of 30 and 18 of 20 (13, 14; 102, 107).

The spill credits (commit 69ae9a0)
----------------------------------

Two of those survivors are in the join unit's spill credits (``rtl/join/hje_join_spill.v``):

* top 30: bit 1 of the credit count's reset value stuck at 1 (line 29), so the join unit starts
  with seven credits where the spill packer holds room for five rows in flight;
* join unit, control 102: ``credits_next != 3'd0`` stuck at 1 (line 37), so ``credit_left``
  never falls and the join unit never withholds a spill row.

Either fault only matters once the spill packer's two beats are full, that is when the page
writer stops taking spill beats while the build still spills. No run held the writer back for
long during a spilling build: test=backpressure's build under write back pressure has random
keys, so by its construction few of its rows spill (the count was not measured), and test=range
stalls only partition passes.

Commit 69ae9a0 adds to test=spill, which both the top and the join unit run, three builds whose
spills outrun the page writer (seed 1):

* a build of 900 rows, nine in ten on one bucket (815 spills, 102 beats of chain 0), while AW is
  ready in nine cycles in ten, W in one in ten, and each response comes 0 to 250 cycles after its
  write;
* two builds of 100 to 900 rows, nine in ten on four buckets (628 spills over 2 pages, 145 over
  1), started with PAGE_LIMIT equal to PAGE_NEXT, the host raising PAGE_LIMIT by one page at each
  read of ``range_wait`` (2 and 1 raises).

Each build's chain 0 must hold every spilled row once, eight to a beat but the last, and
SPILL_COUNT must count them.

.. list-table::
   :header-rows: 1

   * - Tree
     - test=spill
   * - commit 69ae9a0
     - BENCH PASS at the top (bench 16 of 16 items) and the join unit (9 of 9)
   * - scratch copy, ``credits <= 3'd7``
     - FAIL at 14,004.0 ns in the slow-write build: "chain 0 beat 54 strobe 00000000ffffffff,
       expected ffffffffffffffff", then beat 55 not written
   * - scratch copy, ``credit_left <= 1'b1``
     - FAIL at 14,019.0 ns in the slow-write build: "chain 0 beat 57 strobe 00000000ffffffff",
       then beat 58 not written
   * - both scratch copies, the slow-write build taken out of the run
     - FAIL in the first page-wait build (169 spills): "chain 0 beat 2 strobe 00000000000000ff,
       expected ffffffffffffffff", at 11,494.0 ns and 11,489.0 ns

So each of the two builds alone catches each mutant.

Draws at commit 69ae9a0:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all
     - Mutants, control
     - Survivors
   * - hje_top
     - 28 of 30
     - 18 of 20
     - 5, 21; 96, 99
   * - hje_join
     - 30 of 30
     - 20 of 20
     - none
   * - hje_lane
     - 28 of 30
     - 18 of 20
     - 13, 14; 102, 107

The top's mutant 30 and the join unit's control mutant 102 are again the two spill credit faults,
and test=spill catches both. The top's survivors are release 1.1's top 5, 21, 97 and 100 and the
lane's are release 1.1's (*Autonoe-HJE verification plan*, Mutants).

Lines from the reports::

    hje_top   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    hje_top   control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    hje_join  all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    hje_join  control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    hje_lane  all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    hje_lane  control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

What was not run
----------------

Coverage on the new bench ran only inside ``make ci`` (the CI run of the commit that adds this
record), where it passed at all three levels. The gate-level runs and revision B's benches were
not rerun on the new bench. No layout or sign-off run was made.
