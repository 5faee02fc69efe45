// Results output. A result beat lands in the boundary register and goes on to
// the pin register when that is free, or else waits in a three-beat queue. The
// boundary register and the queue are the join unit's four credited entries,
// so a credit goes back as soon as a beat moves into the pin register, which
// keeps the credit loop as short as a direct path would. res_tready only holds
// the pin register and steers a few control registers.
module hje_result_buffer (
  input clk,
  input rst_n,
  input early_rst_n,
  input scan_en,

  input res_valid,
  input [255:0] res_data,
  input [3:0] res_keep,
  input res_last,
  output reg res_credit,

  output reg [255:0] res_tdata,
  output [31:0] res_tkeep,
  output reg res_tlast,
  output reg res_tvalid,
  input res_tready,

  output empty
);

  reg [3:0] keep_out;

  // Boundary register
  reg [260:0] arrival;
  reg arrival_new;
  reg arrival_kept;
  wire arrival_clk;

  hje_clock_gate u_gate_arrival (
    .clk(clk),
    .enable(res_valid),
    .test_enable(scan_en),
    .gated_clk(arrival_clk)
  );

  always @(posedge arrival_clk) begin
    arrival <= {res_last, res_keep, res_data};
  end

  // Queue
  reg [260:0] queue0;
  reg [260:0] queue1;
  reg [260:0] queue2;
  reg [2:0] write_select;
  reg [2:0] read_select;
  reg [1:0] count;

  // Copy of count == 0 for the pin register's select
  reg queue_empty;

  wire arrival_full = arrival_new | arrival_kept;
  wire queue_room = (count != 2'd3);
  wire [260:0] queue_head = ({261{read_select[0]}} & queue0) | ({261{read_select[1]}} & queue1)
                          | ({261{read_select[2]}} & queue2);

  // We write the arrival into the free queue slot whenever there is one, even
  // when it goes straight to the pins, so that the slot enables do not wait
  // for res_tready. The slot only counts as used when the beat stays.
  wire queue_write = arrival_full & queue_room;
  wire queue0_clk;
  wire queue1_clk;
  wire queue2_clk;

  hje_clock_gate u_gate_queue0 (
    .clk(clk),
    .enable(queue_write & write_select[0]),
    .test_enable(scan_en),
    .gated_clk(queue0_clk)
  );

  hje_clock_gate u_gate_queue1 (
    .clk(clk),
    .enable(queue_write & write_select[1]),
    .test_enable(scan_en),
    .gated_clk(queue1_clk)
  );

  hje_clock_gate u_gate_queue2 (
    .clk(clk),
    .enable(queue_write & write_select[2]),
    .test_enable(scan_en),
    .gated_clk(queue2_clk)
  );

  always @(posedge queue0_clk) begin
    queue0 <= arrival;
  end

  always @(posedge queue1_clk) begin
    queue1 <= arrival;
  end

  always @(posedge queue2_clk) begin
    queue2 <= arrival;
  end

  // Pin register
  wire out_free = !res_tvalid | res_tready;
  wire [260:0] out_next = queue_empty ? arrival : queue_head;
  wire out_any = arrival_full | !queue_empty;
  wire direct = out_free & queue_empty & arrival_full;
  wire pop = out_free & !queue_empty;
  wire push = queue_write & !direct;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_keep
      assign res_tkeep[8*i+7:8*i] = {8{keep_out[i]}};
    end
  endgenerate

  // res_tready reaches the pin register through its gate alone, rather than
  // through 261 hold selects
  wire pins_clk;

  hje_clock_gate u_gate_pins (
    .clk(clk),
    .enable(out_free),
    .test_enable(scan_en),
    .gated_clk(pins_clk)
  );

  always @(posedge pins_clk) begin
    res_tdata <= out_next[255:0];
    keep_out <= out_next[259:256];
    res_tlast <= out_next[260] & out_any;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      arrival_new <= 1'b0;
      arrival_kept <= 1'b0;
      res_tvalid <= 1'b0;
      res_credit <= 1'b0;
      write_select <= 3'b001;
      read_select <= 3'b001;
      count <= 2'd0;
      queue_empty <= 1'b1;
    end else begin
      arrival_new <= res_valid;
      arrival_kept <= arrival_full & !direct & !push;
      if (!early_rst_n) begin
        res_tvalid <= 1'b0;
      end else if (out_free) begin
        res_tvalid <= out_any;
      end
      res_credit <= out_free & out_any;
      if (push) begin
        write_select <= {write_select[1:0], write_select[2]};
      end
      if (pop) begin
        read_select <= {read_select[1:0], read_select[2]};
      end
      count <= count + {1'b0, push} - {1'b0, pop};
      queue_empty <= (count == {1'b0, pop}) & !push;
    end
  end

  assign empty = queue_empty & !arrival_full & !res_tvalid;

endmodule
