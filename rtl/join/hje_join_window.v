// Issue window of three half beats. A row issues when no older row of the
// window waits for its bank and its bank has no write-back due, so every bank
// sees its rows in input order. Issue lane k carries row k of the oldest half
// whose row k can go, and a half slot refills in the cycle its last row issues.
module hje_join_window (
  input clk,
  input rst_n,

  input load_enable,
  input source_valid,
  input [3:0] source_keep,
  input [255:0] source_rows,
  input [11:0] source_bank,
  input [31:0] source_address,
  input [2:0] source_tag,
  output load,

  input [7:0] bank_busy,

  output [7:0] bank_valid,
  output [63:0] bank_address,

  output [3:0] lane_valid,
  output [31:0] lane_bank,
  output [127:0] lane_key,
  output [111:0] lane_row_id,
  output [11:0] lane_tag
);

  // Row i is row i%4 of slot i/4, its bank held one-hot
  reg [11:0] row_valid;
  reg [31:0] row_key [0:11];
  reg [27:0] row_id [0:11];
  reg [7:0] row_bank [0:11];
  reg [7:0] row_address [0:11];
  reg [2:0] slot_tag [0:2];

  // older[3 * a + b] is 1 when slot a was loaded before slot b
  wire [8:0] older;

  wire [11:0] eligible;
  wire [11:0] issued;
  wire [2:0] remaining;
  wire [2:0] slot_load;

  genvar i;
  genvar j;
  genvar k;
  genvar s;

  // Eligibility
  generate
    for (i = 0; i < 12; i = i + 1) begin : gen_row
      wire [11:0] older_same_bank;

      for (j = 0; j < 12; j = j + 1) begin : gen_pair
        if (j == i) begin : gen_self
          assign older_same_bank[j] = 1'b0;
        end else if (j / 4 == i / 4) begin : gen_same_slot
          assign older_same_bank[j] = (j < i) & row_valid[j] & (|(row_bank[j] & row_bank[i]));
        end else begin : gen_other_slot
          assign older_same_bank[j] = older[3 * (j / 4) + i / 4] & row_valid[j] & (|(row_bank[j] & row_bank[i]));
        end
      end

      assign eligible[i] = row_valid[i] & !(|(bank_busy & row_bank[i])) & !(|older_same_bank);
    end
  endgenerate

  // Lane selection, oldest slot first
  generate
    for (k = 0; k < 4; k = k + 1) begin : gen_lane
      wire [2:0] pick;

      for (s = 0; s < 3; s = s + 1) begin : gen_candidate
        assign pick[s] = eligible[4 * s + k] & !(eligible[4 * ((s + 1) % 3) + k] & older[3 * ((s + 1) % 3) + s]) & !(eligible[4 * ((s + 2) % 3) + k] & older[3 * ((s + 2) % 3) + s]);
        assign issued[4 * s + k] = pick[s];
      end

      assign lane_valid[k] = |pick;
      assign lane_bank[8 * k + 7:8 * k] = ({8{pick[0]}} & row_bank[k]) | ({8{pick[1]}} & row_bank[4 + k]) | ({8{pick[2]}} & row_bank[8 + k]);
      assign lane_key[32 * k + 31:32 * k] = ({32{pick[0]}} & row_key[k]) | ({32{pick[1]}} & row_key[4 + k]) | ({32{pick[2]}} & row_key[8 + k]);
      assign lane_row_id[28 * k + 27:28 * k] = ({28{pick[0]}} & row_id[k]) | ({28{pick[1]}} & row_id[4 + k]) | ({28{pick[2]}} & row_id[8 + k]);
      assign lane_tag[3 * k + 2:3 * k] = ({3{pick[0]}} & slot_tag[0]) | ({3{pick[1]}} & slot_tag[1]) | ({3{pick[2]}} & slot_tag[2]);
    end
  endgenerate

  // Bank address straight from the rows, since the macro pins are the latest
  // endpoints; the other fields pass through the lanes
  generate
    for (k = 0; k < 8; k = k + 1) begin : gen_bank
      wire [11:0] select;
      wire [7:0] address_term [0:12];

      assign address_term[0] = 8'd0;

      for (i = 0; i < 12; i = i + 1) begin : gen_row
        assign select[i] = issued[i] & row_bank[i][k];
        assign address_term[i + 1] = address_term[i] | ({8{select[i]}} & row_address[i]);
      end

      assign bank_valid[k] = |select;
      assign bank_address[8 * k + 7:8 * k] = address_term[12];
    end
  endgenerate

  // Refill, into the lowest free slot
  generate
    for (s = 0; s < 3; s = s + 1) begin : gen_remaining
      assign remaining[s] = |(row_valid[4 * s + 3:4 * s] & ~issued[4 * s + 3:4 * s]);
    end
  endgenerate

  assign load = load_enable & source_valid & !(&remaining);
  assign slot_load[0] = load & !remaining[0];
  assign slot_load[1] = load & remaining[0] & !remaining[1];
  assign slot_load[2] = load & remaining[0] & remaining[1];

  // A loaded slot is younger than both others
  generate
    for (s = 0; s < 3; s = s + 1) begin : gen_age
      for (j = 0; j < 3; j = j + 1) begin : gen_pair
        if (j != s) begin : gen_other
          reg earlier;

          always @(posedge clk) begin
            if (!rst_n) begin
              earlier <= 1'b0;
            end else if (slot_load[j]) begin
              earlier <= 1'b1;
            end else if (slot_load[s]) begin
              earlier <= 1'b0;
            end
          end

          assign older[3 * s + j] = earlier;
        end else begin : gen_self
          assign older[3 * s + j] = 1'b0;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 12'd0;
    end else begin
      row_valid[3:0] <= slot_load[0] ? source_keep : (row_valid[3:0] & ~issued[3:0]);
      row_valid[7:4] <= slot_load[1] ? source_keep : (row_valid[7:4] & ~issued[7:4]);
      row_valid[11:8] <= slot_load[2] ? source_keep : (row_valid[11:8] & ~issued[11:8]);
    end
  end

  // Hash register
  generate
    for (i = 0; i < 12; i = i + 1) begin : gen_store
      always @(posedge clk) begin
        if (slot_load[i / 4]) begin
          row_key[i] <= source_rows[64 * (i % 4) + 31:64 * (i % 4)];
          row_id[i] <= source_rows[64 * (i % 4) + 59:64 * (i % 4) + 32];
          row_bank[i] <= 8'd1 << source_bank[3 * (i % 4) + 2:3 * (i % 4)];
          row_address[i] <= source_address[8 * (i % 4) + 7:8 * (i % 4)];
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (slot_load[0]) begin
      slot_tag[0] <= source_tag;
    end
    if (slot_load[1]) begin
      slot_tag[1] <= source_tag;
    end
    if (slot_load[2]) begin
      slot_tag[2] <= source_tag;
    end
  end

endmodule
