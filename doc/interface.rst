=====================
Autonoe-HJE interface
=====================

Autonoe-HJE takes rows on a 512-bit AXI4-Stream port, writes partitioned pages and spilled rows to memory through a 512-bit AXI4 write port, returns join results on a 256-bit AXI4-Stream port, and is programmed through a register ring.
All data ports are synchronous to ``clk``, and the ring ports to ``ring_clk``.
This document defines everything seen at those ports and in the registers, and it is the reference for the testbench and the model.
The structure behind it is described in *Autonoe-HJE specification*.

The AXI4 and AXI4-Stream handshake rules apply unchanged.
A transfer takes place on a rising edge of ``clk`` at which valid and ready are both 1, and a source holds its valid and payload until the transfer.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - reset of the ``ring_clk`` domain, active low
   * - ``rows_tdata``
     - in
     - 512
     - ``clk``
     - eight rows, row i in bits 64i+63 to 64i
   * - ``rows_tkeep``
     - in
     - 64
     - ``clk``
     - bit 8i marks row i present, the other bits are ignored
   * - ``rows_tlast``
     - in
     - 1
     - ``clk``
     - last beat of the job
   * - ``rows_tvalid``
     - in
     - 1
     - ``clk``
     - rows beat valid
   * - ``rows_tready``
     - out
     - 1
     - ``clk``
     - engine takes a rows beat
   * - ``wr_awid``
     - out
     - 4
     - ``clk``
     - write ID, from register WRITE_ID
   * - ``wr_awaddr``
     - out
     - 40
     - ``clk``
     - byte address of a 64-byte beat
   * - ``wr_awlen``
     - out
     - 8
     - ``clk``
     - constant 0 (one beat)
   * - ``wr_awsize``
     - out
     - 3
     - ``clk``
     - constant 6 (64 bytes)
   * - ``wr_awburst``
     - out
     - 2
     - ``clk``
     - constant 1 (INCR)
   * - ``wr_awvalid``
     - out
     - 1
     - ``clk``
     - write address valid
   * - ``wr_awready``
     - in
     - 1
     - ``clk``
     - write address taken
   * - ``wr_wdata``
     - out
     - 512
     - ``clk``
     - write data
   * - ``wr_wstrb``
     - out
     - 64
     - ``clk``
     - byte strobes
   * - ``wr_wlast``
     - out
     - 1
     - ``clk``
     - constant 1 (every burst is one beat)
   * - ``wr_wvalid``
     - out
     - 1
     - ``clk``
     - write data valid
   * - ``wr_wready``
     - in
     - 1
     - ``clk``
     - write data taken
   * - ``wr_bid``
     - in
     - 4
     - ``clk``
     - response ID, not checked
   * - ``wr_bresp``
     - in
     - 2
     - ``clk``
     - write response
   * - ``wr_bvalid``
     - in
     - 1
     - ``clk``
     - write response valid
   * - ``wr_bready``
     - out
     - 1
     - ``clk``
     - engine takes a write response
   * - ``res_tdata``
     - out
     - 256
     - ``clk``
     - four results, result i in bits 64i+63 to 64i
   * - ``res_tkeep``
     - out
     - 32
     - ``clk``
     - bits 8i+7 to 8i are all 1 when result i is valid, else all 0
   * - ``res_tlast``
     - out
     - 1
     - ``clk``
     - end of a probe job's results
   * - ``res_tvalid``
     - out
     - 1
     - ``clk``
     - result beat valid
   * - ``res_tready``
     - in
     - 1
     - ``clk``
     - aggregator takes a result beat
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - a packet is in this ring slot
   * - ``ring_in_data``
     - in
     - 48
     - ``ring_clk``
     - incoming packet
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - a packet is in this ring slot
   * - ``ring_out_data``
     - out
     - 48
     - ``ring_clk``
     - outgoing packet
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 selects scan shift, 0 in functional mode
   * - ``scan_in``
     - in
     - 25
     - chain's clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 25
     - chain's clock
     - scan chain outputs

The rows stream uses no other AXI4-Stream signal (no ``tstrb``, ``tid``, ``tdest`` or ``tuser``), and the results stream neither.
The write port has no read channels.


Hash
====

The hash of a key is CRC-32C (Castagnoli, reflected polynomial 0x82F63B78, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF) of the four key bytes, key bits 7:0 first.
It is the standard CRC-32C, whose check value over the ASCII string ``123456789`` is 0xE3069283.

