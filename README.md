# Autonoe-HJE

Autonoe-HJE is the radix-partitioned hash join engine of a database accelerator, built in ASAP7
for 1.1 GHz. A host programs it over a register ring and streams 64-bit rows in over a 512-bit
AXI4-Stream port. The engine partitions the rows by a radix field of their CRC-32C hash into
chains of 4 KB pages written over a 512-bit AXI4 write port, or builds a 4,096-entry hash table
from them, or probes that table and returns the matches over a 256-bit AXI4-Stream port. It is
hardened as three levels: four scatter lanes (`hje_lane`, eight 128x64 register files each), one
join unit (`hje_join`, eight 256x128 memories) and the top (`hje_top`, with the head and tail
memories).

![hje_top after routing: the partitions in one row under the top strip, colour showing the placement density of the top's own cells](runs/img/hje_top_final.png)

## Targets and measured results

Figures name the run record in [runs/](runs/runs.rst) that made them. Nothing here is signed off:
only a whole run of the sign-off command ending in SIGNOFF PASS at every level counts, and none
has yet. The RTL is frozen at commit 443dc8d (see below).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock, slow corner (SS, 0.63 V, 100 C) | 909 ps | setup: lane +2.8 ps, join unit +33.6 ps; top -107.5 ps at 171 of 20,095 endpoints (lane 2 to page writer) | r07, r08, r09 |
| Hold, every corner | 0 ps or more | lane +15.5 ps, join unit +9.9 ps, top +8.7 ps (FF) | r07, r08, r09 |
| Partition pass, uniform keys | 7,000 rows per kcycle | 7,099 | r07, r09 (bench) |
| Probe latency without contention, up to sixteen results a beat | 12 cycles | 12 (10 with unique keys) | r08, r09 (bench) |
| Fill-count loop slack (reserve for the fill-count change) | 100 ps | 129.3 ps after routing | lane flow at 09fbccc |
| Port budgets: rows and writes, results, ring | 364, 455, 2,500 ps | held by the constraints in the top's whole run; slack as above | r09 |
| Die | 1.5:1 rectangle | 403.38 x 268.92 um (1.500:1) | r09 |
| Starting utilization, lanes and join unit | 46% and 48% | 45.66% and 47.81% on the floorplan, 50.17% and 54.18% at the end | r07, r08 (utilization script) |
| Partition channels | 12 um or less | 11.18 to 11.72 um | r09 (utilization script) |
| Routing layers | partitions M1 to M5, top to M7, M8 and M9 power | partitions route M2 to M5, the top M2 to M7 (M6 and M7 over the partitions); no signal wire on M8 or M9; routing check passes at every level, 0 router violations | r07, r08, r09 |
| Clock slew | 60 ps at TT | lane 50.3 ps, join unit 37.3 ps, top 64.1 ps at 2 of 9,578 register clock pins | r07, r08, r09 |
| Static IR drop per level | 1.5% per rail | lane 0.85%, join unit 0.37%, top 11.0% on VDD into the join unit (fails) | r07, r08, r09 |
| SLVT share | 32% of cells | lane 1.3%, join unit 8.8%, top 3.9% of placed cells | r07 to r09 |
| Cells (estimates) | lane 20,000, join 20,000, top 11,000 | synthesis: lane 23,181, join 36,636, top 30,696 | r07 to r09 |

## What is closed and what is open

Closed, as of the commit that carries this file:

* Full-size RTL of every unit, the reference model and the self-checking testbench, with the
  six cases of the plan's second reading (review rows R24 to R29) each covered by a directed run.
  In CI at commit 1c9b7bd the top's bench passes under the sign-off command with 100% of lines
  and branches, 86.7% of mutants caught (95.0% in control logic), 7,099 rows per kcycle and a
  probe latency of 12; the join unit's bench passes with 100% of lines, branches and mutants.
* Every level reached GDS from the committed flow and had a whole run of the sign-off command in
  both modes at SS, TT and FF: lane r07, join unit r08, top r09.
* The join unit passed every check of the design in r08; its only failures were stale rows of
  signoff/pending, since removed.
* The lane passed every check but clock slew in r07; the fix (leaves of 12 registers) passes the
  clocks, slack and electrical checks on the committed layout.
* The project's own checks ran on the final netlists (r09): scan shift and the four-state reset
  check on each level and on the top with its partitions, utilization and channels, SLVT share,
  clock levels at SS, TT and FF, and flat timing across the levels in both modes, which fails
  only on the top's setup miss below.
* RTL freeze, declared at commit 443dc8d: from now on an RTL change needs a reason from a report,
  a review or a failing test.

Open (signoff/pending lists each with its figure):

* No level is signed off. The top misses setup by 107.5 ps at SS on 171 paths from lane 2's
  outputs into the page writer: hold buffers added for the fast corner, where the partitions'
  registers run ahead of the top's, sit on the same paths (r09). The top's detailed route also
  proved fragile: with the frozen RTL one build stopped at 4,601 router violations and another
  routed clean (r09).
* The top's static IR drop reaches 11.0% on VDD (8.2% on VSS) into the join unit, against 1.5%;
  two register clock pins at the page writer's tail stage see 64.1 ps of slew at TT; its DRC
  finds 495 M6 shapes over the 640 nm vertical width limit at the M5 strap pitch (r09: 21
  checks passed, among them bench, equivalence, gate-level simulation, LVS, routing and
  electrical; power 96.0 mW).
* The lane's whole run predates its clock leaf change; only the clocks, slack and electrical
  checks ran on its final layout.
* The locked planned cell counts are twice the requirements' estimates; signoff/pending lists it.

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
