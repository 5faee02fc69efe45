# Autonoe-HJE

Autonoe-HJE is the radix-partitioned hash join engine of a database accelerator, built in ASAP7
for 1.1 GHz. A host programs it over a register ring and streams 64-bit rows in over a 512-bit
AXI4-Stream port. The engine partitions the rows by a radix field of their CRC-32C hash into
chains of 4 KB pages written over a 512-bit AXI4 write port, or builds a 4,096-entry hash table
from them, or probes that table and returns the matches over a 256-bit AXI4-Stream port. It is
hardened as three levels: four scatter lanes (`hje_lane`, eight 128x64 register files each), one
join unit (`hje_join`, eight 256x128 memories) and the top (`hje_top`, with the head and tail
memories). It comes in two revisions: A, the design as frozen, and B, A with two functional
changes made on A's routed layouts (the lane's page-half write and the join unit's null-key drop).

![hje_top, 403 x 269 um, after routing (r23): the four lanes and the join unit under the top's strip, colour showing the density of the top's own cells](runs/img/hje_top_release.png)

## Release 1.0

Release 1.0 is commit 0a07255 (the repository carries no tag; the commit names the release).
[doc/release_notes.rst](doc/release_notes.rst) says what it holds, what is open and what has
changed since. It rebuilds from a clean clone with

    git clone REPOSITORY autonoe-hje && cd autonoe-hje && git checkout 0a07255
    mkdir -p /var/cache/autonoe-hje && ln -s /var/cache/autonoe-hje build   # about 30 GB of outputs
    make release