Partition pass *p* (0, 1 or 2) sends a row to partition ``hash[5p+4:5p]``, one of 32.
A build or probe row goes to bank ``hash[23:21]`` and table word ``hash[31:24]`` (its bucket).

.. list-table::
   :header-rows: 1

   * - Key
     - Hash
     - Partition, passes 0, 1, 2
     - Bank, word
   * - 0x00000000
     - 0x48674BC7
     - 7, 30, 18
     - 3, 72
   * - 0x00000001
     - 0x9522E17F
     - 31, 11, 24
     - 1, 149
   * - 0x12345678
     - 0xB2131DF3
     - 19, 15, 7
     - 0, 178
   * - 0xFFFFFFFF
     - 0xFFFFFFFF
     - 31, 31, 31
     - 7, 255


Jobs
====

The host starts a job by writing the command register CMD over the ring while the engine is idle (STATUS.busy = 0).
The engine then sets busy to 1 and done to 0, and the command becomes the one that CMD reads back.
A partition pass or build whose tag has been used since the heads were last cleared first clears the heads (see Heads and tails), and its rows are taken only after that.
The job's rows are the rows beats from the first one accepted after the command up to and including the beat with ``rows_tlast`` = 1.
A job ends when that beat has been processed, every page beat and result has left, and every write has its response.
The engine then sets busy to 0 and done to 1, and done stays 1 until the next accepted command or until the host clears it.

.. list-table::
   :header-rows: 1

   * - Kind (CMD bits 1:0)
     - Job
     - When it runs, after any clear of the heads
     - Output
   * - 0
     - partition pass CMD.pass
     - every histogram counter is cleared
     - one chain per lane and partition that receives rows
   * - 1
     - build
     - the table is emptied (epoch advance), SPILL_COUNT is cleared
     - the spill chain, if any row spills
   * - 2
     - probe
     - nothing
     - results on the results port
   * - 3
     - none
     - the command is refused
     -

A command is refused when the engine is busy, when its kind is 3, when it is a partition pass with pass 3, when it is a partition pass or build with tag 0, or while the engine clears the heads after a reset.
A probe may carry any tag, 0 included.
A refused command changes nothing but STATUS.cmd_refused, which it sets, and its ring answer has error = 1.
The pass field is ignored for a build or probe.

``rows_tready`` is 0 while the engine is idle, while the ``clk`` domain is in reset, and from the cycle after the job's ``rows_tlast`` beat has been accepted.
During a job it is also 0 whenever the engine cannot take a beat, for instance while the heads are being cleared before the job runs, while the table is being emptied after an epoch wrap, while results or writes are held back, or while the page range is exhausted.
A job may consist of a single beat with ``rows_tlast`` = 1 and no present rows.


Rows
====

A row is 64 bits, with the key in bits 31:0 and the payload in bits 63:32.
Row i of a beat (i = 0 to 7) is ``rows_tdata[64i+63:64i]``, and it is present when ``rows_tkeep[8i]`` is 1.
The other seven keep bits of a row are ignored, and so is the data of a row that is not present.
Present rows need not be contiguous, and a beat may carry no present rows.
The rows of a job are taken in beat order and, within a beat, in order of i.

In a build the row ID of a row is row bits 59:32 (payload bits 27:0), and row bits 63:60 are not stored in the table.
In a probe the whole 32-bit payload is carried into the results.


Partition pass output
=====================

A partition pass writes the rows of lane j (rows 2j and 2j + 1 of every beat) that go to partition q into chain ``{j[1:0], q[5:0]}`` (chain number 64j + q).
Since q is below 32, a pass uses chains 0 to 31, 64 to 95, 128 to 159 and 192 to 223, and it never writes the heads and tails of the other chain numbers.
The rows of a chain are in input order.
Each lane's histogram counter ``{j, q}`` counts the rows of that chain, so the host can compute every chain's length and the total size of every partition (the sum over the four lanes).
The counters are cleared when every partition pass runs (see Jobs), and builds and probes leave them unchanged.


Build and probe
===============

Table
-----

