// Page writer. Beats from the four lanes and the spill packer wait in per-stream
// entries and are taken one a cycle, round robin. Stage 0 reads the chain's tail
// page from the tail macro, stage 1 computes the slot (sequence mod 63), and
// stage 2 allocates a page when the slot is 0, pushes the link beat of the old
// page and then the data beat, merged straight from its entry, to the write
// port, and frees the entry. Stage 3 writes the head and tail. Tail writes of the two beats ahead of a read
// may not be visible to it yet, so stage 2 takes the page from those beats when
// the chain matches.
module hje_page_writer (
  input clk,
  input rst_n,
  input scan_en,

  input [3:0] lane_out_valid,
  input [2047:0] lane_out_data,
  input [31:0] lane_out_mask,
  input [23:0] lane_out_part,
  input [111:0] lane_out_seq,
  input [3:0] lane_out_last,
  output [3:0] lane_out_credit,

  input spill_valid,
  input [511:0] spill_data,
  input [7:0] spill_mask,
  input [27:0] spill_seq,
  input spill_last,
  output spill_release,

  input [3:0] job_tag,
  input head_clear,
  input [7:0] head_clear_address,
  input page_next_load,
  input page_limit_load,
  input [27:0] page_value,
  output reg [27:0] page_next,
  output reg [27:0] page_limit,
  output range_wait,

  output push,
  output [33:0] push_address,
  output [511:0] push_data,
  output [7:0] push_mask,
  input push_ready,

  output tail_ce,
  output tail_we,
  output [7:0] tail_address,
  output [33:0] tail_write_data,
  input [33:0] tail_read_data,
  output head_ce,
  output head_we,
  output [7:0] head_address,
  output [31:0] head_write_data,

  input ring_tail_request,
  input [7:0] ring_tail_address,
  output ring_tail_grant,
  input ring_head_request,
  input [7:0] ring_head_address,
  output ring_head_grant,

  output idle
);

  localparam HEADER = 43;

  // Stage registers
  reg s1_valid;
  reg s1_fresh;
  reg [2:0] s1_stream;
  reg [7:0] s1_chain;
  reg [27:0] s1_seq;
  reg [7:0] s1_mask;
  reg s1_last;
  reg [27:0] s1_tail_hold;

  reg s2_valid;
  reg [7:0] s2_chain;
  reg [8:0] s2_digit_sum;
  reg s2_seq_zero;
  reg [7:0] s2_mask;
  reg s2_last;
  reg [27:0] s2_tail_page;
  reg [2:0] s2_stream;
  reg s2_link_done;
  reg [27:0] s2_new_page;

  reg s3_tail_we;
  reg [7:0] s3_tail_address;
  reg [33:0] s3_tail_data;
  reg s3_head_we;
  reg [7:0] s3_head_address;
  reg [31:0] s3_head_data;

  reg fwd1_valid;
  reg [7:0] fwd1_chain;
  reg [27:0] fwd1_page;
  reg fwd2_valid;
  reg [7:0] fwd2_chain;
  reg [27:0] fwd2_page;

  reg page_available;
  reg ring_tail_turn;
  reg spill_issued;
  reg [4:0] priority_mask;

  wire s2_hold;
  wire s2_complete;
  wire s1_move = s1_valid & !s2_hold;
  wire s1_hold = s1_valid & s2_hold;
  wire s0_issue;
  wire [4:0] grant;

  // Lane entries
  // A lane's beat lands in its boundary register, which is the first of the
  // lane's two credited entries, and moves to the second entry as soon as
  // that is free. A beat may issue from either, but it always sits in the
  // second entry by the time it reaches stage 2, so the data merge reads only
  // the second entries.
  //
  // Each entry is clocked through nine gates, one for each 64-bit slice and
  // one for the header, so a gate stays next to its slice. The boundary
  // register's gates open on the lane's valid, which therefore drives nine
  // gate enables rather than 555 load enables. With two credits the lane
  // never sends while both entries are full, so no beat is lost.
  localparam SLICES = 9;
  wire [3:0] lane_request;
  wire [3:0] lane_pending;
  wire [4*HEADER-1:0] lane_issue_header;
  wire [2047:0] lane_head_data;

  genvar lane;
  genvar slice;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_entry
      reg [HEADER-1:0] arrival_header;
      reg arrival_new;
      reg arrival_kept;
      reg arrival_kept_waiting;
      wire [511:0] entry_data;
      reg [HEADER-1:0] entry_header;
      reg entry_full;
      reg entry_waiting;
      reg credit;
      wire [SLICES-1:0] arrival_clk;
      wire [SLICES-1:0] entry_clk;

      wire [HEADER-1:0] header_in = {lane_out_last[lane], lane_out_mask[8*lane+7:8*lane],
                                     lane_out_seq[28*lane+27:28*lane], lane_out_part[6*lane+5:6*lane]};
      wire release_entry = s2_complete & (s2_stream == lane);
      wire arrival_full = arrival_new | arrival_kept;
      wire arrival_waiting = arrival_new | arrival_kept_waiting;
      wire move = arrival_full & (!entry_full | release_entry);
      wire issue = s0_issue & grant[lane];
      wire issue_entry = issue & entry_waiting;
      wire issue_arrival = issue & !entry_waiting;
      wire entry_full_next = move | (entry_full & !release_entry);

      // Entry clocks
      for (slice = 0; slice < SLICES; slice = slice + 1) begin : g_slice
        hje_clock_gate u_gate_arrival (
          .clk(clk),
          .enable(lane_out_valid[lane]),
          .test_enable(scan_en),
          .gated_clk(arrival_clk[slice])
        );

        hje_clock_gate u_gate_entry (
          .clk(clk),
          .enable(move),
          .test_enable(scan_en),
          .gated_clk(entry_clk[slice])
        );
      end

      // Boundary register and second entry
      for (slice = 0; slice < 8; slice = slice + 1) begin : g_data
        reg [63:0] arrival_data;
        reg [63:0] entry_slice;

        always @(posedge arrival_clk[slice]) begin
          arrival_data <= lane_out_data[512*lane+64*slice +: 64];
        end

        always @(posedge entry_clk[slice]) begin
          entry_slice <= arrival_data;
        end

        assign entry_data[64*slice +: 64] = entry_slice;
      end

      always @(posedge arrival_clk[8]) begin
        arrival_header <= header_in;
      end

      always @(posedge entry_clk[8]) begin
        entry_header <= arrival_header;
      end

      // The waiting flags are registers, so the arbiter and the header select
      // start from flops
      always @(posedge clk) begin
        if (!rst_n) begin
          arrival_new <= 1'b0;
          arrival_kept <= 1'b0;
          arrival_kept_waiting <= 1'b0;
          entry_full <= 1'b0;
          entry_waiting <= 1'b0;
          credit <= 1'b0;
        end else begin
          arrival_new <= lane_out_valid[lane];
          arrival_kept <= arrival_full & !move;
          arrival_kept_waiting <= arrival_full & !move & arrival_waiting & !issue_arrival;
          entry_full <= entry_full_next;
          if (move) begin
            entry_waiting <= arrival_waiting & !issue_arrival;
          end else begin
            entry_waiting <= entry_waiting & !issue_entry & !release_entry;
          end
          credit <= release_entry;
        end
      end

      // Credit check
      // Sampled on the falling edge, where every term is a flop output, and
      // armed by the first reset, since rst_n is itself a flop that can start
      // at 1 before any reset reaches it.
