// Page read path of the scatter lane. Completed page halves wait in a queue, and each is
// read across the eight macros in one cycle into the page read register. The beat then
// passes a two-entry output buffer whose head drives the port, and it leaves when the page
// writer has given a credit. A read is issued only when a buffer entry is free for it, so
// the page read register never holds.
module hje_lane_page_read #(
  parameter PARTS = 32
) (
  input clk,
  input scan_en,
  input rst_n,
  input completion_valid,
  input [5:0] completion_part,
  input completion_half,
  output reg queue_room,
  output queue_empty,
  input flush_active,
  input flush_valid,
  input [5:0] flush_part,
  input flush_half,
  output flush_take,
  output pending_clear,
  output [5:0] pending_clear_part,
  output pending_clear_half,
  input [PARTS*28-1:0] upper_counts,
  input [PARTS*4-1:0] fill_counts,
  input wrap_valid,
  input [5:0] wrap_part,
  output read_enable,
  output [6:0] read_address,
  input [511:0] read_data,
  output reg out_valid,
  output [511:0] out_data,
  output [7:0] out_mask,
  output [5:0] out_part,
  output [27:0] out_seq,
  output out_last,
  input out_credit,
  output idle
);

  localparam QUEUE_DEPTH = 8;
  localparam BUFFER_ENTRIES = 2;

  // Completed halves
  reg [6:0] queue [0:QUEUE_DEPTH-1];
  reg [2:0] queue_write;
  reg [2:0] queue_read;
  reg [3:0] queue_count;
  wire [6:0] queue_head = queue[queue_read];
  wire queue_pop;
  wire [3:0] queue_count_next = queue_count + {3'd0, completion_valid} - {3'd0, queue_pop};

  wire queue_clk;

  hje_clock_gate u_gate_queue (
    .clk(clk),
    .enable(completion_valid),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always @(posedge queue_clk)
    queue[queue_write] <= {completion_part, completion_half};

  // The loop stalls while fewer than two entries are free, one for the row in the write
  // stage and one for the row it is deciding on.
  always @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
      queue_room <= 1'b1;
    end else begin
      queue_write <= queue_write + {2'd0, completion_valid};
      queue_read <= queue_read + {2'd0, queue_pop};
      queue_count <= queue_count_next;
      queue_room <= queue_count_next < QUEUE_DEPTH - 1;
    end
  end

  assign queue_empty = queue_count == 4'd0;

  // Read issue
  reg [1:0] tokens;
  wire token_free = tokens != 2'd0;
  wire normal_issue = ~flush_active & ~queue_empty & token_free;
  wire final_issue = flush_active & flush_valid & token_free;
  wire issue = normal_issue | final_issue;

  assign queue_pop = normal_issue;
  assign flush_take = final_issue;
  assign pending_clear = normal_issue;
  assign pending_clear_part = queue_head[6:1];
  assign pending_clear_half = queue_head[0];

  // Read request
  reg request_valid;
  reg [5:0] request_part;
  reg [PARTS-1:0] request_select;
  reg request_half;
  reg request_last;
  wire [5:0] issue_part = flush_active ? flush_part : queue_head[6:1];
  integer p;

  always @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= issue;
    request_part <= issue_part;
    request_half <= flush_active ? flush_half : queue_head[0];
    request_last <= flush_active;
    for (p = 0; p < PARTS; p = p + 1)
      request_select[p] <= issue_part == p[5:0];
  end

  assign read_enable = request_valid;
  assign read_address = {request_part, request_half};

  // Header
  // A completed half is one or two beats behind the half being filled, and its parity tells
  // which. A wrap of the fill count still in the write stage adds one pair of beats.
  reg [27:0] upper_read;
  reg [3:0] fill_read;
  integer q;

  always @(*) begin
    upper_read = 28'd0;
    fill_read = 4'd0;
    for (q = 0; q < PARTS; q = q + 1) begin
      upper_read = upper_read | ({28{request_select[q]}} & upper_counts[28*q+:28]);
      fill_read = fill_read | ({4{request_select[q]}} & fill_counts[4*q+:4]);
    end
  end

  wire wrap_due = wrap_valid & (wrap_part == request_part);
  wire [2:0] beat_step = wrap_due ? 3'd2 : 3'd0;
  wire [2:0] beat_back = request_last ? 3'd0 : (request_half == fill_read[3]) ? 3'd2 : 3'd1;
  wire [7:0] final_mask = (8'd1 << fill_read[2:0]) - 8'd1;

  reg read_valid;
  reg [5:0] read_part;
  reg [27:0] read_base;
  reg [2:0] read_offset;
  reg [7:0] read_mask;
  reg read_last;

  always @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= request_valid;
    read_part <= request_part;
    read_base <= {upper_read[26:0], fill_read[3]};
    read_offset <= beat_step - beat_back;
    read_mask <= request_last ? final_mask : 8'hFF;
    read_last <= request_last;
  end

  wire [27:0] read_seq = read_base + {{25{read_offset[2]}}, read_offset};

  // Page read register
  reg page_valid;
  reg [511:0] page_data;
  reg [5:0] page_part;
  reg [27:0] page_seq;
  reg [7:0] page_mask;
  reg page_last;
  genvar k;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_row
      always @(posedge clk)
        page_data[64*k+:64] <= read_data[64*k+:64] & {64{read_mask[k]}};
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      page_valid <= 1'b0;
    else
      page_valid <= read_valid;
    page_part <= read_part;
    page_seq <= read_seq;
    page_mask <= read_mask;
    page_last <= read_last;
  end

  // Output buffer
  reg head_full;
  reg [511:0] head_data;
  reg [5:0] head_part;
  reg [27:0] head_seq;
  reg [7:0] head_mask;
  reg head_last;
  reg back_full;
  reg [511:0] back_data;
  reg [5:0] back_part;
  reg [27:0] back_seq;
  reg [7:0] back_mask;
  reg back_last;
  reg credit_in;
  reg [1:0] credits;

  wire head_free = ~head_full | out_valid;
  wire head_from_back = head_free & back_full;
  wire head_from_page = head_free & ~back_full & page_valid;
  wire back_from_page = page_valid & ~head_from_page;
  wire head_full_next = head_from_back | head_from_page | (head_full & ~out_valid);
  wire credit_ready = (credits != 2'd0) | credit_in;
  wire send_next = head_full_next & credit_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      back_full <= 1'b0;
      out_valid <= 1'b0;
      credit_in <= 1'b0;
      credits <= BUFFER_ENTRIES;
      tokens <= BUFFER_ENTRIES;
    end else begin
      head_full <= head_full_next;
      back_full <= back_from_page | (back_full & ~head_from_back);
      out_valid <= send_next;
      credit_in <= out_credit;
      credits <= credits + {1'b0, credit_in} - {1'b0, send_next};
      tokens <= tokens - {1'b0, issue} + {1'b0, out_valid};
    end
  end

  // Buffer entries, each behind a clock gate that opens when the entry loads
  wire head_clk;
  wire back_clk;

  hje_clock_gate u_gate_head (
    .clk(clk),
    .enable(head_from_back | head_from_page),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  hje_clock_gate u_gate_back (
    .clk(clk),
    .enable(back_from_page),
    .test_enable(scan_en),
    .gated_clk(back_clk)
  );

  always @(posedge head_clk) begin
    if (head_from_back) begin
      head_data <= back_data;
      head_part <= back_part;
      head_seq <= back_seq;
      head_mask <= back_mask;
    end else begin
      head_data <= page_data;
      head_part <= page_part;
      head_seq <= page_seq;
      head_mask <= page_mask;
    end
  end

  always @(posedge back_clk) begin
    back_data <= page_data;
    back_part <= page_part;
    back_seq <= page_seq;
    back_mask <= page_mask;
  end

  // Last flags
  // out_last is a control output, so we reset it even though it only counts with out_valid.
  always @(posedge clk) begin
    if (!rst_n) begin
      head_last <= 1'b0;
      back_last <= 1'b0;
    end else begin
      if (head_from_back)
        head_last <= back_last;
      else if (head_from_page)
        head_last <= page_last;
      if (back_from_page)
        back_last <= page_last;
    end
  end

  assign out_data = head_data;
  assign out_mask = head_mask;
  assign out_part = head_part;
  assign out_seq = head_seq;
  assign out_last = head_last;
  assign idle = tokens == BUFFER_ENTRIES;

endmodule