The table has 2,048 buckets, each with entry 0 and entry 1.
Every build starts with an empty table. It fills the table from its own rows only, and the previous build's entries are no longer found by any later probe.
A build row is inserted into its bucket's entry 0 if that entry holds no row of this build, else into entry 1 if that holds no row of this build, else the row spills.
Rows of one build that go to one bucket are inserted in input order, so which rows spill is fixed by the input.
Duplicate keys are stored like any other key.

A probe looks up the table of the last build.
A probe before any build since the ``clk`` reset finds nothing.
A partition pass leaves the table unchanged.

Internally the table is emptied by a 4-bit epoch rather than by writing it.
The epoch advances at the start of every build (1 to 15, then 15 back to 1), and when it wraps, and also when the ``clk`` domain leaves reset, all buckets are rewritten in 256 cycles.
STATUS.join_ready is 0 meanwhile.
At an epoch wrap the rows port can take the build's first beat in the first cycles after the command, before join_ready falls.
Rows that the port took before the rewrite began wait for it and are inserted after it, and the port takes no further build or probe rows until the rewrite has ended.

Spill chain
-----------

Spilled rows are written as received, all 64 bits, into chain 0, eight to a beat, with the same layout as a partition chain.
The order of the rows in the spill chain is free, so a checker compares them as a multiset.
SPILL_COUNT holds the number of rows spilled by the last build.
A build with no spilled row writes nothing to memory and does not write head 0 or tail 0, although a clear of the heads before the build still clears head 0.

Results
-------

For each probe row, every live entry with an equal key gives one result, entry 0 before entry 1.
Results leave in probe-row order.

.. list-table::
   :header-rows: 1

   * - Result bits
     - Field
   * - 31:0
     - probe row's payload (row bits 63:32)
   * - 59:32
     - build row ID of the matching entry
   * - 60
     - entry index (0 or 1) of the match
   * - 63:61
     - 0

Result i of a beat is ``res_tdata[64i+63:64i]``.
Results are packed from position 0 upward, so a beat with n results (1 to 4) has ``res_tkeep`` = 0x000000FF, 0x0000FFFF, 0x00FFFFFF or 0xFFFFFFFF.
A beat may be partly filled, because results are not held back to fill beats, so a checker compares the sequence of results and not the beat boundaries.
After the last result of a probe job, the engine sends exactly one beat with ``res_tlast`` = 1 and ``res_tkeep`` = 0, whose ``res_tdata`` carries no result.
No other beat has ``res_tlast`` = 1 or ``res_tkeep`` = 0.
Build jobs and partition passes send nothing on the results port.


Write channels
==============

Every write is one 64-byte beat.
``wr_awlen``, ``wr_awsize`` and ``wr_awburst`` are therefore constant (0, 6 and INCR), and ``wr_wlast`` is always 1.
Single-beat writes let the five beat streams share the port beat by beat without holding a burst together.
``wr_awid`` is the value of WRITE_ID at the start of the job.

The W beat of a write is presented no later than its AW, in the same cycle or earlier, and W beats are in the order of their addresses.
The number of writes whose address has been accepted and whose response has not yet been received never exceeds 255.
``wr_bready`` is 1 whenever the ``clk`` domain is out of reset, and during the write port's drain.
Each response counts for one write, whatever its ``wr_bid``.
A response with ``wr_bresp`` other than OKAY sets STATUS.write_error, and the job continues.

The order of the writes is free, except that the W beats follow the order of the addresses and that the first writes to the pages of a job appear on the address channel in increasing page order.
Within a job no byte of memory is written twice.

Memory layout
-------------

A chain is a list of 4 KB pages.
Page *p* occupies bytes p x 4096 to p x 4096 + 4095.
A page holds 63 row beats in slots 0 to 62 and, in slot 63, the link beat with the address of the chain's next page.

.. list-table::
   :header-rows: 1

   * - ``wr_awaddr`` bits
     - Field
   * - 39:12
     - page number
   * - 11:6
     - slot (0 to 63)
   * - 5:0
     - 0

The beats of a chain are numbered by a sequence number *s* from 0 (the number of rows of the chain before the beat, divided by 8).
Beat *s* goes to slot s mod 63 of the chain's page s / 63 (integer division, with the chain's pages counted from 0).

A row beat holds row k of the beat (k = 0 to 7) in ``wr_wdata[64k+63:64k]``, so at bytes 8k to 8k + 7 of the slot, least significant byte first.
``wr_wstrb[8k+7:8k]`` is 0xFF when row k is valid, else 0x00.
Every beat but a chain's last holds eight rows.
A chain of n rows has ceil(n / 8) row beats, and its last row beat holds the remaining n - 8 x (ceil(n / 8) - 1) rows in positions 0 upward.

