`timescale 1ns/1ps

// Self-checking top-level testbench of the hash join engine
module hje_tb;

  import hje_model_pkg::*;

  // Register map
  localparam logic [9:0] ADDR_HIST = 10'h000;
  localparam logic [9:0] ADDR_HEAD = 10'h100;
  localparam logic [9:0] ADDR_TAIL = 10'h200;
  localparam logic [9:0] ADDR_CMD = 10'h300;
  localparam logic [9:0] ADDR_STATUS = 10'h301;
  localparam logic [9:0] ADDR_PAGE_NEXT = 10'h302;
  localparam logic [9:0] ADDR_PAGE_LIMIT = 10'h303;
  localparam logic [9:0] ADDR_WRITE_ID = 10'h304;
  localparam logic [9:0] ADDR_SPILL_COUNT = 10'h305;
  localparam logic [9:0] ADDR_TAIL_SLOT = 10'h306;

  localparam int KIND_READ = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_READ_DATA = 2;
  localparam int KIND_WRITE_ACK = 3;

  localparam int JOB_PARTITION = 0;
  localparam int JOB_BUILD = 1;
  localparam int JOB_PROBE = 2;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_REFUSED = 2;
  localparam int STATUS_RANGE_WAIT = 3;
  localparam int STATUS_RANGE_EXHAUSTED = 4;
  localparam int STATUS_WRITE_ERROR = 5;
  localparam int STATUS_JOIN_READY = 6;

  localparam real RING_PERIOD_NS = 5.0;

  // Ports of the design
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic [511:0] rows_tdata;
  logic [63:0] rows_tkeep;
  logic rows_tlast;
  logic rows_tvalid;
  wire rows_tready;
  wire [3:0] wr_awid;
  wire [39:0] wr_awaddr;
  wire [7:0] wr_awlen;
  wire [2:0] wr_awsize;
  wire [1:0] wr_awburst;
  wire wr_awvalid;
  logic wr_awready;
  wire [511:0] wr_wdata;
  wire [63:0] wr_wstrb;
  wire wr_wlast;
  wire wr_wvalid;
  logic wr_wready;
  logic [3:0] wr_bid;
  logic [1:0] wr_bresp;
  logic wr_bvalid;
  wire wr_bready;
  wire [255:0] res_tdata;
  wire [31:0] res_tkeep;
  wire res_tlast;
  wire res_tvalid;
  logic res_tready;
  logic ring_in_valid;
  logic [47:0] ring_in_data;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  logic scan_en;
  logic [24:0] scan_in;
  wire [24:0] scan_out;

  hje_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rows_tdata(rows_tdata),
    .rows_tkeep(rows_tkeep),
    .rows_tlast(rows_tlast),
    .rows_tvalid(rows_tvalid),
    .rows_tready(rows_tready),
    .wr_awid(wr_awid),
    .wr_awaddr(wr_awaddr),
    .wr_awlen(wr_awlen),
    .wr_awsize(wr_awsize),
    .wr_awburst(wr_awburst),
    .wr_awvalid(wr_awvalid),
    .wr_awready(wr_awready),
    .wr_wdata(wr_wdata),
    .wr_wstrb(wr_wstrb),
    .wr_wlast(wr_wlast),
    .wr_wvalid(wr_wvalid),
    .wr_wready(wr_wready),
    .wr_bid(wr_bid),
    .wr_bresp(wr_bresp),
    .wr_bvalid(wr_bvalid),
    .wr_bready(wr_bready),
    .res_tdata(res_tdata),
    .res_tkeep(res_tkeep),
    .res_tlast(res_tlast),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control and failures

  string test_name;
  int unsigned seed;
  real period_ns;
  int errors = 0;
  bit finished = 0;

  task automatic fail(input string message);
      errors++;
    $display("BENCH FAIL at %0t: %s", $time, message);
    if (errors >= 4) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endtask

  // Clocks
  initial begin
    clk = 0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 0;
    #1.7;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Watchdog
  initial begin
    #(200_000);
    $display("BENCH FAIL: watchdog expired in run %s", test_name);
    $finish;
  end

  // Cycle count and reset state

  int cycle = 0;
  bit reset_acted = 0;
  bit in_clk_reset = 1;
  int reset_fall_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Ready and valid outputs are low from the first cycle of a clk reset
  function automatic bit reset_holds();
    return in_clk_reset && cycle >= reset_fall_cycle + 1;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Row stream driver

  typedef struct {
    logic [511:0] data;
    logic [63:0] keep;
    bit last;
  } beat_t;

  typedef beat_t beat_list_t [$];
  typedef logic [63:0] row_list_t [$];
  typedef int int_list_t [$];

  beat_t rows_queue [$];
  int rows_gap_percent = 0;
  bit rows_allowed = 0;
  int rows_accepted = 0;
  int beats_accepted = 0;
  int first_accept_cycle = -1;
  int last_accept_cycle = -1;
  bit tlast_taken = 0;
  int accept_cycle [$];

  // The edge that first sees a clk reset may still take a beat, which the reset then abandons
  function automatic bit reset_edge();
    return in_clk_reset && cycle <= reset_fall_cycle;
  endfunction

  always @(posedge clk) begin
    if (reset_acted && rows_tready === 1'b1 && (reset_holds() || !rows_allowed && !reset_edge()))
      fail($sformatf("rows_tready high in reset, while idle or after tlast (cycle %0d, tlast taken at %0d, reset from %0d)", cycle, last_accept_cycle, reset_fall_cycle));
    if (rows_tvalid && rows_tready && reset_acted && !(reset_edge() && !rows_allowed)) begin
      if (!rows_allowed)
        fail("rows_tready accepted a beat with no job running or after tlast");
      if (rows_queue.size() == 0)
        fail("beat accepted with nothing presented");
      else begin
        /*verilator unroll_disable*/
        for (int i = 0; i < 8; i++)
          if (rows_queue[0].keep[8 * i])
            rows_accepted++;
        if (first_accept_cycle < 0)
          first_accept_cycle = cycle;
        last_accept_cycle = cycle;
        accept_cycle.push_back(cycle);
        beats_accepted++;
        tlast_taken = rows_queue[0].last;
        if (rows_queue[0].last)
          rows_allowed = 0;
        void'(rows_queue.pop_front());
      end
    end
    if (reset_acted && rows_tready !== 1'b0 && rows_tready !== 1'b1)
      fail("rows_tready unknown");

    // Present the next beat, holding it until accepted
    if (rows_queue.size() > 0 && (rows_tvalid && !(rows_tready && reset_acted) || $urandom_range(99) >= rows_gap_percent)) begin
      rows_tvalid <= 1;
      rows_tdata <= rows_queue[0].data;
      rows_tkeep <= rows_queue[0].keep;
      rows_tlast <= rows_queue[0].last;
    end
    else begin
      rows_tvalid <= 0;
      rows_tdata <= {16{$urandom}};
      rows_tkeep <= {2{$urandom}};
      rows_tlast <= $urandom_range(1);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Write slave: memory, response latency, back pressure

  logic [511:0] mem_data [logic [33:0]];
  logic [63:0] mem_strobe [logic [33:0]];
  bit mem_checked [logic [33:0]];
  logic [33:0] job_writes [$];

  logic [39:0] aw_queue [$];
  logic [3:0] aw_id_queue [$];
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int b_latency_min = 100;
  int b_latency_max = 100;
  int awready_percent = 100;
  int wready_percent = 100;
  bit awready_hold_low = 0;
  bit wready_hold_low = 0;
  logic [3:0] expected_write_id = 0;
  logic [27:0] page_low = 0;
  logic [27:0] page_limit_now = 0;
  bit check_write_id = 0;
  bit writes_closed = 0;
  int writes_at_end = 0;

  typedef struct {
    int due;
    logic [3:0] id;
    logic [1:0] resp;
  } response_t;

  int error_responses_left = 0;
  int error_responses_sent = 0;
  bit random_bid = 0;

  response_t b_queue [$];
  logic [511:0] w_data_queue [$];
  logic [63:0] w_strobe_queue [$];
  int max_outstanding = 0;

  logic [39:0] awaddr_hold;
  logic [3:0] awid_hold;
  logic aw_stalled = 0;
  logic [511:0] wdata_hold;
  logic [63:0] wstrb_hold;
  logic w_stalled = 0;
  int new_page_last = -1;
  int aw_before = 0;
  int w_before = 0;
  bit drain_pending = 0;
  real drain_done_time = 0;
  bit write_acted = 0;
  localparam int POWER_UP_HOLD_CYCLES = 2051;

  function automatic bit strobe_legal(input logic [63:0] strobe);
    logic [7:0] mask;
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      if (strobe[8 * k +: 8] != 8'h00 && strobe[8 * k +: 8] != 8'hFF)
        return 0;
      mask[k] = strobe[8 * k];
    end
    return mask != 0 && (mask & (mask + 8'h1)) == 0;
  endfunction

  task automatic commit_write(input logic [39:0] address, input logic [511:0] data, input logic [63:0] strobe);
      logic [33:0] beat_address;
    beat_address = address[39:6];
    if (!strobe_legal(strobe))
      fail($sformatf("wstrb %h at %h is not a run of whole rows from row 0", strobe, address));
    if (mem_data.exists(beat_address))
      fail($sformatf("address %h written twice", address));
    mem_data[beat_address] = data;
    mem_strobe[beat_address] = strobe;
    job_writes.push_back(beat_address);
  endtask

  always @(posedge clk) begin
    if (write_acted) begin

      // Constant outputs
      if (wr_awlen !== 8'd0 || wr_awsize !== 3'd6 || wr_awburst !== 2'b01)
        fail($sformatf("awlen %h awsize %h awburst %h not the constants 0, 6, INCR", wr_awlen, wr_awsize, wr_awburst));
      if (wr_awvalid !== 1'b0 && wr_awvalid !== 1'b1 || wr_wvalid !== 1'b0 && wr_wvalid !== 1'b1 || wr_bready !== 1'b0 && wr_bready !== 1'b1)
        fail($sformatf("write channel handshake unknown: awvalid %b wvalid %b bready %b", wr_awvalid, wr_wvalid, wr_bready));

      // Held while stalled
      if (aw_stalled && (wr_awvalid !== 1'b1 || wr_awaddr !== awaddr_hold || wr_awid !== awid_hold))
        fail($sformatf("AW changed or dropped while stalled: awvalid %b, awaddr %h after %h, awid %h after %h", wr_awvalid, wr_awaddr, awaddr_hold, wr_awid, awid_hold));
      if (w_stalled && (wr_wvalid !== 1'b1 || wr_wdata !== wdata_hold || wr_wstrb !== wstrb_hold))
        fail("W changed or dropped while stalled");

      // Address channel
      if (wr_awvalid) begin
        if (wr_awaddr[5:0] != 0)
          fail($sformatf("awaddr %h not beat aligned", wr_awaddr));
        if (check_write_id && wr_awid !== expected_write_id)
          fail($sformatf("awid %h, expected WRITE_ID %h", wr_awid, expected_write_id));
        if (!(w_count > aw_count || wr_wvalid))
          fail("AW presented before its W");
        if (check_write_id && (wr_awaddr[39:12] < page_low || wr_awaddr[39:12] >= page_limit_now))
          fail($sformatf("awaddr %h outside the page range %h to %h", wr_awaddr, page_low, page_limit_now));
      end
      if (wr_wvalid && wr_wlast !== 1'b1)
        fail("wlast low on a W beat");
      if (writes_closed && (wr_awvalid || wr_wvalid))
        fail("write presented after the job ended");

      // Handshakes, counted after the drain's view of this edge
      aw_before = aw_count;
      w_before = w_count;
      if (wr_awvalid && wr_awready) begin
        aw_queue.push_back(wr_awaddr);
        aw_id_queue.push_back(wr_awid);
        aw_count++;
        if (check_write_id && !mem_data.exists({wr_awaddr[39:12], 6'd0}) && wr_awaddr[11:6] == 0) begin
          if (int'(wr_awaddr[39:12]) <= new_page_last)
            fail($sformatf("page %h opened after page %h", wr_awaddr[39:12], new_page_last));
          new_page_last = wr_awaddr[39:12];
        end
      end
      if (wr_wvalid && wr_wready) begin
        w_data_queue.push_back(wr_wdata);
        w_strobe_queue.push_back(wr_wstrb);
        w_count++;
      end
      while (aw_queue.size() > 0 && w_data_queue.size() > 0) begin
        commit_write(aw_queue[0], w_data_queue[0], w_strobe_queue[0]);
        begin
          logic [1:0] resp;
          resp = 2'b00;
          if (error_responses_left > 0 && $urandom_range(19) == 0) begin
            resp = 2'($urandom_range(3, 1));
            error_responses_left--;
            error_responses_sent++;
          end
          b_queue.push_back('{cycle + $urandom_range(b_latency_max, b_latency_min), random_bid ? 4'($urandom) : aw_id_queue[0], resp});
        end
        void'(aw_queue.pop_front());
        void'(aw_id_queue.pop_front());
        void'(w_data_queue.pop_front());
        void'(w_strobe_queue.pop_front());
      end
      if (wr_bvalid && wr_bready) begin
        b_count++;
        void'(b_queue.pop_front());
      end
      if (aw_count - b_count > 255)
        fail($sformatf("%0d writes outstanding", aw_count - b_count));
      if (aw_count - b_count > max_outstanding)
        max_outstanding = aw_count - b_count;
      if (aw_count > w_count + 1)
        fail("two addresses ahead of their data");

      // Drain in a clk reset: owed halves only, responses taken
      if (drain_pending && cycle >= reset_fall_cycle + 2) begin
        if (wr_awvalid && !aw_stalled && w_before <= aw_before)
          fail($sformatf("new address %h presented while draining for reset, %0d addresses and %0d W beats taken", wr_awaddr, aw_before, w_before));
        if (wr_wvalid && !w_stalled && aw_before <= w_before)
          fail("new data presented while draining for reset");
        if (aw_count != b_count && wr_bready !== 1'b1)
          fail("wr_bready low while draining for reset");
        if (aw_count == b_count && aw_count == w_count && !wr_awvalid && !wr_wvalid) begin
          drain_pending = 0;
          drain_done_time = $realtime;
        end
      end

      aw_stalled <= wr_awvalid && !wr_awready;
      awaddr_hold <= wr_awaddr;
      awid_hold <= wr_awid;
      w_stalled <= wr_wvalid && !wr_wready;
      wdata_hold <= wr_wdata;
      wstrb_hold <= wr_wstrb;
    end

    // Responses in order, held until taken
    if (b_queue.size() > 0 && b_queue[0].due <= cycle) begin
      wr_bvalid <= 1;
      wr_bid <= b_queue[0].id;
      wr_bresp <= b_queue[0].resp;
    end
    else begin
      wr_bvalid <= 0;
      wr_bid <= $urandom;
      wr_bresp <= $urandom;
    end
    if (wr_bvalid && !wr_bready && b_queue.size() > 0)
      wr_bvalid <= 1;

    // Ready
    wr_awready <= !awready_hold_low && $urandom_range(99) < awready_percent;
    wr_wready <= !wready_hold_low && $urandom_range(99) < wready_percent;
  end

  // ---------------------------------------------------------------------------------------------
  // Result stream monitor

  int result_beat [$];
  int res_tready_percent = 100;
  bit res_hold_low = 0;
  bit probe_active = 0;
  bit result_last_seen = 0;
  int results_seen = 0;
  int latency_max = 0;
  bit latency_measure = 0;
  int beat_last_result [int];
  int beat_latency [int];
  logic [31:0] beat_keep [int];
  bit tlast_order_check = 0;
  int res_tlast_cycle = 0;
  logic [255:0] res_data_hold;
  logic [31:0] res_keep_hold;
  logic res_last_hold;
  logic res_stalled = 0;
  bit res_presented = 0;
  int res_present_cycle = 0;

  always @(posedge clk) begin
    if (reset_acted) begin
      if (res_tvalid !== 1'b0 && res_tvalid !== 1'b1)
        fail("res_tvalid unknown");
      if (res_tvalid === 1'b1 && reset_holds())
        fail("res_tvalid high in reset");
      if (res_stalled && (res_tvalid !== 1'b1 || res_tdata !== res_data_hold || res_tkeep !== res_keep_hold || res_tlast !== res_last_hold))
        fail("result beat changed or dropped while stalled");
      if (res_tvalid === 1'b1) begin
        if (!res_presented)
          res_present_cycle = cycle;
        res_presented = 1;
        if (!probe_active)
          fail("result beat with no probe job running");
      end
      if (res_tvalid === 1'b1 && res_tready) begin
        int count;
        count = 0;
        /*verilator unroll_disable*/
        for (int i = 0; i < 4; i++) begin
          if (res_tkeep[8 * i +: 8] != 8'h00 && res_tkeep[8 * i +: 8] != 8'hFF)
            fail($sformatf("res_tkeep %h splits a result", res_tkeep));
          if (res_tkeep[8 * i]) begin
            if (count != i)
              fail($sformatf("res_tkeep %h not packed from position 0", res_tkeep));
            count++;
          end
        end
        if (res_tlast) begin
          if (tlast_order_check && !tlast_taken)
            fail("res_tlast before the probe's last rows beat was accepted");
          tlast_order_check = 0;
          res_tlast_cycle = cycle;
          if (res_tkeep != 0)
            fail($sformatf("tlast beat carries res_tkeep %h", res_tkeep));
          if (expected_results.size() != 0)
            fail($sformatf("tlast with %0d results still expected", expected_results.size()));
          if (result_last_seen)
            fail("second tlast beat");
          result_last_seen = 1;
          probe_active = 0;
        end
        else if (count == 0)
          fail("result beat with no results and no tlast");
        /*verilator unroll_disable*/
        for (int i = 0; i < count; i++) begin
          if (expected_results.size() == 0)
            fail($sformatf("unexpected result %h", res_tdata[64 * i +: 64]));
          else begin
            if (res_tdata[64 * i +: 64] !== expected_results[0])
              fail($sformatf("result %0d is %h, expected %h", results_seen, res_tdata[64 * i +: 64], expected_results[0]));
            if (latency_measure && beat_last_result.exists(result_beat[0]) && beat_last_result[result_beat[0]] == results_seen) begin
              int latency;
              latency = res_present_cycle - accept_cycle[result_beat[0]];
              beat_latency[result_beat[0]] = latency;
              beat_keep[result_beat[0]] = res_tkeep;
              if (latency > latency_max)
                latency_max = latency;
            end
            void'(expected_results.pop_front());
            void'(result_beat.pop_front());
          end
          results_seen++;
        end
        res_presented = 0;
      end
      res_stalled <= res_tvalid === 1'b1 && !res_tready;
      res_data_hold <= res_tdata;
      res_keep_hold <= res_tkeep;
      res_last_hold <= res_tlast;
    end
    res_tready <= !res_hold_low && $urandom_range(99) < res_tready_percent;
  end

  // ---------------------------------------------------------------------------------------------
  // Ring: driver, forwarding checker and answers of the design

  typedef struct {
    logic [47:0] packet;
    int id;
  } ring_request_t;

  typedef struct {
    logic [47:0] packet;
    int slot;
  } ring_answer_t;

  int ring_slot = 0;
  int ring_latency = 0;
  bit ring_checking = 0;
  bit ring_in_reset = 1;
  int ring_release_slot = 0;
  int ring_fall_slot = 0;
  int ring_background_percent = 0;
  ring_request_t ring_tx_queue [$];
  int ring_next_id = 0;
  int ring_sent_slot [int];
  real ring_sent_time [int];
  logic [47:0] ring_history [256];
  bit ring_history_valid [256];
  bit ring_history_maybe [256];
  logic [47:0] own_outcome [256];
  bit own_outcome_valid [256];
  ring_answer_t ring_answers [$];
  int ring_first_out_slot = -1;
  int ring_taken = 0;
  logic [47:0] ring_first_out_data;

  // Node accesses
  // Every access of the clk side must belong to a request that the node took, so the node may
  // refuse a request only while an earlier one is owed its answer, while an access that a ring
  // reset cut off may still run, or while it sees the clk domain in reset. It sees the domain
  // leave reset two ring_clk edges after wr_bready rises at the end of the reset (the simulator
  // resolves each synchronizer in two edges) and drops its returned copy one edge later. A ring
  // reset in that window may return the request toggle to 0 as late as the second edge, and the
  // clk side, still following, sends the acknowledge back by the fourth, so a request that the
  // node samples from the fourth edge on is served.
  int node_owed = 0;
  bit node_maybe_taken = 0;
  bit node_cut_access = 0;
  bit node_view_known = 0;
  int clk_view_slot = 1 << 30;
  int clk_reset_slot = -1000;
  int node_lag_refusals = 0;

  function automatic bit node_request(input logic [47:0] packet);
    return packet[47] == 1'b0 && packet[45:43] == 3'd0;
  endfunction

  // A request for the node left its slot empty: taken, or dropped in the node's reset
  task automatic node_took(input int slot);
    if (slot >= ring_fall_slot - 2 && slot <= ring_release_slot)
      return;
    if (slot == ring_release_slot + 1) begin
      node_maybe_taken = 1;
      return;
    end
    node_owed++;
    node_maybe_taken = 0;
    node_cut_access = 0;
    if (slot > clk_reset_slot + 5) begin
      node_view_known = 1;
      if (clk_view_slot > slot)
        clk_view_slot = slot;
    end
  endtask

  task automatic node_refused(input int slot, input logic [47:0] packet);
    if (!node_view_known || node_owed > 0 || node_maybe_taken || node_cut_access)
      return;
    if (slot >= clk_view_slot)
      fail($sformatf("node refused request %h of slot %0d with no access owed and the clk domain out of reset from slot %0d, so an access that no request started was running", packet, slot, clk_view_slot));
    else
      node_lag_refusals++;
  endtask

  task automatic node_answered(input logic [47:0] packet);
    if (node_owed > 0)
      node_owed--;
    else if (node_maybe_taken)
      node_maybe_taken = 0;
    else if (node_view_known)
      fail($sformatf("node answered %h with no request owed", packet));
  endtask

  always @(negedge rst_n) begin
    clk_view_slot = 1 << 30;
    clk_reset_slot = ring_slot;
  end

  always @(posedge wr_bready)
    if (node_view_known && rst_n === 1'b1 && clk_view_slot == 1 << 30)
      clk_view_slot = ring_slot + 4;

  // A ring reset drops the answer of an access in progress, and the clk side may still run it
  always @(negedge ring_rst_n) begin
    bit in_flight;
    in_flight = 0;
    /*verilator unroll_disable*/
    for (int slot = ring_slot - 3; slot <= ring_slot + 1; slot++)
      if (ring_history_valid[slot & 255] && node_request(ring_history[slot & 255]))
        in_flight = 1;
    node_cut_access = node_cut_access || node_owed > 0 || node_maybe_taken || in_flight;
    node_owed = 0;
    node_maybe_taken = 0;
  end

  function automatic logic [47:0] make_packet(input int kind, input int hops, input bit error, input logic [9:0] addr, input logic [31:0] data);
    return {2'(kind), 3'(hops), error, addr, data};
  endfunction

  function automatic logic [47:0] forwarded(input logic [47:0] packet);
    logic [47:0] out;
    out = packet;
    if (packet[47])
      out[45:43] = packet[45:43] == 7 ? 3'd7 : packet[45:43] + 3'd1;
    else
      out[45:43] = packet[45:43] - 3'd1;
    return out;
  endfunction

  function automatic logic [47:0] random_foreign();
    logic [47:0] packet;
    packet = {$urandom, $urandom};
    if (packet[47] == 0 && packet[45:43] == 0)
      packet[45:43] = 3'($urandom_range(7, 1));
    return packet;
  endfunction

  always @(posedge ring_clk) begin
    int index;
    logic [47:0] input_packet;
    bit input_valid;
    ring_slot = ring_slot + 1;

    // Check what leaves against what entered ring_latency slots before
    if (ring_checking && ring_latency > 0) begin
      index = (ring_slot - ring_latency) & 255;
      input_valid = ring_history_valid[index];
      input_packet = ring_history[index];
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
        fail("ring_out_valid unknown");
      else if (ring_in_reset) begin
        if (ring_slot >= ring_fall_slot + 2 && ring_out_valid)
          fail("ring_out_valid high in ring reset");
      end
      else if (input_valid && (input_packet[47] || input_packet[45:43] != 0)) begin
        // Packets that entered in or just after a ring reset may have been dropped
        if ((!ring_out_valid && !ring_history_maybe[index]) || (ring_out_valid && ring_out_data !== forwarded(input_packet)))
          fail($sformatf("ring forwarded %b %h for %h, expected %h", ring_out_valid, ring_out_data, input_packet, forwarded(input_packet)));
      end
      else begin
        own_outcome_valid[index] = 0;
        if (ring_out_valid) begin
          if (ring_out_data[47] !== 1'b1 || ring_out_data[45:43] !== 3'd0)
            fail($sformatf("ring packet %h from the node is not an answer with hops 0", ring_out_data));
          if (input_valid) begin
            own_outcome_valid[index] = 1;
            own_outcome[index] = ring_out_data;
            node_refused(ring_slot - ring_latency, input_packet);
          end
          else begin
            ring_answers.push_back('{ring_out_data, ring_slot});
            node_answered(ring_out_data);
          end
        end
        else if (input_valid)
          node_took(ring_slot - ring_latency);
      end
    end
    else if (!ring_checking && ring_out_valid === 1'b1 && ring_first_out_slot < 0) begin
      ring_first_out_slot = ring_slot;
      ring_first_out_data = ring_out_data;
    end

    // Next slot
    index = (ring_slot + 1) & 255;
    ring_history_maybe[index] = ring_in_reset || ring_slot + 1 <= ring_release_slot + 4;
    if (ring_tx_queue.size() > 0) begin
      ring_in_valid <= 1;
      ring_in_data <= ring_tx_queue[0].packet;
      ring_history_valid[index] = 1;
      ring_history[index] = ring_tx_queue[0].packet;
      ring_sent_slot[ring_tx_queue[0].id] = ring_slot + 1;
      ring_sent_time[ring_tx_queue[0].id] = $realtime + RING_PERIOD_NS;
      void'(ring_tx_queue.pop_front());
    end
    else if (ring_background_percent > 0 && $urandom_range(99) < ring_background_percent) begin
      logic [47:0] packet;
      packet = random_foreign();
      ring_in_valid <= 1;
      ring_in_data <= packet;
      ring_history_valid[index] = 1;
      ring_history[index] = packet;
    end
    else begin
      ring_in_valid <= 0;
      ring_in_data <= {$urandom, $urandom};
      ring_history_valid[index] = 0;
    end
  end

  // Queue a packet and return its id
  function automatic int ring_send(input logic [47:0] packet);
    int id;
    id = ring_next_id;
    ring_next_id++;
    ring_tx_queue.push_back('{packet, id});
    return id;
  endfunction

  task automatic wait_ring_slot(input int slot);
      while (ring_slot < slot)
      @(posedge ring_clk);
  endtask

  // Wait until a queued packet has entered and its own slot has left the node
  task automatic ring_own_outcome(input int id, output bit refused, output logic [47:0] answer);
      while (!ring_sent_slot.exists(id))
      @(posedge ring_clk);
    wait_ring_slot(ring_sent_slot[id] + ring_latency);
    #0.01;
    refused = own_outcome_valid[ring_sent_slot[id] & 255];
    answer = own_outcome[ring_sent_slot[id] & 255];
  endtask

  // Wait for the next answer that the node places in an empty slot
  task automatic ring_wait_answer(input int timeout_ns, output bit got, output logic [47:0] answer);
      int waited;
    waited = 0;
    got = 0;
    while (ring_answers.size() == 0 && waited < timeout_ns) begin
      @(posedge ring_clk);
      #0.01;
      waited += 5;
    end
    if (ring_answers.size() > 0) begin
      got = 1;
      answer = ring_answers[0].packet;
      void'(ring_answers.pop_front());
    end
  endtask

  // One access to the node; refused means answered at once in its own slot
  task automatic ring_access_body(input int kind, input logic [9:0] addr, input logic [31:0] data, output bit error, output logic [31:0] read_data, output bit refused);
      int id;
    bit got;
    logic [47:0] answer;
    if (ring_answers.size() != 0)
      fail($sformatf("stray ring answer %h", ring_answers[0].packet));
    ring_answers.delete();
    id = ring_send(make_packet(kind, 0, 0, addr, data));
    ring_own_outcome(id, refused, answer);
    if (!refused) begin
      ring_taken++;
      ring_wait_answer(20000, got, answer);
    end
    else
      got = 1;
    if (!got) begin
      fail($sformatf("no ring answer to kind %0d address %h", kind, addr));
      error = 1;
      read_data = 0;
      return;
    end
    if (answer[47:46] !== 2'(kind + 2) || answer[41:32] !== addr || answer[45:43] !== 0)
      fail($sformatf("ring answer %h does not match request kind %0d address %h", answer, kind, addr));
    if (refused && (answer[42] !== 1'b1 || answer[31:0] !== 0))
      fail($sformatf("answer %h in the request's own slot is not an error answer", answer));
    error = answer[42];
    read_data = answer[31:0];
    if (kind == KIND_WRITE && !error && read_data !== data)
      fail($sformatf("write acknowledge data %h, written %h", read_data, data));
  endtask

  // Every access runs in one server process, which keeps the simulator's task inlining small
  int call_kind;
  logic [9:0] call_addr;
  logic [31:0] call_data;
  bit call_error;
  logic [31:0] call_read;
  bit call_refused;
  bit call_pending = 0;

  initial begin
    forever begin
      wait (call_pending);
      ring_access_body(call_kind, call_addr, call_data, call_error, call_read, call_refused);
      call_pending = 0;
    end
  end

  task automatic ring_access(input int kind, input logic [9:0] addr, input logic [31:0] data, output bit error, output logic [31:0] read_data, output bit refused);
    call_kind = kind;
    call_addr = addr;
    call_data = data;
    call_pending = 1;
    wait (!call_pending);
    error = call_error;
    read_data = call_read;
    refused = call_refused;
  endtask

  task automatic ring_read(input logic [9:0] addr, output logic [31:0] value);
      bit error;
    bit refused;
    ring_access(KIND_READ, addr, 0, error, value, refused);
    if (error)
      fail($sformatf("read of %h answered with error", addr));
  endtask

  task automatic ring_write(input logic [9:0] addr, input logic [31:0] value);
      bit error;
    bit refused;
    logic [31:0] answer;
    ring_access(KIND_WRITE, addr, value, error, answer, refused);
    if (error)
      fail($sformatf("write of %h to %h answered with error", value, addr));
  endtask

  task automatic ring_write_refused(input logic [9:0] addr, input bit echo);
      bit error;
    bit refused;
    logic [31:0] answer;
    logic [31:0] value;
    value = $urandom | 32'h1;
    ring_access(KIND_WRITE, addr, value, error, answer, refused);
    if (!error || answer !== (echo ? value : 32'h0))
      fail($sformatf("write of %h to %h answered error %b data %h", value, addr, error, answer));
  endtask

  task automatic ring_expect(input logic [9:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
      logic [31:0] value;
    ring_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", what, value, expected, mask));
  endtask

  // Learn the node's fixed latency from one forwarded packet
  task automatic ring_calibrate();
      int id;
    int sent;
    ring_checking = 0;
    ring_first_out_slot = -1;
    id = ring_send(make_packet(KIND_READ, 3, 0, 10'h155, 32'h5A5A1234));
    while (!ring_sent_slot.exists(id))
      @(posedge ring_clk);
    sent = ring_sent_slot[id];
    while (ring_first_out_slot < 0 && ring_slot < sent + 12)
      @(posedge ring_clk);
    if (ring_first_out_slot < 0) begin
      fail("ring does not forward a request");
      ring_latency = 2;
    end
    else begin
      if (ring_latency != 0 && ring_latency != ring_first_out_slot - sent)
        fail($sformatf("ring latency changed from %0d to %0d", ring_latency, ring_first_out_slot - sent));
      ring_latency = ring_first_out_slot - sent;
      if (ring_first_out_data !== forwarded(make_packet(KIND_READ, 3, 0, 10'h155, 32'h5A5A1234)))
        fail($sformatf("calibration packet forwarded as %h", ring_first_out_data));
    end
    repeat (2)
      @(posedge ring_clk);
    ring_answers.delete();
    ring_checking = 1;
  endtask

  // Send one request in eight consecutive slots until the node takes one, so that some request
  // meets the first cycle after a reset; the node is busy with the taken one and refuses the rest.
  task automatic ring_burst_first(input int kind, input logic [9:0] addr, input logic [31:0] data, output logic [31:0] read_data, output real taken_time);
      int ids [8];
    bit refused;
    bit got;
    logic [47:0] answer;
    int taken;
    read_data = 0;
    taken_time = 0;
    ring_answers.delete();
    repeat (100) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++)
        ids[i] = ring_send(make_packet(kind, 0, 0, addr, data));
      taken = -1;
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++) begin
        ring_own_outcome(ids[i], refused, answer);
        if (refused) begin
          if (answer[47:46] !== 2'(kind + 2) || answer[42] !== 1'b1 || answer[41:32] !== addr || answer[31:0] !== 0)
            fail($sformatf("refused request to %h answered with %h", addr, answer));
        end
        else begin
          if (taken >= 0)
            fail($sformatf("node took requests %0d and %0d of one burst", taken, i));
          taken = i;
        end
      end
      if (taken >= 0) begin
        ring_taken++;
        ring_wait_answer(20000, got, answer);
        if (!got) begin
          fail($sformatf("no answer to the request taken from a burst to %h", addr));
          return;
        end
        if (answer[47:46] !== 2'(kind + 2) || answer[41:32] !== addr || answer[42] !== 1'b0)
          fail($sformatf("answer %h to the request taken from a burst to %h", answer, addr));
        if (kind == KIND_WRITE && answer[31:0] !== data)
          fail($sformatf("write acknowledge data %h, written %h", answer[31:0], data));
        read_data = answer[31:0];
        taken_time = ring_sent_time[ids[taken]];
        return;
      end
    end
    fail($sformatf("node never took a request to %h", addr));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets

  task automatic clk_reset_assert();
      @(posedge clk);
    rst_n <= 0;
    in_clk_reset = 1;
    reset_fall_cycle = cycle + 1;
    drain_pending = reset_acted;
    rows_allowed = 0;
    rows_queue.delete();
  endtask

  task automatic clk_reset_release();
      @(posedge clk);
    rst_n <= 1;
    release_time = $realtime;
    heads_reset();
  endtask

  task automatic ring_reset_pulse(input int cycles);
      @(posedge ring_clk);
    ring_rst_n <= 0;
    ring_in_reset = 1;
    ring_fall_slot = ring_slot + 1;
    repeat (cycles)
      @(posedge ring_clk);
    ring_rst_n <= 1;
    ring_in_reset = 0;
    ring_release_slot = ring_slot + 1;
    ring_answers.delete();
  endtask

  // Wait until the clk side serves the ring and the join has scrubbed
  // Once the write port has drained, the domain leaves reset at once, well before the drain's
  // 2,047-cycle bound (1,861 ns), so the ring is served within 1,000 ns
  real release_time = 0;

  task automatic check_reset_exit(input real taken_time);
      real start;
    start = drain_done_time > release_time ? drain_done_time : release_time;
    if (taken_time - start > 1000.0)
      fail($sformatf("first ring request served at %0t, %0.1f ns after the reset could end at %0t", taken_time, taken_time - start, start));
  endtask

  task automatic wait_engine_ready();
      logic [31:0] status;
    int head_chain;
    real taken_time;
    int polls;
    ring_burst_first(KIND_READ, ADDR_STATUS, 0, status, taken_time);
    in_clk_reset = 0;
    check_reset_exit(taken_time);
    if (status[STATUS_DONE] !== 1'b0)
      fail($sformatf("STATUS %h in the first access after a reset", status));
    polls = 0;
    while ((!status[STATUS_JOIN_READY] || status[STATUS_BUSY]) && polls < 100) begin
      repeat (40)
        @(posedge clk);
      ring_read(ADDR_STATUS, status);
      polls++;
    end
    if (!status[STATUS_JOIN_READY] || status[STATUS_BUSY])
      fail($sformatf("STATUS %h long after a reset", status));

    // Heads read 0 after every reset; the read waits for the clear
    head_chain = cycle % CHAINS;
    ring_expect(ADDR_HEAD + head_chain, 0, 32'hFFFFFFFF, $sformatf("head %0d after a reset", head_chain));
  endtask

  // The router is reset with the engine and takes no address or W beat and sends no response
  // until 2,051 cycles after rst_n rose; the write port's outputs must fall by then even where its
  // state is one that no reset reached
  int rise_cycle = 0;
  bit router_closed = 0;
  int closed_aw_last = -1;
  int closed_w_last = -1;
  int closed_bready_cycles = 0;

  bit bound_check = 0;

  always @(posedge clk) begin
    if (router_closed) begin
      if (wr_awvalid === 1'b1)
        closed_aw_last = cycle;
      if (wr_wvalid === 1'b1)
        closed_w_last = cycle;
      if (wr_bready === 1'b1)
        closed_bready_cycles++;
    end
    if (bound_check && cycle == rise_cycle + POWER_UP_HOLD_CYCLES + 1) begin
      bound_check = 0;
      if (wr_awvalid === 1'b1 || wr_wvalid === 1'b1)
        fail($sformatf("write port presents awvalid %b wvalid %b at edge %0d after rst_n rose, past the drain's bound", wr_awvalid, wr_wvalid, POWER_UP_HOLD_CYCLES + 1));
    end
  end

  task automatic router_hold();
    router_closed = 1;
    bound_check = 1;
    while (cycle < rise_cycle + POWER_UP_HOLD_CYCLES)
      @(posedge clk);
    drain_done_time = $realtime;
    router_closed = 0;
    if (closed_aw_last >= 0 || closed_w_last >= 0)
      $display("write port drained a state no reset reached: AW presented until edge %0d and W until edge %0d after rst_n rose, wr_bready high for %0d cycles", closed_aw_last < 0 ? -1 : closed_aw_last - rise_cycle, closed_w_last < 0 ? -1 : closed_w_last - rise_cycle, closed_bready_cycles);
    closed_aw_last = -1;
    closed_w_last = -1;
    closed_bready_cycles = 0;

    // The write slave keeps nothing from before that
    aw_queue.delete();
    aw_id_queue.delete();
    w_data_queue.delete();
    w_strobe_queue.delete();
    b_queue.delete();
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    aw_stalled = 0;
    w_stalled = 0;
    drain_pending = 0;
    writes_closed = 1;
    write_acted = 1;
    awready_hold_low = 0;
    wready_hold_low = 0;
  endtask

  task automatic power_up();
      rst_n = 0;
    ring_rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    rows_tvalid = 0;
    rows_tdata = 0;
    rows_tkeep = 0;
    rows_tlast = 0;
    awready_hold_low = 1;
    wready_hold_low = 1;
    wr_awready = 0;
    wr_wready = 0;
    wr_bvalid = 0;
    wr_bid = 0;
    wr_bresp = 0;
    res_tready = 1;
    ring_in_valid = 0;
    ring_in_data = 0;
    in_clk_reset = 1;
    reset_fall_cycle = 0;
    repeat (40)
      @(posedge clk);
    @(posedge ring_clk);
    ring_rst_n <= 1;
    ring_in_reset = 0;
    ring_release_slot = ring_slot + 1;
    @(posedge clk);
    rst_n <= 1;
    release_time = $realtime;
    rise_cycle = cycle;
    repeat (4)
      @(posedge clk);
    reset_acted = 1;

    // The model and the bench's own tables start empty, and the engine clears every head
    partition_reset();
    join_reset();
    heads_reset();
    router_hold();
    repeat (4)
      @(posedge ring_clk);
    ring_calibrate();
    wait_engine_ready();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Jobs

  int next_page = 28'h0100;
  int job_tag = 0;
  int job_kind = 0;
  int job_page_start = 0;
  logic [7:0] last_command = 0;
  int job_error_base = 0;

  // Tails as last read after a job (the model keeps the heads), and which chain owns each page
  logic [27:0] known_tail [CHAINS] = '{default: '0};
  logic [5:0] known_slot [CHAINS] = '{default: '0};
  bit known_valid [CHAINS] = '{default: 1'b0};
  int page_owner [int];

  // Head and tail reads taken while a job runs, judged once the job's chains are known
  typedef struct {
    int chain;
    bit is_tail;
    logic [31:0] value;
    bit old_valid;
    logic [31:0] old_value;
  } race_read_t;

  race_read_t race_reads [$];
  int race_judged = 0;
  int stale_checked = 0;

  function automatic logic [63:0] random_row();
    return {$urandom, $urandom};
  endfunction

  function automatic beat_t make_beat(input logic [63:0] rows [8], input logic [7:0] present, input bit last);
    beat_t beat;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      beat.data[64 * i +: 64] = rows[i];
      beat.keep[8 * i +: 8] = {7'($urandom), present[i]};
    end
    beat.last = last;
    return beat;
  endfunction

  // Program the page range and write ID, then write the command
  task automatic job_setup(input int pages, input int limit_pages);
      logic [3:0] write_id;
    write_id = $urandom;
    job_page_start = next_page;
    page_low = job_page_start;
    page_limit_now = job_page_start + limit_pages;
    ring_write(ADDR_PAGE_NEXT, job_page_start);
    ring_write(ADDR_PAGE_LIMIT, job_page_start + limit_pages);
    ring_write(ADDR_WRITE_ID, write_id);
    expected_write_id = write_id;
    check_write_id = 1;
    next_page = next_page + pages + 64;
  endtask

  int forced_tag = -1;
  int head_clears = 0;

  function automatic logic [3:0] pick_tag(input int kind);
    logic [3:0] free [$];
    if (forced_tag >= 0)
      return 4'(forced_tag);
    if (kind == JOB_PROBE)
      return 4'($urandom);
    /*verilator unroll_disable*/
    for (int t = 1; t < 16; t++)
      if (!tag_recorded[t])
        free.push_back(4'(t));
    if (free.size() > 0)
      return free[$urandom_range(free.size() - 1)];
    return 4'($urandom_range(15, 1));
  endfunction

  task automatic job_command(input int kind, input int pass);
      int pass_field;
    logic [31:0] command;
    bit error;
    bit refused;
    logic [31:0] answer;
    // A pass or build takes a tag not used since the heads were last cleared while there is one,
    // as a host would; a probe takes any tag, 0 included
    job_tag = pick_tag(kind);
    job_kind = kind;
    job_writes.delete();
    writes_closed = 0;
    new_page_last = -1;
    rows_allowed = 1;
    result_last_seen = 0;
    results_seen = 0;
    probe_active = kind == JOB_PROBE;
    tlast_taken = 0;
    tlast_order_check = kind == JOB_PROBE;
    // The pass field is ignored in builds and probes, and bits above 7 on every write
    pass_field = kind == JOB_PARTITION ? pass : $urandom_range(3);
    command = {24'($urandom), job_tag[3:0], pass_field[1:0], kind[1:0]};
    job_error_base = error_responses_sent;
    ring_access(KIND_WRITE, ADDR_CMD, command, error, answer, refused);
    if (error)
      fail($sformatf("job command kind %0d tag %0d refused", kind, job_tag));
    else if (heads_job_start(kind, job_tag[3:0]))
      head_clears++;
    last_command = command[7:0];
  endtask

  task automatic wait_rows_sent();
      int waited;
    waited = 0;
    while (rows_queue.size() > 0 && waited < 400000) begin
      @(posedge clk);
      waited++;
    end
    if (rows_queue.size() > 0)
      fail($sformatf("%0d beats never accepted", rows_queue.size()));
  endtask

  // Poll STATUS until the job ends, then check done, errors and the write count
  task automatic wait_job_done();
      logic [31:0] status;
    int polls;
    polls = 0;
    wait_rows_sent();
    do begin
      repeat (20)
        @(posedge clk);
      ring_read(ADDR_STATUS, status);
      polls++;
    end while (status[STATUS_BUSY] && polls < 2000);
    if (status[STATUS_BUSY])
      fail("job never ended");
    writes_closed = 1;
    writes_at_end = job_writes.size();
    if (!status[STATUS_DONE])
      fail("done not set at the end of the job");
    if (status[STATUS_REFUSED] || status[STATUS_RANGE_WAIT])
      fail($sformatf("status %h at the end of the job", status));
    if (status[STATUS_WRITE_ERROR] != (error_responses_sent != job_error_base))
      fail($sformatf("status %h at the end of a job with %0d error responses", status, error_responses_sent - job_error_base));
    if (status[STATUS_WRITE_ERROR]) begin
      ring_write(ADDR_STATUS, 32'h0000_0020);
      ring_expect(ADDR_STATUS, 32'h0000_0002, 32'h0000_0026, "STATUS after clearing write_error");
    end
    ring_expect(ADDR_CMD, last_command, 32'hFFFFFFFF, "CMD after the job");
    if (aw_count != b_count || aw_count != w_count)
      fail($sformatf("job ended with %0d addresses, %0d data beats and %0d responses", aw_count, w_count, b_count));
    if (job_kind == JOB_PROBE && !result_last_seen)
      fail("probe job ended with no tlast result beat");
    if (expected_results.size() != 0)
      fail($sformatf("%0d results missing", expected_results.size()));
  endtask

  // Walk one chain from its head and compare rows, strobes, links and tail
  task automatic check_chain(input int chain, input logic [63:0] rows [$], input bit any_order, inout int pages_used);
      logic [31:0] head;
    logic [31:0] tail;
    logic [31:0] slot_count;
    logic [27:0] page;
    logic [33:0] address;
    logic [63:0] found [$];
    logic [63:0] wanted [$];
    int beats;
    int row;
    beats = row_beats(rows.size());
    ring_read(ADDR_HEAD + chain, head);
    ring_read(ADDR_TAIL + chain, tail);
    ring_read(ADDR_TAIL_SLOT, slot_count);
    if (head[31:28] !== job_tag[3:0])
      fail($sformatf("chain %0d head tag %h, expected %h", chain, head[31:28], job_tag[3:0]));
    page = head[27:0];
    page_owner[page] = chain;
    pages_used++;
    row = 0;
    /*verilator unroll_disable*/
    for (int beat = 0; beat < beats; beat++) begin
      if (beat > 0 && beat % PAGE_BEATS == 0) begin
        address = {page, 6'd63};
        if (!mem_data.exists(address)) begin
          fail($sformatf("chain %0d page %h has no link beat", chain, page));
          return;
        end
        mem_checked[address] = 1;
        if (mem_strobe[address] !== 64'hFF || mem_data[address][63:40] !== 0 || mem_data[address][11:0] !== 0)
          fail($sformatf("chain %0d link beat %h strobe %h", chain, mem_data[address][63:0], mem_strobe[address]));
        page = mem_data[address][39:12];
        page_owner[page] = chain;
        pages_used++;
      end
      address = {page, 6'(beat % PAGE_BEATS)};
      if (!mem_data.exists(address)) begin
        fail($sformatf("chain %0d beat %0d (rows %0d) not written at page %h", chain, beat, rows.size(), page));
        return;
      end
      if (mem_checked.exists(address))
        fail($sformatf("chain %0d beat %0d at %h belongs to another chain", chain, beat, address));
      mem_checked[address] = 1;
      if (mem_strobe[address] !== mask_strobe(beat_mask(rows.size(), beat)))
        fail($sformatf("chain %0d beat %0d strobe %h, expected %h", chain, beat, mem_strobe[address], mask_strobe(beat_mask(rows.size(), beat))));
      /*verilator unroll_disable*/
      for (int k = 0; k < 8 && row < rows.size(); k++) begin
        if (any_order)
          found.push_back(mem_data[address][64 * k +: 64]);
        else if (mem_data[address][64 * k +: 64] !== rows[row])
          fail($sformatf("chain %0d row %0d is %h, expected %h", chain, row, mem_data[address][64 * k +: 64], rows[row]));
        row++;
      end
    end
    if (mem_data.exists({page, 6'd63}))
      fail($sformatf("chain %0d last page %h has a link beat", chain, page));
    if (tail[27:0] !== page || tail[31:28] !== 0)
      fail($sformatf("chain %0d tail %h, expected page %h", chain, tail, page));
    if (slot_count[5:0] !== 6'(tail_slot(rows.size())))
      fail($sformatf("chain %0d tail slot %0d, expected %0d", chain, slot_count[5:0], tail_slot(rows.size())));
    head_written(chain, head[31:28], head[27:0]);
    known_tail[chain] = tail[27:0];
    known_slot[chain] = slot_count[5:0];
    known_valid[chain] = 1;
    if (any_order) begin
      wanted = rows;
      found.sort();
      wanted.sort();
      if (found != wanted)
        fail($sformatf("chain %0d holds other rows than expected", chain));
    end
  endtask

  // A chain that got no rows keeps the head, tail and slot count of its last job
  task automatic check_stale_chain(input int chain);
      logic [31:0] value;
    // Heads always follow the model; a chain not yet read is checked one time in eight
    if (!known_valid[chain] && $urandom_range(7) != 0)
      return;
    stale_checked++;
    ring_expect(ADDR_HEAD + chain, chain_head[chain], 32'hFFFFFFFF, $sformatf("stale head %0d", chain));
    if (!known_valid[chain])
      return;
    ring_read(ADDR_TAIL + chain, value);
    if (value !== {4'h0, known_tail[chain]})
      fail($sformatf("stale tail %0d reads %h, expected %h", chain, value, known_tail[chain]));
    ring_expect(ADDR_TAIL_SLOT, known_slot[chain], 32'hFFFFFFFF, $sformatf("stale tail slot %0d", chain));
  endtask

  // Head and tail reads while the job's rows flow, racing the page writer
  task automatic race_head_tail_reads(input int chains [$], input int limit);
      race_read_t entry;
    int n;
    n = 0;
    while ((rows_queue.size() > 0 || aw_count != b_count) && n < limit && chains.size() > 0) begin
      entry.chain = chains[$urandom_range(chains.size() - 1)];
      entry.is_tail = $urandom_range(1);
      entry.old_valid = entry.is_tail ? known_valid[entry.chain] : 1'b1;
      entry.old_value = entry.is_tail ? {4'h0, known_tail[entry.chain]} : chain_head[entry.chain];
      ring_read((entry.is_tail ? ADDR_TAIL : ADDR_HEAD) + entry.chain, entry.value);
      race_reads.push_back(entry);
      n++;
    end
  endtask

  // A racing read gives the value before or after a writer's update: the old head or the new one,
  // the old tail or any page that the chain took in this job. A value of this job (the job's tag,
  // a page of the job's range) must be the chain's own even where the old value is not known.
  task automatic judge_race_reads(input int pages_used);
      bit old_match;
    bit new_match;
    bit this_job;
    int page;
    /*verilator unroll_disable*/
    foreach (race_reads[i]) begin
      page = int'(race_reads[i].value[27:0]);
      this_job = page >= job_page_start && page < job_page_start + pages_used;
      old_match = race_reads[i].old_valid && race_reads[i].value === race_reads[i].old_value;
      if (race_reads[i].is_tail) begin
        new_match = race_reads[i].value[31:28] === 0 && page_owner.exists(page) && page_owner[page] == race_reads[i].chain && this_job;
      end
      else begin
        this_job = this_job && race_reads[i].value[31:28] === job_tag[3:0];
        new_match = race_reads[i].value === chain_head[race_reads[i].chain];
      end
      if (race_reads[i].old_valid || this_job)
        race_judged++;
      if (!old_match && !new_match && (race_reads[i].old_valid || this_job))
        fail($sformatf("%s of chain %0d read %h during the job, neither its old value %h nor one of this job", race_reads[i].is_tail ? "tail" : "head", race_reads[i].chain, race_reads[i].value, race_reads[i].old_value));
    end
    race_reads.delete();
  endtask

  // Every write of the job was reached from some chain, and PAGE_NEXT counts the pages
  task automatic check_job_writes(input int pages_used);
      int stray;
    stray = 0;
    /*verilator unroll_disable*/
    foreach (job_writes[i])
      if (!mem_checked.exists(job_writes[i]))
        stray++;
    if (stray != 0)
      fail($sformatf("%0d written beats belong to no chain", stray));
    if (writes_at_end != job_writes.size())
      fail($sformatf("job ended after %0d writes, %0d written in all", writes_at_end, job_writes.size()));
    ring_expect(ADDR_PAGE_NEXT, job_page_start + pages_used, 32'h0FFFFFFF, "PAGE_NEXT");
  endtask

  bit check_stale = 1;
  int stale_percent = 100;

  function automatic int_list_t used_chains();
    int_list_t chains;
    /*verilator unroll_disable*/
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_rows[chain].size() != 0)
        chains.push_back(chain);
    return chains;
  endfunction

  task automatic check_partition(input bit all_histograms);
      int pages_used;
    pages_used = 0;
    /*verilator unroll_disable*/
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (all_histograms || histogram[chain] != 0)
        ring_expect(ADDR_HIST + chain, histogram[chain], 32'hFFFFFFFF, $sformatf("histogram %0d", chain));
      if (chain_rows[chain].size() != 0)
        check_chain(chain, chain_rows[chain], 0, pages_used);
      else if (check_stale && $urandom_range(99) < stale_percent)
        check_stale_chain(chain);
    end
    check_job_writes(pages_used);
    judge_race_reads(pages_used);
  endtask

  task automatic run_partition(input int pass, input beat_t beats [$], input int limit_pages, input bit all_histograms);
      int total;
    int pages;
    partition_reset();
    /*verilator unroll_disable*/
    foreach (beats[i])
      partition_beat(beats[i].data, beats[i].keep, pass);
    pages = 0;
    /*verilator unroll_disable*/
    for (int chain = 0; chain < CHAINS; chain++)
      pages += chain_pages(chain_rows[chain].size());
    job_setup(pages, limit_pages < 0 ? pages + 8 : limit_pages);
    /*verilator unroll_disable*/
    foreach (beats[i])
      rows_queue.push_back(beats[i]);
    first_accept_cycle = -1;
    rows_accepted = 0;
    job_command(JOB_PARTITION, pass);
  endtask

  task automatic finish_partition(input bit all_histograms);
      wait_job_done();
    check_partition(all_histograms);
  endtask

  task automatic check_build();
      int pages_used;
    pages_used = 0;
    ring_expect(ADDR_SPILL_COUNT, spill_rows.size(), 32'hFFFFFFFF, "SPILL_COUNT");
    if (spill_rows.size() != 0) begin
      check_chain(0, spill_rows, 1, pages_used);
      check_job_writes(pages_used);
    end
    else begin
      if (job_writes.size() != 0)
        fail($sformatf("build with no spills wrote %0d beats", job_writes.size()));
      if (check_stale)
        check_stale_chain(0);
    end
    judge_race_reads(pages_used);
  endtask

  // A build's command with PAGE_LIMIT set limit_pages past PAGE_NEXT, or 8 pages past those its
  // spills need when limit_pages is negative
  task automatic start_build(input beat_t beats [$], input int limit_pages);
      logic [31:0] status;
    int clears;
    build_start();
    /*verilator unroll_disable*/
    foreach (beats[i])
      build_beat(beats[i].data, beats[i].keep);
    job_setup(chain_pages(spill_rows.size()), limit_pages < 0 ? chain_pages(spill_rows.size()) + 8 : limit_pages);
    /*verilator unroll_disable*/
    foreach (beats[i])
      rows_queue.push_back(beats[i]);
    clears = head_clears;
    job_command(JOB_BUILD, 0);
    ring_read(ADDR_STATUS, status);

    // A build that clears the heads first starts its epoch, and any scrub, only after the clear
    if (status[STATUS_JOIN_READY] === epoch_wrapped && clears == head_clears)
      fail($sformatf("join_ready %b just after the command of a build at epoch %0d", status[STATUS_JOIN_READY], epoch));
  endtask

  task automatic run_build(input beat_t beats [$]);
    start_build(beats, -1);
    wait_job_done();
    check_build();
  endtask

  task automatic queue_probe(input beat_t beats [$]);
      int base;
    int found;
    base = beats_accepted + rows_queue.size();
    /*verilator unroll_disable*/
    foreach (beats[i]) begin
      found = probe_beat(beats[i].data, beats[i].keep);
      /*verilator unroll_disable*/
      for (int n = 0; n < found; n++)
        result_beat.push_back(base + i);
      if (found > 0)
        beat_last_result[base + i] = results_seen + expected_results.size() - 1;
      rows_queue.push_back(beats[i]);
    end
  endtask

  task automatic run_probe(input beat_t beats [$]);
      expected_results.delete();
    result_beat.delete();
    beat_last_result.delete();
    job_tag = 0;
    job_writes.delete();
    first_accept_cycle = -1;
    rows_accepted = 0;
    job_command(JOB_PROBE, 0);
    queue_probe(beats);
    wait_job_done();
    if (job_writes.size() != 0)
      fail("probe job wrote memory");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Inputs

  int row_serial = 0;

  // Distinct payloads make every row of a pass unique
  function automatic logic [63:0] partition_row(input logic [31:0] key);
    row_serial++;
    return {row_serial[15:0], 16'($urandom), key};
  endfunction

  function automatic beat_t uniform_partition_beat(input bit last);
    logic [63:0] rows [8];
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      rows[i] = partition_row($urandom);
    return make_beat(rows, 8'hFF, last);
  endfunction

  // Rows present at random, so lanes also get entries of one row (either of the pair) or none
  function automatic beat_t sparse_partition_beat(input bit last);
    logic [63:0] rows [8];
    logic [7:0] present;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      rows[i] = partition_row($urandom);
      present[i] = $urandom_range(99) < 70;
    end
    return make_beat(rows, present, last);
  endfunction

  // Lane rows one to a beat, each in either row of its lane's pair
  function automatic beat_list_t pack_single_rows(input row_list_t lane_rows [4]);
    beat_list_t beats;
    logic [63:0] beat_rows [8];
    logic [7:0] present;
    int longest;
    int side;
    longest = 0;
    /*verilator unroll_disable*/
    for (int j = 0; j < 4; j++)
      if (lane_rows[j].size() > longest)
        longest = lane_rows[j].size();
    /*verilator unroll_disable*/
    for (int b = 0; b < longest; b++) begin
      present = 0;
      /*verilator unroll_disable*/
      for (int j = 0; j < 4; j++) begin
        side = $urandom_range(1);
        beat_rows[2 * j] = random_row();
        beat_rows[2 * j + 1] = random_row();
        if (b < lane_rows[j].size()) begin
          beat_rows[2 * j + side] = lane_rows[j][b];
          present[2 * j + side] = 1;
        end
      end
      beats.push_back(make_beat(beat_rows, present, b == longest - 1));
    end
    return beats;
  endfunction

  function automatic logic [63:0] build_row_for(input logic [31:0] key);
    row_serial++;
    return {4'($urandom), 28'(row_serial), key};
  endfunction

  // Key whose bucket is b, other hash bits random
  function automatic logic [31:0] key_in_bucket(input int b);
    return key_for_hash({11'(b), 21'($urandom)});
  endfunction

  // Rows packed eight to a beat, the last beat partly filled
  function automatic beat_list_t pack_rows(input row_list_t rows);
    beat_list_t beats;
    logic [63:0] beat_rows [8];
    logic [7:0] present;
    int n;
    n = 0;
    while (n < rows.size()) begin
      present = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++) begin
        beat_rows[i] = random_row();
        if (n < rows.size()) begin
          beat_rows[i] = rows[n];
          present[i] = 1;
          n++;
        end
      end
      beats.push_back(make_beat(beat_rows, present, n >= rows.size()));
    end
    if (rows.size() == 0) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++)
        beat_rows[i] = random_row();
      beats.push_back(make_beat(beat_rows, 8'h00, 1));
    end
    return beats;
  endfunction

  // Rows of each lane placed at beat rows 2j and 2j+1, gaps left empty
  function automatic beat_list_t pack_lanes(input row_list_t lane_rows [4]);
    beat_list_t beats;
    logic [63:0] beat_rows [8];
    logic [7:0] present;
    int longest;
    longest = 0;
    /*verilator unroll_disable*/
    for (int j = 0; j < 4; j++)
      if (lane_rows[j].size() > longest)
        longest = lane_rows[j].size();
    /*verilator unroll_disable*/
    for (int b = 0; 2 * b < longest; b++) begin
      present = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++) begin
        beat_rows[i] = random_row();
        if (2 * b + i % 2 < lane_rows[i / 2].size()) begin
          beat_rows[i] = lane_rows[i / 2][2 * b + i % 2];
          present[i] = 1;
        end
      end
      beats.push_back(make_beat(beat_rows, present, 2 * b + 2 >= longest));
    end
    return beats;
  endfunction

  function automatic row_list_t shuffled(input row_list_t rows);
    logic [63:0] swap;
    int j;
    /*verilator unroll_disable*/
    for (int i = rows.size() - 1; i > 0; i--) begin
      j = $urandom_range(i);
      swap = rows[i];
      rows[i] = rows[j];
      rows[j] = swap;
    end
    return rows;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Runs

  // Sustained partition pass on uniform keys with 100 cycles of response latency
  task automatic test_workload();
      beat_t beats [$];
    int rate;
    b_latency_min = 100;
    b_latency_max = 100;
    /*verilator unroll_disable*/
    for (int i = 0; i < 1600; i++)
      beats.push_back(uniform_partition_beat(i == 1599));
    run_partition(0, beats, -1, 1);

    // A beat of no job waits right behind tlast and must never be taken
    rows_queue.push_back(uniform_partition_beat(1));
    while (rows_allowed)
      @(posedge clk);
    repeat (50)
      @(posedge clk);
    rows_queue.delete();
    rate = longint'(rows_accepted) * 1000 / (last_accept_cycle - first_accept_cycle + 1);
    $display("FIGURE partition_rows_per_kcycle %0d", rate);
    $display("writes outstanding at most %0d", max_outstanding);
    if (rate < 7000)
      fail($sformatf("partition pass took %0d rows per thousand cycles, below 7000", rate));
    finish_partition(1);
  endtask

  // Probe beats whose eight rows hit eight banks, one beat at a time: rows of unique keys, rows
  // that each find two live entries (sixteen results, four result beats), and a beat of one match
  // with the next beat a thousand cycles later; then a probe whose matches end long before tlast
  task automatic test_latency();
      logic [63:0] build [$];
    logic [63:0] probe [8];
    logic [31:0] keys [64];
    logic [31:0] doubles [16];
    beat_t beats [$];
    beat_t one [$];
    int waited;
    int kind [int];
    int worst [3];
    int single_beat;
    int base;
    int match_count;
    logic [31:0] status;
    /*verilator unroll_disable*/
    for (int g = 0; g < 8; g++)
      for (int bank = 0; bank < 8; bank++) begin
        keys[8 * g + bank] = key_for_hash({8'(17 * g + 3), 3'(bank), 21'($urandom)});
        build.push_back(build_row_for(keys[8 * g + bank]));
      end

    // Two rows of one key fill both entries of a bucket in every bank
    /*verilator unroll_disable*/
    for (int d = 0; d < 2; d++)
      for (int bank = 0; bank < 8; bank++) begin
        doubles[8 * d + bank] = key_for_hash({8'(200 + d), 3'(bank), 21'($urandom)});
        build.push_back(build_row_for(doubles[8 * d + bank]));
        build.push_back(build_row_for(doubles[8 * d + bank]));
      end
    build = shuffled(build);
    beats = pack_rows(build);
    run_build(beats);

    expected_results.delete();
    result_beat.delete();
    beat_last_result.delete();
    beat_latency.delete();
    beat_keep.delete();
    job_writes.delete();
    latency_measure = 1;
    job_command(JOB_PROBE, 0);
    base = beats_accepted;
    single_beat = -1;
    /*verilator unroll_disable*/
    for (int n = 0; n < 12; n++) begin
      if (n < 8) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < 8; i++)
          probe[i] = {$urandom, keys[8 * n + (i + n) % 8]};
      end
      else if (n < 10) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < 8; i++)
          probe[i] = {$urandom, doubles[8 * (n - 8) + (i + n) % 8]};
      end
      else begin
        // One row matches, the others miss in words that hold no build row
        /*verilator unroll_disable*/
        for (int i = 0; i < 8; i++)
          probe[i] = {$urandom, key_for_hash({8'd250, 3'((i + n) % 8), 21'($urandom)})};
        probe[4 + n % 4] = {$urandom, keys[8 * (n % 8) + (4 + n % 4 + n) % 8]};
      end
      kind[base + n] = n < 8 ? 0 : n < 10 ? 1 : 2;
      one.delete();
      one.push_back(make_beat(probe, 8'hFF, n == 11));
      queue_probe(one);
      waited = 0;
      if (n == 10) begin
        single_beat = base + n;
        while (rows_queue.size() > 0 && waited < 2000) begin
          @(posedge clk);
          waited++;
        end
        repeat (1000)
          @(posedge clk);
        if (expected_results.size() != 0)
          fail($sformatf("result of a beat with one match still held 1000 cycles after the beat"));
      end
      while ((rows_queue.size() > 0 || expected_results.size() > 0) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      repeat (6)
        @(posedge clk);
    end
    wait_job_done();
    latency_measure = 0;
    worst = '{0, 0, 0};
    /*verilator unroll_disable*/
    for (int n = base; n < base + 12; n++) begin
      if (!beat_latency.exists(n))
        fail($sformatf("probe beat %0d gave no latency", n - base));
      else if (beat_latency[n] > worst[kind[n]])
        worst[kind[n]] = beat_latency[n];
    end
    if (beat_keep.exists(single_beat) && beat_keep[single_beat] !== 32'h0000_00FF)
      fail($sformatf("result of the beat with one match left with res_tkeep %h", beat_keep[single_beat]));
    $display("probe latency in edges: %0d for unique keys, %0d for two matches per row, %0d for one match in a beat", worst[0], worst[1], worst[2]);
    $display("FIGURE probe_latency %0d", latency_max);
    if (latency_max == 0 || latency_max > 12)
      fail($sformatf("probe latency %0d edges, limit 12", latency_max));

    // Matches in beats 1 to 10 only and rows_tlast in beat 50: one empty tlast beat, at the end
    beats.delete();
    /*verilator unroll_disable*/
    for (int n = 0; n < 50; n++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++) begin
        probe[i] = {$urandom, key_for_hash({8'd250, 3'(i), 21'($urandom)})};
        if (n < 10 && (i + n) % 3 == 0)
          probe[i] = {$urandom, keys[$urandom_range(63)]};
      end
      if (n == 9)
        probe[7] = {$urandom, doubles[$urandom_range(15)]};
      beats.push_back(make_beat(probe, 8'hFF, n == 49));
    end
    expected_results.delete();
    result_beat.delete();
    beat_last_result.delete();
    job_tag = 0;
    job_writes.delete();
    job_command(JOB_PROBE, 0);
    queue_probe(beats);
    match_count = expected_results.size();
    wait_job_done();
    $display("probe with matches in beats 1 to 10 and tlast in beat 50: %0d results, tlast beat %0d edges after beat 50", match_count, res_tlast_cycle - last_accept_cycle);

    // A probe whose rows all miss, after another probe, with res_tready held at 0: its one result
    // beat is the empty tlast beat, and the job has not ended while that beat waits on the port
    beats.delete();
    /*verilator unroll_disable*/
    for (int n = 0; n < 4; n++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++)
        probe[i] = {$urandom, key_for_hash({8'd250, 3'(i), 21'($urandom)})};
      beats.push_back(make_beat(probe, 8'hFF, n == 3));
    end
    expected_results.delete();
    result_beat.delete();
    beat_last_result.delete();
    job_tag = 0;
    job_writes.delete();
    res_hold_low = 1;
    job_command(JOB_PROBE, 0);
    queue_probe(beats);
    wait_rows_sent();
    repeat (200)
      @(posedge clk);
    if (res_tvalid !== 1'b1 || res_tlast !== 1'b1)
      fail("no tlast beat waiting 200 cycles after the last rows beat of a probe with no matches");
    ring_read(ADDR_STATUS, status);
    if (!status[STATUS_BUSY] || status[STATUS_DONE])
      fail($sformatf("status %h while the probe's tlast beat waits on the results port", status));
    res_hold_low = 0;
    wait_job_done();
  endtask

  // Builds that spill 13, 16 and 24 rows, then probes of every key; builds whose spills outrun the
  // page writer; builds with no spills
  task automatic test_spill();
      int spills [3] = '{13, 16, 24};
    int used [int];
    logic [63:0] build [$];
    logic [63:0] probe [$];
    beat_t beats [$];
    int b;
    /*verilator unroll_disable*/
    for (int t = 0; t < 3; t++) begin
      build.delete();
      used.delete();

      // Empty builds first, so the spill builds run at epochs 1, 5 and 12 and both upper epoch bits
      // are set in some build
      /*verilator unroll_disable*/
      for (int n = 0; n < (t == 0 ? 0 : t == 1 ? 4 : 6); n++) begin
        beats.delete();
        beats = pack_rows(build);
        run_build(beats);
      end

      // Two keys in one bucket of every bank
      /*verilator unroll_disable*/
      for (int bank = 0; bank < 8; bank++) begin
        do b = 8 * $urandom_range(BUCKETS / 8 - 1) + bank; while (used.exists(b));
        used[b] = 1;
        build.push_back(build_row_for(key_in_bucket(b)));
        build.push_back(build_row_for(key_in_bucket(b)));
      end

      // Full buckets of 2 + 8 rows, or one of 2 + 13
      /*verilator unroll_disable*/
      for (int n = 0; n < (spills[t] == 13 ? 1 : spills[t] / 8); n++) begin
        do b = $urandom_range(BUCKETS - 1); while (used.exists(b));
        used[b] = 1;
        /*verilator unroll_disable*/
        for (int r = 0; r < (spills[t] == 13 ? 15 : 10); r++)
          build.push_back(build_row_for(key_in_bucket(b)));
      end

      // Lone rows and equal-key pairs elsewhere
      /*verilator unroll_disable*/
      for (int n = 0; n < 48; n++) begin
        logic [31:0] key;
        do b = $urandom_range(BUCKETS - 1); while (used.exists(b));
        used[b] = 1;
        key = key_in_bucket(b);
        build.push_back(build_row_for(key));
        if (n % 8 == 0)
          build.push_back(build_row_for(key));
      end
      build = shuffled(build);
      beats.delete();
      beats = pack_rows(build);
      run_build(beats);
      if (spill_rows.size() != spills[t])
        fail($sformatf("bench built %0d spills, meant %0d", spill_rows.size(), spills[t]));

      probe.delete();
      /*verilator unroll_disable*/
      foreach (build[i])
        probe.push_back({$urandom, build[i][31:0]});
      /*verilator unroll_disable*/
      for (int n = 0; n < 16; n++)
        probe.push_back(random_row());
      probe = shuffled(probe);
      beats.delete();
      beats = pack_rows(probe);
      run_probe(beats);

      // A clk reset clears the registers and the table but keeps heads and tails
      if (t == 0) begin
        clk_reset_assert();
        repeat ($urandom_range(20, 1))
          @(posedge clk);
        clk_reset_release();
        join_reset();
        wait_engine_ready();
        ring_expect(ADDR_SPILL_COUNT, 0, 32'hFFFFFFFF, "SPILL_COUNT after reset");
        ring_expect(ADDR_CMD, 0, 32'hFFFFFFFF, "CMD after reset");
        ring_expect(ADDR_STATUS, 32'h0000_0040, 32'hFFFFFFFF, "STATUS after reset");
        check_stale_chain(0);
        run_probe(beats);
      end
    end

    build_alternate_banks();
    spill_slow_writes();
    spill_page_waits();

    // A build with no spills leaves chain 0 alone and clears SPILL_COUNT
    build.delete();
    used.delete();
    /*verilator unroll_disable*/
    for (int n = 0; n < 40; n++) begin
      do b = $urandom_range(BUCKETS - 1); while (used.exists(b));
      used[b] = 1;
      build.push_back(build_row_for(key_in_bucket(b)));
      if (n % 4 == 0)
        build.push_back(build_row_for(key_in_bucket(b)));
    end
    beats = pack_rows(build);
    run_build(beats);

    // A build and a probe of one beat with no rows
    build.delete();
    beats = pack_rows(build);
    run_build(beats);
    run_probe(beats);
  endtask

  // Rows of a build, one in ten on a random key and the rest on the given buckets, shuffled
  function automatic row_list_t crowded_build(input int rows, input int_list_t buckets);
    row_list_t build;
    /*verilator unroll_disable*/
    for (int n = 0; n < rows; n++)
      if ($urandom_range(9) == 0)
        build.push_back(build_row_for($urandom));
      else
        build.push_back(build_row_for(key_in_bucket(buckets[$urandom_range(buckets.size() - 1)])));
    return shuffled(build);
  endfunction

  // A build whose spills outrun the write channel: 900 rows, nine in ten of them on one bucket, while
  // AW is ready in nine cycles in ten, W in one in ten, and each response comes 0 to 250 cycles
  // after its write. The spill packer's two beats fill and the join unit must hold its spill rows
  // once its credits are out; check_build finds every spilled row once in chain 0, eight to a beat,
  // and SPILL_COUNT.
  task automatic spill_slow_writes();
      int_list_t buckets;
    beat_t beats [$];
    int awready_before;
    int wready_before;
    int b_min_before;
    int b_max_before;
    awready_before = awready_percent;
    wready_before = wready_percent;
    b_min_before = b_latency_min;
    b_max_before = b_latency_max;
    buckets.push_back($urandom_range(BUCKETS - 1));
    beats = pack_rows(crowded_build(900, buckets));
    awready_percent = 90;
    wready_percent = 10;
    b_latency_min = 0;
    b_latency_max = 250;
    run_build(beats);
    $display("build with a slow write channel: %0d spills, %0d beats of chain 0", spill_rows.size(), row_beats(spill_rows.size()));
    if (spill_rows.size() < 600)
      fail($sformatf("bench built %0d spills with a slow write channel, meant at least 600", spill_rows.size()));
    awready_percent = awready_before;
    wready_percent = wready_before;
    b_latency_min = b_min_before;
    b_latency_max = b_max_before;
  endtask

  // Builds of 100 to 900 rows, nine in ten of them on four buckets, that start with no page left
  // (PAGE_LIMIT equal to PAGE_NEXT): chain 0 waits for a page while the rows spill, and each time
  // the host reads range_wait it raises PAGE_LIMIT by one page.
  task automatic spill_page_waits();
      int_list_t buckets;
    beat_t beats [$];
    logic [31:0] status;
    int limit;
    int waits;
    int polls;
    int b;
    /*verilator unroll_disable*/
    for (int t = 0; t < 2; t++) begin
      buckets.delete();
      /*verilator unroll_disable*/
      while (buckets.size() < 4) begin
        b = $urandom_range(BUCKETS - 1);
        if (!(b inside {buckets}))
          buckets.push_back(b);
      end
      beats.delete();
      beats = pack_rows(crowded_build($urandom_range(900, 100), buckets));
      start_build(beats, 0);
      limit = job_page_start;
      waits = 0;
      polls = 0;
      do begin
        repeat ($urandom_range(200, 20))
          @(posedge clk);
        ring_read(ADDR_STATUS, status);
        if (status[STATUS_RANGE_WAIT]) begin
          if (!status[STATUS_RANGE_EXHAUSTED] || !status[STATUS_BUSY])
            fail($sformatf("status %h while a build waits for a page", status));
          limit++;
          page_limit_now = limit;
          ring_write(ADDR_PAGE_LIMIT, limit);
          waits++;
        end
        polls++;
      end while (status[STATUS_BUSY] && polls < 400);
      wait_job_done();
      check_build();
      $display("build with no page left: %0d spills over %0d pages, %0d raises of PAGE_LIMIT", spill_rows.size(), chain_pages(spill_rows.size()), waits);
      if (waits < chain_pages(spill_rows.size()))
        fail($sformatf("a build of %0d spills over %0d pages waited for a page %0d times", spill_rows.size(), chain_pages(spill_rows.size()), waits));
      ring_write(ADDR_STATUS, 32'h0000_0012);
      ring_expect(ADDR_STATUS, 0, 32'h0000_0012, "range_exhausted and done after clearing");
    end
  endtask

  // Build whose half beats alternate between banks 0 to 3 and banks 4 to 7 at the full input rate,
  // so a half that finds the issue window empty goes straight to the lane registers while the
  // write-back of the build row two halves before it is due on the same bank; one row in four
  // reuses its bank's previous bucket, so some buckets fill and spill. Then a probe of every key.
  task automatic build_alternate_banks();
      logic [63:0] build [$];
    logic [63:0] probe [$];
    beat_t beats [$];
    int banks [$];
    int last_bucket [8];
    int bank;
    int b;
    /*verilator unroll_disable*/
    for (int n = 0; n < 48; n++)
      for (int half = 0; half < 2; half++) begin
        banks = '{0, 1, 2, 3};
        banks.shuffle();
        /*verilator unroll_disable*/
        for (int i = 0; i < 4; i++) begin
          bank = 4 * half + banks[i];
          if (n > 0 && $urandom_range(3) == 0)
            b = last_bucket[bank];
          else
            b = 8 * $urandom_range(BUCKETS / 8 - 1) + bank;
          last_bucket[bank] = b;
          build.push_back(build_row_for(key_in_bucket(b)));
        end
      end
    beats = pack_rows(build);
    run_build(beats);
    /*verilator unroll_disable*/
    foreach (build[i])
      probe.push_back({$urandom, build[i][31:0]});
    beats.delete();
    beats = pack_rows(probe);
    run_probe(beats);
  endtask

  // Uniform probe stream, rate and order
  task automatic test_probe_rate();
      logic [63:0] build [$];
    logic [63:0] probe [$];
    beat_t beats [$];
    int rate;
    /*verilator unroll_disable*/
    for (int n = 0; n < 1024; n++)
      build.push_back(build_row_for($urandom));
    beats = pack_rows(build);
    run_build(beats);
    /*verilator unroll_disable*/
    for (int n = 0; n < 4096; n++)
      probe.push_back(n % 2 ? random_row() : {$urandom, build[$urandom_range(build.size() - 1)][31:0]});
    beats.delete();
    beats = pack_rows(probe);
    run_probe(beats);
    rate = longint'(rows_accepted) * 1000 / (last_accept_cycle - first_accept_cycle + 1);
    $display("probe_rows_per_kcycle %0d (results %0d)", rate, results_seen);
    if (rate < 3500)
      fail($sformatf("probe took %0d rows per thousand cycles, below 3500", rate));
  endtask

  // Build that fills both entries of eight buckets in every bank and then sends 6,400 rows to
  // those buckets, so that every later row spills; the four rows of every half beat go to four
  // different banks, and the write channel answers one cycle after each address
  task automatic test_spill_rate();
      logic [63:0] build [$];
    beat_t beats [$];
    int full [8][8];
    int used [int];
    int banks [$];
    int bank;
    int b;
    int base;
    int first;
    int last;
    real rate;
    b_latency_min = 1;
    b_latency_max = 1;

    // Buckets {word, bank}
    /*verilator unroll_disable*/
    for (bank = 0; bank < 8; bank++)
      for (int i = 0; i < 8; i++) begin
        do b = 8 * $urandom_range(BUCKETS / 8 - 1) + bank; while (used.exists(b));
        used[b] = 1;
        full[bank][i] = b;
      end

    // Fill, banks 0 to 3 in the first half beat and 4 to 7 in the second
    /*verilator unroll_disable*/
    for (int entry = 0; entry < 2; entry++)
      for (int i = 0; i < 8; i++)
        for (int half = 0; half < 2; half++) begin
          banks = '{0, 1, 2, 3};
          banks.shuffle();
          /*verilator unroll_disable*/
          foreach (banks[k])
            build.push_back(build_row_for(key_in_bucket(full[4 * half + banks[k]][i])));
        end

    // Spills, four of the eight banks in each half beat
    /*verilator unroll_disable*/
    for (int n = 0; n < 1600; n++) begin
      banks = '{0, 1, 2, 3, 4, 5, 6, 7};
      banks.shuffle();
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++)
        build.push_back(build_row_for(key_in_bucket(full[banks[k]][$urandom_range(7)])));
    end

    // Every half beat meets four banks, by the model's hash
    /*verilator unroll_disable*/
    for (int h = 0; h < build.size() / 4; h++) begin
      logic [7:0] seen;
      logic [10:0] row_bucket;
      seen = 0;
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        row_bucket = bucket(build[4 * h + k][31:0]);
        seen[row_bucket[2:0]] = 1;
      end
      if ($countones(seen) != 4)
        fail($sformatf("bench half beat %0d meets banks %b", h, seen));
    end
    beats = pack_rows(build);
    base = accept_cycle.size();
    run_build(beats);
    if (spill_rows.size() != 6400)
      fail($sformatf("bench built %0d spills, meant 6400", spill_rows.size()));
    if (accept_cycle.size() != base + 816) begin
      fail($sformatf("%0d beats of the build accepted, 816 sent", accept_cycle.size() - base));
      return;
    end

    // Rows after the first spilling beat over the cycles to the last
    first = accept_cycle[base + 16];
    last = accept_cycle[base + 815];
    rate = real'(799 * 8) / real'(last - first);
    $display("FIGURE spill_rows_per_cycle %0.3f", rate);
    if (rate < 0.95)
      fail($sformatf("build in which every row spills took %0.3f rows per cycle from its first spilling beat to its last, below 0.95", rate));
  endtask

  // Pass 0 then pass 1 of one partition, every chain a multiple of eight rows
  localparam int LONG_COUNT_PARTS [4] = '{10, 18, 26, 2};

  task automatic test_multipass();
      logic [63:0] lane_rows [4][$];
    logic [63:0] next_rows [4][$];
    logic [63:0] group [$];
    beat_t beats [$];
    int count;
    logic [5:0] second;
    /*verilator unroll_disable*/
    for (int j = 0; j < 4; j++) begin
      /*verilator unroll_disable*/
      for (int q = 0; q < PARTS; q++) begin
        count = 8 * $urandom_range(2, 1);
        if (q == 7)
          count = 8 * $urandom_range(8, 4);
        if (j == 0 && q == 5)
          count = 8 * PAGE_BEATS;
        if (j == 1 && q == 9)
          count = 8 * PAGE_BEATS + 8;
        /*verilator unroll_disable*/
        for (int n = 0; n < count; n++) begin
          if (n % 8 == 0)
            second = $urandom;
          lane_rows[j].push_back(partition_row(key_for_hash(32'({$urandom, 5'(second), 5'(q)}))));
        end
      end
      lane_rows[j] = shuffled(lane_rows[j]);
    end
    beats = pack_lanes(lane_rows);
    run_partition(0, beats, -1, 0);
    finish_partition(0);

    // Pass 1 input: partition 7, rows of one second radix value kept in one lane
    /*verilator unroll_disable*/
    for (int r = 0; r < PARTS; r++) begin
      group.delete();
      /*verilator unroll_disable*/
      for (int j = 0; j < 4; j++)
        foreach (chain_rows[j * LANE_CHAINS + 7][n])
          if (radix(chain_rows[j * LANE_CHAINS + 7][n][31:0], 1) == r)
            group.push_back(chain_rows[j * LANE_CHAINS + 7][n]);
      /*verilator unroll_disable*/
      foreach (group[n])
        next_rows[r % 4].push_back(group[n]);
    end
    /*verilator unroll_disable*/
    for (int j = 0; j < 4; j++)
      next_rows[j] = shuffled(next_rows[j]);
    beats.delete();
    beats = pack_lanes(next_rows);
    run_partition(1, beats, -1, 1);
    race_head_tail_reads(used_chains(), 60);
    finish_partition(1);

    // A pass whose one row goes to the last partition, which the flush reaches last, and a pass
    // of one beat with no rows
    stale_percent = 50;
    /*verilator unroll_disable*/
    for (int j = 0; j < 4; j++)
      next_rows[j].delete();
    next_rows[3].push_back(partition_row(key_for_hash(32'({$urandom, 5'(PARTS - 1), 10'($urandom)}))));
    beats = pack_lanes(next_rows);
    run_partition(2, beats, -1, 0);
    finish_partition(0);
    next_rows[3].delete();
    beats = pack_rows(next_rows[3]);
    run_partition(0, beats, -1, 0);
    finish_partition(0);
    stale_percent = 100;

    // Row counters past bit 16: each lane sends 65,560 rows to one partition
    /*verilator unroll_disable*/
    for (int j = 0; j < 4; j++) begin
      next_rows[j].delete();
      /*verilator unroll_disable*/
      for (int n = 0; n < 65560; n++)
        next_rows[j].push_back(partition_row(key_for_hash(32'({$urandom, 5'(LONG_COUNT_PARTS[j])}))));
    end
    beats = pack_lanes(next_rows);
    run_partition(0, beats, -1, 0);
    finish_partition(0);
  endtask

  // Long stalls on the write and result ports, refused commands while busy
  bit stall_writes = 0;
  bit stall_results = 0;

  always @(posedge clk) begin
    if (stall_writes && cycle % 600 == 0) begin
      awready_hold_low <= $urandom_range(1);
      wready_hold_low <= $urandom_range(1);
    end
    if (stall_writes && cycle % 600 == 250) begin
      awready_hold_low <= 0;
      wready_hold_low <= 0;
    end
    if (stall_results && cycle % 500 == 0)
      res_hold_low <= 1;
    if (stall_results && cycle % 500 == 300)
      res_hold_low <= 0;
  end

  task automatic test_backpressure();
      beat_t beats [$];
    logic [63:0] build [$];
    logic [63:0] probe [$];
    logic [31:0] status;
    bit error;
    bit refused;
    logic [31:0] answer;
    b_latency_min = 1;
    b_latency_max = 150;
    awready_percent = 70;
    wready_percent = 60;
    rows_gap_percent = 20;
    stall_writes = 1;
    random_bid = 1;
    error_responses_left = 2;
    /*verilator unroll_disable*/
    for (int i = 0; i < 500; i++)
      beats.push_back(sparse_partition_beat(i == 499));
    run_partition(2, beats, -1, 0);
    repeat (300)
      @(posedge clk);

    // A command or page range write while busy is refused
    ring_access(KIND_WRITE, ADDR_CMD, 32'h0000_0001, error, answer, refused);
    if (!error)
      fail("command while busy not refused");
    ring_access(KIND_WRITE, ADDR_PAGE_NEXT, 32'h0000_0777, error, answer, refused);
    if (!error)
      fail("PAGE_NEXT write while busy not refused");
    ring_access(KIND_WRITE, ADDR_WRITE_ID, 32'h0000_000F ^ expected_write_id, error, answer, refused);
    if (!error)
      fail("WRITE_ID write while busy not refused");
    ring_read(ADDR_STATUS, status);
    if (!status[STATUS_BUSY] || !status[STATUS_REFUSED] || status[STATUS_DONE])
      fail($sformatf("status %h after a refused command while busy", status));
    ring_write(ADDR_STATUS, 32'h0000_0004);
    ring_expect(ADDR_STATUS, 0, 32'h0000_0004, "cmd_refused after clearing");
    race_head_tail_reads(used_chains(), 40);
    finish_partition(0);
    error_responses_left = 0;
    if (error_responses_sent == 0)
      fail("bench sent no error response");
    stall_writes = 0;
    awready_hold_low = 0;
    wready_hold_low = 0;

    /*verilator unroll_disable*/
    for (int n = 0; n < 768; n++)
      build.push_back(build_row_for($urandom));
    beats.delete();
    beats = pack_rows(build);
    run_build(beats);
    res_tready_percent = 50;
    stall_results = 1;
    /*verilator unroll_disable*/
    for (int n = 0; n < 1536; n++)
      probe.push_back({$urandom, build[$urandom_range(build.size() - 1)][31:0]});
    beats.delete();
    beats = pack_rows(probe);
    run_probe(beats);
    stall_results = 0;
    res_hold_low = 0;
    res_tready_percent = 100;
    rows_gap_percent = 0;

    // Builds and probes leave the pass's histogram alone
    /*verilator unroll_disable*/
    for (int n = 0; n < 48; n++) begin
      int chain;
      chain = $urandom_range(CHAINS - 1);
      ring_expect(ADDR_HIST + chain, histogram[chain], 32'hFFFFFFFF, $sformatf("histogram %0d after a build and a probe", chain));
    end
  endtask

  // The writer stops at PAGE_LIMIT and resumes when the host raises it
  task automatic test_range();
      beat_t beats [$];
    row_list_t lane_rows [4];
    int part;
    logic [31:0] status;
    int snapshot;
    int polls;
    int limit;
    /*verilator unroll_disable*/
    for (int i = 0; i < 256; i++)
      beats.push_back(sparse_partition_beat(i == 255));
    run_partition(0, beats, 20, 0);
    limit = job_page_start + 20;
    polls = 0;
    do begin
      repeat (40)
        @(posedge clk);
      ring_read(ADDR_STATUS, status);
      if (status[STATUS_RANGE_WAIT]) begin
        if (!status[STATUS_RANGE_EXHAUSTED] || !status[STATUS_BUSY])
          fail($sformatf("status %h while waiting for pages", status));
        ring_expect(ADDR_PAGE_NEXT, limit, 32'h0FFFFFFF, "PAGE_NEXT at the limit");
        repeat (30)
          @(posedge clk);
        snapshot = aw_count;
        repeat (300)
          @(posedge clk);
        if (aw_count != snapshot)
          fail($sformatf("%0d writes while waiting for pages", aw_count - snapshot));
        limit = limit + 40 + 200 * int'(polls > 20);
        page_limit_now = limit;
        ring_write(ADDR_PAGE_LIMIT, limit);
      end
      polls++;
    end while (status[STATUS_BUSY] && polls < 400);
    wait_job_done();
    check_partition(0);
    ring_read(ADDR_STATUS, status);
    if (!status[STATUS_RANGE_EXHAUSTED] || status[STATUS_RANGE_WAIT])
      fail($sformatf("status %h after the range ran out once", status));
    ring_write(ADDR_STATUS, 32'h0000_0012);
    ring_expect(ADDR_STATUS, 0, 32'h0000_0012, "range_exhausted and done after clearing");

    // Entries of one row while no page is left: each lane's input FIFO fills to 31 rows, with one
    // slot free and no credit to give, and holds them until the limit is raised. The FIFO pointers
    // start at 0 after a clk reset and move on with every row, so a pass of 8j rows in lane j sets
    // the lanes 8 positions apart, and eight stalled passes of 97 rows move each lane's stall one
    // position on, which puts every position of the FIFO at the head of a stalled full FIFO.
    clk_reset_assert();
    repeat (4)
      @(posedge clk);
    clk_reset_release();
    join_reset();
    wait_engine_ready();
    /*verilator unroll_disable*/
    for (int j = 0; j < 4; j++) begin
      lane_rows[j].delete();
      /*verilator unroll_disable*/
      for (int n = 0; n < 8 * j; n++)
        lane_rows[j].push_back(partition_row($urandom));
    end
    beats = pack_lanes(lane_rows);
    run_partition(0, beats, -1, 0);
    finish_partition(0);
    stale_percent = 5;
    /*verilator unroll_disable*/
    for (int shift = 0; shift < 8; shift++) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < 4; j++) begin
        part = $urandom_range(PARTS - 1);
        lane_rows[j].delete();
        /*verilator unroll_disable*/
        for (int n = 0; n < 97; n++)
          lane_rows[j].push_back(partition_row(key_for_hash(32'({$urandom, 5'(part)}))));
      end
      beats = pack_single_rows(lane_rows);
      run_partition(0, beats, 0, 0);
      polls = 0;
      do begin
        repeat (40)
          @(posedge clk);
        ring_read(ADDR_STATUS, status);
        polls++;
      end while (!status[STATUS_RANGE_WAIT] && polls < 100);
      if (!status[STATUS_RANGE_WAIT])
        fail($sformatf("status %h: no wait for a page with none given", status));
      repeat (300)
        @(posedge clk);
      if (rows_tready !== 1'b0 || rows_queue.size() == 0)
        fail("rows still taken while no page is left");
      page_limit_now = job_page_start + 100;
      ring_write(ADDR_PAGE_LIMIT, page_limit_now);
      finish_partition(0);
    end
    stale_percent = 100;
  endtask

  // Probe before any build, reset in mid-build and rerun, fifteen builds and the epoch wrap
  task automatic test_epoch();
      logic [63:0] table_rows [$];
    logic [63:0] probe [$];
    logic [63:0] other [$];
    logic [63:0] rows [$];
    beat_t beats [$];
    int order [$];
    /*verilator unroll_disable*/
    for (int n = 0; n < 16; n++)
      probe.push_back(random_row());
    beats = pack_rows(probe);
    run_probe(beats);

    // One row per bucket, so the build spills nothing
    /*verilator unroll_disable*/
    for (int b = 0; b < BUCKETS; b++)
      order.push_back(b);
    order.shuffle();
    /*verilator unroll_disable*/
    for (int n = 0; n < 384; n++)
      table_rows.push_back(build_row_for(key_in_bucket(order[n])));
    beats.delete();
    beats = pack_rows(table_rows);
    build_start();
    /*verilator unroll_disable*/
    foreach (beats[i])
      build_beat(beats[i].data, beats[i].keep);
    job_setup(0, 8);
    /*verilator unroll_disable*/
    foreach (beats[i])
      rows_queue.push_back(beats[i]);
    beats_accepted = 0;
    job_command(JOB_BUILD, 0);
    while (beats_accepted < 24)
      @(posedge clk);
    clk_reset_assert();
    repeat (3)
      @(posedge clk);
    clk_reset_release();
    join_reset();
    wait_engine_ready();

    // Rerun at the same epoch
    run_build(beats);
    probe.delete();
    /*verilator unroll_disable*/
    foreach (table_rows[i])
      probe.push_back({$urandom, table_rows[i][31:0]});
    beats.delete();
    beats = pack_rows(probe);
    run_probe(beats);

    // Builds 2 to 15, one row each
    /*verilator unroll_disable*/
    for (int n = 2; n <= 15; n++) begin
      rows.delete();
      rows.push_back(build_row_for(key_in_bucket(order[400 + n])));
      beats.delete();
      beats = pack_rows(rows);
      run_build(beats);
      if (n == 2) begin
        beats.delete();
        beats = pack_rows(probe);
        run_probe(beats);
      end
    end

    // Build 16 takes epoch 1 again, two new keys in buckets of the first build
    /*verilator unroll_disable*/
    for (int n = 0; n < 128; n++) begin
      other.push_back(build_row_for(key_in_bucket(order[n])));
      other.push_back(build_row_for(key_in_bucket(order[n])));
    end
    beats.delete();
    beats = pack_rows(other);
    run_build(beats);
    /*verilator unroll_disable*/
    foreach (other[i])
      probe.push_back({$urandom, other[i][31:0]});
    probe = shuffled(probe);
    beats.delete();
    beats = pack_rows(probe);
    run_probe(beats);
  endtask

  // Every beat that an abandoned pass wrote sits at the slot of its own sequence number, so no
  // data beat was paired with another beat's address; link beats hold only a page address
  task automatic check_abandoned_writes(input string what);
      int row_chain [logic [63:0]];
    int row_index [logic [63:0]];
    int page_chain [int];
    logic [33:0] address;
    logic [511:0] data;
    logic [63:0] strobe;
    int chain;
    int n;
    int page;
    int links;
    links = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < CHAINS; c++)
      foreach (chain_rows[c][i]) begin
        row_chain[chain_rows[c][i]] = c;
        row_index[chain_rows[c][i]] = i;
      end
    /*verilator unroll_disable*/
    foreach (job_writes[i]) begin
      address = job_writes[i];
      data = mem_data[address];
      strobe = mem_strobe[address];
      page = int'(address[33:6]);
      if (address[5:0] == 6'd63) begin
        links++;
        if (strobe !== 64'hFF || data[511:40] !== 0 || data[11:0] !== 0)
          fail($sformatf("%s: link beat at %h holds %h with strobe %h", what, {address, 6'd0}, data[63:0], strobe));
        continue;
      end
      if (!row_chain.exists(data[63:0])) begin
        fail($sformatf("%s: write at %h holds row %h of no chain", what, {address, 6'd0}, data[63:0]));
        continue;
      end
      chain = row_chain[data[63:0]];
      n = row_index[data[63:0]];
      if (n % 8 != 0 || int'(address[5:0]) != (n / 8) % PAGE_BEATS)
        fail($sformatf("%s: write at %h, slot %0d, holds beat %0d of chain %0d", what, {address, 6'd0}, address[5:0], n / 8, chain));
      if (strobe !== mask_strobe(beat_mask(chain_rows[chain].size(), n / 8)))
        fail($sformatf("%s: write at %h has strobe %h", what, {address, 6'd0}, strobe));
      /*verilator unroll_disable*/
      for (int k = 1; k < 8; k++)
        if (strobe[8 * k] && (n + k >= chain_rows[chain].size() || data[64 * k +: 64] !== chain_rows[chain][n + k]))
          fail($sformatf("%s: write at %h row %0d is %h, not row %0d of chain %0d", what, {address, 6'd0}, k, data[64 * k +: 64], n + k, chain));
      if (page_chain.exists(page) && page_chain[page] != chain)
        fail($sformatf("%s: page %h holds beats of chains %0d and %0d", what, page, page_chain[page], chain));
      page_chain[page] = chain;
    end
    $display("%s: %0d writes of the abandoned pass checked, %0d of them link beats", what, job_writes.size(), links);
  endtask

  // Reset of the whole chip in mid-traffic: the router is reset with the engine, forgets the writes
  // it owes and answers nothing, so the write port's drain can end only at its bound
  task automatic chip_reset_router_forgets();
      fork
      ring_reset_pulse(10);
      begin
        @(posedge clk);
        rst_n <= 0;
        in_clk_reset = 1;
        reset_fall_cycle = cycle + 1;
        rows_allowed = 0;
        rows_queue.delete();
        write_acted = 0;
        awready_hold_low = 1;
        wready_hold_low = 1;
        b_queue.delete();
        drain_pending = 0;
        repeat (40)
          @(posedge clk);
        rst_n <= 1;
        release_time = $realtime;
        rise_cycle = cycle;
      end
    join
    router_hold();
    join_reset();
    heads_reset();
  endtask

  // Reset with the write data channel stalled and many writes outstanding, then a job at once
  task automatic test_reset_write();
      beat_t beats [$];
    beat_t next [$];
    logic [31:0] value;
    real taken_time;
    int owed;
    int ahead;
    int base;
    int waited;
    int held;
    b_latency_min = 400;
    b_latency_max = 400;
    /*verilator unroll_disable*/
    for (int i = 0; i < 1500; i++)
      beats.push_back(uniform_partition_beat(i == 1499));
    run_partition(0, beats, -1, 0);
    while (beats_accepted < 300)
      @(posedge clk);
    repeat (300)
      if (max_outstanding < 255)
        @(posedge clk);
    if (max_outstanding != 255)
      fail($sformatf("at most %0d writes outstanding with 400 cycles of response latency, expected 255", max_outstanding));
    wready_hold_low = 1;
    repeat (30)
      @(posedge clk);
    owed = aw_count - b_count;
    if (owed < 32)
      fail($sformatf("only %0d writes outstanding at reset", owed));
    clk_reset_assert();
    /*verilator unroll_disable*/
    for (int i = 0; i < 128; i++)
      next.push_back(uniform_partition_beat(i == 127));
    /*verilator unroll_disable*/
    foreach (next[i])
      rows_queue.push_back(next[i]);
    repeat (3)
      @(posedge clk);
    clk_reset_release();
    repeat (60)
      @(posedge clk);
    wready_hold_low = 0;

    // First access the clk side serves after its reset
    job_page_start = next_page;
    page_low = job_page_start;
    page_limit_now = job_page_start + 2000;
    ring_burst_first(KIND_WRITE, ADDR_PAGE_NEXT, job_page_start, value, taken_time);
    in_clk_reset = 0;
    if (drain_pending || taken_time < drain_done_time)
      fail($sformatf("ring write served at %0t before the write port drained at %0t", taken_time, drain_done_time));
    check_reset_exit(taken_time);
    ring_expect(ADDR_HEAD + 10'($urandom_range(CHAINS - 1)), 0, 32'hFFFFFFFF, "head after a reset");
    check_abandoned_writes("reset with wr_wready low");
    partition_reset();
    /*verilator unroll_disable*/
    foreach (next[i])
      partition_beat(next[i].data, next[i].keep, 0);
    ring_write(ADDR_PAGE_LIMIT, job_page_start + 2000);
    ring_write(ADDR_WRITE_ID, 5);
    expected_write_id = 5;
    next_page = next_page + 2100;
    job_command(JOB_PARTITION, 0);
    finish_partition(1);

    // Reset of the whole chip with writes outstanding and a router that forgets them, then a job
    b_latency_min = 400;
    b_latency_max = 400;
    beats.delete();
    /*verilator unroll_disable*/
    for (int i = 0; i < 800; i++)
      beats.push_back(uniform_partition_beat(i == 799));
    run_partition(2, beats, -1, 0);
    waited = 0;
    while (aw_count - b_count < 100 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    owed = aw_count - b_count;
    if (owed < 37)
      fail($sformatf("only %0d writes outstanding at the chip reset", owed));
    chip_reset_router_forgets();
    check_abandoned_writes("chip reset");
    $display("chip reset with %0d writes outstanding and forgotten by the router", owed);
    wait_engine_ready();
    beats.delete();
    /*verilator unroll_disable*/
    for (int i = 0; i < 200; i++)
      beats.push_back(sparse_partition_beat(i == 199));
    run_partition(0, beats, -1, 0);
    finish_partition(1);

    // The router takes W beats while it holds wr_awready low, then a clk reset alone: the port
    // must present the address of every W beat taken, hold it until accepted and take every
    // response, and the next job's writes pair their own addresses
    b_latency_min = 20;
    b_latency_max = 60;
    beats.delete();
    /*verilator unroll_disable*/
    for (int i = 0; i < 600; i++)
      beats.push_back(uniform_partition_beat(i == 599));
    run_partition(0, beats, -1, 0);
    base = beats_accepted;
    while (beats_accepted < base + 200)
      @(posedge clk);
    awready_hold_low = 1;
    waited = 0;
    while (w_count <= aw_count + 1 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    clk_reset_assert();
    @(posedge clk);
    ahead = w_count - aw_count;
    if (ahead < 1)
      fail($sformatf("router took no W beat ahead of its address with wr_awready low (%0d ahead)", ahead));
    repeat (2)
      @(posedge clk);
    clk_reset_release();
    repeat (100)
      @(posedge clk);
    if (wr_awvalid !== 1'b1 || aw_count >= w_count)
      fail($sformatf("wr_awvalid %b after 100 cycles of wr_awready low, %0d addresses owed to W beats taken", wr_awvalid, w_count - aw_count));
    awready_hold_low = 0;
    job_page_start = next_page;
    ring_burst_first(KIND_WRITE, ADDR_PAGE_NEXT, job_page_start, value, taken_time);
    in_clk_reset = 0;
    page_low = job_page_start;
    page_limit_now = job_page_start + 400;
    if (drain_pending || taken_time < drain_done_time || aw_count != w_count || aw_count != b_count)
      fail($sformatf("ring write served at %0t, drain done at %0t, with %0d addresses, %0d W beats and %0d responses", taken_time, drain_done_time, aw_count, w_count, b_count));
    check_reset_exit(taken_time);
    ring_expect(ADDR_HEAD + 10'($urandom_range(CHAINS - 1)), 0, 32'hFFFFFFFF, "head after a reset");
    $display("clk reset with %0d W beats taken ahead of their addresses: drained with %0d writes and %0d responses", ahead, aw_count, b_count);
    check_abandoned_writes("reset with wr_awready low");
    next.delete();
    /*verilator unroll_disable*/
    for (int i = 0; i < 200; i++)
      next.push_back(uniform_partition_beat(i == 199));
    partition_reset();
    /*verilator unroll_disable*/
    foreach (next[i]) begin
      partition_beat(next[i].data, next[i].keep, 1);
      rows_queue.push_back(next[i]);
    end
    ring_write(ADDR_PAGE_LIMIT, job_page_start + 400);
    ring_write(ADDR_WRITE_ID, 11);
    expected_write_id = 11;
    next_page = next_page + 500;
    job_command(JOB_PARTITION, 1);
    finish_partition(1);

    // A drain that waits with exactly 32 writes outstanding: the router answers within 60 cycles
    // but holds the responses of the last 32 writes to 200 cycles, so for about 140 cycles the
    // port owes 32 responses and nothing else, and it must keep draining until they come
    b_latency_min = 60;
    b_latency_max = 60;
    beats.delete();
    /*verilator unroll_disable*/
    for (int i = 0; i < 400; i++)
      beats.push_back(uniform_partition_beat(i == 399));
    run_partition(0, beats, -1, 0);
    waited = 0;
    while (aw_count - b_count < 48 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    clk_reset_assert();
    waited = 0;
    while ((aw_count != w_count || wr_awvalid === 1'b1 || wr_wvalid === 1'b1 || waited < 4) && waited < 20) begin
      @(posedge clk);
      waited++;
    end
    held = b_queue.size() < 32 ? b_queue.size() : 32;
    /*verilator unroll_disable*/
    for (int i = b_queue.size() - held; i < b_queue.size(); i++)
      b_queue[i].due += 140;
    if (held != 32 || b_queue[b_queue.size() - held].due <= cycle)
      fail($sformatf("%0d responses held at the reset, the first due at %0d in cycle %0d", held, b_queue[b_queue.size() - held].due, cycle));
    clk_reset_release();
    job_page_start = next_page;
    ring_burst_first(KIND_WRITE, ADDR_PAGE_NEXT, job_page_start, value, taken_time);
    in_clk_reset = 0;
    page_low = job_page_start;
    page_limit_now = job_page_start + 400;
    if (drain_pending || taken_time < drain_done_time || aw_count != b_count)
      fail($sformatf("ring write served at %0t, drain done at %0t, with %0d responses owed", taken_time, drain_done_time, aw_count - b_count));
    check_reset_exit(taken_time);
    check_abandoned_writes("reset with 32 responses held");
    known_valid = '{default: 1'b0};
    next.delete();
    /*verilator unroll_disable*/
    for (int i = 0; i < 200; i++)
      next.push_back(uniform_partition_beat(i == 199));
    partition_reset();
    /*verilator unroll_disable*/
    foreach (next[i]) begin
      partition_beat(next[i].data, next[i].keep, 2);
      rows_queue.push_back(next[i]);
    end
    ring_write(ADDR_PAGE_LIMIT, job_page_start + 400);
    ring_write(ADDR_WRITE_ID, 3);
    expected_write_id = 3;
    next_page = next_page + 500;
    job_command(JOB_PARTITION, 2);
    finish_partition(1);
  endtask

  // Write port from the first edge after a clk reset that falls between edges: only a W beat
  // presented when rst_n fell may still be presented and taken, and only the addresses of W beats
  // presented by then may be accepted
  bit fall_watch = 0;
  int fall_edge = 0;
  bit fall_w_presented = 0;
  logic [511:0] fall_wdata;
  logic [63:0] fall_wstrb;
  int fall_aw_count = 0;
  int fall_w_count = 0;
  int fall_job_writes = 0;
  int fall_aw_taken = 0;
  int fall_w_taken = 0;
  int fall_violations = 0;

  task automatic fall_violation(input string message);
    fall_violations++;
    fail(message);
  endtask

  always @(posedge clk) begin
    if (fall_watch) begin
      fall_edge++;
      if (wr_wvalid === 1'b1 && !(fall_w_presented && fall_w_taken == 0 && wr_wdata === fall_wdata && wr_wstrb === fall_wstrb))
        fall_violation($sformatf("W beat with strobe %h presented at edge %0d after rst_n fell, not presented when it fell", wr_wstrb, fall_edge));
      if (wr_awvalid === 1'b1 && wr_awready && fall_aw_count + fall_aw_taken >= fall_w_count + int'(fall_w_presented))
        fall_violation($sformatf("address %h accepted at edge %0d after rst_n fell, its W beat not presented when it fell", wr_awaddr, fall_edge));
      if (wr_wvalid === 1'b1 && wr_wready)
        fall_w_taken++;
      if (wr_awvalid === 1'b1 && wr_awready)
        fall_aw_taken++;
    end
  end

  // Called between edges; the next edge is the first to see the reset
  task automatic clk_reset_between_edges();
    fall_w_presented = wr_wvalid === 1'b1;
    fall_wdata = wr_wdata;
    fall_wstrb = wr_wstrb;
    fall_aw_count = aw_count;
    fall_w_count = w_count;
    fall_job_writes = job_writes.size();
    fall_aw_taken = 0;
    fall_w_taken = 0;
    fall_edge = 0;
    fall_watch = 1;
    rst_n = 0;
    in_clk_reset = 1;
    reset_fall_cycle = cycle;
    drain_pending = reset_acted;
    rows_allowed = 0;
    rows_queue.delete();
  endtask

  // Writes paired in the slave beyond those whose W beat was presented at the fall
  task automatic check_fall_writes(input int reset);
      int allowed;
    int paired;
    int index;
    allowed = fall_w_count + int'(fall_w_presented);
    paired = aw_count < w_count ? aw_count : w_count;
    /*verilator unroll_disable*/
    for (int n = allowed; n < paired; n++) begin
      index = fall_job_writes + n - (fall_aw_count < fall_w_count ? fall_aw_count : fall_w_count);
      if (index >= 0 && index < job_writes.size())
        fall_violation($sformatf("reset %0d: write at %h reached memory, its W beat presented after rst_n fell", reset, {job_writes[index], 6'd0}));
      else
        fall_violation($sformatf("reset %0d: write %0d reached memory, its W beat presented after rst_n fell", reset, n));
    end
  endtask

  // Resets that fall between edges while a pass streams, at the start or the end of a gap in the W
  // beats, with the write channel always ready and 20 cycles of response latency
  task automatic test_reset_drain_edge();
      beat_t beats [$];
    int base;
    int target;
    int waited;
    int low;
    int owed;
    int violations_before;
    bit previous;
    bit presenting;
    b_latency_min = 20;
    b_latency_max = 20;
    /*verilator unroll_disable*/
    for (int reset = 0; reset < 12; reset++) begin
      beats.delete();
      /*verilator unroll_disable*/
      for (int i = 0; i < 500; i++)
        beats.push_back(uniform_partition_beat(i == 499));
      run_partition(reset % 3, beats, -1, 0);
      base = beats_accepted;
      target = $urandom_range(400, 150);
      waited = 0;
      while (beats_accepted < base + target && waited < 5000) begin
        @(posedge clk);
        waited++;
      end

      // Even resets fall in a cycle without a W beat that follows one with a beat, odd resets in a
      // cycle with a W beat that follows one without
      presenting = reset % 2 == 1;
      previous = presenting;
      waited = 0;
      @(negedge clk);
      while (!((wr_wvalid === 1'b1) == presenting && previous != presenting) && waited < 400) begin
        previous = wr_wvalid === 1'b1;
        @(negedge clk);
        waited++;
      end
      if ((wr_wvalid === 1'b1) != presenting || previous == presenting)
        fail($sformatf("reset %0d: no cycle %s a W beat after one %s in %0d cycles", reset, presenting ? "with" : "without", presenting ? "without" : "with", waited));
      owed = aw_count - b_count;
      violations_before = fall_violations;
      low = $urandom_range(20, 2);
      clk_reset_between_edges();
      repeat (low)
        @(negedge clk);
      rst_n = 1;
      release_time = $realtime;
      heads_reset();
      join_reset();
      wait_engine_ready();
      fall_watch = 0;
      check_fall_writes(reset);
      $display("reset %0d: rst_n low for %0d cycles from cycle %0d with %0d writes outstanding and %s W beat presented, %0d W beats and %0d addresses taken until the next job, %0d violations", reset, low, reset_fall_cycle, owed, presenting ? "a" : "no", fall_w_taken, fall_aw_taken, fall_violations - violations_before);
      check_abandoned_writes($sformatf("reset %0d between edges", reset));
      known_valid = '{default: 1'b0};
    end

    // A whole pass after the last reset
    beats.delete();
    /*verilator unroll_disable*/
    for (int i = 0; i < 200; i++)
      beats.push_back(uniform_partition_beat(i == 199));
    run_partition(1, beats, -1, 0);
    finish_partition(1);
    $display("%0d resets between edges, %0d violations of the drain", 12, fall_violations);
  endtask

  // Clk reset pulses of 1 and 4 cycles at offsets across a ring command write
  task automatic test_reset_ring_command();
      logic [63:0] rows [8];
    beat_t beat;
    int id;
    bit refused;
    bit got;
    logic [47:0] answer;
    int accepted_before;
    int accepted_after;
    logic [31:0] status;
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 80; trial++) begin
      int width;
      int offset;
      width = trial % 2 ? 4 : 1;
      offset = trial / 2;
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++)
        rows[i] = random_row();
      beat = make_beat(rows, 8'hFF, 1);
      expected_results.delete();
      result_last_seen = 0;
      probe_active = 1;
      rows_allowed = 1;
      rows_queue.push_back(beat);
      beats_accepted = 0;
      ring_answers.delete();
      id = ring_send(make_packet(KIND_WRITE, 0, 0, ADDR_CMD, {24'h0, 4'(trial), 2'b00, 2'(JOB_PROBE)}));
      while (!ring_sent_slot.exists(id))
        @(posedge ring_clk);
      repeat (offset)
        @(posedge clk);
      clk_reset_assert();
      rows_queue.push_back(beat);
      rows_allowed = 1;
      repeat (width - 1)
        @(posedge clk);
      clk_reset_release();

      // A beat taken at the edge that first sees the reset counts as before it
      repeat (2)
        @(posedge clk);
      #0.01;
      accepted_before = beats_accepted;
      probe_active = 1;
      result_last_seen = 0;
      beats_accepted = 0;
      ring_own_outcome(id, refused, answer);
      if (!refused)
        ring_wait_answer(20000, got, answer);
      else
        got = 1;
      if (!got)
        fail($sformatf("trial %0d: command write never answered", trial));
      repeat (300)
        @(posedge clk);
      wait_engine_ready();
      repeat (60)
        @(posedge clk);
      accepted_after = beats_accepted;
      if (accepted_after > 1)
        fail($sformatf("trial %0d: %0d beats taken after reset", trial, accepted_after));
      if (accepted_before > 0 && accepted_after > 0)
        fail($sformatf("trial %0d: command done before the reset and again after it", trial));
      if (accepted_before == 0 && got && answer[42] === 1'b1 && accepted_after > 0)
        fail($sformatf("trial %0d: command answered with error but done after reset", trial));
      if (accepted_after > 0 && !result_last_seen)
        fail($sformatf("trial %0d: probe beat taken at cycle %0d after a reset from cycle %0d gave no tlast beat (answer %h)", trial, last_accept_cycle, reset_fall_cycle, answer));
      ring_read(ADDR_STATUS, status);
      if (status[STATUS_BUSY])
        fail($sformatf("trial %0d: busy long after the reset", trial));
      rows_queue.delete();
      rows_allowed = 0;
      probe_active = 0;
    end
  endtask

  // Requests right after a ring reset: those still in the node's reset vanish, the first after it
  // is taken and served normally, and the rest meet a busy node
  task automatic ring_burst_after_reset(input logic [31:0] limit, input bit in_lag = 0);
      int burst [6];
    logic [9:0] burst_address [6] = '{ADDR_PAGE_LIMIT, ADDR_WRITE_ID, ADDR_PAGE_LIMIT, ADDR_WRITE_ID, ADDR_PAGE_LIMIT, ADDR_WRITE_ID};
    int taken;
    bit refused;
    bit got;
    logic [47:0] answer;
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++)
      burst[i] = ring_send(make_packet(KIND_READ, 0, 0, burst_address[i], 0));
    // Requests still in the node's reset vanish, the first after it is taken and the rest are refused
    taken = -1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      ring_own_outcome(burst[i], refused, answer);
      if (!refused && taken >= 0 && taken != i - 1)
        fail($sformatf("request %0d after ring reset not refused after request %0d", i, taken));
      if (refused && taken < 0 && !in_lag)
        fail($sformatf("request %0d after ring reset refused with none taken", i));
      if (refused && answer !== make_packet(KIND_READ_DATA, 0, 1, burst_address[i], 0))
        fail($sformatf("refused request %0d answered %h", i, answer));
      if (!refused)
        taken = i;
    end
    if (taken < 0)
      fail("no request taken after ring reset");
    if (taken > (in_lag ? 5 : 3))
      fail($sformatf("first request taken after ring reset is number %0d", taken));
    ring_wait_answer(20000, got, answer);
    if (!got)
      fail("no answer after ring reset");
    else if (taken >= 0 && answer !== make_packet(KIND_READ_DATA, 0, 0, burst_address[taken], burst_address[taken] == ADDR_PAGE_LIMIT ? limit : expected_write_id))
      fail($sformatf("answer %h after ring reset, request %0d taken", answer, taken));
    if (taken >= 0)
      ring_taken++;
  endtask

  // Ring resets that start 0 to 8 clk cycles after the clk domain leaves a reset of its own, with
  // the request toggle at 1 after an odd number of accesses. The node sees the clk domain in reset
  // through a synchronizer, two or three ring_clk cycles late, and may reset its toggle in that
  // window; the clk side must take that neither as a request nor as a repeat of the last one.
  // We take the cycle in which wr_bready rises again, at the end of the domain's 16-cycle minimum,
  // as the cycle in which the domain leaves reset. A read of address 0, which is what a false edge
  // would start after the node's reset, changes no register, so the first nine trials see an
  // invented access only where it writes one. The last eleven pulse ring_rst_n for two clk cycles
  // instead, so that the node leaves its reset inside its own lag window, and a burst of requests
  // meets its first cycles: an invented read still running then makes the node refuse a request
  // that the node assertion says it must serve.
  task automatic ring_reset_after_clk_reset();
      int taken_base;
    int left_cycle;
    int offset;
    logic [31:0] limit;
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 20; trial++) begin
      offset = trial < 9 ? trial : trial - 9;

      // A ring reset deep inside a clk reset returns the toggle to 0
      clk_reset_assert();
      repeat (5)
        @(posedge ring_clk);
      ring_reset_pulse(3);
      taken_base = ring_taken;
      repeat (4)
        @(posedge ring_clk);
      clk_reset_release();
      join_reset();
      wait_engine_ready();

      // An odd number of accesses since, the last a write of PAGE_LIMIT
      if ((ring_taken - taken_base) % 2 == 1)
        ring_expect(ADDR_PAGE_LIMIT, 0, 32'hFFFFFFFF, "PAGE_LIMIT after a reset");
      limit = 28'($urandom_range(28'hFFFFFFF, 1));
      ring_write(ADDR_PAGE_LIMIT, limit);
      if ((ring_taken - taken_base) % 2 != 1)
        fail($sformatf("bench served %0d accesses since the toggle's reset, meant an odd number", ring_taken - taken_base));

      // A clk reset alone, then the ring reset once the domain has left it
      clk_reset_assert();
      repeat ($urandom_range(8, 1))
        @(posedge clk);
      clk_reset_release();
      join_reset();
      while (wr_bready !== 1'b0 && cycle < reset_fall_cycle + 16)
        @(posedge clk);
      if (wr_bready !== 1'b0)
        fail("wr_bready still high 16 cycles into a reset of the clk domain");
      while (wr_bready !== 1'b1 && cycle < reset_fall_cycle + 200)
        @(posedge clk);
      left_cycle = cycle;
      repeat (offset)
        @(posedge clk);
      ring_rst_n <= 0;
      ring_in_reset = 1;
      ring_fall_slot = ring_slot + 1;
      if (trial < 9) begin
        repeat (3)
          @(posedge ring_clk);
      end
      else begin
        repeat (2)
          @(posedge clk);
      end
      ring_rst_n <= 1;
      ring_in_reset = 0;
      ring_release_slot = ring_slot + 1;
      ring_answers.delete();

      // The first request after the ring reset is served at once and without error, which it
      // could not be while an invented access ran, and the write is neither repeated nor lost
      expected_write_id = 0;
      ring_burst_after_reset(0, trial >= 9);
      wait_engine_ready();
      ring_expect(ADDR_PAGE_LIMIT, 0, 32'hFFFFFFFF, $sformatf("PAGE_LIMIT after a ring reset %0d cycles after the clk domain left reset at cycle %0d", offset, left_cycle));
      ring_expect(ADDR_CMD, 0, 32'hFFFFFFFF, $sformatf("CMD after a ring reset %0d cycles after the clk domain left reset", offset));
      ring_expect(ADDR_STATUS, 32'h0000_0040, 32'hFFFFFFFF, $sformatf("STATUS after a ring reset %0d cycles after the clk domain left reset", offset));
    end
  endtask

  // Forwarding, busy node and a ring reset while the clk side runs
  task automatic test_ring();
      beat_t beats [$];
    logic [31:0] value;
    logic [31:0] limit;
    bit error;
    bit refused;
    bit got;
    logic [47:0] answer;
    int first;
    int second;
    int expected_writes;
    int waited;
    logic [31:0] random_value;
    ring_background_percent = 40;

    // Registers after reset, and bits not listed read 0
    ring_expect(ADDR_CMD, 0, 32'hFFFFFFFF, "CMD after reset");
    ring_expect(ADDR_STATUS, 32'h0000_0040, 32'hFFFFFFFF, "STATUS after reset");
    ring_expect(ADDR_PAGE_NEXT, 0, 32'hFFFFFFFF, "PAGE_NEXT after reset");
    ring_expect(ADDR_PAGE_LIMIT, 0, 32'hFFFFFFFF, "PAGE_LIMIT after reset");
    ring_expect(ADDR_WRITE_ID, 0, 32'hFFFFFFFF, "WRITE_ID after reset");
    ring_expect(ADDR_SPILL_COUNT, 0, 32'hFFFFFFFF, "SPILL_COUNT after reset");
    ring_expect(ADDR_TAIL_SLOT, 0, 32'hFFFFFFFF, "TAIL_SLOT after reset");
    random_value = $urandom;
    ring_write(ADDR_PAGE_NEXT, random_value);
    ring_expect(ADDR_PAGE_NEXT, random_value & 32'h0FFFFFFF, 32'hFFFFFFFF, "PAGE_NEXT");
    random_value = $urandom;
    ring_write(ADDR_WRITE_ID, random_value);
    ring_expect(ADDR_WRITE_ID, random_value & 32'h0000000F, 32'hFFFFFFFF, "WRITE_ID");

    // Kind 3 and pass 3 are refused while idle, echo their data and change nothing but cmd_refused
    random_value = {24'($urandom), 4'($urandom), 2'($urandom), 2'd3};
    ring_access(KIND_WRITE, ADDR_CMD, random_value, error, value, refused);
    if (!error || value !== random_value)
      fail($sformatf("command kind 3 answered error %b data %h", error, value));
    ring_expect(ADDR_STATUS, 32'h0000_0044, 32'hFFFFFFFF, "STATUS after a kind 3 command");
    ring_expect(ADDR_CMD, 0, 32'hFFFFFFFF, "CMD after a kind 3 command");
    ring_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ring_expect(ADDR_STATUS, 32'h0000_0040, 32'hFFFFFFFF, "STATUS after clearing");
    random_value = {24'($urandom), 4'($urandom), 2'd3, 2'(JOB_PARTITION)};
    ring_access(KIND_WRITE, ADDR_CMD, random_value, error, value, refused);
    if (!error || value !== random_value)
      fail($sformatf("partition pass 3 answered error %b data %h", error, value));
    ring_expect(ADDR_STATUS, 32'h0000_0044, 32'hFFFFFFFF, "STATUS after a pass 3 command");
    ring_expect(ADDR_CMD, 0, 32'hFFFFFFFF, "CMD after a pass 3 command");
    ring_write(ADDR_STATUS, 32'h0000_0004);
    if (rows_tready !== 1'b0)
      fail("rows_tready high after refused commands");

    // Writes of read-only and unmapped registers are refused
    ring_write_refused(ADDR_HIST + 10'($urandom_range(255)), 0);
    ring_write_refused(ADDR_HEAD + 10'($urandom_range(255)), 0);
    ring_write_refused(ADDR_TAIL + 10'($urandom_range(255)), 0);
    ring_write_refused(ADDR_SPILL_COUNT, 1);
    ring_write_refused(ADDR_TAIL_SLOT, 1);
    ring_write_refused(10'h307, 0);
    ring_write_refused(10'h3FF, 0);
    ring_expect(ADDR_SPILL_COUNT, 0, 32'hFFFFFFFF, "SPILL_COUNT after a refused write");
    ring_expect(ADDR_TAIL_SLOT, 0, 32'hFFFFFFFF, "TAIL_SLOT after a refused write");
    ring_access(KIND_READ, 10'h307, 0, error, value, refused);
    if (!error || value !== 0)
      fail($sformatf("read of 0x307 answered error %b data %h", error, value));
    ring_expect(ADDR_STATUS, 32'h0000_0040, 32'hFFFFFFFF, "STATUS after refused writes");

    // Requests for nodes further on pass with hops - 1 and are not served here; answers from
    // nodes before this one pass with hops + 1, saturating at 7 (the forwarding checker judges both)
    ring_write(ADDR_PAGE_LIMIT, 32'h0000_1234);
    /*verilator unroll_disable*/
    for (int hops = 1; hops < 8; hops++) begin
      void'(ring_send(make_packet(KIND_WRITE, hops, 0, ADDR_PAGE_LIMIT, 32'h0000_5000 + hops)));
      void'(ring_send(make_packet(KIND_READ, hops, 0, ADDR_STATUS, $urandom)));
      void'(ring_send(make_packet(KIND_WRITE, hops, 0, ADDR_CMD, 32'h0000_0001)));
    end
    /*verilator unroll_disable*/
    for (int hops = 0; hops < 8; hops++) begin
      void'(ring_send(make_packet(KIND_READ_DATA, hops, hops % 2, 10'($urandom), $urandom)));
      void'(ring_send(make_packet(KIND_WRITE_ACK, hops, 1 - hops % 2, ADDR_PAGE_LIMIT, $urandom)));
    end
    while (ring_tx_queue.size() > 0)
      @(posedge ring_clk);
    repeat (8)
      @(posedge ring_clk);
    if (ring_answers.size() != 0)
      fail($sformatf("node answered %h to requests for other nodes", ring_answers[0].packet));
    ring_expect(ADDR_PAGE_LIMIT, 32'h0000_1234, 32'hFFFFFFFF, "PAGE_LIMIT after writes for other nodes");
    ring_expect(ADDR_STATUS, 32'h0000_0040, 32'hFFFFFFFF, "STATUS after commands for other nodes");

    // Plain accesses among other nodes' packets
    limit = 28'h0AB_CDEF;
    ring_write(ADDR_PAGE_LIMIT, limit);
    ring_expect(ADDR_PAGE_LIMIT, limit, 32'h0FFFFFFF, "PAGE_LIMIT");
    ring_write(ADDR_WRITE_ID, 9);
    ring_expect(ADDR_WRITE_ID, 9, 32'h0000000F, "WRITE_ID");
    ring_expect(ADDR_HIST + 77, 0, 32'hFFFFFFFF, "histogram after reset");
    ring_access(KIND_READ, 10'h3F0, 0, error, value, refused);
    if (!error)
      fail("read of an unmapped address not answered with error");

    // A request to the busy node is refused in its own slot
    ring_answers.delete();
    first = ring_send(make_packet(KIND_READ, 0, 0, ADDR_PAGE_LIMIT, 0));
    second = ring_send(make_packet(KIND_READ, 0, 0, ADDR_WRITE_ID, 0));
    ring_own_outcome(first, refused, answer);
    if (refused)
      fail("idle node refused a request");
    else
      ring_taken++;
    ring_own_outcome(second, refused, answer);
    if (!refused || answer !== make_packet(KIND_READ_DATA, 0, 1, ADDR_WRITE_ID, 0))
      fail($sformatf("busy node answered %b %h", refused, answer));
    ring_wait_answer(20000, got, answer);
    if (!got || answer !== make_packet(KIND_READ_DATA, 0, 0, ADDR_PAGE_LIMIT, limit))
      fail($sformatf("answer %h to the request before the refused one", answer));

    // A ring reset alone after an odd number of served accesses, the last a job command, once the
    // job has ended: the command is not repeated, nothing is accessed, and a request right after
    // the reset is served at once, which it could not be while an invented access ran
    if (ring_taken % 2 == 0)
      ring_expect(ADDR_STATUS, 32'h0000_0040, 32'hFFFFFFFF, "STATUS before the command");
    beats.delete();
    /*verilator unroll_disable*/
    for (int i = 0; i < 40; i++)
      beats.push_back(uniform_partition_beat(i == 39));
    run_partition(0, beats, -1, 0);
    if (ring_taken % 2 != 1)
      fail($sformatf("bench served %0d accesses before the ring reset, meant an odd number", ring_taken));
    expected_writes = 0;
    /*verilator unroll_disable*/
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_rows[chain].size() != 0)
        expected_writes += row_beats(chain_rows[chain].size()) + chain_pages(chain_rows[chain].size()) - 1;
    waited = 0;
    while ((job_writes.size() < expected_writes || aw_count != b_count || rows_allowed) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    repeat (300)
      @(posedge clk);
    if (job_writes.size() != expected_writes || aw_count != b_count)
      fail($sformatf("job of %0d writes not over before the ring reset: %0d written, %0d responses owed", expected_writes, job_writes.size(), aw_count - b_count));
    ring_reset_pulse(3);
    ring_burst_after_reset(page_limit_now);
    ring_expect(ADDR_STATUS, 32'h0000_0042, 32'hFFFFFFFF, "STATUS after a ring reset that followed a job command");
    ring_expect(ADDR_CMD, last_command, 32'hFFFFFFFF, "CMD after a ring reset that followed a job command");
    ring_expect(ADDR_WRITE_ID, expected_write_id, 32'hFFFFFFFF, "WRITE_ID after a ring reset that followed a job command");
    ring_expect(ADDR_PAGE_LIMIT, page_limit_now, 32'hFFFFFFFF, "PAGE_LIMIT after a ring reset that followed a job command");
    finish_partition(0);

    // Ring reset in mid-access while a partition pass runs
    beats.delete();
    /*verilator unroll_disable*/
    for (int i = 0; i < 300; i++)
      beats.push_back(uniform_partition_beat(i == 299));
    run_partition(1, beats, -1, 0);
    repeat (200)
      @(posedge clk);
    limit = job_page_start + 800;
    page_limit_now = limit;
    ring_write(ADDR_PAGE_LIMIT, limit);
    first = ring_send(make_packet(KIND_READ, 0, 0, ADDR_PAGE_LIMIT, 0));
    while (!ring_sent_slot.exists(first))
      @(posedge ring_clk);
    @(posedge ring_clk);
    ring_reset_pulse(3);
    ring_burst_after_reset(limit);
    ring_answers.delete();
    finish_partition(0);
    ring_background_percent = 0;
    ring_reset_after_clk_reset();
    $display("node refusals in the lag window after a clk reset: %0d", node_lag_refusals);
  endtask

  // Rows of a partition pass 0 for the given chains, a few to each
  function automatic beat_list_t pass_for_chains(input int_list_t chains, input int rows_each);
    row_list_t lane_rows [4];
    /*verilator unroll_disable*/
    foreach (chains[i])
      for (int n = 0; n < rows_each; n++)
        lane_rows[chains[i] / LANE_CHAINS].push_back(partition_row(key_for_hash({27'($urandom), 5'(chains[i] % LANE_CHAINS)})));
    /*verilator unroll_disable*/
    for (int j = 0; j < 4; j++)
      lane_rows[j] = shuffled(lane_rows[j]);
    return pack_lanes(lane_rows);
  endfunction

  // Heads of the chains the run follows, and a few others, against the model
  task automatic check_heads(input int_list_t chains, input string what);
      int chain;
    /*verilator unroll_disable*/
    foreach (chains[i])
      ring_expect(ADDR_HEAD + chains[i], chain_head[chains[i]], 32'hFFFFFFFF, $sformatf("head %0d %s", chains[i], what));
    /*verilator unroll_disable*/
    for (int n = 0; n < 4; n++) begin
      chain = $urandom_range(CHAINS - 1);
      ring_expect(ADDR_HEAD + chain, chain_head[chain], 32'hFFFFFFFF, $sformatf("head %0d %s", chain, what));
    end
  endtask

  // A pass or build command with tag 0 is refused and changes nothing but cmd_refused
  task automatic tag_zero_refused(input int kind);
      logic [31:0] command;
    logic [31:0] answer;
    bit error;
    bit refused;
    command = {24'($urandom), 4'h0, 2'($urandom_range(2)), 2'(kind)};
    ring_access(KIND_WRITE, ADDR_CMD, command, error, answer, refused);
    if (!error || answer !== command)
      fail($sformatf("command %h with tag 0 answered error %b data %h", command, error, answer));
    ring_expect(ADDR_STATUS, 32'h0000_0044, 32'hFFFFFFFD, $sformatf("STATUS after a kind %0d command with tag 0", kind));
    ring_expect(ADDR_CMD, last_command, 32'hFFFFFFFF, $sformatf("CMD after a kind %0d command with tag 0", kind));
    ring_write(ADDR_STATUS, 32'h0000_0004);
    if (rows_tready !== 1'b0)
      fail("rows_tready high after a command with tag 0");
  endtask

  // Tag 0, heads cleared after reset, a tag reused after all fifteen are taken, and head reads
  // during a clear: seventeen jobs of which only the first writes chain 223
  task automatic test_tags();
      int_list_t tracked;
    int_list_t chains;
    int tags [$];
    int first_tag;
    int reused_tag;
    beat_t beats [$];
    logic [63:0] rows [$];
    logic [31:0] value;
    logic [31:0] status;
    real taken_time;
    int answer_cycle;
    int b;

    // Heads read 0 after power-up, random or not
    tracked = '{223, 2, 0};
    check_heads(tracked, "after power-up");

    // Tag 0 is refused for a pass and a build, and a probe takes it
    tag_zero_refused(JOB_PARTITION);
    tag_zero_refused(JOB_BUILD);
    forced_tag = 0;
    beats = pack_rows(rows);
    run_probe(beats);

    // Fifteen tags in random order, the first for job 1
    /*verilator unroll_disable*/
    for (int t = 1; t < 16; t++)
      tags.push_back(t);
    tags.shuffle();
    first_tag = tags[0];
    /*verilator unroll_disable*/
    for (int k = 1; k <= 15; k++) begin
      forced_tag = tags[k - 1];
      if (k == 5) begin
        // A build that spills one row writes the head of chain 0
        rows.delete();
        b = $urandom_range(BUCKETS - 1);
        /*verilator unroll_disable*/
        for (int n = 0; n < 3; n++)
          rows.push_back(build_row_for(key_in_bucket(b)));
        beats = pack_rows(rows);
        run_build(beats);
      end
      else if (k == 9) begin
        // A build without spills writes no head but takes its tag
        rows.delete();
        /*verilator unroll_disable*/
        for (int n = 0; n < 4; n++)
          rows.push_back(build_row_for(key_in_bucket(8 * n + 1)));
        beats = pack_rows(rows);
        run_build(beats);
      end
      else begin
        chains.delete();
        if (k == 1)
          chains = '{223, 2};
        else
          chains = '{(k % 4) * LANE_CHAINS + (7 * k) % 31};
        /*verilator unroll_disable*/
        foreach (chains[i])
          if (!(chains[i] inside {tracked}))
            tracked.push_back(chains[i]);
        beats = pass_for_chains(chains, 9);
        run_partition(0, beats, -1, 0);
        finish_partition(0);
      end
      check_heads(tracked, $sformatf("after job %0d, tag %0d", k, tags[k - 1]));

      // A probe writes no head and clears none, whatever its tag
      if (k == 7) begin
        forced_tag = first_tag;
        beats = pack_rows(rows);
        run_probe(beats);
        check_heads(tracked, "after a probe with a used tag");
      end
    end
    if (head_clears != 0)
      fail($sformatf("bench: %0d head clears in fifteen jobs of fifteen tags", head_clears));

    // Job 16: tag 0 refused again, then a used tag, which clears every head before the job runs;
    // a head read right after the command waits for the clear and reads 0
    tag_zero_refused(JOB_PARTITION);
    reused_tag = tags[$urandom_range(13, 1)];
    forced_tag = reused_tag;
    chains = '{1 * LANE_CHAINS + 30};
    tracked.push_back(chains[0]);
    beats = pass_for_chains(chains, 9);
    run_partition(0, beats, -1, 0);
    answer_cycle = cycle;
    if (head_clears != 1)
      fail("bench: the reused tag did not clear the model's heads");
    ring_expect(ADDR_HEAD + 223, 0, 32'hFFFFFFFF, "head 223 read during the clear");
    ring_read(ADDR_STATUS, status);
    if (!status[STATUS_BUSY])
      fail($sformatf("STATUS %h during the clear of a job's reused tag", status));
    finish_partition(0);
    // We allow for the command's answer crossing to the ring, less than 56 cycles
    $display("job with reused tag %0d: first rows beat taken %0d cycles after the command's answer", reused_tag, first_accept_cycle - answer_cycle);
    if (first_accept_cycle - answer_cycle < 200)
      fail($sformatf("rows taken %0d cycles after the command that clears 256 heads", first_accept_cycle - answer_cycle));
    check_heads(tracked, "after job 16, which cleared the heads");

    // Job 17: job 1's tag again, not in the record since the clear, so no clear; chain 223 keeps 0
    forced_tag = first_tag;
    chains = '{2 * LANE_CHAINS + 11};
    tracked.push_back(chains[0]);
    beats = pass_for_chains(chains, 9);
    run_partition(0, beats, -1, 0);
    finish_partition(0);
    if (head_clears != 1)
      fail("bench: job 17 cleared the model's heads");
    check_heads(tracked, "after job 17, with job 1's tag");

    // A clk reset in the middle of a pass with a new tag: the first access served after it reads
    // job 17's head, which waits for the clear
    forced_tag = -1;
    beats = pass_for_chains('{0 * LANE_CHAINS + 9, 1 * LANE_CHAINS + 17, 3 * LANE_CHAINS + 25}, 40);
    run_partition(0, beats, -1, 0);
    tracked.push_back(0 * LANE_CHAINS + 9);
    tracked.push_back(1 * LANE_CHAINS + 17);
    tracked.push_back(3 * LANE_CHAINS + 25);
    while (job_writes.size() < 2 && rows_queue.size() > 0)
      @(posedge clk);
    clk_reset_assert();
    repeat (5)
      @(posedge clk);
    clk_reset_release();
    ring_burst_first(KIND_READ, ADDR_HEAD + chains[0], 0, value, taken_time);
    in_clk_reset = 0;
    check_reset_exit(taken_time);
    if (value !== 0)
      fail($sformatf("head %0d reads %h in the first access after a reset", chains[0], value));
    join_reset();
    wait_engine_ready();
    check_heads(tracked, "after a reset");

    // The record is empty after the reset, so job 1's tag, used by job 17 before the reset,
    // starts a job with no clear
    forced_tag = first_tag;
    chains = '{3 * LANE_CHAINS + 4};
    tracked.push_back(chains[0]);
    beats = pass_for_chains(chains, 9);
    run_partition(0, beats, -1, 0);
    answer_cycle = cycle;
    finish_partition(0);
    $display("job with tag %0d after the reset: first rows beat taken %0d cycles after the command's answer", first_tag, first_accept_cycle - answer_cycle);
    if (first_accept_cycle - answer_cycle > 56)
      fail($sformatf("rows taken %0d cycles after the command of a job whose tag the reset took out of the record", first_accept_cycle - answer_cycle));
    check_heads(tracked, "after a job with job 1's tag after the reset");
    if (head_clears != 1)
      fail("bench: the job after the reset cleared the model's heads");
    forced_tag = -1;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Main

  initial begin
    $timeformat(-9, 1, " ns", 12);
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    power_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "spill": test_spill();
      "probe_rate": test_probe_rate();
      "multipass": test_multipass();
      "backpressure": test_backpressure();
      "range": test_range();
      "epoch": test_epoch();
      "reset_write": test_reset_write();
      "reset_ring_command": test_reset_ring_command();
      "ring": test_ring();
      "tags": test_tags();
      "reset_drain_edge": test_reset_drain_edge();
      "spill_rate": test_spill_rate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20)
      @(posedge clk);
    $display("racing head and tail reads judged %0d, stale chains checked %0d, error responses %0d, head clears %0d", race_judged, stale_checked, error_responses_sent, head_clears);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
