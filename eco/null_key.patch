Second revision, null-key drop: OPTIONS bit 0 (0x307) in the control registers, the join unit's
job_null_key_drop input to its bank slices, the reference model and the null_key bench run.
Applied with patch -p1 from the repository root to a copy of rtl/, tb/ and model/.

diff -ruN a/model/hje_model_pkg.sv b/model/hje_model_pkg.sv
--- a/model/hje_model_pkg.sv
+++ b/model/hje_model_pkg.sv
@@ -224,9 +224,17 @@
   logic [63:0] spill_rows [$];
   logic [63:0] expected_results [$];
 
+  // OPTIONS.null_key_drop of the second revision, cleared by every clk reset
+  bit null_key_drop = 0;
+
+  function automatic bit null_key_dropped(input logic [31:0] key);
+    return null_key_drop && key == 32'hFFFFFFFF;
+  endfunction
+
   // The table starts scrubbed: every entry carries epoch 0, which is never current
   function automatic void join_reset();
     epoch = 0;
+    null_key_drop = 0;
     /*verilator unroll_disable*/
     for (int b = 0; b < BUCKETS; b++)
       for (int e = 0; e < 2; e++) begin
@@ -256,6 +264,8 @@
 
   function automatic void build_row(input logic [63:0] row);
     int b;