A link beat has ``wr_wdata[39:0]`` = byte address of the next page, ``wr_wdata[511:40]`` = 0 and ``wr_wstrb`` = 0x00000000000000FF.
It is written when the chain takes its next page, which happens at the first row beat of that page (sequence number 63, 126 and so on).
A chain's last page has no link beat, so a chain that ends exactly at slot 62 of a page takes no further page.

Pages are taken from PAGE_NEXT, which then increments.
Pages are taken in increasing order, in the order the writer needs them, and which chain gets which page number is free.
The writer takes pages PAGE_NEXT to PAGE_LIMIT - 1.
When PAGE_NEXT equals PAGE_LIMIT and a page is needed, the writer stops taking beats, sets STATUS.range_wait and STATUS.range_exhausted, and waits.
It resumes when the host raises PAGE_LIMIT, and no beat is lost or reordered.
range_wait is 0 again once the writer has its page, and range_exhausted stays 1 until the host clears it.
range_wait also reads 0 in a cycle in which the write port has no room for a write, because the writer does not ask for the page then.
The writer sees a new PAGE_LIMIT one cycle after the register changes.
The writer only compares the two registers for equality, so the host must never set PAGE_LIMIT below PAGE_NEXT.

.. list-table::
   :header-rows: 1

   * - Chain rows
     - Row beats
     - Pages
     - Tail slot
     - Last row beat
   * - 13
     - 2
     - 1
     - 2
     - 5 rows, ``wr_wstrb`` = 0x000000FFFFFFFFFF
   * - 16
     - 2
     - 1
     - 2
     - 8 rows
   * - 504
     - 63
     - 1
     - 63
     - 8 rows, no link beat
   * - 505
     - 64
     - 2
     - 1
     - 1 row, in slot 0 of the second page

Heads and tails
---------------

Each chain has a head and a tail, held in the engine and read over the ring.

The head of a chain is ``{tag[3:0], first_page[27:0]}``, the tag of the job (CMD bits 7:4) and the number of the chain's first page.
It is written at the chain's first beat.
A chain that receives no rows in a job keeps its old head, so the host tells current chains by their tag.

Tag 0 is never current, and a partition pass or build with tag 0 is refused.
After every reset of the ``clk`` domain the engine clears all 256 heads to 0 (tag 0, page 0) before it accepts its first command.
It then keeps a record of the tags of the partition passes and builds accepted since the heads were last cleared.
A partition pass or build whose tag is already in the record first clears all 256 heads, then empties the record, records its own tag and runs.
Probes write no heads, so they neither clear the heads nor enter the record.
After a partition pass or build, a head with the job's tag was therefore written by that job, as long as the host gives each job a new tag or reads the heads it needs before it reuses a tag.
For example, passes with tags 1, 2 and 3 run without a clear, and a fourth pass with tag 2 clears every head first, so afterwards the heads with tag 2 are the fourth pass's chains and all other heads are 0.

A clear writes one head a cycle and takes 256 ``clk`` cycles.
Before a job, STATUS.busy is 1 from the command, and ``rows_tready`` stays 0 until the clear has ended.
After a reset, every command is refused during the clear, while STATUS.busy reads 0.
That clear ends before STATUS.join_ready first rises, so a host that waits for join_ready after a reset has its next command accepted.
A ring read of a head during a clear waits for the clear to end and then reads 0.

The tail of a chain is the number of its last page and the number of row beats in that page (1 to 63).
It is written when the chain takes a page, its first page included, and when the chain ends.
Only its value after the job has ended is exact.
A TAIL read returns the page number, and it also copies the number of row beats into TAIL_SLOT, which the host reads next.


Register ring
=============

The ring is a daisy chain of the engines' ring nodes, with the host at both ends.
Each ``ring_clk`` cycle carries one slot in each direction, which holds a packet when ``ring_in_valid`` (or ``ring_out_valid``) is 1 and is empty otherwise.
A node samples ``ring_in_valid`` and ``ring_in_data`` on ``ring_clk``, and drives ``ring_out_valid`` and ``ring_out_data`` from registers.
The output repeats the input stream two ``ring_clk`` cycles later, except where the node changes a packet as described below.

