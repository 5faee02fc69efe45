// Issue window of three half beats, from which a row may issue when no older
// row waits for its bank and no write-back is due on its bank, so every bank
// sees its rows in input order. Each half uses each of the four issue lanes
// once, in any order, and halves take free lanes oldest first, so a cycle
// issues up to four rows from any positions. Requests leave through the lane
// registers, and a slot refills in the cycle its last row issues when it is
// the oldest, or once it is empty. A half that loads into an empty window
// issues in that same cycle, each row on the lane of its position.
module hje_join_window (
  input clk,
  input rst_n,
  input scan_en,

  input build,
  input load_enable,
  input source_valid,
  input [3:0] source_keep,
  input [255:0] source_rows,
  input [11:0] source_bank,
  input [31:0] source_address,
  input [2:0] source_tag,
  output load,

  output reg [3:0] lane_valid,
  output reg [31:0] lane_bank,
  output reg [31:0] lane_address,
  output reg [127:0] lane_key,
  output reg [111:0] lane_row_id,
  output reg [11:0] lane_tag,
  output reg [7:0] lane_position
);

  // Row i is row i%4 of slot i/4, its bank held one-hot
  reg [11:0] row_valid;
  reg [31:0] row_key [0:11];
  reg [27:0] row_id [0:11];
  reg [7:0] row_bank [0:11];
  reg [7:0] row_address [0:11];
  reg [2:0] slot_tag [0:2];
  reg [3:0] slot_lanes [0:2];

  // Banks given a build request two cycles ago
  reg [7:0] build_previous;

  // older[3 * a + b] is 1 when slot a was loaded before slot b
  wire [8:0] older;

  wire [11:0] eligible;
  wire [11:0] issued;
  wire [23:0] issue_lane;
  wire [11:0] taken_lanes;
  wire [11:0] alone_lanes;
  wire [11:0] after_one;
  wire [11:0] after_two;
  wire [7:0] lane_banks;
  wire [2:0] occupied;
  wire [2:0] draining;
  wire [2:0] free_slot;
  wire [2:0] slot_load;
  wire direct;
  wire [3:0] direct_issue;
  wire offer;
  wire slot_clk;
  wire lane_clk;

  genvar i;
  genvar j;
  genvar k;
  genvar s;

  // Lanes of one half, in row order, each eligible row taking the lowest free lane
  function [15:0] assign_lanes;
    input [3:0] rows;
    input [3:0] free;
    reg [3:0] available;
    reg [3:0] issue;
    reg [7:0] lane;
    reg [3:0] used;
    reg found;
    integer p;
    integer l;
    begin
      available = free;
      issue = 4'd0;
      lane = 8'd0;
      used = 4'd0;
      for (p = 0; p < 4; p = p + 1) begin
        found = 1'b0;
        for (l = 0; l < 4; l = l + 1) begin
          if (rows[p] && available[l] && !found) begin
            found = 1'b1;
            available[l] = 1'b0;
            used[l] = 1'b1;
            issue[p] = 1'b1;
            lane[2 * p] = l[0];
            lane[2 * p + 1] = l[1];
          end
        end
      end
      assign_lanes = {used, issue, lane};
    end
  endfunction

  function [3:0] lanes_taken;
    input [3:0] rows;
    input [3:0] free;
    reg [15:0] result;
    begin
      result = assign_lanes(rows, free);
      lanes_taken = result[15:12];
    end
  endfunction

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

      assign eligible[i] = row_valid[i] & !(|(build_previous & row_bank[i])) & !(|older_same_bank);
    end
  endgenerate

  // Lane assignment, oldest half first
  // We unroll the age order: each slot's lanes are worked out with nothing
  // older, with only one other slot possibly older, and last with both.
  generate
    for (s = 0; s < 3; s = s + 1) begin : gen_alone
      assign alone_lanes[4 * s + 3:4 * s] = lanes_taken(eligible[4 * s + 3:4 * s], ~slot_lanes[s]);
    end

    for (s = 0; s < 3; s = s + 1) begin : gen_partial
      localparam integer ONE = (s + 1) % 3;
      localparam integer TWO = (s + 2) % 3;
      wire [3:0] before_one;
      wire [3:0] before_two;

      assign before_one = {4{older[3 * ONE + s]}} & alone_lanes[4 * ONE + 3:4 * ONE];
      assign before_two = {4{older[3 * TWO + s]}} & alone_lanes[4 * TWO + 3:4 * TWO];
      assign after_one[4 * s + 3:4 * s] = lanes_taken(eligible[4 * s + 3:4 * s], ~slot_lanes[s] & ~before_one);
      assign after_two[4 * s + 3:4 * s] = lanes_taken(eligible[4 * s + 3:4 * s], ~slot_lanes[s] & ~before_two);
    end

    for (s = 0; s < 3; s = s + 1) begin : gen_assign
      localparam integer ONE = (s + 1) % 3;
      localparam integer TWO = (s + 2) % 3;
      wire [3:0] taken_older;
      wire [15:0] final_lanes;

      // An older slot ONE has at most slot TWO older than itself, and the
      // reverse, which are its after_one and after_two cases
      assign taken_older = ({4{older[3 * ONE + s]}} & after_one[4 * ONE + 3:4 * ONE]) | ({4{older[3 * TWO + s]}} & after_two[4 * TWO + 3:4 * TWO]);
      assign final_lanes = assign_lanes(eligible[4 * s + 3:4 * s], ~slot_lanes[s] & ~taken_older);

      assign issued[4 * s + 3:4 * s] = final_lanes[11:8];
      assign issue_lane[8 * s + 7:8 * s] = final_lanes[7:0];
      assign taken_lanes[4 * s + 3:4 * s] = final_lanes[15:12];
    end
  endgenerate

  // Direct issue from an empty window
  // With no row waiting, the loading half is the oldest and has all four
  // lanes, so its rows go straight to the lane registers under the window's
  // own rules: only the first row of the half for a bank, and none to a bank
  // with a write-back due. Rows that can't go are kept in the slot.
  assign offer = load_enable & source_valid;
  assign direct = offer & !(|row_valid);

  generate
    for (k = 0; k < 4; k = k + 1) begin : gen_direct
      wire [3:0] earlier_same_bank;

      for (j = 0; j < 4; j = j + 1) begin : gen_earlier
        if (j < k) begin : gen_before
          assign earlier_same_bank[j] = source_keep[j] & (source_bank[3 * j + 2:3 * j] == source_bank[3 * k + 2:3 * k]);
        end else begin : gen_after
          assign earlier_same_bank[j] = 1'b0;
        end
      end

      assign direct_issue[k] = direct & source_keep[k] & !build_previous[source_bank[3 * k + 2:3 * k]] & !(|earlier_same_bank);
    end
  endgenerate

  // Lane registers
  // The window has no valid row while a half issues directly, so its own
  // selection is all zero then. Lane data is qualified by its valid bit, and
  // it holds while the window is empty and no half is offered.
  hje_clock_gate u_gate_lanes (
    .clk(clk),
    .enable((|row_valid) | offer),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  generate
    for (k = 0; k < 4; k = k + 1) begin : gen_lane
      localparam [1:0] LANE = k;
      wire [11:0] select;
      wire [80:0] term [0:12];
      wire [80:0] direct_term;

      assign term[0] = 81'd0;

      for (i = 0; i < 12; i = i + 1) begin : gen_row
        localparam [1:0] POSITION = i % 4;

        assign select[i] = issued[i] & (issue_lane[2 * i + 1:2 * i] == k);
        assign term[i + 1] = term[i] | ({81{select[i]}} & {slot_tag[i / 4], POSITION, row_bank[i], row_address[i], row_key[i], row_id[i]});
      end

      assign direct_term = {81{direct}} & {source_tag, LANE, 8'd1 << source_bank[3 * k + 2:3 * k], source_address[8 * k + 7:8 * k], source_rows[64 * k + 31:64 * k], source_rows[64 * k + 59:64 * k + 32]};

      always @(posedge clk) begin
        if (!rst_n) begin
          lane_valid[k] <= 1'b0;
        end else begin
          lane_valid[k] <= (|select) | direct_issue[k];
        end
      end

      always @(posedge lane_clk) begin
        lane_tag[3 * k + 2:3 * k] <= term[12][80:78] | direct_term[80:78];
        lane_position[2 * k + 1:2 * k] <= term[12][77:76] | direct_term[77:76];
        lane_bank[8 * k + 7:8 * k] <= term[12][75:68] | direct_term[75:68];
        lane_address[8 * k + 7:8 * k] <= term[12][67:60] | direct_term[67:60];
        lane_key[32 * k + 31:32 * k] <= term[12][59:28] | direct_term[59:28];
        lane_row_id[28 * k + 27:28 * k] <= term[12][27:0] | direct_term[27:0];
      end
    end
  endgenerate

  // Write-back guard
  // A build request reads its bank in the cycle after it leaves here and
  // writes the bucket back two cycles later, so a bank that had a build
  // request in the lane registers one cycle ago takes none now. We assume a
  // write-back even for a row that spills.
  generate
    for (k = 0; k < 8; k = k + 1) begin : gen_bank
      assign lane_banks[k] = |(lane_valid & {lane_bank[24 + k], lane_bank[16 + k], lane_bank[8 + k], lane_bank[k]});
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      build_previous <= 8'd0;
    end else begin
      build_previous <= {8{build}} & lane_banks;
    end
  end

  // Refill
  // Only the oldest half is sure to issue all its eligible rows, so only it
  // counts as draining in this cycle.
  generate
    for (s = 0; s < 3; s = s + 1) begin : gen_refill
      localparam integer ONE = (s + 1) % 3;
      localparam integer TWO = (s + 2) % 3;

      assign occupied[s] = |row_valid[4 * s + 3:4 * s];
      assign draining[s] = occupied[s] & !(|(row_valid[4 * s + 3:4 * s] & ~eligible[4 * s + 3:4 * s])) & !(older[3 * ONE + s] & occupied[ONE]) & !(older[3 * TWO + s] & occupied[TWO]);
      assign free_slot[s] = !occupied[s] | draining[s];
    end
  endgenerate

  assign load = load_enable & source_valid & (|free_slot);
  assign slot_load[0] = load & free_slot[0];
  assign slot_load[1] = load & !free_slot[0] & free_slot[1];
  assign slot_load[2] = load & !free_slot[0] & !free_slot[1];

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

  // Slot state
  // Every slot load needs an offered half, which gates the slot data. The
  // load itself comes late from the issue logic and stays a hold multiplexer.
  hje_clock_gate u_gate_slots (
    .clk(clk),
    .enable(offer),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  generate
    for (s = 0; s < 3; s = s + 1) begin : gen_slot
      always @(posedge clk) begin
        if (!rst_n) begin
          row_valid[4 * s + 3:4 * s] <= 4'd0;
          slot_lanes[s] <= 4'd0;
        end else if (slot_load[s]) begin
          row_valid[4 * s + 3:4 * s] <= source_keep & ~direct_issue;
          slot_lanes[s] <= direct_issue;
        end else begin
          row_valid[4 * s + 3:4 * s] <= row_valid[4 * s + 3:4 * s] & ~issued[4 * s + 3:4 * s];
          slot_lanes[s] <= slot_lanes[s] | taken_lanes[4 * s + 3:4 * s];
        end
      end

      always @(posedge slot_clk) begin
        if (slot_load[s]) begin
          slot_tag[s] <= source_tag;
        end
      end
    end
  endgenerate

  // Hash register
  generate
    for (i = 0; i < 12; i = i + 1) begin : gen_store
      always @(posedge slot_clk) begin
        if (slot_load[i / 4]) begin
          row_key[i] <= source_rows[64 * (i % 4) + 31:64 * (i % 4)];
          row_id[i] <= source_rows[64 * (i % 4) + 59:64 * (i % 4) + 32];
          row_bank[i] <= 8'd1 << source_bank[3 * (i % 4) + 2:3 * (i % 4)];
          row_address[i] <= source_address[8 * (i % 4) + 7:8 * (i % 4)];
        end
      end
    end
  endgenerate

endmodule
