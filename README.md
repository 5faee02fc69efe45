# Autonoe-HJE

Autonoe-HJE is the radix-partitioned hash join engine of a database accelerator, built in ASAP7
for 1.1 GHz. A host programs it over a register ring and streams 64-bit rows in over a 512-bit
AXI4-Stream port. The engine partitions the rows by a radix field of their CRC-32C hash into
chains of 4 KB pages written over a 512-bit AXI4 write port, or builds a 4,096-entry hash table
from them, or probes that table and returns the matches over a 256-bit AXI4-Stream port. It is
hardened as three levels: four scatter lanes (`hje_lane`, eight 128x64 register files each), one
join unit (`hje_join`, eight 256x128 memories) and the top (`hje_top`, with the head and tail
memories).

![hje_top after routing (r21): the partitions in one row under the top strip, colour showing the placement density of the top's own cells](runs/img/hje_top_final.png)

## Targets and measured results

Figures name the run record in [runs/](runs/runs.rst) that made them. The main figures come
from r21, one `make signoff` of commit de77467 from a clean checkout: the lane and the join unit
are signed off (SIGNOFF PASS), and the top ends SIGNOFF OPEN with 29 checks passed and only the
sign-off command's static drop open, which signoff/pending lists as a fault of the command's
feed model (see below). The RTL is frozen at commit 443dc8d, with one later change for the top's
boundary timing (commit 71a39dc, design review row R30); the page writer's assertions of R30
came after r21 and leave the synthesized top unchanged.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock, slow corner (SS, 0.63 V, 100 C) | 909 ps | setup: lane +2.8 ps, join unit +33.6 ps, top +32.4 ps; flat across the levels +24.2 ps | r21 |
| Hold, every corner | 0 ps or more | lane +15.5 ps, join unit +9.9 ps, top +10.4 ps (FF); flat +9.9 ps | r21 |
| Partition pass, uniform keys | 7,000 rows per kcycle | 7,099 | r21 (bench) |
| Probe latency without contention, up to sixteen results a beat | 12 cycles | 12 (10 with unique keys) | r21 (bench) |
| Fill-count loop slack (reserve for the fill-count change) | 100 ps | 129.3 ps after routing | lane flow, r10 |
| Port budgets: rows and writes, results, ring | 364, 455, 2,500 ps | held by the constraints in the top's whole run; slack as above | r21 |
| Die | 1.5:1 rectangle; outlines locked at freeze | 403.38 x 268.92 um (1.500:1); lane 53.622 x 211.68 um, join unit 120.798 x 211.68 um; goals pass | r21 |
| Starting utilization, lanes and join unit | 46% and 48% | 45.66% and 47.81% on the floorplan, 50.17% and 54.18% at the end | r21 (utilization script) |
| Partition channels | 12 um or less | 11.18 to 11.72 um | r14 (utilization script) |
| Routing layers | partitions M1 to M5, top to M7, M8 and M9 power | partitions route M2 to M5, the top M2 to M7; routing check passes at every level, 0 router violations | r21 |
| Clock slew | 60 ps at TT | lane 50.3 ps, join unit 37.3 ps, top 25.1 ps | r21 |
| Clock levels at the partition boundaries | 45.5 ps | -8.5 to +32.6 ps at SS, TT and FF | r21 (clock level script) |
| Static IR drop per level | 1.5% per rail | lane 0.53%, join unit 0.37%; top 0.93% VDD and 1.29% VSS by our own analysis, 10.15% and 6.81% by the sign-off command's feed model (listed as a fault of the command) | r21 |
| IR drop summed over the levels | 3% per rail | lane and top 1.29% VDD, 1.21% VSS; join unit and top 0.88%, 0.92% | r21 (IR split script) |
| SLVT share | 32% of cells | lane 1.3%, join unit 8.8%, top 1.5% of placed cells | r21 layouts, script run by hand |
| Cells (estimates) | lane 20,000, join 20,000, top 11,000 | synthesis: lane 23,181, join 36,636, top 30,978; placed: 27,629, 46,039 and 41,798 (specification, Size as built) | r21 |

## What is closed and what is open

Closed, as of the commit that carries this file:

* Full-size RTL of every unit, the reference model and the self-checking testbench, with the
  six cases of the plan's second reading (review rows R24 to R29) each covered by a directed run,
  a ring node assertion that fails with the fix of R26 taken out, and the page writer's three
  open-flag properties of R30 as assertions in the design. In r21 the top's bench catches 93.3%
  of mutants (95.0% in control logic) with 100% of lines and branches; the survivors are argued
  in *Autonoe-HJE verification plan*.
* Revision A from a clean checkout (r21): `make signoff` rebuilds every level to the same
  layouts as before (DEF sha256 120a66e2, 1d8c4f5c, 47da6515), the lane and the join unit get
  SIGNOFF PASS with 29 checks each, and the top passes 29 checks (setup, hold, clocks, DRC, LVS,
  routing, electrical, equivalence, gate-level simulation, bench, coverage, mutants, levels,
  goals) with only the command's drop open. Every own check that ran passed: flat timing across
  the levels in both modes at SS and FF, clock levels at SS, TT and FF, our own top drop
  analysis and the IR split, utilization and channels, scan shift and the four-state reset
  check. The SLVT share rule did nothing in that run and was taken by hand (fixed since).
* The review conditions of R30 (assertions), R31 (drop budget corner and shares, a hand
  electromigration check with `make grid-em`, DRC on the committed grid) and R32 (channel
  occupancy, a cone without a bin named and placed by a fallback).
* Each level's size as built against its estimate is stated in the specification (Size as
  built); the locked cell figures are a size bar that every level meets.
