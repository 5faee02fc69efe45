=========================
Autonoe-HJE design review
=========================

The plan of Autonoe-HJE was reviewed before any design work by reviewers who had no part in it and who were given only the requirements and the plan.
They worked concrete cases through it step by step, recomputed its budgets, and reported only faults they could show with a failing case.
The plan was then fixed, and *Autonoe-HJE specification* and *Autonoe-HJE interface* are written from the fixed plan.
The table lists every finding, the change it caused, and the testbench run or layout report that covers it.
Testbench runs are named by their plusargs.
Rows R14 to R23 are later changes to the architecture and the floorplan, described after the plan's findings.
Rows R30 to R32 are fixes after the RTL freeze, each read by a reviewer who got only the requirements and the change.
Row R33 is a change for release 1.1, made because the four-state reset check had judged the write port's outputs only from cycle 2,100 after reset. No reviewer has read it yet.
Rows G1 to G5 are the findings of a reading of release 1.1's clock gating plan, made with the requirements, the plan, the specification and the repository before the design work; the plan carried each fix before any RTL changed, and the last column names the run that covers it in release 1.1.
Rows R24 to R29 come from a second reading of the plan and the requirements after the first layouts. Each case got a directed testbench run on the design as it stood, and the design was changed only where that run or the reading showed a fault.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The lane buffers were planned on a single-port 128x64 SRAM, with page reads squeezed into cycles without row writes, while the kit offers fakeregfile_128x64 with a separate write and read port (8.36 x 33.6 um).
     - high
     - The lanes use fakeregfile_128x64. Row writes take the write port and page reads the read port, and the lane's area and outline were derived again.
     - the floorplan check script (macro masters and orientation), test=workload
   * - R2
     - A build that spills 13 rows sends a second spill beat of 5 rows, but beats carried no row count, so the strobes could not mark the 5 rows and no register reported how many rows spilled.
     - high
     - Every beat carries an 8-bit mask of valid rows, which sets ``wr_wstrb``, and SPILL_COUNT counts the spilled rows.
     - test=spill (13 and 16 spilled rows, memory bytes, strobes and counter)
   * - R3
     - A chain whose last page half is exactly full, such as 24 spilled rows or about one chain in eight of a pass, never received a beat marked last, so its tail was never written.
     - high
     - At the end of a job every chain that received rows gets exactly one last beat, which has no valid rows when its final half has already left, and the writer then only records the tail.
     - test=spill (24 spilled rows), test=workload (every tail checked)
   * - R4
     - With ``wr_wready`` low, 32 writes outstanding and one address accepted ahead of its data, a pulse on ``rst_n`` left stale responses that upset the outstanding count after reset, and the next data beat paired with the stale address.
     - high
     - Write data is presented no later than its address. The write port drains, sending the data it owes and taking every response, before it takes the reset, and the engine answers ring requests with an error until then.
     - test=reset_write (reset in mid-traffic with ``wr_wready`` low, command in the first cycle after reset)
   * - R5
     - The table banks are not cleared by reset, so after power-up about 256 random entries were live, and a build rerun after a reset at the same epoch stored its rows twice.
     - high
     - The join unit rewrites all buckets when it leaves reset and when the epoch wraps from 15 to 1.
     - test=epoch (reset in mid-build, rerun at the same epoch, probe without duplicates, epoch wrap), gate-level runs from random start states
   * - R6
     - A ``clk`` reset of 4 cycles that falls after the ``clk`` side has carried out a ring write, but before the acknowledge has crossed, made the write happen again after reset, and a reset shorter than a ``ring_clk`` period could go unseen by the ring side.
     - medium
     - The crossing is an edge-based toggle handshake whose ``clk``-side edge register resets to the value it sees. The ``clk`` reset is stretched to at least 16 cycles, and requests during it get an error answer.
     - test=reset_ring_command (reset pulses of 1 and 4 cycles at every offset across a ring command write), test=ring (ring accesses right after a ring reset)
   * - R7
     - The page-half change adds about two gate levels, about 100 ps at SS, to the one-cycle fill-count loop after the clock tree is frozen, and the plan kept no slack for it.
     - medium
     - The base loop keeps at least 100 ps of setup slack at SS, with spare AO cells, which serve as selects, beside it. The null-key enable is timed as an ordinary one-cycle path.
     - the fill-count loop slack report, in every lane run and in the change's run
   * - R8
     - Issuing probe rows half beat by half beat reaches four different banks in only 41% of halves, which gives about 2.4 rows per cycle.
     - medium
     - An issue window sends up to four rows a cycle to different banks, and a reorder buffer restores probe order, for about 3.9 rows per cycle in the plan. As built, the window holds three half beats and issues from any position through four lanes (commit 82ca09a).
     - test=probe_rate (3,820 rows per thousand cycles, commit 1324612, order checked by the scoreboard)
   * - R9
     - With 32 outstanding single-beat writes the port keeps 0.89 beats per cycle only if responses return within 36 cycles, and at 100 cycles a pass falls to about 2.6 rows per cycle.
     - medium
     - Up to 255 writes may be outstanding, and the NoC router's response latency is taken to be at most 200 cycles.
     - test=workload (100 cycles of response latency, throughput figure printed)
   * - R10
     - When edges were counted the same way at both ends, the planned probe path took 11 cycles rather than 10, so using both spare stages would break the bound of 12.
     - medium
     - The latency is defined in edges from acceptance to the first edge at which the last result is valid. The plan's count was 10. The top's result boundary register (commit 6b024f2) and the join unit's lane registers (commit 82ca09a) each added one edge, so the count became 12, the bound itself. R28 later took two stages out, so a beat of sixteen results meets 12 and unique keys give 10.
     - test=latency (``FIGURE probe_latency``, 12 at commit 5a1d6bf)
   * - R11
     - Each bank pair of the join unit sent 532 signals through a 10 um channel of 488 vertical tracks, and about 1,080 join pins sat over macros, reachable only on M5.
     - high
     - Compare and insert moved into a slice beside each bank, so the crossbars carry about 74 bits out and 62 bits back. Spill rows leave one at a time and are packed in the top, and the crossbars sit in a band along the north edge (moved by R16).
     - global-route congestion map of hje_join in runs/
   * - R12
     - A ring answer did not say which node sent it, a request for a busy node could not be forwarded, and there was no way to mark an error answer.
     - low
     - Every node increments hops on each answer it forwards, packets carry an error bit, and a busy node answers at once with the error set.
     - test=ring (accesses at several hop distances and to a busy node)
   * - R13
     - The count of wires crossing the middle of the die left out the join unit's 256-bit input bus, so it came to about 1,300 instead of about 1,560.
     - low
     - The wire budget of the floorplan and the estimate of the top's repeaters include the bus.
     - global-route congestion map of hje_top in runs/
   * - R14
     - At the first synthesis a lane with the plan's 64 partitions took 25,349 cells against the estimate of 20,000, and the lane's core, the partition height and the die grow with it.
     - high
     - The fan-out is 32, which the requirement accepts, and the lane takes 18,455 cells (commit d417504). The radix field of pass p is hash bits 5p+4 to 5p. Chain numbers and partition fields keep six bits, so partitions 32 to 63 are unused and their histogram counters read 0.
     - synthesis cell counts of the lane at both fan-outs, test=workload, test=multipass
   * - R15
     - A lane input credit takes nine cycles to come back and a join input credit six. With the plan's 8 lane credits the lanes could never take a beat every cycle, and because the four lanes are fed in lock step they stalled on the slowest, so the workload run gave 6,243 rows per thousand cycles against 7,000. The join unit's 4 credits, two per beat, held probes to 2,289.
     - high
     - The lane's input FIFO holds 16 entries (32 row slots) and the join unit's input buffer 8 half beats, with the top's credit counters to match (commit 199dc85).
     - test=workload (7,032 to 7,067 rows per thousand cycles, seeds 1 to 3), test=probe_rate
   * - R16
     - The join unit's bank rows stood 2.16 um apart with the crossbars in a band along the north edge. Only M5, running north and south, crosses a macro, so logic that joins the west and east channels had to sit over the lower macros, and the placed design's global route overflowed 13,800 edges (6,700 with an 8.64 um gap).
     - high
     - A logic band between the two bank rows holds that logic, and the crossbars sit mostly in that band and in the channels. A band of 17.28 um still left 1 to 418 overflowed edges as the netlist and the height changed, and 19.44 um left 0 to 4 (commits aae30ed and 3bc946b). At the partition height of R19 the unit is narrower, two edges above the lower west bank stayed over capacity with 19.44 um, and the band is 25.92 um (commit 5b8f40e).
     - global route of hje_join in r04 (no overflow, 25.92 um band)
   * - R17
     - The head and tail macros, 42 um tall, stood in the strip over the middle of the router interface, where most wires cross and the write address pins are. They closed the strip's lower layers, and the placed top's global route overflowed 7,200 edges.
     - medium
     - The head and tail macros stand over lane 0, with their pins facing each other across a channel that holds their logic (commit 00c2585).
     - global-route congestion map of the placed hje_top (no overflow at that commit). R21 later raised the strip around them.
   * - R18
     - With the partition height of 213.84 um derived from the first synthesis, the 1.5:1 die left channels of about 18 um between the partitions, above the 12 um limit.
     - medium
     - The partitions were made 198.72 um tall, which gave a die of 369.36 x 246.24 um with 11.13 um channels, the lanes 47.736 um and the join unit 111.618 um wide (commit 9e0bf36). R19 replaced these figures.
     - the floorplan check script (channel widths and aspect), global-route congestion map of hje_join
   * - R19
     - The lane with the 16-entry input FIFO of R15 synthesizes to 23,055 cells, and its floorplan at 46% utilization and 198.72 um comes out 56.916 um wide. Four such lanes and the join unit leave about 4.3 um for each channel of the 369.36 um die.
     - high
     - The lane's outline was derived again from its core at 46% utilization, which gave channels of 3.9 um at the 198.72 um height, too narrow for the router's 73 control pins above the channel between lanes 1 and 2. The partitions are now 211.68 um tall, the lanes 53.622 um and the join unit 120.366 um wide, and the die was 388.8 x 259.2 um with 9.06 um channels (commit 5b8f40e, r04). R21 later widened the die.
     - floorplans of r04 (45.66% and 47.80% utilization), the floorplan check script
   * - R20
     - The join unit alone took 3.77 rows per cycle with ideal credits (commit 82ca09a, unit testbench), but the probe_rate run at the top gave 3,222 rows per thousand cycles against the testbench's 3,500. The limit was the four result credits. A blocked output sent beats that held only the results retired in one cycle, and four credits over a five-cycle round trip carry 0.8 beats per cycle.
     - medium
     - Results that find no result credit wait in the result register, and later results join them, so a blocked output sends fuller beats (commit e46079a). The input buffer stays at eight half beats, because ten entries with early credits gained only 3,820 to 3,831 (commit 368b637).
     - test=probe_rate (3,831 at commit e46079a, 3,820 at commit 368b637)
   * - R21
     - In the 45.36 um strip the head and tail memories stood 2.16 um above lane 0's pins. The top's boundary registers and wires packed that gap to 157% of what detailed routing can fill, the top's global route was 165.5 ps short (TNS -884 ps), and its detailed route was stopped at 457,907 violations (r04).
     - high
     - The strip is 55.08 um, so the memories stand 10.8 um above lane 0's pins, in a 403.38 x 268.92 um die with channels of 11.2 to 11.7 um. After global placement the registers that capture partition outputs move to 2.43 um above their pins (commit 8b2266b).
     - global route of the placed hje_top at commit 8b2266b (-0.7 ps, TNS -0.7 ps, no overflow, no spot over 121%, from the commit message), then the top's detailed route and whole sign-off runs from r14 on (routing check passes, 0 router violations; r23 for release 1.0).
   * - R22
     - The lane's eight register files stood in two rows of four, so the lower row's data to the north had to pass the upper row in two 11 um channels, and detailed routing left 1,770 violations there (r04). Macro pins a track off the M4 grid left 5 to 24 more.
     - high
     - The register files stand as four rows of one mirrored pair around one 35.8 um channel, with both macro columns on the M4 tracks (commits 07ff6f6 and 0d01bb9).
     - detailed route of hje_lane in r04 (0 router violations)
   * - R23
     - The sign-off command's electrical check found 13 of the join unit's row inputs wired straight into gates (r05), and the lane's ``scan_out[0]`` and ``scan_out[1]`` on the last flop of a chain that also drives its function. The first output buffers left the driver on the net named like the port, so the written netlist drove 102 of the lane's output bits twice, which the structure and equivalence checks and the join unit's gate-level runs found.
     - medium
     - Every input port gets a buffer at placement (commit ead40e7). Every output port whose driver also feeds logic inside gets a buffer of its own, the port keeps its net, and the driver and inside loads move to a new net (commits 9f3ef98 and 486b4f5).
     - the lane's layout checks under the sign-off command at commit 9f3ef98 (electrical passed, +3.0 ps setup, +14.3 ps hold), equivalence of the placed lane with its RTL on a fresh clone (commit 486b4f5), and the whole sign-off runs r07 to r09 (structure, equivalence, gate-level simulation and electrical checks pass at every level).
   * - R24
     - After power-up the write port's flops hold random values, say 37 writes outstanding, and no router owes a response. A port that waits for every response before it takes its reset would keep the engine busy for ever, and so would a whole-chip reset in mid-traffic in which the router forgets its writes.
     - high
     - Already handled by the drain bound. The bound's timer is cleared by the synchronized reset alone, and at 2,047 cycles after the reset is released the port takes its reset whether or not it still drains. No fix was needed.
     - test=reset_write and test=reset_ring_command from random starts (valids fall by edge 2,052, the ring is served in time, a job then runs), and the whole-chip reset in test=reset_write with 100 writes that the router forgets
   * - R25
     - The router takes write data D0 but holds ``wr_awready`` low, and then ``rst_n`` is asserted. If the port withdrew ``wr_awvalid`` and reset, the router would pair the next address with D0 and every later page would be shifted.
     - high
     - The drain already presented the address of every W beat it had presented and held both valids until accepted. The directed test found a related fault: ``wr_awid`` followed WRITE_ID, which is reset in the drain's first cycle, so an owed address changed its ID while stalled. The port now holds ``wr_awid`` through the drain (commit 356aab8).
     - test=reset_write (four W beats taken with ``wr_awready`` low for 100 cycles, then a clk reset; address, ID and payload held, every response taken, the next job compared with the model)
   * - R26
     - A ring reset alone, after an odd number of register accesses, returns the request toggle to 0, and the clk side sees a false edge and repeats the job command or reads address 0.
     - medium
     - The toggle was already reset only while the node saw the clk domain in reset. Reading the handshake found a window left: the node sees the clk reset through a synchronizer, two or three ring_clk cycles late, so a ring reset just after the clk domain left reset gave a false read of address 0 (33 of 120 trials in a directed simulation). The node now returns its view through a synchronizer, and the clk side follows the toggle until that copy falls (commit ec5d11d).
     - test=ring (ring reset alone after an odd count of accesses, the last a job command, registers unchanged, next request served; and a sweep of ring resets across the end of a clk reset). The false read changes no register, but it holds the handshake open, so the ring monitor's node assertion (no access without a request the node took, *Autonoe-HJE verification plan*) sees the node refuse a request that it must serve. The sweep's eleven trials with a two-cycle ring_rst_n pulse put the node's reset end inside its lag window. With ec5d11d reverted in a scratch copy, test=ring fails (node refused a read at ring slot 12716, 63.6 us); with the fix it passes (commit 118a01e)
   * - R27
     - Results leave four to a beat, so a beat with one match followed 1,000 cycles later by the next beat could wait past the bound, and a job whose last match is in beat 10 and whose ``rows_tlast`` is in beat 50 has no result left to carry ``res_tlast``.
     - medium
     - Already handled. Results are never held for later beats (partial beats carry ``res_tkeep``), and every probe job ends with exactly one beat with ``res_tlast`` and ``res_tkeep`` zero.
     - test=latency (a one-match beat, then 1,000 idle cycles; matches in beats 1 to 10 with ``rows_tlast`` in beat 50)
   * - R28
     - A row gives a result for each live entry with an equal key, so eight probe rows in eight banks that each match twice give sixteen results and four result beats. The last beat reached the pins at edge 14, against the bound of 12, while the unique-key latency run read exactly 12.
     - high
     - Two stages came out of the path: the join unit's half-beat register takes rows 0 to 3 from the pins, and a half that finds the issue window empty goes straight to the lane registers (commit 2b1fac5). The latency is now 12 with sixteen results and 10 with unique keys.
     - test=latency (FIGURE probe_latency is the worst of unique, one-match and two-match beats), and a build in test=spill whose halves alternate between bank groups, which fails with the direct path's write-back guard removed
   * - R29
     - A head is written only at a chain's first beat and holds a 4-bit tag chosen by the host, so a chain that gets no rows keeps its old head, and after 16 jobs a reused tag makes it look current. Heads were not cleared after reset either, so random heads could look current after power-up.
     - medium
     - Tag 0 is never current, and a pass or build with tag 0 is refused. All 256 heads are cleared to 0 after every clk reset, and a pass or build whose tag was used since the last clear first clears them (256 cycles) and then runs (commit 443dc8d).
     - test=tags (heads after power-up and after a reset in mid-job, tag 0 refused, 17 jobs with a reused tag, head reads during a clear, no clear for a tag used only before a reset), and every run's stale-head checks against the model
   * - R30
     - The top's whole run read setup -107.5 ps at SS from ``u_lane2/out_valid`` into ``g_entry[2].arrival_data``: the 555 load enables of each lane's boundary register hung on the partition pin, so a 0.44 ns buffer tree followed the lane's output in the same cycle (r09, r12).
     - high
     - After the RTL freeze, with r09 as its reason: the boundary register loads from nine registered copies of an open flag, ``!(arrival_full & entry_full)``, worked out a cycle ahead (commit 71a39dc). A reviewer given only the requirements and the change accepted it with conditions: synthesis keeps the nine copies, a whole run shows the path and the paths into the flag met, the bench kills a stuck-open flag and per-copy faults, power is read again, and the two-credit dependency is written down. The nine copies per lane stand in the synthesized netlist (36 registers at commit 12d15e3).
     - The flag stuck open, and each of the nine copies stuck open in one lane at a time (hand mutants in a scratch copy), fail test=workload, test=multipass, test=backpressure, test=range, test=reset_write and test=ring; the cases the reviewer named are counted per run in *Autonoe-HJE verification plan* (Page writer boundary register); the top's whole run (r14). The three properties the reviewer asked for (valid implies open, the copies equal, the flag's definition) are assertions in the page writer for each lane (commit 136b69b), and the top bench passes 16 of 16 with them. Each fails the bench alone in a scratch copy that breaks it (lane credits started at 3, the header copy stuck open, every copy stuck open), and the synthesized top is unchanged (30,980 cells)
   * - R31
     - The top's grid landed 0.99 um tall via stacks on M6 against the deck's 640 nm width limit (495 M6.W.2 faults in r09), and its M8 and M9 pitches came from no current estimate.
     - medium
     - M8 straps of 0.4 um and M9 straps of 2.0 um, each every 10.8 um a net, derived in the specification's power plan from the lane's current (commit e84507f); the landings are 0.366 um tall. The reviewer accepted it with conditions: the sign-off drop figure, M9 fed along its length in the integration notes, the corner and shares of the drop budget with the strip's own current, a hand electromigration check, and a DRC with no M6 width fault on a layout with the placement change of R32.
     - DRC and ir of the top's whole run (r14); the sign-off drop is listed as a fault of the command's feed model (r11, signoff/pending), and reads 10.1% on VDD and 6.8% on VSS on the committed grid (r18). The budget is taken at the typical corner's power (TT at 0.7 V, 1.1 GHz, workload activity), and the specification's power plan gives each level's share with the current through it: the top carries 533.2 mA a net, 31.5 mW of it the strip's own, and the strip's cells are held to the top's 1.5% (commits fbb3705 and 06eddd7, figures of r10 and r16). The M9 straps are fed along their length in the integration notes. The hand electromigration check takes the branch currents of our own drop analysis on r16's layout (scripts/grid_em.py, commit 655762d). The kit's technology LEF has no current-density rule, so no limit is named. The densest points are 1.8 mA/um in an M8 strap, 0.115 mA a cut in a stack into a lane and 0.022 mA a cut in a V8 array, and the largest M9 strap takes 37.8 mA. The command's run, which feeds each partition at its pins' centres, gives 20.2 mA/um, 1.27 mA and 0.27 mA a cut there. The top's whole run on the committed grid, with the stacks over the lanes' memory columns of r16 and the placement change of R32, passes DRC with no M6 width fault (r21)
   * - R32
     - Every boundary register cone was moved to one point 2.43 um above its partition pin, so about 4,500 cells were legalized into an 8 um band at about 100% density; one r09 build stopped at 4,601 router violations there, and hold repair found no room.
     - medium
     - Each cone goes to the nearest 2.16 x 1.08 um bin above its pin with room under a 50% density cap (commit 04def0a). The reviewer accepted it with conditions: keep the bins to the strip or show that the channels still route, name the one cone left unplaced and give it a fallback, post-route timing in both modes with flat timing on the boundary paths, the cause of the boundary hold buffers, and a clean rebuild with the grid change and no route or DRC fault.
     - r13 (two builds with the same routed DEF and 0 router violations) and the top's whole run (r14). On r18's routed top (DEF sha256 47da6515) the bins are not kept to the strip: 235 of the 2,685 cones have cells in the channels (520 cells, 218 of them flops), all within 27 um of the partitions' north edge. The channels still route. Cells other than fill cover 1.9% to 7.1% of each channel, the busiest part (the upper 20 um of the channel between lanes 1 and 2) carries routed wire on 57% of its M5 tracks and at most 39% of the others, the global route ends with no overflow, its tightest area lies in the strip above lane 1's pins, and the detailed route has 0 violations. That build spread all 2,685 cones, so no cone is left unplaced there. The farthest, ``g_entry[1].arrival_data[12]`` at lane 1's pins, went 39.96 um from its pin against a reach of 40 um. A cone that finds no bin within its reach is now named in the placement log by its partition pin and register, and takes the nearest bin with room at any distance once every other cone has its bin (commit 7981ac8). The committed top still spreads 2,685 of 2,685 cones within the reach, and its placed DEF is the same file as before (sha256 3a070908). A scratch run with the reach cut to 4 um named 2,177 cones and placed them up to 42.12 um from their pins, and one at 30 um named 264, the farthest at 48.60 um
   * - R33
     - At power-up the write port's registers hold random values, and its drain ran on them until its bound, 2,047 cycles after the synchronized reset was released. In the four-state reset check of release 1.0's routed top, ``wr_awvalid`` and ``wr_wvalid`` were unknown until cycle 2,048 after ``rst_n`` rose, and ``wr_bready`` until cycle 18. The port could present an address or a W beat with arbitrary contents while the rest of the engine was out of reset, and drop it without a handshake. The check judged the write port's outputs only from cycle 2,100, and the integration notes asked the router to ignore the engine for 2,051 cycles.
     - high
     - A reset held long enough ends the drain while ``rst_n`` is still low. A 32-stage shift register of the synchronized reset replaces the bound's timer, because a counter that starts unknown never becomes known while the reset holds its inputs still. A pulse of up to 28 cycles drains as before, now with no time bound, and a reset of 30 cycles or more resets the port at the 33rd edge after ``rst_n`` falls. Power-up needs ``rst_n`` low for at least 40 cycles, and a reset of the domain alone may last at most 28, both rules of the integration notes (commit aab33ba). The check holds both resets low for 40 ``clk`` cycles and judges every control output from the first cycle after ``rst_n`` rises (commit fc0f65c).
     - The four-state reset check of the synthesized top with release 1.0's routed partitions, in which every control output is known from cycle 0 and which passes from 33 cycles of reset and fails at 32. The same check fails release 1.0's routed top, and its new bad case, a valid reset two cycles after ``rst_n`` rises, fails where the old check passed it. test=reset_write (the chip reset with 100 writes forgotten by the router), test=reset_ring_command and test=tags from random starts, where the port no longer presents a write after ``rst_n`` rises (release 1.0 presented one until edge 2,049). With the shift register's output tied to 0 in a scratch copy, those three runs fail on a write presented after ``rst_n`` rose. Not yet run on a routed top, by the mutant and gate-level runs, or with a long reset of the domain alone while the router answers
   * - G1
     - The clock stage took every memory clock pin off its net and hung it on the nearest register leaf, so a gated memory clock would have been ungated again (the lane staying near 69 mW) or hung behind another group's gate (rows lost). Hung on its gate instead, the pin arrives one gate later: ICGx1 into the register file's 25 fF adds about 73 ps at FF against the lane's +15.5 ps hold.
     - high
     - Memory clock pins stay on their gates' outputs. Each memory gate is placed beside its macro, its clock input hangs where release 1.0 hung the macro pins, only buffer drivers are swapped, and the gate is sized so that the macro pin arrives within a stated margin of its reference: 15 ps behind its register leaf in the lane, no later than the registers that write the memory in the join unit and the top (*Autonoe-HJE specification*, Gates in the clock tree; commits 17778f6, 95b5f39 and c840d54).
     - r26 (*Runs*, r26): every memory clock pin on its gate's output; hold passes at every memory input in each partition's whole run and in the top's (worst at FF by the flow: lane 30.5 ps, join unit 16.4 ps, top 18.0 ps); hold cells at the memory inputs 228, 406 and 3 against release 1.0's 68, 1,362 and 8, counted the same way on both releases' final netlists; clock slew and port register skew pass at every level that was signed off. The own clock-level check read the boundaries -23.2 to +33.5 ps apart over SS, TT and FF (limit 45.5 ps), and the gates' enable paths are timed by the command's slack check at SS with the same uncertainty.
   * - G2
     - Revision B's new register joins the nearest control register's leaf. If that leaf is gated, a ring write of the options register leaves the gate closed and ``null_key_drop`` never sets; if synthesis gives the register a gate of its own, the frozen clock tree changes.
     - high
     - Revision A keeps the options register's neighbours ``write_id``, the status flags, the job sequence and the head clear on the ungated clock, and revision B keeps ``null_key_drop`` on a hold multiplexer with no gate (commits 6a32f45 and eb668df). The top's change stage hangs the new register on the nearest control register that no gate drives (commit c149ac5): the five nearest sat behind ``u_control.u_gate_access``.
     - Not yet covered in release 1.1: revision B's top was not signed off in r26, so neither the null-key directed test on its final netlist nor its frozen check has run. r26's change stage hung ``null_key_drop`` on ``clknet_leaf_167_clk``, a leaf of the free clock.
   * - G3
     - Holding the gates' test enables at ``scan_en`` = 0 in shift would make each gate follow an enable computed from shifting flops, so chains skip or repeat bits. The scan shift simulation's cell models come from Liberty, where the kit's gate has no output function, so flops behind a gate would never see an edge.
     - high
     - In shift mode ``scan_en`` and every gate's test enable are 1; the hold of ``scan_en`` at 0 in the sign-off configurations serves functional equivalence only. The shift simulation models the kit's clock gate itself (commit 67bf60a).
     - The scan shift check's test case, with chains behind a gate held open by ``scan_en`` and behind one whose test enable is tied low, fails on the second (``make test-checks``, in CI). Scan shift through every chain of every level of revision A on r26's layouts, with the gate model: 0 failures. Revision B's scan shift on release 1.1 has not run.
   * - G4
     - Gating the memory ports alone met the first goals (lane 32.4 mW against 35, top 201.6 against 220), and the total goal of 220 mW lay above the sum of the level goals (202.8 mW), so it could never bind. Some registers named for gating load every cycle with no enable (the join unit's bank pipelines and input entry, the lane's page gather).
     - medium
     - Goals from the Liberty floor plus a register share: lane 30 mW, join unit 35 mW, the top's own cells 20 mW and the whole block 183 mW (commit 2e83cc2). Register gating takes only registers that hold under an enable, or whose readers are qualified by a valid bit, each group with its expected saving (*Autonoe-HJE specification*, Register groups).
     - The power check of each level in r26: lane 15.76 mW, join unit 28.22 mW, the top's own cells 11.70 mW and the whole block 105.04 mW (goals 30, 35, 20 and 183 mW); revision B's lane 15.77 mW and join unit 28.23 mW.
   * - G5
     - The change generator read only combinational functions and flip-flop next states from Liberty, so a clock gate was a black box matched by instance name; gates renamed or regrouped by revision B's synthesis would stop it, and it never rewires a clock pin.
     - medium
     - Every gate is an instance of the wrapper with a fixed instance name, so names and groups are the same in every synthesis of both revisions; the generator reads the gate from Liberty, matches it by name, compares its enable, test enable and clock inputs, and stops with its own message on a gate added, removed or renamed (commit 804ec15).
     - r26: revision B's change stages generated their edits on the gated revision A at all three levels with every gate matched by name, and the equivalence tool proved each final netlist equal to the patched RTL. The join unit's change then missed setup at sign-off (*Runs*, r26).