.. list-table::
   :header-rows: 1

   * - Packet bits
     - Field
     - Meaning
   * - 47:46
     - kind
     - 0 read, 1 write, 2 read data, 3 write acknowledge
   * - 45:43
     - hops
     - nodes still to pass (request) or nodes passed since the source (answer)
   * - 42
     - error
     - set in an answer that reports an error
   * - 41:32
     - addr
     - register word address
   * - 31:0
     - data
     - write data, read data or acknowledged data

Requests (kind 0 or 1)
   A request with hops = 0 is for this node.
   The node takes it off the ring, so its slot leaves empty, and serves it.
   A request with hops other than 0 is forwarded with hops decremented by 1.
   A host reaches the node that has n other nodes between it and the host with hops = n.

Answers (kind 2 or 3)
   A node puts its answer (kind 2 for a read, 3 for a write, hops = 0, the request's addr) into the first slot that arrives empty at its input after the answer is ready.
   An answer that passes through a node is forwarded with hops incremented by 1, saturating at 7, so an answer reaches the host with hops equal to the number of nodes between its source and the host.
   A read answer carries the register's value, and a write acknowledge carries the written data.

A node serves one request at a time, from the cycle it takes it until it puts its answer into a slot.
A request for the node in the slot right after the one that carries its answer is served.
A request for the node that arrives while the node serves an earlier one, or while the ``clk`` domain is in reset (including the write port's drain), is answered at once in its own slot, with the answer's kind, hops = 0, error = 1 and the same addr.

An answer has error = 1 when the address is not mapped, when a write is refused (a refused command, a write of PAGE_NEXT or WRITE_ID during a job, a write to a read-only register), or in the cases of the previous paragraph.
A refused write changes no register other than STATUS.cmd_refused for a refused command.

.. list-table:: Data of an answer with error = 1
   :header-rows: 1

   * - Case
     - Data
   * - refused write of an address from 0x300 to 0x306 (CMD, PAGE_NEXT, WRITE_ID, SPILL_COUNT, TAIL_SLOT), or of OPTIONS in revision B
     - the written data
   * - write of HIST, HEAD or TAIL
     - 0
   * - read or write of an address that is not mapped
     - 0
   * - request for a busy node, or while the ``clk`` domain is in reset or draining
     - 0
   * - request whose access the ``clk`` reset cut off
     - 0


Registers
=========

Addresses are 10-bit word addresses, and every register is 32 bits.
Bits not listed read 0 and are ignored on write.
Every register resets to 0 with the ``clk`` domain, except the heads, which are cleared to 0 in the 256 cycles after the reset, and the tails, which are not reset.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 62

   * - Address
     - Name
     - Access
     - Content
   * - 0x000 to 0x0FF
     - HIST
     - R
     - lane = addr bits 7:6, partition = addr bits 5:0, that lane's 32-bit row counter of that partition (partitions 32 to 63 read 0)
   * - 0x100 to 0x1FF
     - HEAD
     - R
     - chain = addr bits 7:0, ``{tag[3:0], first_page[27:0]}``
   * - 0x200 to 0x2FF
     - TAIL
     - R
     - chain = addr bits 7:0, ``{4'b0, last_page[27:0]}``, and the read copies the tail's slot count into TAIL_SLOT
   * - 0x300
     - CMD
     - R/W
     - job command, reads the last accepted command
   * - 0x301
     - STATUS
     - R/W1C
     - state and errors
   * - 0x302
     - PAGE_NEXT
     - R/W
     - bits 27:0, next page number to take, write refused during a job
   * - 0x303
     - PAGE_LIMIT
     - R/W
     - bits 27:0, first page number not to take, writable at any time
   * - 0x304
     - WRITE_ID
     - R/W
     - bits 3:0, ``wr_awid`` of the next jobs, write refused during a job
   * - 0x305
     - SPILL_COUNT
     - R
     - bits 31:0, rows spilled by the last build
   * - 0x306
     - TAIL_SLOT
     - R
     - bits 5:0, row beats in the last page of the chain of the last TAIL read
   * - 0x307
     - OPTIONS
     - R/W
     - revision B only, bit 0 null_key_drop, write refused during a job (see Revision B), not mapped in revision A
   * - 0x308 to 0x3FF
     -
     -
     - not mapped

.. list-table:: CMD fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - kind
     - 0 partition pass, 1 build, 2 probe, 3 refused
   * - 3:2
     - pass
     - partition pass number (0 to 2)
   * - 7:4
     - tag
     - job tag, written into the heads, never 0 in a partition pass or build

.. list-table:: STATUS fields
   :header-rows: 1

   * - Bit
     - Field
     - Access
     - Meaning
   * - 0
     - busy
     - R
     - a job is running (from the accepted command to the end of the job)
   * - 1
     - done
     - R/W1C
     - the last job has ended, cleared by the next accepted command
   * - 2
     - cmd_refused
     - R/W1C
     - a command has been refused
   * - 3
     - range_wait
     - R
     - the page writer now waits for PAGE_LIMIT to be raised
   * - 4
     - range_exhausted
     - R/W1C
     - the page writer has waited for a page
   * - 5
     - write_error
     - R/W1C
     - a write response other than OKAY has been received
   * - 6
     - join_ready
     - R
     - the table is not being emptied

A STATUS write clears each of bits 1, 2, 4 and 5 that it writes with 1, and leaves the other bits.
Writes to HIST, HEAD, TAIL, SPILL_COUNT and TAIL_SLOT are refused.


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or resource.
Where it says the order is free, a checker must accept every outcome listed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - two rows of one beat for one lane and one partition
     - Both are appended in order (row 2j first). Only the timing changes, and in the base revision the second row waits one cycle when the first fills a page half.
   * - two rows of one beat for one lane that need the same buffer macro
     - The second row waits a cycle. The chain contents and order do not change.
   * - two rows of one half beat for one bank of the table, in a build or a probe
     - They are handled in input order in different cycles. Only the timing changes, and the probe latency bound of the specification does not apply to such a beat.
   * - two build rows of one build to one bucket, in one beat or in beats close together
     - They are inserted in input order, the first into entry 0, the second into entry 1, and any further row spills.
   * - a build after a build, rows to one bucket
     - The second build starts with an empty table, so its first row for the bucket goes into entry 0, and probes find only the second build's rows.
   * - two chains need a new page at the same time
     - The writer handles one beat a cycle, so the chains take their pages one after the other in the order of their beats, in increasing order. Which chain gets the lower page number is free.
   * - page range exhausted (PAGE_NEXT = PAGE_LIMIT when a page is needed)
     - The writer waits with range_wait = 1 and range_exhausted = 1, and rows_tready falls once the buffers are full. The job resumes without loss when PAGE_LIMIT is raised, and it cannot end before.
   * - PAGE_LIMIT written while the writer takes a page
     - The writer uses either the old or the new limit for that page (order free), and the new limit for every later page.
   * - PAGE_NEXT, WRITE_ID or OPTIONS (revision B) written during a job
     - Refused with an error answer, and the register keeps its value.
   * - CMD written during a job
     - Refused, STATUS.cmd_refused = 1, error answer, and the running job is not disturbed.
   * - CMD written while the heads are cleared after a reset
     - Refused, STATUS.cmd_refused = 1, error answer, and the clear goes on.
   * - partition pass or build whose tag was used by an earlier pass or build since the last clear
     - All heads are cleared first, then the job runs. A chain of the earlier job that gets no rows in this one reads 0 afterwards.
   * - STATUS bit cleared by the host in the cycle the engine sets it
     - The bit ends as 0 or 1 (order free). When done is lost this way, busy = 0 still shows that the job has ended.
   * - ring read of HEAD or TAIL while the page writer uses the macro
     - The writer's writes go first, and the read waits for a cycle without one. A tail read that has waited a cycle goes before the writer's own tail reads. It returns the value before or after the writer's update of that chain (order free).
   * - ring read of HEAD while the heads are being cleared
     - The read waits for the clear to end and returns 0.
   * - ring read of HIST during a partition pass
     - It returns the counter's value at some cycle during the access (order free).
   * - ring read of TAIL during a job
     - It returns a stored value, which is exact only after the job has ended.
   * - ring request for a node that serves an earlier request
     - Answered at once in its own slot with error = 1, and not served.
   * - ring request while the ``clk`` domain is in reset or draining
     - Answered at once in its own slot with error = 1, and not served.
   * - ring request taken just before a ``clk`` reset starts
     - Answered either normally, if the access completed before the reset, or with error = 1 (order free). It is never carried out twice, and a reset never starts an access of its own.
   * - node's own answer and a passing packet
     - The answer only takes an empty slot, so it never displaces a packet.
   * - write responses out of order or with another ID
     - Each response counts for one write. ``wr_bid`` is not checked.


Resets
======

No port accepts a transfer while the logic behind it is in reset.

Reset of the ``clk`` domain (``rst_n`` low)
   ``rows_tready`` and ``res_tvalid`` are registers that are cleared at the first rising edge of ``clk`` after ``rst_n`` falls, so that edge still samples the values they had, and they are 0 from the second edge.
   A results beat presented with ``res_tvalid`` = 1 can therefore still leave at the first edge, and one that the aggregator does not take there is withdrawn.
   A rows beat taken at the first edge belongs to the abandoned job, and its rows are lost with it.
   ``rows_tready`` has an internal copy that decides whether the engine reads the beat, and when ``rst_n`` falls shortly before a rising edge the two registers can see it at different edges. A beat taken at the second edge is then dropped, or a beat not taken is read and dropped inside; either way only rows of the abandoned job are affected, and the sender of the rows sees a normal handshake.
   The write port drains first.
   It presents no new W beat from the first rising edge of ``clk`` after ``rst_n`` falls.
   One register, the W valid register, decides at that edge whether a beat is loaded, and every other decision of the port follows from it or from the drain, which starts at the second edge.
   When ``rst_n`` falls shortly before a rising edge, that register may take the edge as the last one before the reset and present a beat loaded there. That beat then counts as presented before the reset: its address is presented by the drain, and its data goes to the abandoned job's pages.
   Whatever the moment of the fall, every W beat presented gets its address, and no address is presented without its W beat.
   A W beat that it presented before the reset stays presented until it is taken, and the address of every W beat presented before the reset is presented too if it has not been already.
   ``wr_bready`` stays 1 until every accepted address has its response.
   Writes whose W beat had not been presented when the reset began are dropped, and their data never reaches memory.
   Error responses taken during the drain belong to the abandoned job and do not set STATUS.write_error.
   The drain ends as soon as the port owes nothing more, and it has no time bound while ``rst_n`` is a short pulse.
   If ``rst_n`` stays low for 30 ``clk`` cycles or more, the drain also ends at the 33rd rising edge of ``clk`` after ``rst_n`` falls, even if W beats, addresses or responses are still owed.
   ``wr_awvalid``, ``wr_wvalid`` and ``wr_bready`` are then cleared at the 34th edge, so an address, W beat or response presented there can still be taken, and they are first sampled 0 at the 35th.
   A pulse of 28 cycles or fewer never ends the drain this way, and one of 29 cycles may or may not, as the reset synchronizer resolves the rise of ``rst_n``.
   Between two resets of the ``clk`` domain alone, ``rst_n`` must stay high for at least 4 ``clk`` cycles, because pulses closer together count as one reset, the gap included.
   The 4 cycles are the synchronizer's two stages, one edge at which the 32-stage register that times a long reset samples the synchronized rise, and one more edge for the synchronizer's resolution.
   For example, ``rst_n`` low for 10 cycles, high for 1 and low for 28 is one reset of about 40 cycles, which ends the drain at the 33rd edge after the first fall while writes are still owed.
   A response that arrives after a drain ended this way is not expected by the engine.
   After the drain ``wr_awvalid`` and ``wr_wvalid`` are 0.
   A drain that ends because the port owes nothing more keeps ``wr_bready`` at 1 for three cycles after the edge that takes the last owed response (after ``rst_n`` falls, if nothing is owed), and ``wr_bready`` is then 0 until the domain leaves reset, unless it has left already.
   The domain leaves reset 16 cycles after the synchronized rise of ``rst_n``, whatever the pulse's length, and that rise comes at the second rising edge of ``clk`` after ``rst_n`` rises, or the third as the synchronizer resolves.
   After a power-up reset, for example, ``wr_bready`` is set at the 20th rising edge after ``rst_n`` rises and is first sampled 1 at the 21st, or one edge later.
   A job in progress is abandoned, every register returns to 0 (busy and done included), and the table is emptied again, so the first build after the reset uses epoch 1 and a probe before it finds nothing.
   The heads are cleared to 0 in the 256 cycles after the domain leaves reset, and the tails keep their contents.
   Ring requests are answered with error = 1 until the domain has left reset and the drain has ended, and the first request after that is served normally.
   The node learns that the domain has left reset through a synchronizer, so a request sampled up to three ``ring_clk`` edges after the drain ends still gets error = 1 and starts no access, and the host must retry it.
   A command is refused until the heads have been cleared, which has happened by the time join_ready is 1, and after that it starts a job normally.

Power-up
   ``rst_n`` must be held low for at least 40 ``clk`` cycles with ``clk`` running.
   At first the write port's registers hold arbitrary values, and its drain treats them as writes in progress, so while ``rst_n`` is low it can present an address or a W beat with arbitrary contents.
   The drain ends 33 cycles into the reset as above, and ``wr_awvalid`` and ``wr_wvalid`` may fall without a handshake.
   The router must be reset with the engine and must take no address or W beat and send no response while ``rst_n`` is low.
   From the first rising edge of ``clk`` after ``rst_n`` rises every control output is known, ``wr_awvalid`` and ``wr_wvalid`` are 0, and the write channel is idle until the first job.
   A reset that the router shares in mid-traffic, such as a reset of the whole chip, follows the same rule, and the writes that the port still owes are abandoned on both sides.

Reset of the ``ring_clk`` domain (``ring_rst_n`` low)
   ``ring_out_valid`` is 0, and every packet in the node or arriving at it is dropped, until the node has left reset.
   The node's reset ends at the second or third rising edge of ``ring_clk`` after ``ring_rst_n`` rises, as its synchronizer resolves, and a packet sampled at that edge is handled normally.
   The ``clk`` domain and any job in it continue.
   A register access that the ``clk`` side has already started completes, but its answer is dropped.
   When ``ring_rst_n`` falls shortly before a rising edge of ``ring_clk``, a request sampled at that edge either starts its access, which completes with its answer dropped, or starts none. One register of the node decides which, and the access carries that request's own address, kind and data.
   A request for the node in the first cycles after the reset ends is served normally, unless that earlier access has not yet completed, in which case it gets the busy answer (error = 1).
   A ``ring_clk`` reset never starts or repeats a register access, other than that request's own at the first edge.


Revision B
==========

Revision B adds the null-key drop, with which the all-ones key 0xFFFFFFFF stands for a NULL that never joins.
The host enables it with bit 0 of a new register, OPTIONS at address 0x307, which revision A does not map.
With that bit at 0 revision B behaves exactly as the first, except that address 0x307 answers as a register.

.. list-table:: OPTIONS (0x307), revision B only
   :header-rows: 1

   * - Bit
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - null_key_drop
     - R/W
     - 0
     - drop the all-ones key in builds and probes
   * - 31:1
     -
     - R
     - 0
     - read 0, ignored on write

OPTIONS can be read at any time.
A write is accepted while STATUS.busy is 0, which includes the clear of the heads after a reset, and it is refused while busy is 1, like a write of WRITE_ID.
A refused write is answered with error = 1 and the written data, and the register keeps its value.
The bit therefore changes only between jobs, and every row of a job sees the value that the bit had when the job's command was accepted.
It returns to 0 with every reset of the ``clk`` domain, and a reset of the ``ring_clk`` domain leaves it unchanged.

While null_key_drop is 1, the following holds.

- A present build row whose key (row bits 31:0) is 0xFFFFFFFF is neither inserted into the table nor spilled, and SPILL_COUNT does not count it.
  It takes no entry, so every other row of the build is inserted or spilled exactly as if the dropped rows were not in the input.
- A probe row whose key is 0xFFFFFFFF gives no result, whatever the table holds, and this includes all-ones keys that a build stored while the bit was 0.
- Every other key is stored, spilled and matched as in revision A, and partition passes do not change.

The all-ones key falls into bucket 2047 (bank 7, word 255).
Take a build whose rows for that bucket arrive as N, K1, N, K2, K3, where N is the all-ones key.
With the bit at 0 it stores N in entry 0 and K1 in entry 1, and it spills N, K2 and K3 (SPILL_COUNT = 3).
With the bit at 1 it stores K1 in entry 0 and K2 in entry 1, and it spills only K3 (SPILL_COUNT = 1).
A later probe row with key N gives one result (entry 0) after the first build if the bit is then 0, and no result in every other case.

Revision B's lane change (a second row that would wait for its page half goes to slot 0 of the other half instead) changes only timing and is not visible at the ports.
