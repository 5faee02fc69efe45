// AXI write channels of the page writer. A pushed beat goes to the W output
// register or its skid register, and its address to a small queue that feeds
// the AW output register only after the beat's W has been presented, so W is
// never later than AW. In a clk reset the port drains: it takes no push,
// presents no new W, finishes the addresses owed to W beats already presented,
// waits for every response, and only then takes its own reset. A reset held
// long enough resets the port even while it drains.
//
// The drain input is a register, set at the first edge of a reset and taken by
// the port's decisions from the second. At the first edge only the W valid
// register takes the reset, through the stop input, which falls asynchronously
// with rst_n: it alone decides whether a W beat is loaded there, and every
// other register of the port follows from its output or from the drain
// register, so a fall of rst_n at any moment leaves no W beat without its
// address and no address without its W beat.
module hje_write_port (
  input clk,
  input port_rst_n,
  input core_rst_n,
  input drain,
  input stop,

  input push,
  input [33:0] push_address,
  input [511:0] push_data,
  input [7:0] push_mask,
  output reg push_ready,
  output idle,
  output drained,
  output reg error_response,

  input [3:0] write_id,

  output reg [3:0] wr_awid,
  output [39:0] wr_awaddr,
  output [7:0] wr_awlen,
  output [2:0] wr_awsize,
  output [1:0] wr_awburst,
  output reg wr_awvalid,
  input wr_awready,
  output reg [511:0] wr_wdata,
  output [63:0] wr_wstrb,
  output wr_wlast,
  output reg wr_wvalid,
  input wr_wready,
  input [3:0] wr_bid,
  input [1:0] wr_bresp,
  input wr_bvalid,
  output reg wr_bready
);

  // Single-beat INCR bursts of 64 bytes
  assign wr_awlen = 8'd0;
  assign wr_awsize = 3'd6;
  assign wr_awburst = 2'b01;
  assign wr_wlast = 1'b1;

  reg [33:0] awaddr_page_slot;
  assign wr_awaddr = {awaddr_page_slot, 6'd0};

  // W output and skid registers
  reg skid_valid;
  reg [511:0] skid_data;
  reg [7:0] skid_mask;
  reg [7:0] out_mask;

  wire w_free = !wr_wvalid | wr_wready;
  wire w_new = (skid_valid | push) & !stop;

  always @(posedge clk) begin
    if (push) begin
      skid_data <= push_data;
      skid_mask <= push_mask;
    end
  end

  always @(posedge clk) begin
    if (w_free) begin
      wr_wdata <= skid_valid ? skid_data : push_data;
      out_mask <= skid_valid ? skid_mask : push_mask;
    end
  end

  always @(posedge clk) begin
    if (!port_rst_n) begin
      wr_wvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (drain) begin
        skid_valid <= 1'b0;
      end else if (w_free) begin
        skid_valid <= skid_valid & push;
      end else begin
        skid_valid <= skid_valid | push;
      end
      if (w_free) begin
        wr_wvalid <= w_new;
      end
    end
  end

  // Strobes cover whole rows
  genvar row;
  generate
    for (row = 0; row < 8; row = row + 1) begin : g_strobe
      assign wr_wstrb[8*row+7:8*row] = {8{out_mask[row]}};
    end
  endgenerate

  // Address queue
  reg [33:0] address_queue [0:3];
  reg [2:0] queue_write;
  reg [2:0] queue_read;
  reg [2:0] w_presented;
  reg [2:0] aw_presented;
  reg w_free_held;

  // A W beat was loaded at the last edge if the W register was free there and
  // holds a beat now. We read that from wr_wvalid itself, so the count of W
  // beats presented never disagrees with the beats on the channel.
  wire w_loaded = wr_wvalid & w_free_held;

  wire [2:0] queue_count = queue_write - queue_read;
  wire [33:0] queue_head = address_queue[queue_read[1:0]];

  always @(posedge clk) begin
    if (push) begin
      address_queue[queue_write[1:0]] <= push_address;
    end
  end

  // AW output and skid registers
  // The queue feeds them from registered state alone, counting W beats a cycle
  // after they load, and wr_awready only holds the output register, as
  // wr_wready does on the W side.
  reg aw_skid_valid;
  reg [33:0] aw_skid_address;
  reg aw_stage_ready;

  wire aw_free = !wr_awvalid | wr_awready;
  wire aw_push = aw_stage_ready & (queue_count != 3'd0) & (aw_presented != w_presented);
  wire [1:0] aw_count_next = {1'b0, wr_awvalid} + {1'b0, aw_skid_valid} + {1'b0, aw_push} - {1'b0, wr_awvalid & wr_awready};

  always @(posedge clk) begin
    if (aw_push) begin
      aw_skid_address <= queue_head;
    end
  end

  always @(posedge clk) begin
    if (aw_free) begin
      awaddr_page_slot <= aw_skid_valid ? aw_skid_address : queue_head;
    end
  end

  always @(posedge clk) begin
    if (!port_rst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      w_presented <= 3'd0;
      w_free_held <= 1'b0;
      aw_presented <= 3'd0;
      wr_awvalid <= 1'b0;
      aw_skid_valid <= 1'b0;
      aw_stage_ready <= 1'b0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (aw_push) begin
        queue_read <= queue_read + 3'd1;
        aw_presented <= aw_presented + 3'd1;
      end
      w_free_held <= w_free;
      if (w_loaded) begin
        w_presented <= w_presented + 3'd1;
      end
      if (aw_free) begin
        wr_awvalid <= aw_skid_valid | aw_push;
        aw_skid_valid <= aw_skid_valid & aw_push;
      end else begin
        aw_skid_valid <= aw_skid_valid | aw_push;
      end
      aw_stage_ready <= (aw_count_next != 2'd2);
    end
  end

  // The control registers are in reset from the drain's first cycle, so we
  // hold the job's ID through a drain and an owed address keeps it while it
  // waits for wr_awready.
  always @(posedge clk) begin
    if (!drain) begin
      wr_awid <= write_id;
    end
  end

  // Responses
  reg bvalid_in;
  reg [1:0] bresp_in;
  reg [7:0] issued;
  reg [7:0] aw_outstanding;
  reg aw_accepted;

  // We keep wr_bready high whenever the core is out of reset, also in the
  // cycle of port reset that ends a drain outlasting the reset's stretch.
  // Responses taken in the drain belong to an abandoned job and set no error.
  always @(posedge clk) begin
    if (!port_rst_n) begin
      bvalid_in <= 1'b0;
      error_response <= 1'b0;
    end else begin
      bvalid_in <= wr_bvalid & wr_bready;
      error_response <= bvalid_in & (bresp_in != 2'b00) & !drain;
    end
    wr_bready <= port_rst_n | core_rst_n;
    bresp_in <= wr_bresp;
  end

  // Writes pushed and not yet answered, at most 255
  // We count a push a cycle late and take this cycle's push only in the last
  // select of each bound, to keep the push decision short.
  reg push_counted;
  wire [7:0] issued_next = issued + {7'd0, push_counted} - {7'd0, bvalid_in};
  wire [1:0] w_count_kept = {1'b0, wr_wvalid} + {1'b0, skid_valid} - {1'b0, wr_wvalid & wr_wready};
  wire w_room = push ? (w_count_kept == 2'd0) : (w_count_kept != 2'd2);
  wire queue_room = push ? (queue_count < 3'd3) : (queue_count != 3'd4);
  wire issue_room = push ? (issued_next < 8'd254) : (issued_next != 8'd255);

  always @(posedge clk) begin
    if (!port_rst_n) begin
      issued <= 8'd0;
      push_counted <= 1'b0;
      aw_outstanding <= 8'd0;
      aw_accepted <= 1'b0;
      push_ready <= 1'b0;
    end else begin
      issued <= issued_next;
      push_counted <= push;
      aw_accepted <= wr_awvalid & wr_awready;
      aw_outstanding <= aw_outstanding + {7'd0, aw_accepted} - {7'd0, bvalid_in};
      push_ready <= w_room & queue_room & issue_room & !drain;
    end
  end

  assign idle = (issued == 8'd0) & !push_counted & !wr_wvalid & !skid_valid & !wr_awvalid & !aw_skid_valid & (queue_count == 3'd0);

  // A write whose W was never presented is dropped by the drain, so its
  // address may stay in the queue until the port's reset.
  assign drained = (aw_outstanding == 8'd0) & !aw_accepted & !wr_wvalid & !wr_awvalid & !aw_skid_valid
                 & (aw_presented == w_presented);

endmodule