Its figures come from run r23 ([runs/r23_make_release.rst](runs/r23_make_release.rst)):
one `make release` (that is `make signoff` with every sign-off run at `--release`) on a clean
checkout of commit c16f113, with an empty build folder. The commits from c16f113 to the release
change no input of a layout; of the sign-off runs' inputs they change only runs/signoff.csv
(hje_top-b's power row, renewed as r23 describes) and the wording of the drop's pending row. The two steps they add to `make signoff` (the
equivalence proofs and the own checks of revision B) ran on r23's build with the same commands.

**Not signed off: the two tops.** Four of the six levels get SIGNOFF PASS at the release bars.
The two tops fail one check only, the sign-off command's static drop, which signoff/pending lists
as a fault of the command ('tool:'): it feeds each partition's whole current into the middle of
each of its supply pins. Our own analysis of the top's drop stands in and passes (below).

| Level | Revision A (r23, `--release`) | Revision B (r23, `--release`) |
|---|---|---|
| hje_lane | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks (146 cells added, 3 moved) |
| hje_join | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks (211 added, 1 moved) |
| hje_top | SIGNOFF FAIL: 29 passed, ir failed (the pending row) | SIGNOFF FAIL: 30 passed, ir failed (the pending row), in a second release run after its stale power record was renewed; r23's first run failed ir and record |

## Release 1.1, in preparation

Release 1.1 is release 1.0's function with clock gates designed in: every memory port and every
group of registers that holds under an enable is clocked through one of the kit's integrated
clock gates (662 in all), and the write port's reset control leaves every control output known
after a power-up reset (design review row R33). *Autonoe-HJE specification*, Clock gates, gives
the plan; [doc/release_notes.rst](doc/release_notes.rst), Release 1.1, what is in and what is
open. It is not released: not every level of both revisions passes.

Four faults found after r26 are mended in both revisions, each with a run of the testbench or a
check of our own that fails without the mend and passes with it:

* A `clk` reset stops the write port at its first rising edge. The port's W valid register alone
  takes the reset synchronizer's output, beside the drain register, which is set at the first
  edge and taken by the port's decisions from the second, so no W beat is loaded at the first
  edge, and every other decision of the port follows from that register or from the drain
  register whatever the moment at which `rst_n` falls: every
  W beat presented gets its address and no address goes out without its W beat (run
  `reset_drain_edge`, in the lane's bench list, and the own check `make reset-fanout`).
* A `ring_clk` reset decides with one register, the ring node's request toggle, whether a request
  sampled at its first edge starts an access; the request's fields load outside the reset, so an
  access carries its own request's address, kind and data. `make reset-fanout` lists every
  register that takes a reset synchronizer's output as data, each with its reason
  (*Autonoe-HJE specification*, Resets), and fails on any other.
* A build whose rows spill ran at 0.50 rows per cycle. The spill packer now fills a second beat
  while a full one waits in an entry register for the page writer, and the join unit starts with
  five spill credits for the five-cycle round trip; run `spill_rate` gives 1.007 rows per cycle
  (the join unit's bench list, 0.95 required).
* The shift constraints held `scan_en` at 1 at the port, and the timer passes no clock edge
  through the kit's clock gate whose test enable is held at 1, so every register and memory
  behind a gate went untimed in shift mode (34,769 of the 42,280 clock pins of the top with its
  partitions). They now hold it at the scan flops' enable pins alone, and `make shift-clocks`
  finds every clock pin of every level with its edge.

**Where it stands (r29, [runs/r29_make_signoff.rst](runs/r29_make_signoff.rst)).** One
`make signoff` on a clean clone of commit 534351e, with an empty build folder, rebuilt every level
of both revisions to r28's final DEFs, byte for byte, and signed each off: hje_lane PASS (29),
hje_join PASS (29), hje_top OPEN on the 'tool:' drop row alone (29 passed; the command reads
2.55% VDD and 1.55% VSS, as in r28), hje_lane-b PASS (30), hje_join-b OPEN on its listed setup
(-41.6 ps) and slew rows, and hje_top-b had no verdict yet when this was written (its run was in its last check, with the listed slack and drop rows open and every other check reported so far passed). Own checks of revision A (`make checks`, in the same call): all pass but utilization (listed), as in r28; revision B's (`make checks-b`) had not run when this was written. The equivalence tool proved all six final
netlists. A closing repair of revision B's join unit that may also size revision A's cells was
tried beside the run and failed: each new route of that unit left violations, which the change
stage's route rounds spread (35 nets, then 68), and it stopped on 33 shorts. Release 1.1 is not
signed off: revision B's join unit and top, and the tops' drop by the command, stay open.

| Level | Power, release 1.0 (r23) | Power, release 1.1 (r29) | Goal | Verdict (r29) |
|---|---|---|---|---|
| hje_lane (each of four) | 69.36 mW | 15.77 mW | 30 mW | PASS (29 checks) |
| hje_join | 64.33 mW | 28.02 mW | 35 mW | PASS (29 checks) |
| hje_top, own cells (clock, registers, logic) | 23.70 mW | 11.45 mW | 20 mW | - |
| hje_top, every level | 373.24 mW | 104.63 mW | 183 mW | OPEN: ir, the 'tool:' row (29 passed) |
| hje_lane-b | 69.37 mW | 15.77 mW | 30 mW | PASS (30 checks) |
| hje_join-b | 64.36 mW | 28.04 mW | 35 mW | OPEN: slack, electrical, both listed (28 passed) |
| hje_top-b | 373.29 mW | 104.65 mW (r28; r29's power check passed on the same layout) | 183 mW | no verdict at this landing: its run was still in its last check; slack OPEN on the listed row (the join unit view's minimum period, -55.2 ps), ir OPEN on the 'tool:' row (2.55% VDD, 1.55% VSS), and every other check reported by then passed |

![hje_top of release 1.1 after routing (r28's layout, rebuilt unchanged in r29)](runs/img/hje_top_r28.png)

Since r29 (the testbench only; no RTL or layout input changed, [runs/r30_bench_mutants.rst](runs/r30_bench_mutants.rst)):
test=latency ends with a probe whose rows all miss while the results port is held, and test=spill
ends with builds whose spills outrun the page writer (a slow W channel, and no page left at the
start). Each catches mutants that no run saw: the clear of the control's join flag, and two
faults of the join unit's spill credits. The mutant draws at commit 69ae9a0 catch 28 of 30 and
18 of 20 at the top, 30 of 30 and 20 of 20 in the join unit, and 28 of 30 and 18 of 20 in the
lane; every survivor is one of release 1.1's (*Autonoe-HJE verification plan*, Release 1.1
figures).

**Where it stands (r28, [runs/r28_reset_first_edge.rst](runs/r28_reset_first_edge.rst)).**
The layouts of commit 0905c24 (both tops new, the four partitions byte for byte r27's) were built
by `make` and signed off by the steps of `make signoff` run by hand with `--record`, not one call
from a clean clone. hje_lane PASS (28), hje_join PASS (28), hje_top OPEN on the 'tool:' drop row
alone (28 passed; +24.1 ps setup, +11.4 ps hold, 104.63 mW), hje_lane-b PASS (29), hje_join-b
OPEN on its listed setup (-41.6 ps) and slew rows, hje_top-b OPEN on the rows it takes from that
join unit and the drop row. Own checks: all pass on revision A but utilization (listed); flat
timing now passes (+4.7 ps), so its row is gone from signoff/pending; `make reset-fanout` passes
on both tops. The r27 paragraph below is kept for its causes; its figures are superseded.

**Where it stands (r27, [runs/r27_reset_spill_shift.rst](runs/r27_reset_spill_shift.rst)).**
The layouts of commit 4a8746a were built by `make` on a working build and signed off by the
steps of `make signoff`, run by hand in its order with `--record` (not one call from a clean
clone). Revision A's lane and join unit get SIGNOFF PASS, and its top is OPEN on its 'tool:' drop
row alone (28 checks passed; 2.55% VDD and 1.55% VSS by the command, 0.63% and 0.74% by our own
analysis). Revision B's lane passes. Revision B's join unit fails setup (-41.6 ps at SS) and slew
(26 pins): its change stage's route rounds take some of revision A's nets round crowded places,
and the change's new input meets its boundary budget at registers clocked 78 ps before the
budget's reference, although flat across the levels that input has +103.2 ps. Revision B's top fails only on what it takes from that join unit (the view's minimum period, -55.2 ps, and the levels check), beside the drop row. Of the
own checks, flat timing misses by 3.4 ps on one rows input of the top (the flat netlist takes a
later reference register for the input budget than the top's own run) and utilization fails, as
it did in r26 (r27: 42.37% and 42.53% at the start on the frozen outlines against 46% and 48%); the others
pass. signoff/pending lists every miss with its figure. What is left for release 1.1: a boundary
register on revision B's new join input (an RTL change of revision B), the utilization decision,
the flat input budget's reference, and one clean `make signoff` of the release commit.

Since release 1.0, `make signoff` also proves each of revision A's final netlists equal to the RTL
with the equivalence tool, counts the hold cells at the memory inputs
(`scripts/memory_hold_cells.py`) and checks the clock edges of shift mode (`make shift-clocks`).

The figures below this section are release 1.0's.

## Targets and measured results (release 1.0)

Figures are from r23 unless the run column says otherwise; A and B are the two revisions. The RTL of
revision A is frozen at commit 443dc8d, with one later change for the top's boundary timing
(commit 71a39dc, design review row R30); revision B is that RTL with the patches of eco/.

| Target (specification) | Limit | Revision A | Revision B | Run |
|---|---|---|---|---|
| Clock, slow corner (SS, 0.63 V, 100 C) | 909 ps | setup: lane +2.8 ps, join unit +33.6 ps, top +32.4 ps; flat across the levels +24.2 ps | lane +1.0 ps, join unit +2.1 ps, top +32.4 ps; flat +23.7 ps | r23; each level's worst path in [runs/r23_make_release.rst](runs/r23_make_release.rst), Worst setup paths |
| Hold, every corner | 0 ps or more | lane +15.5 ps, join unit +9.9 ps, top +10.4 ps (FF); flat +9.9 ps | lane +15.5 ps, join unit +9.9 ps, top +10.4 ps; flat +9.9 ps | r23 |
| Partition pass, uniform keys | 7,000 rows per kcycle | 7,099 | 7,103 | r23 (bench) |
| Probe latency without contention, up to sixteen results a beat | 12 cycles | 12 (10 with unique keys) | 12 | r23 (bench) |
| Port budgets: rows and writes, results, ring | 364, 455, 2,500 ps | held by the constraints in the top's whole run; slack as above | the same constraints; slack as above | r23 |
| Fill-count loop slack (reserve for the fill-count change) | 100 ps | 129.3 ps | 72.5 ps after the change (the change spends the reserve) | r10, r22 (stage reports) |
| Die | 1.5:1 rectangle; outlines locked at freeze | 403.38 x 268.92 um (1.500:1); lane 53.622 x 211.68 um, join unit 120.798 x 211.68 um | the same (frozen) | r23 |
| Starting utilization, lanes and join unit | 46% and 48% | 45.66% and 47.81% on the floorplan | the same floorplans | r23 (utilization script) |
| Partition channels | 12 um or less | 11.18 to 11.72 um | the same | r14 (utilization script) |
| Routing layers | partitions M1 to M5, top to M7, M8 and M9 power | routing check passes at every level, 0 router violations | the same | r23 |
| Clock slew | 60 ps at TT | lane 50.3 ps, join unit 37.3 ps, top 25.1 ps | lane 50.3 ps, join unit 40.4 ps, top 25.1 ps | r23 |
| Clock levels at the partition boundaries | 45.5 ps | -8.5 to +32.6 ps over SS, TT and FF | -8.4 to +33.8 ps over SS, TT and FF | r23 (clock level script) |
| Static IR drop per level | 1.5% per rail | lane 0.53%, join unit 0.37%; top 0.93% VDD and 1.29% VSS by our own analysis, 10.15% and 6.81% by the command (its fault, listed) | lane 0.53%, join unit 0.37%; top 0.93% VDD and 1.29% VSS by our own analysis, 10.15% and 6.81% by the command | r23 |
| IR drop summed over the levels | 3% per rail | lane and top 1.29% VDD, 1.21% VSS; join unit and top 0.88%, 0.92% | lane and top 1.29% VDD, 1.22% VSS; join unit and top 0.88%, 0.91% | r23 (IR split script) |
| SLVT share | 32% of cells | lane 1.3%, join unit 8.8%, top 1.5% of placed cells | lane 1.6%, join unit 9.0%, top 1.5% | r23 |
| Power at TT, workload | estimate | 373.24 mW (all levels) | 373.29 mW | r23 |
| Mutants caught, all / control | 85% / 70% | lane 96.7% / 100%, join unit 100% / 100%, top 93.3% / 95.0% | lane 96.7% / 100%, join unit 100% / 100%, top 90.0% / 95.0% in r23, 93.3% / 95.0% with revision B's test of commit 4233187 | r23; the mutant check alone at 4233187's sources |
| Cells added or moved by a change | 400 per partition | - | lane 146 / 3, join unit 211 / 1, top 31 / 0 | r23 |
| Cells (estimates) | lane 20,000, join 20,000, top 11,000 | synthesis: lane 23,181, join 36,636, top 30,978; placed: 27,629, 46,039 and 41,798 | placed: 27,758, 46,249 and 41,821 | r23 |

## What is closed and what is open (release 1.0)

Closed in release 1.0:

* Full-size RTL of every unit, the reference model and the self-checking testbench, with
  directed runs for the six cases of the plan's second reading (review rows R24 to R29), the
  ring node assertion of R26 and the page writer's open-flag assertions of R30. The survivors of
  the mutant runs are argued in *Autonoe-HJE verification plan*.
* Revision A rebuilt from a clean checkout to the same layouts in r21 and r23 (final DEF sha256
  120a66e2, 1d8c4f5c and 47da6515), and revision B to the same layouts as in r22; the GDS files
  now carry no write time, so a rebuilt GDS keeps its hash.
* Revision B: both changes of eco/ with their directed tests, made by scripted change stages on
  A's routed databases (clock tree, macros, pins and outlines kept; at most 400 cells added or
  moved per partition), each final netlist proved equal to the patched RTL by the sign-off
  command's equiv check and by the team's equivalence tool (EQUIVALENT at each of the three levels, r23), the new register on an
  existing clock leaf and scan chain, and scan shift on B passing.
* The own checks on both revisions' layouts: flat timing across the levels, clock levels at the
  boundaries, the top's drop analysis and the IR split, SLVT share, scan shift and the reset
  X-check (r23; revision B's by `make checks-b` on the same build).
* Hand-off views of both revisions (`make handoff`, `make handoff HANDOFF_REVISION=rev_b`),
  34 files each with a manifest, from r23's build, and the hand-off check fails on a damaged copy of each.
* The review conditions of R30, R31 and R32, and each level's size as built against its
  estimate (specification, Size as built).

Open (the first stands in signoff/pending with its figure):

* The tops' static drop as the sign-off command computes it (10.15% VDD, 6.81% VSS in r23 for
  A, 10.15% and 6.81% for B), a fault of the command's feed model listed as 'tool:'. Our own
  analysis (`make top-ir`, `make top-ir-b`) stands in. Both tops are not signed off while it
  stands.
* Revision B's thin setup margins: the lane +1.0 ps and the join unit +2.1 ps at SS. The join
  unit's change stage reads its new input's path about 8.6 ps better than sign-off, since
  revision A's boundary driver setting does not name the new port.
* Figures that rest on the memories' typical-only models (power, drop, timing through a
  memory) are estimates.
* After a power-up reset, release 1.0's write port can present an address or a W beat with
  unknown contents for up to 2,047 cycles after `rst_n` rises. The reset X-check judges
  `wr_awvalid` and `wr_wvalid` only from cycle 2,100, and the integration notes ask the NoC
  router to take nothing for 2,051 cycles. The requirement that no control output is unknown
  after reset is not met; the next release changes the reset control (release notes, Open in 1.0).
* Two mutants of revision A, top 5 and lane 11, each break a property that the specification
  states, and each now fails an assertion in the lane in the bench. The sign-off command runs its
  mutants without assertions, so both still count as survivors (*Autonoe-HJE verification plan*,
  Mutants).

Since release 1.0 (commits after 0a07255, no layout input changed: every level of both
revisions rebuilt to the same final DEFs, and the sign-off record renewed from the release
layouts): the release named by its commit, not a tag; revision B's test that kills hje_top-b's
mutant 7; the lane's assertions for top 5 and lane 11; each level's worst setup path in the
release record; the design review's closing paragraph; the floorplan's empty keep-out
procedures gone; revision B's change stages no longer rerunning without a changed input. The
release notes list them with their runs.

## Building and testing

The test command, which CI runs on every change, is

    make ci

It runs the testbench through the sign-off command at every level, the layout flow of `hje_lane`
through placement with its flow and floorplan checks, the equivalence check of the placed lane
against its RTL, the early sign-off of every level, and the tests that show the project's own
checks failing on bad inputs. `make help` lists the other targets.

The build needs these tools on the machine: the sign-off command `signoff`, the team's synthesis,
place-and-route, simulation and equivalence tools (see [tools/README.rst](tools/README.rst),
which names them and their versions), OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every output and is not kept in the
repository.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file: `lane/`, `join/`, `top/`, `common/` |
| `macros/` | behavioural models of the four memory macros |
| `model/`, `tb/` | the reference model and the self-checking top-level testbench |
| `doc/` | specification, interface, integration notes and the design review table |
| `constraints/` | timing constraints of each level in the functional and shift modes |
| `flow/` | the layout flow: shared stage scripts and each level's setup, floorplan, clock and ECO files |
| `scripts/`, `tests/cases/` | the project's own checks, and the bad inputs that show each of them failing |
| `tools/` | everything that names the team's EDA tools |
| `designs/`, `signoff/` | the sign-off command's design files (generated by `scripts/gen_designs.py`, `make designs`), configurations, locked limits and open items |
| `runs/` | the run table, the run records and the layout pictures |