* Revision B (the scatter-lane and null-key changes of eco/, with directed tests) built in one
  folder from r21's databases by the change stages (r22): hje_lane-b and hje_join-b get SIGNOFF
  PASS (29 checks each; 146 and 211 cells added, 3 and 1 moved, setup +1.0 ps and +2.1 ps at
  SS, hold +15.5 ps and +9.9 ps at FF), and hje_top-b's new register joins an existing clock
  leaf and scan chain (31 cells added, 0 moved in r20). Scan shift on revision B's final
  netlists passes, the top's chains one flop longer (r22). `make signoff` now builds and signs off revision B after revision A.
* Hand-off views of both revisions (`make handoff`, `make handoff HANDOFF_REVISION=rev_b`,
  34 files each with a manifest) from r21's and r22's databases.

Open (signoff/pending lists each with its figure):

* The top's static IR drop as the sign-off command computes it: it feeds each partition's whole
  current into the middle of each of its M5 pins and reads 10.15% on VDD and 6.81% on VSS in
  r21, at the middle of a lane's pins. signoff/pending lists that as a fault of the command's
  feed model ('tool:'), and our own analysis (`make top-ir`, 0.93% and 1.29% in r21) stands in;
  the top therefore ends SIGNOFF OPEN, not PASS.
* Revision B's top: its whole run in r22 passed 28 checks (frozen, equivalence, rtl, bench,
  slack, clocks, DRC, mutants, goals among them) and ended SIGNOFF FAIL on two: the levels
  check found no run of the join unit that had judged the GDS the top used (cause not yet
  found), and the command's drop (10.15% VDD) failed because the pending row named only hje_top. The row
  now reads hje_top*, and a run of the drop check alone then reports it open for hje_top-b. No single `make signoff` of one commit has yet run both revisions, and
  `signoff run --release` and release 1.0 are not made.
* Thin setup margins after the changes: the lane's +1.0 ps and the join unit's +2.1 ps at SS
  (r22), where revision A had +2.8 ps and +33.6 ps; the lane's fill-count loop keeps 72.5 ps.
* The partitions' GDS files carry write timestamps, so a rebuild gives the same layout in a GDS
  that the top's levels check sees as new; `make signoff` rebuilds all levels together, which
  keeps them consistent.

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
