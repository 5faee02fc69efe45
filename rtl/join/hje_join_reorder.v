// Reorder buffer of eight half beats. A half is allocated in input order when
// it enters the issue window, its rows are filled in by the bank responses in
// any order, and rows retire in order from the oldest half. A cycle retires
// rows of the oldest half while their results fit one result beat and at most
// one of them spills.
module hje_join_reorder (
  input clk,
  input rst_n,

  input build,

  input allocate,
  input [3:0] allocate_keep,
  input [255:0] allocate_rows,
  input allocate_last,
  output [2:0] allocate_tag,
  output space,

  input [3:0] response_valid,
  input [11:0] response_tag,
  input [7:0] response_match,
  input [3:0] response_spill,
  input [111:0] response_row_id_0,
  input [111:0] response_row_id_1,

  input result_ready,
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

  // Row i is row i%4 of half i/4
  reg [31:0] payload [0:31];
  reg [55:0] detail [0:31];
  reg [1:0] match [0:31];
  reg [31:0] spill;
  reg [31:0] done;
  reg [31:0] present;
  reg [7:0] half_last;

  reg [2:0] head;
  reg [2:0] tail;
  reg [3:0] used;
  reg [3:0] retired;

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

  genvar i;
  genvar r;

  assign allocate_tag = tail;
  assign space = (used != 4'd8);

  // Allocation and responses
  generate
    for (i = 0; i < 32; i = i + 1) begin : gen_entry
      wire allocate_here;
      wire respond_here;

      assign allocate_here = allocate & (tail == i[4:2]);
      assign respond_here = response_valid[i % 4] & (response_tag[3 * (i % 4) + 2:3 * (i % 4)] == i[4:2]);

      always @(posedge clk) begin
        if (!rst_n) begin
          done[i] <= 1'b0;
          present[i] <= 1'b0;
        end else if (allocate_here) begin
          done[i] <= 1'b0;
          present[i] <= allocate_keep[i % 4];
        end else if (respond_here) begin
          done[i] <= 1'b1;
        end
      end

      // A build keeps its key in the detail field, a probe gets both row IDs there
      always @(posedge clk) begin
        if (allocate_here) begin
          payload[i] <= allocate_rows[64 * (i % 4) + 63:64 * (i % 4) + 32];
          detail[i] <= {24'd0, allocate_rows[64 * (i % 4) + 31:64 * (i % 4)]};
        end else if (respond_here & !build) begin
          detail[i] <= {response_row_id_1[28 * (i % 4) + 27:28 * (i % 4)], response_row_id_0[28 * (i % 4) + 27:28 * (i % 4)]};
        end
      end

      always @(posedge clk) begin
        if (respond_here) begin
          match[i] <= response_match[2 * (i % 4) + 1:2 * (i % 4)];
          spill[i] <= response_spill[i % 4];
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (allocate) begin
      half_last[tail] <= allocate_last;
    end
  end

  // Retire from the oldest half
  assign head_valid = (used != 4'd0);
  assign base[0] = 3'd0;
  assign go[0] = 1'b1;
  assign spilled[0] = 1'b0;
  assign spill_term[0] = 64'd0;

  generate
    for (r = 0; r < 4; r = r + 1) begin : gen_retire
      wire [4:0] row;
      wire fits;

      assign row = {head, r[1:0]};
      assign active[r] = head_valid & present[row] & !retired[r];
      assign count[r] = build ? 3'd0 : ({2'b00, match[row][0]} + {2'b00, match[row][1]});
      assign row_spill[r] = build & spill[row];
      assign fits = (base[r] + count[r] <= 3'd4) & ((count[r] == 3'd0) | result_ready) & (!row_spill[r] | (spill_ready & !spilled[r]));
      assign take[r] = go[r] & active[r] & done[row] & fits;

      assign go[r + 1] = go[r] & (!active[r] | take[r]);
      assign base[r + 1] = take[r] ? (base[r] + count[r]) : base[r];
      assign spilled[r + 1] = spilled[r] | (take[r] & row_spill[r]);
      assign spill_term[r + 1] = spill_term[r] | ({64{take[r] & row_spill[r]}} & {payload[row], detail[row][31:0]});

      assign retire_base[3 * r + 2:3 * r] = base[r];
      assign retire_payload[32 * r + 31:32 * r] = payload[row];
      assign retire_row_id_0[28 * r + 27:28 * r] = detail[row][27:0];
      assign retire_row_id_1[28 * r + 27:28 * r] = detail[row][55:28];
      assign retire_match[2 * r + 1:2 * r] = match[row];
    end
  endgenerate

  assign retire = take;
  assign free_half = head_valid & go[4];
  assign spill_take = spilled[4];
  assign spill_row = spill_term[4];
  assign last_retired = free_half & half_last[head];

  // Pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      used <= 4'd0;
      retired <= 4'd0;
    end else begin
      if (allocate) begin
        tail <= tail + 3'd1;
      end
      if (free_half) begin
        head <= head + 3'd1;
        retired <= 4'd0;
      end else begin
        retired <= retired | take;
      end
      used <= used + {3'b000, allocate} - {3'b000, free_half};
    end
  end

endmodule
