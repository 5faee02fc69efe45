// Reorder buffer of eight half beats. A half is allocated in input order when
// it enters the issue window, and its rows are filled in by the bank responses
// in any order, each in the entry of the lane that carried it together with
// the row's position. Rows retire in order from the oldest half while their
// results fit the result beat being filled and at most one of them spills.
module hje_join_reorder (
  input clk,
  input rst_n,
  input scan_en,

  input build,

  input allocate,
  input allocate_offer,
  input [3:0] allocate_keep,
  input [127:0] allocate_payload,
  input allocate_last,
  output [2:0] allocate_tag,
  output space,

  input [31:0] response_half,
  input [7:0] response_position,
  input [7:0] response_match,
  input [3:0] response_spill,
  input [111:0] response_row_id_0,
  input [111:0] response_row_id_1,

  input [2:0] result_held,
  input spill_ready,
  output [3:0] retire,
  output [11:0] retire_base,
  output [127:0] retire_payload,
  output [111:0] retire_row_id_0,
  output [111:0] retire_row_id_1,
  output [7:0] retire_match,
  output spill_take,
  output [63:0] spill_row,
  output last_retired
);

  localparam HALVES = 8;

  // Entry i is row i%4 of half i/4 for the allocation, and the response of
  // lane i%4 for the bank's answer
  wire [31:0] payload [0:4 * HALVES - 1];
  wire [1:0] position [0:4 * HALVES - 1];
  wire [55:0] detail [0:4 * HALVES - 1];
  wire [1:0] match [0:4 * HALVES - 1];
  wire [4 * HALVES - 1:0] spill;
  reg [4 * HALVES - 1:0] done;
  reg [4 * HALVES - 1:0] present;
  wire [HALVES - 1:0] half_last;

  reg allocate_write;
  reg [2:0] allocate_half;
  reg [3:0] allocate_present;
  reg [127:0] allocate_data;
  reg allocate_end;
  reg [2:0] written;
  reg written_lap;

  reg [2:0] head;
  reg [HALVES - 1:0] head_select;
  reg [2:0] tail;
  reg head_lap;
  reg tail_lap;
  reg [3:0] retired;

  wire [4 * HALVES - 1:0] present_next;
  wire [4 * HALVES - 1:0] done_next;
  wire [8 * HALVES - 1:0] match_next;
  wire [4 * HALVES - 1:0] spill_next;
  wire [2 * 4 * HALVES - 1:0] position_next;
  wire [HALVES - 1:0] head_select_next;
  wire allocation_clk;
  wire [HALVES - 1:0] payload_clk;

  // Flags of the oldest half, read ahead so that retiring starts from registers
  reg [3:0] head_present;
  reg [3:0] head_done;
  reg [7:0] head_match;
  reg [3:0] head_spill;
  reg [15:0] head_lane;

  wire head_valid;
  wire free_half;
  wire [3:0] active;
  wire [2:0] count [0:3];
  wire [2:0] base [0:4];
  wire [4:0] go;
  wire [4:0] spilled;
  wire [3:0] take;
  wire [3:0] row_spill;
  wire [63:0] spill_term [0:4];

  wire [3:0] lane_stay_done;
  wire [3:0] lane_stay_spill;
  wire [7:0] lane_stay_match;
  wire [7:0] lane_stay_position;
  wire [3:0] lane_advance_done;
  wire [3:0] lane_advance_spill;
  wire [7:0] lane_advance_match;
  wire [7:0] lane_advance_position;
  wire [223:0] lane_detail;

  genvar i;
  genvar j;
  genvar l;
  genvar r;

  // The laps tell a full buffer from an empty one
  assign allocate_tag = tail;
  assign space = !((head == tail) & (head_lap != tail_lap));

  // The allocation is written one cycle after the window load to keep it off
  // the issue path. Tail moves at once, and the head only sees halves that are
  // written. A response can't come before this write.
  always @(posedge clk) begin
    if (!rst_n) begin
      allocate_write <= 1'b0;
      written <= 3'd0;
      written_lap <= 1'b0;
    end else begin
      allocate_write <= allocate;
      if (allocate_write) begin
        written <= (written == HALVES - 1) ? 3'd0 : (written + 3'd1);
        written_lap <= written_lap ^ (written == HALVES - 1);
      end
    end
  end

  // The allocation register is read only under allocate_write. A half that
  // the window takes has been offered, so the offer opens the gate, which
  // keeps the window's issue logic off the gate's enable.
  hje_clock_gate u_gate_allocation (
    .clk(clk),
    .enable(allocate_offer),
    .test_enable(scan_en),
    .gated_clk(allocation_clk)
  );

  always @(posedge allocation_clk) begin
    allocate_half <= tail;
    allocate_present <= allocate_keep;
    allocate_data <= allocate_payload;
    allocate_end <= allocate_last;
  end

  // Allocation and responses
  // Payloads and last flags are written by half, answers by entry, each
  // behind a gate that opens only for that write.
  generate
    for (j = 0; j < HALVES; j = j + 1) begin : gen_half
      reg last;

      hje_clock_gate u_gate_payload (
        .clk(clk),
        .enable(allocate_write & (allocate_half == j)),
        .test_enable(scan_en),
        .gated_clk(payload_clk[j])
      );

      always @(posedge payload_clk[j]) begin
        last <= allocate_end;
      end

      assign half_last[j] = last;
    end

    for (i = 0; i < 4 * HALVES; i = i + 1) begin : gen_entry
      localparam integer HALF = i / 4;
      wire allocate_here;
      wire respond_here;
      wire answer_clk;
      reg [31:0] entry_payload;
      reg [55:0] entry_detail;
      reg [1:0] entry_match;
      reg entry_spill;
      reg [1:0] entry_position;

      assign allocate_here = allocate_write & (allocate_half == HALF[2:0]);
      assign respond_here = response_half[8 * (i % 4) + HALF];

      assign present_next[i] = allocate_here ? allocate_present[i % 4] : present[i];
      assign done_next[i] = !allocate_here & (respond_here | done[i]);
      assign match_next[2 * i + 1:2 * i] = respond_here ? response_match[2 * (i % 4) + 1:2 * (i % 4)] : match[i];
      assign spill_next[i] = respond_here ? response_spill[i % 4] : spill[i];
      assign position_next[2 * i + 1:2 * i] = respond_here ? response_position[2 * (i % 4) + 1:2 * (i % 4)] : position[i];

      always @(posedge clk) begin
        if (!rst_n) begin
          done[i] <= 1'b0;
          present[i] <= 1'b0;
        end else begin
          done[i] <= done_next[i];
          present[i] <= present_next[i];
        end
      end

      always @(posedge payload_clk[HALF]) begin
        entry_payload <= allocate_data[32 * (i % 4) + 31:32 * (i % 4)];
      end

      hje_clock_gate u_gate_answer (
        .clk(clk),
        .enable(respond_here),
        .test_enable(scan_en),
        .gated_clk(answer_clk)
      );

      // Both row IDs of a probe, or the key of a build
      always @(posedge answer_clk) begin
        entry_detail <= {response_row_id_1[28 * (i % 4) + 27:28 * (i % 4)], response_row_id_0[28 * (i % 4) + 27:28 * (i % 4)]};
        entry_match <= response_match[2 * (i % 4) + 1:2 * (i % 4)];
        entry_spill <= response_spill[i % 4];
        entry_position <= response_position[2 * (i % 4) + 1:2 * (i % 4)];
      end

      assign payload[i] = entry_payload;
      assign detail[i] = entry_detail;
      assign match[i] = entry_match;
      assign spill[i] = entry_spill;
      assign position[i] = entry_position;
    end
  endgenerate

  // Retire from the oldest half
  assign head_valid = !((head == written) & (head_lap == written_lap));
  assign base[0] = result_held;
  assign go[0] = 1'b1;
  assign spilled[0] = 1'b0;
  assign spill_term[0] = 64'd0;

  // Answers of the half that is oldest after this cycle, by lane
  generate
    for (l = 0; l < 4; l = l + 1) begin : gen_lane
      wire [HALVES - 1:0] stay_done;
      wire [HALVES - 1:0] stay_spill;
      wire [HALVES - 1:0] advance_done;
      wire [HALVES - 1:0] advance_spill;
      wire [3:0] stay_term [0:HALVES];
      wire [3:0] advance_term [0:HALVES];
      wire [55:0] detail_term [0:HALVES];
      genvar h;

      assign stay_term[0] = 4'd0;
      assign advance_term[0] = 4'd0;
      assign detail_term[0] = 56'd0;

      for (h = 0; h < HALVES; h = h + 1) begin : gen_half
        assign stay_done[h] = head_select[h] & done_next[4 * h + l];
        assign stay_spill[h] = head_select[h] & spill_next[4 * h + l];
        assign stay_term[h + 1] = stay_term[h] | ({4{head_select[h]}} & {match_next[8 * h + 2 * l + 1:8 * h + 2 * l], position_next[8 * h + 2 * l + 1:8 * h + 2 * l]});
        assign advance_done[h] = head_select_next[h] & done_next[4 * h + l];
        assign advance_spill[h] = head_select_next[h] & spill_next[4 * h + l];
        assign advance_term[h + 1] = advance_term[h] | ({4{head_select_next[h]}} & {match_next[8 * h + 2 * l + 1:8 * h + 2 * l], position_next[8 * h + 2 * l + 1:8 * h + 2 * l]});
        assign detail_term[h + 1] = detail_term[h] | ({56{head_select[h]}} & detail[4 * h + l]);
      end

      assign lane_stay_done[l] = |stay_done;
      assign lane_stay_spill[l] = |stay_spill;
      assign lane_stay_match[2 * l + 1:2 * l] = stay_term[HALVES][3:2];
      assign lane_stay_position[2 * l + 1:2 * l] = stay_term[HALVES][1:0];
      assign lane_advance_done[l] = |advance_done;
      assign lane_advance_spill[l] = |advance_spill;
      assign lane_advance_match[2 * l + 1:2 * l] = advance_term[HALVES][3:2];
      assign lane_advance_position[2 * l + 1:2 * l] = advance_term[HALVES][1:0];
      assign lane_detail[56 * l + 55:56 * l] = detail_term[HALVES];
    end
  endgenerate

  generate
    for (r = 0; r < 4; r = r + 1) begin : gen_retire
      wire [HALVES - 1:0] stay_present;
      wire [HALVES - 1:0] advance_present;
      wire [31:0] row_payload [0:HALVES];
      wire [3:0] stay_hit;
      wire [3:0] advance_hit;
      wire [3:0] stay_flags [0:4];
      wire [3:0] advance_flags [0:4];
      wire [55:0] row_detail [0:4];
      wire [31:0] head_payload;
      wire [55:0] head_detail;
      wire fits;
      genvar h;
      genvar n;

      // Allocated fields by position
      assign row_payload[0] = 32'd0;

      for (h = 0; h < HALVES; h = h + 1) begin : gen_half
        assign row_payload[h + 1] = row_payload[h] | ({32{head_select[h]}} & payload[4 * h + r]);
        assign stay_present[h] = head_select[h] & present_next[4 * h + r];
        assign advance_present[h] = head_select_next[h] & present_next[4 * h + r];
      end

      // Answered fields from the lane that carried this position
      assign stay_flags[0] = 4'd0;
      assign advance_flags[0] = 4'd0;
      assign row_detail[0] = 56'd0;

      for (n = 0; n < 4; n = n + 1) begin : gen_lane
        assign stay_hit[n] = lane_stay_done[n] & (lane_stay_position[2 * n + 1:2 * n] == r);
        assign advance_hit[n] = lane_advance_done[n] & (lane_advance_position[2 * n + 1:2 * n] == r);
        assign stay_flags[n + 1] = stay_flags[n] | ({4{stay_hit[n]}} & {1'b1, lane_stay_spill[n], lane_stay_match[2 * n + 1:2 * n]});
        assign advance_flags[n + 1] = advance_flags[n] | ({4{advance_hit[n]}} & {1'b1, lane_advance_spill[n], lane_advance_match[2 * n + 1:2 * n]});
        assign row_detail[n + 1] = row_detail[n] | ({56{head_lane[4 * r + n]}} & lane_detail[56 * n + 55:56 * n]);
      end

      assign head_payload = row_payload[HALVES];
      assign head_detail = row_detail[4];

      // Flags of the half that is oldest after this cycle
      always @(posedge clk) begin
        if (!rst_n) begin
          head_present[r] <= 1'b0;
          head_done[r] <= 1'b0;
          head_spill[r] <= 1'b0;
          head_match[2 * r + 1:2 * r] <= 2'd0;
          head_lane[4 * r + 3:4 * r] <= 4'd0;
        end else if (free_half) begin
          head_present[r] <= |advance_present;
          head_done[r] <= advance_flags[4][3];
          head_spill[r] <= advance_flags[4][2];
          head_match[2 * r + 1:2 * r] <= advance_flags[4][1:0];
          head_lane[4 * r + 3:4 * r] <= advance_hit;
        end else begin
          head_present[r] <= |stay_present;
          head_done[r] <= stay_flags[4][3];
          head_spill[r] <= stay_flags[4][2];
          head_match[2 * r + 1:2 * r] <= stay_flags[4][1:0];
          head_lane[4 * r + 3:4 * r] <= stay_hit;
        end
      end

      assign active[r] = head_valid & head_present[r] & !retired[r];
      assign count[r] = build ? 3'd0 : ({2'b00, head_match[2 * r]} + {2'b00, head_match[2 * r + 1]});
      assign row_spill[r] = build & head_spill[r];
      assign fits = (base[r] + count[r] <= 3'd4) & (!row_spill[r] | (spill_ready & !spilled[r]));
      assign take[r] = go[r] & active[r] & head_done[r] & fits;

      assign go[r + 1] = go[r] & (!active[r] | take[r]);
      assign base[r + 1] = take[r] ? (base[r] + count[r]) : base[r];
      assign spilled[r + 1] = spilled[r] | (take[r] & row_spill[r]);
      assign spill_term[r + 1] = spill_term[r] | ({64{take[r] & row_spill[r]}} & {head_payload, head_detail[31:0]});

      assign retire_base[3 * r + 2:3 * r] = base[r];
      assign retire_payload[32 * r + 31:32 * r] = head_payload;
      assign retire_row_id_0[28 * r + 27:28 * r] = head_detail[27:0];
      assign retire_row_id_1[28 * r + 27:28 * r] = head_detail[55:28];
      assign retire_match[2 * r + 1:2 * r] = head_match[2 * r + 1:2 * r];
    end
  endgenerate

  assign head_select_next = {head_select[HALVES - 2:0], head_select[HALVES - 1]};
  assign retire = take;
  assign free_half = head_valid & go[4];
  assign spill_take = spilled[4];
  assign spill_row = spill_term[4];
  assign last_retired = free_half & |(head_select & half_last);

  // Pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      head_select <= {{(HALVES - 1){1'b0}}, 1'b1};
      head_lap <= 1'b0;
      tail <= 3'd0;
      tail_lap <= 1'b0;
      retired <= 4'd0;
    end else begin
      if (allocate) begin
        tail <= (tail == HALVES - 1) ? 3'd0 : (tail + 3'd1);
        tail_lap <= tail_lap ^ (tail == HALVES - 1);
      end
      if (free_half) begin
        head <= (head == HALVES - 1) ? 3'd0 : (head + 3'd1);
        head_select <= head_select_next;
        head_lap <= head_lap ^ (head == HALVES - 1);
        retired <= 4'd0;
      end else begin
        retired <= retired | take;
      end
    end
  end

endmodule
