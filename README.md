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
has yet.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock, slow corner (SS, 0.63 V, 100 C) | 909 ps | setup after routing: lane +8.3 ps, join unit +15.8 ps (r04), top +14.0 ps (r06) | r04, r06 |
| Hold, every corner | 0 ps or more | lane +12.1 ps, join unit +10.2 ps (r04); top -6.6 ps at 2 to 3 port endpoints (r06) | r04, r06 |
| Partition pass, uniform keys | 7,000 rows per kcycle | 7,052 | bench in CI at commit f572fe2 |
| Probe latency without contention | 12 cycles | 12 | bench in CI at commit f572fe2 |
| Fill-count loop slack (reserve for the fill-count change) | 100 ps | 134.0 ps after routing | r04 |
| Port budgets: rows and writes, results, ring | 364, 455, 2,500 ps | constraints hold them; the top is not yet timed on a layout | early runs |
| Die | 1.5:1 rectangle | 403.38 x 268.92 um (1.5:1) | r06 |
| Starting utilization, lanes and join unit | 46% and 48% | 45.66% and 47.80% on the floorplan | r04 |
| Partition channels | 12 um or less | 11.2 to 11.7 um | r06 |
| Routing layers | partitions M1 to M5, top to M7, M8 and M9 power | partitions route M2 to M5 (r05); the top routes on M6 and M7 with 0 router violations (r06) | r05, r06 |
| Static IR drop per level | 1.5% per rail | join unit 0.33% | r05 |
| SLVT share | 32% of cells | lane 4.2%, join unit 4.2%, top 0.7% after synthesis | r01 |
| Cells (estimates) | lane 20,000, join 20,000, top 11,000 | lane 23,189, join 36,177, top 30,355 after synthesis | r01 |

## What is closed and what is open

Closed, as of the commit that carries this file:

* Full-size RTL of every unit, the reference model and the self-checking testbench. In CI at
  commit f572fe2 the bench passes under the sign-off command at every level with 100% line
  coverage (branches 100%, 100% and 99.83% for lane, join unit and top) and the mutant bars met
  (caught: lane 29 of 30 and 19 of 20, join unit 30 of 30 and 20 of 20, top 27 of 30 and 19 of
  20).
* Constraints for the func and shift modes at every level; the early sign-off run passes its
  constraint checks at every level.
* Every level placed at 1.1 GHz within 5% of the period at the slow corner (r03); the lane and
  the join unit routed to GDS with their abstracts and timing views (r04), and the top routed to
  GDS over them with 0 router violations (r06).
* The project's own checks: floorplan and scan targets, SLVT share, flow check, flat timing,
  clock levels, IR split, utilization, scan shift and four-state reset check, each shown to fail
  on a bad input.

Open (signoff/pending lists each with its figure):

* No level is signed off. The join unit had one whole run of the sign-off command (r05): 23
  checks passed, among them slack in both modes at every corner, equivalence, RTL match,
  routing, power and IR drop; gate-level simulation, DRC, LVS and the electrical check failed,
  and each has a fix committed since, not yet rerun whole. The lane's whole run was stopped when
  it found the output port buffer fault fixed in 486b4f5; its layout checks pass.
* The lane and join layouts in the build folder predate that fix and must be rebuilt.
* The top is routed to GDS over the partitions' views (r06) but misses hold by up to 6.6 ps at
  three port endpoints and the slew limit on two clock buffers. The hold and port buffer fixes
  are committed and not yet rerun to GDS; the clock slew has no fix yet. Its whole run, flat timing across the levels on its own parasitics, the clock
  levels check at the slow corner and the IR split are open.
* RTL freeze is not declared.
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