`ifndef SYNTHESIS
      reg check_armed;

      initial check_armed = 1'b0;

      always @(posedge clk) begin
        check_armed <= check_armed | !rst_n;
      end

      always @(negedge clk) begin
        if (rst_n && check_armed) begin
          valid_with_room: assert (!lane_out_valid[lane] | !(arrival_full & entry_full));
        end
      end
`endif

      assign lane_out_credit[lane] = credit;
      assign lane_request[lane] = entry_waiting | arrival_waiting;
      assign lane_pending[lane] = entry_full | arrival_full;
      assign lane_issue_header[HEADER*lane+HEADER-1:HEADER*lane] = entry_waiting ? entry_header : arrival_header;
      assign lane_head_data[512*lane+511:512*lane] = entry_data;
    end
  endgenerate

  // Round robin
  // We keep the streams after the last grant as a registered mask, so the
  // grant is a lowest-bit pick among two request vectors.
  wire [4:0] request = {spill_valid & !spill_issued, lane_request};
  wire [4:0] request_after = request & priority_mask;
  wire [4:0] pick_from = (|request_after) ? request_after : request;
  assign grant = pick_from & ~(pick_from - 5'd1);
  wire [2:0] grant_index = {grant[4], grant[3] | grant[2], grant[3] | grant[1]};

  // Stage 0, tail read
  wire [HEADER-1:0] spill_header = {spill_last, spill_mask, spill_seq, 6'd0};
  reg [HEADER-1:0] s0_header;
  integer k;

  always @(*) begin
    s0_header = {HEADER{1'b0}};
    for (k = 0; k < 4; k = k + 1) begin
      s0_header = s0_header | ({HEADER{grant[k]}} & lane_issue_header[HEADER*k +: HEADER]);
    end
    s0_header = s0_header | ({HEADER{grant[4]}} & spill_header);
  end

  wire [7:0] s0_chain = {grant_index[1:0], s0_header[5:0]};
  wire ring_tail_first = ring_tail_request & ring_tail_turn;

  assign s0_issue = rst_n & (|request) & !s1_hold & !s3_tail_we & !ring_tail_first;

  always @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= 5'b11111;
      spill_issued <= 1'b0;
      ring_tail_turn <= 1'b0;
    end else begin
      if (s0_issue) begin
        priority_mask <= ~((grant << 1) - 5'd1);
      end
      if (s0_issue & grant[4]) begin
        spill_issued <= 1'b1;
      end else if (spill_release) begin
        spill_issued <= 1'b0;
      end
      ring_tail_turn <= ring_tail_request & !ring_tail_grant;
    end
  end

  // Tail macro port: stage 3 write, then a ring read that has waited a cycle,
  // then stage 0
  assign ring_tail_grant = rst_n & ring_tail_first & !s3_tail_we;
  assign tail_ce = s3_tail_we | s0_issue | ring_tail_grant;
  assign tail_we = s3_tail_we;
  assign tail_address = s3_tail_we ? s3_tail_address : (ring_tail_turn ? ring_tail_address : s0_chain);
  assign tail_write_data = s3_tail_data;

  // Head macro port: clear, stage 3 write, then ring read
  // A clear runs only while no job has started, so stage 3 never writes a
  // head then. A ring read waits for the clear to end and reads 0.
  wire clear_write = rst_n & head_clear;

  assign ring_head_grant = rst_n & ring_head_request & !s3_head_we & !head_clear;
  assign head_ce = clear_write | s3_head_we | ring_head_grant;
  assign head_we = clear_write | s3_head_we;
  assign head_address = clear_write ? head_clear_address : (s3_head_we ? s3_head_address : ring_head_address);
  assign head_write_data = clear_write ? 32'd0 : s3_head_data;

  // Stage 1, slot and data select
  wire [27:0] s1_tail_page = s1_fresh ? tail_read_data[27:0] : s1_tail_hold;

  // 64 is 1 mod 63, so the sequence mod 63 is the sum of its 6-bit digits mod
  // 63. Stage 1 adds the digits and stage 2 folds the sum.
  wire [8:0] s1_digit_sum = {3'd0, s1_seq[5:0]} + {3'd0, s1_seq[11:6]} + {3'd0, s1_seq[17:12]}
                          + {3'd0, s1_seq[23:18]} + {5'd0, s1_seq[27:24]};

  assign spill_release = s2_complete & (s2_stream == 3'd4);

  always @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_fresh <= 1'b0;
    end else begin
      if (s0_issue) begin
        s1_valid <= 1'b1;
      end else if (s1_move) begin
        s1_valid <= 1'b0;
      end
      s1_fresh <= s0_issue;
    end
  end

  // The header registers load whenever stage 1 moves on, which keeps the
  // arbiter's issue decision off their enables
  always @(posedge clk) begin
    if (!s1_hold) begin
      s1_stream <= grant_index;
      s1_chain <= s0_chain;
      s1_seq <= s0_header[33:6];
      s1_mask <= s0_header[41:34];
      s1_last <= s0_header[42];
    end
  end

  // The tail page changes only in the cycle after its read
  wire tail_hold_clk;

  hje_clock_gate u_gate_tail_hold (
    .clk(clk),
    .enable(s1_fresh),
    .test_enable(scan_en),
    .gated_clk(tail_hold_clk)
  );

  always @(posedge tail_hold_clk) begin
    s1_tail_hold <= tail_read_data[27:0];
  end

  // Stage 2, page and pushes
  // The digit sum is at most 267, and it is a multiple of 63 exactly at these five values
  wire [6:0] s2_fold = {1'b0, s2_digit_sum[5:0]} + {4'd0, s2_digit_sum[8:6]};
  wire [6:0] slot_wide = (s2_fold >= 7'd63) ? s2_fold - 7'd63 : s2_fold;
  wire [5:0] s2_slot = slot_wide[5:0];
  wire s2_slot_zero = (s2_digit_sum == 9'd0) | (s2_digit_sum == 9'd63) | (s2_digit_sum == 9'd126)
                    | (s2_digit_sum == 9'd189) | (s2_digit_sum == 9'd252);
  wire s2_mask_any = |s2_mask;
  wire hit1 = fwd1_valid & (fwd1_chain == s2_chain);
  wire hit2 = fwd2_valid & (fwd2_chain == s2_chain);
  wire [27:0] page_current = hit1 ? fwd1_page : (hit2 ? fwd2_page : s2_tail_page);
  wire need_page = s2_slot_zero & s2_mask_any;
  wire link = need_page & !s2_seq_zero;
  wire allocate = s2_valid & need_page & !s2_link_done;
  wire go = push_ready & (!allocate | page_available);
  wire push_link = s2_valid & link & !s2_link_done & go;
  wire push_beat = s2_valid & s2_mask_any & (!link | s2_link_done) & go;
  assign s2_complete = s2_valid & (!s2_mask_any | push_beat);
  wire [27:0] page_new = s2_link_done ? s2_new_page : page_next;
  wire [27:0] page_final = need_page ? page_new : page_current;

  assign s2_hold = s2_valid & !s2_complete;
  assign range_wait = allocate & push_ready & !page_available;

  // Merge of the entry's data
  reg [511:0] s2_data;
  integer m;

  always @(*) begin
    s2_data = 512'd0;
    for (m = 0; m < 4; m = m + 1) begin
      s2_data = s2_data | ({512{s2_stream == m[2:0]}} & lane_head_data[512*m +: 512]);
    end
    s2_data = s2_data | ({512{s2_stream == 3'd4}} & spill_data);
  end

  assign push = push_link | push_beat;
  assign push_address = push_link ? {page_current, 6'd63} : {page_final, s2_slot};
  assign push_data = push_link ? {472'd0, page_next, 12'd0} : s2_data;
  assign push_mask = push_link ? 8'h01 : s2_mask;

  always @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_link_done <= 1'b0;
    end else begin
      if (s1_move) begin
        s2_valid <= 1'b1;
      end else if (s2_complete) begin
        s2_valid <= 1'b0;
      end
      if (push_link) begin
        s2_link_done <= 1'b1;
      end else if (s2_complete) begin
        s2_link_done <= 1'b0;
      end
    end
  end

  wire stage2_clk;
  wire new_page_clk;

  hje_clock_gate u_gate_stage2 (
    .clk(clk),
    .enable(s1_move),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  hje_clock_gate u_gate_new_page (
    .clk(clk),
    .enable(push_link),
    .test_enable(scan_en),
    .gated_clk(new_page_clk)
  );

  always @(posedge stage2_clk) begin
    s2_chain <= s1_chain;
    s2_digit_sum <= s1_digit_sum;
    s2_seq_zero <= (s1_seq == 28'd0);
    s2_mask <= s1_mask;
    s2_last <= s1_last;
    s2_tail_page <= s1_tail_page;
    s2_stream <= s1_stream;
  end

  always @(posedge new_page_clk) begin
    s2_new_page <= page_next;
  end

  // Page range
  wire allocate_fire = allocate & go;
  wire [27:0] page_next_d = page_next_load ? page_value : (allocate_fire ? page_next + 28'd1 : page_next);
  wire [27:0] page_limit_d = page_limit_load ? page_value : page_limit;
  wire page_next_clk;
  wire page_limit_clk;

  hje_clock_gate u_gate_page_next (
    .clk(clk),
    .enable(!rst_n | page_next_load | allocate_fire),
    .test_enable(scan_en),
    .gated_clk(page_next_clk)
  );

  hje_clock_gate u_gate_page_limit (
    .clk(clk),
    .enable(!rst_n | page_limit_load),
    .test_enable(scan_en),
    .gated_clk(page_limit_clk)
  );

  always @(posedge page_next_clk) begin
    if (!rst_n) begin
      page_next <= 28'd0;
    end else begin
      page_next <= page_next_d;
    end
  end

  always @(posedge page_limit_clk) begin
    if (!rst_n) begin
      page_limit <= 28'd0;
    end else begin
      page_limit <= page_value;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      page_available <= 1'b0;
    end else begin
      page_available <= (page_next_d != page_limit_d);
    end
  end

  // Forwarding of the last two completed beats
  always @(posedge clk) begin
    if (!rst_n) begin
      fwd1_valid <= 1'b0;
      fwd2_valid <= 1'b0;
    end else if (s2_complete) begin
      fwd1_valid <= 1'b1;
      fwd2_valid <= fwd1_valid;
    end
  end

  wire forward_clk;

  hje_clock_gate u_gate_forward (
    .clk(clk),
    .enable(s2_complete),
    .test_enable(scan_en),
    .gated_clk(forward_clk)
  );

  always @(posedge forward_clk) begin
    fwd1_chain <= s2_chain;
    fwd1_page <= page_final;
    fwd2_chain <= fwd1_chain;
    fwd2_page <= fwd1_page;
  end

  // Stage 3, head and tail writes
  wire [5:0] count_last = s2_mask_any ? s2_slot + 6'd1 : (s2_slot_zero ? 6'd63 : s2_slot);
  wire tail_write = s2_complete & (need_page | (s2_last & !s2_seq_zero));
  wire head_write = s2_complete & need_page & s2_seq_zero;

  always @(posedge clk) begin
    if (!rst_n) begin
      s3_tail_we <= 1'b0;
      s3_head_we <= 1'b0;
    end else begin
      s3_tail_we <= tail_write;
      s3_head_we <= head_write;
    end
  end

  // Address and data load only for a write, since nothing reads them without
  // their write enable
  wire tail_write_clk;
  wire head_write_clk;

  hje_clock_gate u_gate_tail_write (
    .clk(clk),
    .enable(tail_write),
    .test_enable(scan_en),
    .gated_clk(tail_write_clk)
  );

  hje_clock_gate u_gate_head_write (
    .clk(clk),
    .enable(head_write),
    .test_enable(scan_en),
    .gated_clk(head_write_clk)
  );

  always @(posedge tail_write_clk) begin
    s3_tail_address <= s2_chain;
    s3_tail_data <= need_page ? {6'd1, page_final} : {count_last, page_final};
  end

  always @(posedge head_write_clk) begin
    s3_head_address <= s2_chain;
    s3_head_data <= {job_tag, page_final};
  end

  assign idle = !(|lane_pending) & !spill_valid & !s1_valid & !s2_valid & !s3_tail_we & !s3_head_we;

endmodule
