diff --git a/rtl/lane/hje_lane_fill.v b/rtl/lane/hje_lane_fill.v
index 2ccac92..7640db1 100644
--- a/rtl/lane/hje_lane_fill.v
+++ b/rtl/lane/hje_lane_fill.v
@@ -1,8 +1,9 @@
 // Fill-count loop of the scatter lane. Each cycle it looks up the fill counts {half, slot}
 // of the next two rows in order, decides whether the first, both or neither are written,
 // and updates the counts, all in one cycle. The second row forwards from the first when
-// both go to one partition. The rows sit in registers with one-hot partition selects, so
-// the lookup is a single AND-OR tree.
+// both go to one partition, and goes on to slot 0 of the other half when the first fills
+// its half and the other half has been read out. The rows sit in registers with one-hot
+// partition selects, so the lookup is a single AND-OR tree.
 module hje_lane_fill #(
   parameter PARTS = 32
 ) (
@@ -42,23 +43,29 @@ module hje_lane_fill #(
   wire [PARTS*4-1:0] fill_count;
   reg [PARTS*2-1:0] pending;
   reg [PARTS-1:0] half_waiting;
+  reg [PARTS-1:0] other_waiting;
   integer p;
 
   always @(*) begin
-    for (p = 0; p < PARTS; p = p + 1)
+    for (p = 0; p < PARTS; p = p + 1) begin
       half_waiting[p] = fill_count[4*p+3] ? pending[2*p+1] : pending[2*p];
+      other_waiting[p] = fill_count[4*p+3] ? pending[2*p] : pending[2*p+1];
+    end
   end
 
   // Lookup
   reg [4:0] first_lookup;
   reg [4:0] second_lookup;
+  reg first_other_waiting;
   integer q;
 
   always @(*) begin
     first_lookup = 5'd0;
     second_lookup = 5'd0;
+    first_other_waiting = 1'b0;
     for (q = 0; q < PARTS; q = q + 1) begin
       first_lookup = first_lookup | ({5{first_select[q]}} & {half_waiting[q], fill_count[4*q+:4]});
+      first_other_waiting = first_other_waiting | (first_select[q] & other_waiting[q]);
       second_lookup = second_lookup | ({5{second_select[q]}} & {half_waiting[q], fill_count[4*q+:4]});
     end
   end
@@ -68,9 +75,10 @@ module hje_lane_fill #(
   wire first_go = first_valid & ~first_lookup[4] & queue_room;
 
   // Second row
-  // When both rows go to one partition and the first fills its half, we stall the second row
-  // in this revision.
-  wire second_fill_stall = second_same & first_slot_last;
+  // When both rows go to one partition and the first fills its half, the second takes slot 0
+  // of the other half, and waits only while that half has not been read out. The count and
+  // position below then wrap into the other half by themselves.
+  wire second_fill_stall = second_same & first_slot_last & first_other_waiting;
   wire second_same_ready = second_same & ~second_fill_stall;
   wire macro_conflict = second_lookup[2:0] == first_lookup[2:0];
   wire second_other_ready = ~second_same & ~second_lookup[4] & ~macro_conflict;
@@ -157,6 +165,7 @@ module hje_lane_fill #(
   reg [2:0] check_rows;
   reg [3:0] check_first_count;
   reg check_first_waiting;
+  reg check_first_other_waiting;
   reg [3:0] check_second_count;
   reg check_second_waiting;
   integer c;
@@ -176,12 +185,14 @@ module hje_lane_fill #(
   always @(*) begin
     check_first_count = 4'd0;
     check_first_waiting = 1'b0;
+    check_first_other_waiting = 1'b0;
     check_second_count = 4'd0;
     check_second_waiting = 1'b0;
     for (c = 0; c < PARTS; c = c + 1) begin
       if (first_part_q == c[5:0]) begin
         check_first_count = fill_count[4*c+:4];
         check_first_waiting = pending[2*c+fill_count[4*c+3]];
+        check_first_other_waiting = pending[2*c+!fill_count[4*c+3]];
       end
       if (second_part_q == c[5:0]) begin
         check_second_count = fill_count[4*c+:4];
@@ -191,7 +202,7 @@ module hje_lane_fill #(
   end
 
   wire check_same = first_part_q == second_part_q;
-  wire check_same_ready = check_first_count[2:0] != 3'd7;
+  wire check_same_ready = check_first_count[2:0] != 3'd7 | ~check_first_other_waiting;
   wire check_other_ready = ~check_second_waiting & (check_second_count[2:0] != check_first_count[2:0]);
   wire check_pair_due = check_rows >= 3'd2 & queue_room & ~check_first_waiting &
                         (check_same ? check_same_ready : check_other_ready);
diff --git a/tb/hje_tb.sv b/tb/hje_tb.sv
index ad25a56..1bdf22f 100644
--- a/tb/hje_tb.sv
+++ b/tb/hje_tb.sv
@@ -1727,6 +1727,8 @@ module hje_tb;
     finish_partition(1);
   endtask
 
+  `include "hje_tb_scatter_lane.svh"
+
   // Probe beats whose eight rows hit eight banks, one beat at a time: rows of unique keys, rows
   // that each find two live entries (sixteen results, four result beats), and a beat of one match
   // with the next beat a thousand cycles later; then a probe whose matches end long before tlast
@@ -3267,10 +3269,14 @@ module hje_tb;
     power_up();
     case (test_name)
       "workload": test_workload();
+      "scatter_lane": test_scatter_lane();
       "latency": test_latency();
       "spill": test_spill();
       "probe_rate": test_probe_rate();
-      "multipass": test_multipass();
+      "multipass": begin
+        test_multipass();
+        test_scatter_lane_every_lane();
+      end
       "backpressure": test_backpressure();
       "range": test_range();
       "epoch": test_epoch();
diff --git a/tb/hje_tb_scatter_lane.svh b/tb/hje_tb_scatter_lane.svh
new file mode 100644
index 0000000..0abd22b
--- /dev/null
+++ b/tb/hje_tb_scatter_lane.svh
@@ -0,0 +1,174 @@
+  // Scatter lane run: a cycle's first row fills its page half and the second row goes to the
+  // same partition. Revision A stalls the second row. Revision B writes it to slot 0 of the
+  // other half when that half has been read out and stalls it otherwise. The run is told which
+  // revision it faces by +revision=a or +revision=b, since the two differ only in timing.
+
+  localparam int SCATTER_PERIODS = 120;
+  localparam int SCATTER_SETTLE = 40;
+  localparam int SCATTER_HALVES = 20;
+  localparam int SCATTER_HOLD_CYCLES = 400;
+
+  function automatic logic [63:0] lane_row_for(input int part);
+    return partition_row(key_for_hash({27'($urandom), 5'(part)}));
+  endfunction
+
+  // Lane j gets rows 2j and 2j+1 of every beat, and the other lanes get none
+  function automatic beat_list_t lane_beats(input row_list_t rows, input int lane);
+    beat_list_t beats;
+    logic [63:0] beat_rows [8];
+    logic [7:0] present;
+    /*verilator unroll_disable*/
+    for (int n = 0; n < rows.size(); n += 2) begin
+      /*verilator unroll_disable*/
+      for (int i = 0; i < 8; i++)
+        beat_rows[i] = random_row();
+      beat_rows[2 * lane] = rows[n];
+      present = 8'b0000_0001 << (2 * lane);
+      if (n + 1 < rows.size()) begin
+        beat_rows[2 * lane + 1] = rows[n + 1];
+        present = 8'b0000_0011 << (2 * lane);
+      end
+      beats.push_back(make_beat(beat_rows, present, n + 2 >= rows.size()));
+    end
+    return beats;
+  endfunction
+
+  // Half read out in time, in one lane
+  task automatic scatter_pairs(input int lane, input bit scatter);
+    int parts [$];
+    int p;
+    int w;
+    int x;
+    int z;
+    row_list_t rows;
+    beat_list_t beats;
+    int first_beat;
+    int settle_beat;
+    int window;
+    int expected;
+
+    /*verilator unroll_disable*/
+    for (int q = 0; q < PARTS; q++)
+      parts.push_back(q);
+    parts.shuffle();
+    p = parts[0];
+    w = parts[1];
+    x = parts[2];
+    z = parts[3];
+
+    // The lane's rows, in order, are cut below into the pairs that revision B takes, one pair a
+    // cycle. A prefix of P P W P P P P P leaves partition P at slot 7 on an even row, and every
+    // period of ten rows then starts with the pair (P slot 7, P). Partitions X and Z get one row
+    // each a period and so always share a slot s, and they are placed where revision B pairs each
+    // with a row of P at another slot:
+    //   s not 1 or 2: (P7, P0) (P1, X) (Z, P2) (P3, P4) (P5, P6)
+    //   s 1 or 2:     (P7, P0) (P1, P2) (P3, P4) (P5, X) (Z, P6)
+    // B takes two rows every cycle, five cycles a period, and each half of P has been read out
+    // five cycles after it was filled. A stalls on (P7, P0), is then one row behind, meets X and
+    // Z as a pair of equal slots, which waits as well, and is back in step: six cycles a period.
+    rows = '{lane_row_for(p), lane_row_for(p), lane_row_for(w), lane_row_for(p),
+             lane_row_for(p), lane_row_for(p), lane_row_for(p), lane_row_for(p)};
+    /*verilator unroll_disable*/
+    for (int n = 0; n < SCATTER_PERIODS; n++) begin
+      int s;
+      s = n % 8;
+      /*verilator unroll_disable*/
+      for (int k = 0; k < 10; k++) begin
+        if (s != 1 && s != 2 && k == 3 || (s == 1 || s == 2) && k == 7)
+          rows.push_back(lane_row_for(x));
+        else if (s != 1 && s != 2 && k == 4 || (s == 1 || s == 2) && k == 8)
+          rows.push_back(lane_row_for(z));
+        else
+          rows.push_back(lane_row_for(p));
+      end
+    end
+    beats = lane_beats(rows, lane);
+    first_beat = accept_cycle.size();
+    run_partition(0, beats, -1, 0);
+    wait_rows_sent();
+
+    // Once the lane's input FIFO is full in A, the rows port follows the lane's rate exactly
+    settle_beat = first_beat + 4 + 5 * SCATTER_SETTLE;
+    window = accept_cycle[first_beat + 4 + 5 * SCATTER_PERIODS - 1] - accept_cycle[settle_beat];
+    expected = (SCATTER_PERIODS - SCATTER_SETTLE) * (scatter ? 5 : 6) - 1;
+    $display("scatter lane, halves read out: %0d beats of lane %0d rows took %0d cycles (revision %s: %0d expected)",
+             5 * (SCATTER_PERIODS - SCATTER_SETTLE), lane, window + 1, scatter ? "b" : "a", expected + 1);
+    if (window < expected - 2 || window > expected + 2)
+      fail($sformatf("scatter lane %0d: %0d cycles for %0d periods, revision %s takes %0d", lane, window + 1,
+                     SCATTER_PERIODS - SCATTER_SETTLE, scatter ? "b" : "a", expected + 1));
+    finish_partition(0);
+
+  endtask
+
+  task automatic test_scatter_lane();
+    string revision;
+    bit scatter;
+    int parts [$];
+    int p;
+    int w;
+    row_list_t rows;
+    beat_list_t beats;
+    int taken;
+    int beats_before;
+
+    revision = "";
+    void'($value$plusargs("revision=%s", revision));
+    if (revision != "a" && revision != "b") begin
+      fail($sformatf("scatter_lane needs +revision=a or +revision=b, got '%s'", revision));
+      return;
+    end
+    scatter = revision == "b";
+    scatter_pairs(0, scatter);
+
+    /*verilator unroll_disable*/
+    for (int q = 0; q < PARTS; q++)
+      parts.push_back(q);
+    parts.shuffle();
+    p = parts[0];
+    w = parts[1];
+
+    // Half not yet read out
+    // With the write channel held, the read path fills and a filled half of P stays unread. Rows
+    // of P alone, on the odd alignment of a prefix P P W, meet (P slot 7, P) at every half, so
+    // the lane runs into the unread half exactly there. B must stall the second row like A; had
+    // it written slot 0, that row would overwrite the unread half's first row, which the chain
+    // check then finds. The second job puts one half of partition V ahead, so that the unread
+    // half of P is the other one of the two.
+    /*verilator unroll_disable*/
+    for (int trial = 0; trial < 2; trial++) begin
+      rows.delete();
+      if (trial == 1) begin
+        /*verilator unroll_disable*/
+        for (int n = 0; n < 8; n++)
+          rows.push_back(lane_row_for(parts[4]));
+      end
+      rows.push_back(lane_row_for(p));
+      rows.push_back(lane_row_for(p));
+      rows.push_back(lane_row_for(w));
+      /*verilator unroll_disable*/
+      for (int n = 0; n < 8 * SCATTER_HALVES - 2; n++)
+        rows.push_back(lane_row_for(p));
+      beats = lane_beats(rows, 0);
+      awready_hold_low = 1;
+      wready_hold_low = 1;
+      beats_before = beats_accepted;
+      run_partition(0, beats, -1, 0);
+      repeat (SCATTER_HOLD_CYCLES)
+        @(posedge clk);
+      taken = beats_accepted - beats_before;
+      $display("scatter lane, half not read out: %0d of %0d beats taken while writes were held", taken, beats.size());
+      if (taken >= beats.size())
+        fail("scatter lane: the lane took every row while the write channel was held");
+      awready_hold_low = 0;
+      wready_hold_low = 0;
+      finish_partition(0);
+    end
+  endtask
+
+  // Revision B's multipass run sends the paired stream of the scatter lane run through every lane
+  // in turn, so that the fill loop of each lane is timed and not only that of lane 0.
+  task automatic test_scatter_lane_every_lane();
+    /*verilator unroll_disable*/
+    for (int lane = 0; lane < 4; lane++)
+      scatter_pairs(lane, 1);
+  endtask