+    if (null_key_dropped(row[31:0]))
+      return;
     b = bucket(row[31:0]);
     if (!entry_live(b, 0)) begin
       table_entry[b][0] = {4'h0, row[59:32], row[31:0]};
@@ -282,6 +292,8 @@
     int found;
     b = bucket(row[31:0]);
     found = 0;
+    if (null_key_dropped(row[31:0]))
+      return 0;
     /*verilator unroll_disable*/
     for (int e = 0; e < 2; e++)
       if (entry_live(b, e) && table_entry[b][e][31:0] == row[31:0]) begin
diff -ruN a/rtl/join/hje_join.v b/rtl/join/hje_join.v
--- a/rtl/join/hje_join.v
+++ b/rtl/join/hje_join.v
@@ -4,7 +4,9 @@
 // input buffer, which hashes them, and an issue window that sends up to four
 // rows a cycle from any positions to different banks through four lanes, and
 // a reorder buffer restores input order before results are packed four to a
-// beat and spilled build rows leave one at a time.
+// beat and spilled build rows leave one at a time. With job_null_key_drop set,
+// the banks drop build rows with the all-ones key and give such probe rows no
+// result.
 module hje_join (
   input clk,
   input rst_n,
@@ -15,6 +17,7 @@
 
   input job_start,
   input job_build,
+  input job_null_key_drop,
 
   input in_valid,
   input [3:0] in_keep,
@@ -210,6 +213,7 @@
         .rst_n(unit_rst_n[6 + b]),
         .scan_en(scan_en),
         .build(build),
+        .null_key_drop(job_null_key_drop),
         .epoch_next(epoch_next),
         .scrub_next(scrub_next),
         .scrub_address_next(scrub_address_next),
diff -ruN a/rtl/join/hje_join_bank.v b/rtl/join/hje_join_bank.v
--- a/rtl/join/hje_join_bank.v
+++ b/rtl/join/hje_join_bank.v
@@ -2,13 +2,16 @@
 // epoch with both entries of the bucket. A build puts its entry into the first
 // entry that is not live and writes the bucket back one cycle after the read
 // data returns, holding the bank's port for that cycle. A build's response
-// carries its key back in the row ID fields for a possible spill.
+// carries its key back in the row ID fields for a possible spill. With the
+// null-key drop on, a row with the all-ones key neither inserts, spills nor
+// matches.
 module hje_join_bank (
   input clk,
   input rst_n,
   input scan_en,
 
   input build,
+  input null_key_drop,
   input [3:0] epoch_next,
   input scrub_next,
   input [7:0] scrub_address_next,
@@ -68,6 +71,7 @@
   wire match_0;
   wire match_1;
   wire full;
+  wire null_key;
   wire [63:0] new_entry;
   wire [127:0] new_word;
 
@@ -117,7 +121,7 @@
       forward <= 4'd0;
     end else begin
       read_valid <= request_valid;
-      forward <= {4{request_valid & build & read_valid & (read_address == request_address)}};
+      forward <= {4{request_valid & build & read_valid & !null_key & (read_address == request_address)}};
     end
   end
 
@@ -143,7 +147,8 @@
   // A build that reads the bucket of the build just before it gets the old
   // word from the macro, because that write lands at the next edge. We take
   // the bucket from the write-back register instead, through four copies of
-  // the select.
+  // the select. A dropped null key writes nothing back, so the build after it
+  // reads the macro as usual.
   generate
     for (q = 0; q < 4; q = q + 1) begin : gen_forward
       assign bucket[32 * q + 31:32 * q] = forward[q] ? write_word[32 * q + 31:32 * q] : macro_read_data[32 * q + 31:32 * q];
@@ -151,10 +156,12 @@
   endgenerate
 
   // Compare and insert
+  // The drop input changes only between jobs, so it needs no register here.
+  assign null_key = null_key_drop & (&read_key);
   assign live_0 = epoch_valid & (bucket[63:60] == epoch);
   assign live_1 = epoch_valid & (bucket[127:124] == epoch);
-  assign match_0 = live_0 & (bucket[31:0] == read_key);
-  assign match_1 = live_1 & (bucket[95:64] == read_key);
+  assign match_0 = live_0 & !null_key & (bucket[31:0] == read_key);
+  assign match_1 = live_1 & !null_key & (bucket[95:64] == read_key);
   assign full = live_0 & live_1;
   assign new_entry = {epoch, read_row_id, read_key};
   assign new_word[63:0] = live_0 ? bucket[63:0] : new_entry;
@@ -165,7 +172,7 @@
     if (!rst_n) begin
       write_valid <= 1'b0;
     end else begin
-      write_valid <= read_valid & build & !full;
+      write_valid <= read_valid & build & !full & !null_key;
     end
   end
 
@@ -209,7 +216,7 @@
     response_half <= 8'd1 << read_tag;
     response_position <= read_position;
     response_match <= build ? 2'b00 : {match_1, match_0};
-    response_spill <= build & full;
+    response_spill <= build & full & !null_key;
     response_row_id_0 <= build ? read_key[27:0] : bucket[59:32];
     response_row_id_1 <= build ? {24'd0, read_key[31:28]} : bucket[123:96];
   end
diff -ruN a/rtl/top/hje_control.v b/rtl/top/hje_control.v
--- a/rtl/top/hje_control.v
+++ b/rtl/top/hje_control.v
@@ -24,6 +24,7 @@
   output reg job_join,
   output reg [3:0] job_tag,
   output reg [3:0] write_id,
+  output reg null_key_drop,
   output reg job_start,
   output reg head_clear,
   output reg [7:0] head_clear_address,
@@ -62,6 +63,7 @@
 
   wire register_space = (access_address[9:8] == 2'b11);
   wire [2:0] register = (access_address[7:3] == 5'd0) ? access_address[2:0] : 3'd7;
+  wire options_register = (access_address[7:0] == 8'h07);
   wire is_write = access_start & register_space & access_write;
   wire [1:0] command_kind = access_data[1:0];
   wire [3:0] command_tag = access_data[7:4];
@@ -102,6 +104,7 @@
       lane_job_start <= 1'b0;
       join_job_start <= 1'b0;
       write_id <= 4'd0;
+      null_key_drop <= 1'b0;
     end else begin
       job_start <= start_now | start_after_clear;
       lane_job_start <= (start_now & (command_kind == 2'd0)) | (start_after_clear & !job_join);
@@ -156,6 +159,12 @@
       if (is_write & (register == 3'd4) & !busy) begin
         write_id <= access_data[3:0];
       end
+
+      // The join unit takes the drop bit without a register of its own, so
+      // it may change only while no job runs.
+      if (is_write & options_register & !busy) begin
+        null_key_drop <= access_data[0];
+      end
     end
   end
 
@@ -297,8 +306,16 @@
           end
         end
         default: begin
-          error <= 1'b1;
-          read_data <= 32'd0;
+          if (options_register) begin
+            if (access_write) begin
+              error <= busy;
+            end else begin
+              read_data <= {31'd0, null_key_drop};
+            end
+          end else begin
+            error <= 1'b1;
+            read_data <= 32'd0;
+          end
         end
       endcase
     end
diff -ruN a/rtl/top/hje_top.v b/rtl/top/hje_top.v
--- a/rtl/top/hje_top.v
+++ b/rtl/top/hje_top.v
@@ -80,6 +80,7 @@
   wire job_join;
   wire [3:0] job_tag;
   wire [3:0] write_id;
+  wire null_key_drop;
   wire rows_done;
   wire head_clear;
   wire [7:0] head_clear_address;
@@ -270,6 +271,7 @@
     .scan_out(scan_out[19:16]),
     .job_start(join_job_start),
     .job_build(job_build),
+    .job_null_key_drop(null_key_drop),
     .in_valid(join_in_valid),
     .in_keep(join_in_keep),
     .in_rows(join_in_rows),
@@ -546,6 +548,7 @@
     .job_join(job_join),
     .job_tag(job_tag),
     .write_id(write_id),
+    .null_key_drop(null_key_drop),
     .job_start(job_start),
     .head_clear(head_clear),
     .head_clear_address(head_clear_address),
diff -ruN a/tb/hje_tb.sv b/tb/hje_tb.sv
--- a/tb/hje_tb.sv
+++ b/tb/hje_tb.sv
@@ -2685,13 +2685,13 @@
     ring_write_refused(ADDR_TAIL + 10'($urandom_range(255)), 0);
     ring_write_refused(ADDR_SPILL_COUNT, 1);
     ring_write_refused(ADDR_TAIL_SLOT, 1);
-    ring_write_refused(10'h307, 0);
+    ring_write_refused(10'h308, 0);
     ring_write_refused(10'h3FF, 0);
     ring_expect(ADDR_SPILL_COUNT, 0, 32'hFFFFFFFF, "SPILL_COUNT after a refused write");
     ring_expect(ADDR_TAIL_SLOT, 0, 32'hFFFFFFFF, "TAIL_SLOT after a refused write");
-    ring_access(KIND_READ, 10'h307, 0, error, value, refused);
+    ring_access(KIND_READ, 10'h308, 0, error, value, refused);
     if (!error || value !== 0)
-      fail($sformatf("read of 0x307 answered error %b data %h", error, value));
+      fail($sformatf("read of 0x308 answered error %b data %h", error, value));
     ring_expect(ADDR_STATUS, 32'h0000_0040, 32'hFFFFFFFF, "STATUS after refused writes");
 
     // Requests for nodes further on pass with hops - 1 and are not served here; answers from
@@ -3021,6 +3021,7 @@
       "backpressure": test_backpressure();
       "range": test_range();
       "epoch": test_epoch();
+      `include "hje_tb_null_key.svh"
       "reset_write": test_reset_write();
       "reset_ring_command": test_reset_ring_command();
       "ring": test_ring();
diff -ruN a/tb/hje_tb_null_key.svh b/tb/hje_tb_null_key.svh
--- a/tb/hje_tb_null_key.svh
+++ b/tb/hje_tb_null_key.svh
@@ -0,0 +1,252 @@
+// Null-key drop of the second revision, an item of the run dispatch in hje_tb.sv
+"null_key": begin : null_key_run
+  logic [9:0] options_address;
+  logic [31:0] null_key;
+  logic [31:0] same [3];
+  logic [31:0] key;
+  logic [31:0] value;
+  logic [31:0] written;
+  logic [31:0] answer;
+  logic [63:0] first_rows [8];
+  logic [63:0] rest [$];
+  logic [63:0] probe [$];
+  logic [63:0] spread [$];
+  int order [$];
+  int spills_off;
+  int start;
+  beat_t table_beats [$];
+  beat_t probe_beats [$];
+  beat_t spread_beats [$];
+  beat_t held;
+  real taken_time;
+  bit error;
+  bit refused;
+
+  // The bit changes only between jobs here, as the control refuses writes during a job, so the
+  // join unit sees it constant from the first row of a job to its last result.
+  options_address = 10'h307;
+  null_key = 32'hFFFFFFFF;
+  if (bucket(null_key) != 11'(BUCKETS - 1))
+    fail("bench: the null key is not in the last bucket");
+
+  // OPTIONS after power-up, bits not listed, and the next address still not mapped
+  ring_expect(options_address, 0, 32'hFFFFFFFF, "OPTIONS after power-up");
+  ring_write(options_address, $urandom & 32'hFFFFFFFE);
+  ring_expect(options_address, 0, 32'hFFFFFFFF, "OPTIONS after writing bit 0 as 0");
+  ring_write(options_address, $urandom | 32'h1);
+  ring_expect(options_address, 1, 32'hFFFFFFFF, "OPTIONS after writing bit 0 as 1");
+  ring_write(options_address, 0);
+  ring_write_refused(options_address + 10'd1, 0);
+  ring_write_refused(options_address + 10'h8, 0);
+  ring_write_refused(options_address + 10'hF0, 0);
+  ring_access(KIND_READ, options_address + 10'hF0, 0, error, value, refused);
+  if (!error || value !== 0)
+    fail($sformatf("read of %h answered error %b data %h", options_address + 10'hF0, error, value));
+  ring_expect(options_address, 0, 32'hFFFFFFFF, "OPTIONS after writes of addresses not mapped");
+
+  // Table rows
+  // The first half beat holds a null key, then a key of its bucket, which bank 7 takes in the
+  // next cycle, and two more null keys; the second half two more keys of that bucket between
+  // null keys. With the drop on, same[0] and same[1] fill the bucket and only same[2] spills.
+  // With it off, the first null key and same[0] fill it and the other six rows spill.
+  /*verilator unroll_disable*/
+  for (int i = 0; i < 3; i++)
+    do same[i] = key_in_bucket(BUCKETS - 1); while (same[i] == null_key);
+  /*verilator unroll_disable*/
+  for (int i = 0; i < 8; i++)
+    first_rows[i] = build_row_for(i == 1 ? same[0] : i == 4 ? same[1] : i == 6 ? same[2] : null_key);
+
+  // Keys one bit away from the null key, random keys, and null keys into the full bucket
+  /*verilator unroll_disable*/
+  for (int k = 0; k < 32; k++)
+    rest.push_back(build_row_for(null_key ^ (32'h1 << k)));
+  /*verilator unroll_disable*/
+  for (int n = 0; n < 64; n++) begin
+    do key = $urandom; while (key == null_key);
+    rest.push_back(build_row_for(key));
+  end
+  /*verilator unroll_disable*/
+  for (int n = 0; n < 8; n++)
+    rest.push_back(build_row_for(null_key));
+  rest = shuffled(rest);
+  table_beats = pack_rows(rest);
+  table_beats.push_front(make_beat(first_rows, 8'hFF, 0));
+
+  // Probes of every table key, null keys among them, and of random keys
+  /*verilator unroll_disable*/
+  foreach (first_rows[i])
+    probe.push_back({$urandom, first_rows[i][31:0]});
+  /*verilator unroll_disable*/
+  foreach (rest[i])
+    probe.push_back({$urandom, rest[i][31:0]});
+  /*verilator unroll_disable*/
+  for (int n = 0; n < 8; n++)
+    probe.push_back(random_row());
+  probe = shuffled(probe);
+  probe_beats = pack_rows(probe);
+
+  // Drop off: null keys are stored, spilled and matched as in the first revision
+  run_build(table_beats);
+  spills_off = spill_rows.size();
+  if (spills_off < 14)
+    fail($sformatf("bench: %0d spills with the drop off, meant at least 14", spills_off));
+  run_probe(probe_beats);
+
+  // Set and cleared between probes of that table, which holds a null key
+  ring_write(options_address, 1);
+  null_key_drop = 1;
+  ring_expect(options_address, 1, 32'hFFFFFFFF, "OPTIONS after setting the drop");
+  run_probe(probe_beats);
+  ring_write(options_address, 0);
+  null_key_drop = 0;
+  ring_expect(options_address, 0, 32'hFFFFFFFF, "OPTIONS after clearing the drop");
+  run_probe(probe_beats);
+
+  // Drop on: null keys are neither inserted nor spilled, and other keys behave as before
+  ring_write(options_address, 1);
+  null_key_drop = 1;
+  run_build(table_beats);
+  if (spill_rows.size() != spills_off - 13)
+    fail($sformatf("bench: %0d spills with the drop on and %0d with it off", spill_rows.size(), spills_off));
+  run_probe(probe_beats);
+
+  // Cleared after that build: the null keys were never stored
+  ring_write(options_address, 0);
+  null_key_drop = 0;
+  run_probe(probe_beats);
+
+  // A write during a build is refused, and the build keeps the drop
+  ring_write(options_address, 1);
+  null_key_drop = 1;
+  build_start();
+  /*verilator unroll_disable*/
+  foreach (table_beats[i])
+    build_beat(table_beats[i].data, table_beats[i].keep);
+  job_setup(chain_pages(spill_rows.size()), chain_pages(spill_rows.size()) + 8);
+  /*verilator unroll_disable*/
+  foreach (table_beats[i])
+    if (i < table_beats.size() - 1)
+      rows_queue.push_back(table_beats[i]);
+  job_command(JOB_BUILD, 0);
+  written = $urandom & 32'hFFFFFFFE;
+  ring_access(KIND_WRITE, options_address, written, error, answer, refused);
+  if (!error || answer !== written)
+    fail($sformatf("write of %h to OPTIONS during a build answered error %b data %h", written, error, answer));
+  ring_expect(options_address, 1, 32'hFFFFFFFF, "OPTIONS after a write refused during a build");
+  rows_queue.push_back(table_beats[table_beats.size() - 1]);
+  wait_job_done();
+  check_build();
+
+  // A write during a probe is refused, and the probe keeps the drop off
+  ring_write(options_address, 0);
+  null_key_drop = 0;
+  expected_results.delete();
+  result_beat.delete();
+  beat_last_result.delete();
+  job_tag = 0;
+  job_writes.delete();
+  job_command(JOB_PROBE, 0);
+  held = probe_beats.pop_back();
+  queue_probe(probe_beats);
+  written = $urandom | 32'h1;
+  ring_access(KIND_WRITE, options_address, written, error, answer, refused);
+  if (!error || answer !== written)
+    fail($sformatf("write of %h to OPTIONS during a probe answered error %b data %h", written, error, answer));
+  ring_expect(options_address, 0, 32'hFFFFFFFF, "OPTIONS after a write refused during a probe");
+  probe_beats.delete();
+  probe_beats.push_back(held);
+  queue_probe(probe_beats);
+  wait_job_done();
+  probe_beats = pack_rows(probe);
+
+  // A clk reset in mid-build clears the bit. The build has one key per bucket and sixteen null
+  // keys, so with the drop on it writes nothing before the reset; after it, with the drop off,
+  // the same rows store two null keys and spill the rest.
+  /*verilator unroll_disable*/
+  for (int b = 0; b < BUCKETS - 1; b++)
+    order.push_back(b);
+  order.shuffle();
+  /*verilator unroll_disable*/
+  for (int n = 0; n < 240; n++)
+    spread.push_back(build_row_for(key_in_bucket(order[n])));
+  /*verilator unroll_disable*/
+  for (int n = 0; n < 16; n++)
+    spread.push_back(build_row_for(null_key));
+  spread = shuffled(spread);
+  spread_beats = pack_rows(spread);
+  ring_write(options_address, 1);
+  null_key_drop = 1;
+  build_start();
+  /*verilator unroll_disable*/
+  foreach (spread_beats[i])
+    build_beat(spread_beats[i].data, spread_beats[i].keep);
+  if (spill_rows.size() != 0)
+    fail($sformatf("bench: the spread build spills %0d rows with the drop on", spill_rows.size()));
+  job_setup(0, 8);
+  /*verilator unroll_disable*/
+  foreach (spread_beats[i])
+    rows_queue.push_back(spread_beats[i]);
+  start = beats_accepted;
+  job_command(JOB_BUILD, 0);
+  while (beats_accepted < start + 12)
+    @(posedge clk);
+  clk_reset_assert();
+  repeat ($urandom_range(20, 1))
+    @(posedge clk);
+  clk_reset_release();
+  join_reset();
+  ring_burst_first(KIND_READ, options_address, 0, value, taken_time);
+  in_clk_reset = 0;
+  check_reset_exit(taken_time);
+  if (value !== 0)
+    fail($sformatf("OPTIONS reads %h in the first access after a clk reset", value));
+  value = 0;
+  /*verilator unroll_disable*/
+  for (int polls = 0; polls < 100 && (!value[STATUS_JOIN_READY] || value[STATUS_BUSY]); polls++) begin
+    repeat (40)
+      @(posedge clk);
+    ring_read(ADDR_STATUS, value);
+  end
+  if (!value[STATUS_JOIN_READY] || value[STATUS_BUSY])
+    fail($sformatf("STATUS %h long after a clk reset", value));
+  run_build(spread_beats);
+  if (spill_rows.size() != 14)
+    fail($sformatf("bench: the spread build spills %0d rows with the drop off, meant 14", spill_rows.size()));
+  probe.delete();
+  /*verilator unroll_disable*/
+  foreach (spread[i])
+    probe.push_back({$urandom, spread[i][31:0]});
+  spread_beats = pack_rows(probe);
+  run_probe(spread_beats);
+
+  // That table holds null keys in both entries of their bucket, which the drop hides from probes
+  ring_write(options_address, 1);
+  null_key_drop = 1;
+  run_probe(spread_beats);
+
+  // A ring reset in mid-build keeps the bit, and the build keeps the drop
+  ring_write(options_address, 1);
+  null_key_drop = 1;
+  build_start();
+  /*verilator unroll_disable*/
+  foreach (table_beats[i])
+    build_beat(table_beats[i].data, table_beats[i].keep);
+  job_setup(chain_pages(spill_rows.size()), chain_pages(spill_rows.size()) + 8);
+  /*verilator unroll_disable*/
+  foreach (table_beats[i])
+    if (i < table_beats.size() - 1)
+      rows_queue.push_back(table_beats[i]);
+  job_command(JOB_BUILD, 0);
+  repeat (20)
+    @(posedge clk);
+  ring_reset_pulse(3);
+  ring_burst_after_reset(page_limit_now);
+  ring_expect(options_address, 1, 32'hFFFFFFFF, "OPTIONS after a ring reset");
+  rows_queue.push_back(table_beats[table_beats.size() - 1]);
+  wait_job_done();
+  check_build();
+  run_probe(probe_beats);
+  ring_write(options_address, 0);
+  null_key_drop = 0;
+  ring_expect(options_address, 0, 32'hFFFFFFFF, "OPTIONS at the end");
+end