The later changes got the same kind of check as the plan's findings, a concrete failing case with its figures and a run that covers the fix, without a separate review.
The fan-out came from the first synthesis, the credits and R20 from the testbench's workload and probe rate runs, R16, R17 and R21 from the global route of a placed design, R19 and R22 from the floorplans and the router, and R23 from the sign-off command's checks.
The join unit's floorplan was redesigned within the requirements as the risk left by R11 foresaw, and its utilization was not lowered.

R21 and R23 are now covered by whole runs. The top has been detail-routed and has passed the sign-off command's routing check with no router violation in every whole run since r14, and both partitions have passed their whole runs, the electrical check included, since r10 (release 1.0's figures are from r23).
Three points stay open.
R33 has had no separate reading; its check has now run on release 1.1's routed top (r26), with every control output known from the first cycle after ``rst_n`` rises.
G2 is not yet covered, since revision B's top has not been signed off on release 1.1 (r26).
The join unit still does not reach the 3.9 rows per cycle that R8 promised. Its issue window holds three half beats (12 rows), and it takes 3.73 to 3.77 rows per cycle with ideal credits in the unit testbench (commits 82ca09a and e46079a) and 3,820 rows per thousand cycles at the top (commit 1324612), which meets the testbench's 3,500.

The other runs of the testbench (test=backpressure, test=range) cover the interface's rules for held ports and page range exhaustion, which no finding concerned.

Any further change to the architecture is checked in the same way, and its failing case, fix and covering run are added to this table.
