// Autonoe-HJE top level. Input steering feeds the four scatter lanes or the
// join unit, the page writer merges the lanes' and the spill packer's beats
// into chained pages on the AXI write port, and the results buffer drives the
// results stream. Registers are reached from the register ring through a node
// on ring_clk and a toggle handshake into the clk domain.
module hje_top (
  input clk,
  input rst_n,
  input ring_clk,
  input ring_rst_n,

  input [511:0] rows_tdata,
  input [63:0] rows_tkeep,
  input rows_tlast,
  input rows_tvalid,
  output rows_tready,

  output [3:0] wr_awid,
  output [39:0] wr_awaddr,
  output [7:0] wr_awlen,
  output [2:0] wr_awsize,
  output [1:0] wr_awburst,
  output wr_awvalid,
  input wr_awready,
  output [511:0] wr_wdata,
  output [63:0] wr_wstrb,
  output wr_wlast,
  output wr_wvalid,
  input wr_wready,
  input [3:0] wr_bid,
  input [1:0] wr_bresp,
  input wr_bvalid,
  output wr_bready,

  output [255:0] res_tdata,
  output [31:0] res_tkeep,
  output res_tlast,
  output res_tvalid,
  input res_tready,

  input ring_in_valid,
  input [47:0] ring_in_data,
  output ring_out_valid,
  output [47:0] ring_out_data,

  input scan_en,
  input [24:0] scan_in,
  output [24:0] scan_out
);

  // Resets
  wire core_rst_n;
  wire early_rst_n;
  wire port_rst_n;
  wire [4:0] partition_rst_n;
  wire clk_in_reset;
  wire port_idle;
  wire port_drained;
  wire port_drain;
  wire port_stop;
  wire job_start;

  hje_reset_control u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .port_drained(port_drained),
    .core_rst_n(core_rst_n),
    .early_rst_n(early_rst_n),
    .port_rst_n(port_rst_n),
    .port_drain(port_drain),
    .port_stop(port_stop),
    .partition_rst_n(partition_rst_n),
    .clk_in_reset(clk_in_reset)
  );

  // Job control signals
  wire lane_job_start;
  wire join_job_start;
  wire [1:0] job_pass;
  wire job_build;
  wire job_join;
  wire [3:0] job_tag;
  wire [3:0] write_id;
  wire rows_done;
  wire head_clear;
  wire [7:0] head_clear_address;

  // Lane boundary
  wire [3:0] lane_in_valid;
  wire [7:0] lane_in_keep;
  wire [511:0] lane_in_rows;
  wire [3:0] lane_in_last;
  wire [3:0] lane_in_credit;
  wire [3:0] lane_out_valid;
  wire [2047:0] lane_out_data;
  wire [31:0] lane_out_mask;
  wire [23:0] lane_out_part;
  wire [111:0] lane_out_seq;
  wire [3:0] lane_out_last;
  wire [3:0] lane_out_credit;
  wire [3:0] lane_flush_done;
  wire [23:0] hist_address;
  wire [127:0] hist_data;

  // Join boundary
  wire join_in_valid;
  wire [3:0] join_in_keep;
  wire [255:0] join_in_rows;
  wire join_in_last;
  wire join_in_credit;
  wire join_res_valid;
  wire [255:0] join_res_data;
  wire [3:0] join_res_keep;
  wire join_res_last;
  wire join_res_credit;
  wire join_spill_valid;
  wire [63:0] join_spill_row;
  wire join_spill_credit;
  wire join_job_done;
  wire join_ready;

  reg [3:0] flush_done_in;
  reg join_done_in;
  reg join_ready_in;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      flush_done_in <= 4'd0;
      join_done_in <= 1'b0;
      join_ready_in <= 1'b0;
    end else begin
      flush_done_in <= lane_flush_done;
      join_done_in <= join_job_done;
      join_ready_in <= join_ready;
    end
  end

  // Input steering
  hje_steering u_steering (
    .clk(clk),
    .rst_n(core_rst_n),
    .early_rst_n(early_rst_n),
    .scan_en(scan_en),
    .rows_tdata(rows_tdata),
    .rows_tkeep(rows_tkeep),
    .rows_tlast(rows_tlast),
    .rows_tvalid(rows_tvalid),
    .rows_tready(rows_tready),
    .job_start(job_start),
    .job_join(job_join),
    .join_ready(join_ready_in),
    .rows_done(rows_done),
    .lane_in_valid(lane_in_valid),
    .lane_in_keep(lane_in_keep),
    .lane_in_rows(lane_in_rows),
    .lane_in_last(lane_in_last),
    .lane_in_credit(lane_in_credit),
    .join_in_valid(join_in_valid),
    .join_in_keep(join_in_keep),
    .join_in_rows(join_in_rows),
    .join_in_last(join_in_last),
    .join_in_credit(join_in_credit)
  );

  // Scatter lanes
  hje_lane u_lane0 (
    .clk(clk),
    .rst_n(partition_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .job_start(lane_job_start),
    .job_pass(job_pass),
    .in_valid(lane_in_valid[0]),
    .in_keep(lane_in_keep[1:0]),
    .in_rows(lane_in_rows[127:0]),
    .in_last(lane_in_last[0]),
    .in_credit(lane_in_credit[0]),
    .out_valid(lane_out_valid[0]),
    .out_data(lane_out_data[511:0]),
    .out_mask(lane_out_mask[7:0]),
    .out_part(lane_out_part[5:0]),
    .out_seq(lane_out_seq[27:0]),
    .out_last(lane_out_last[0]),
    .out_credit(lane_out_credit[0]),
    .flush_done(lane_flush_done[0]),
    .hist_addr(hist_address[5:0]),
    .hist_data(hist_data[31:0])
  );

  hje_lane u_lane1 (
    .clk(clk),
    .rst_n(partition_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .job_start(lane_job_start),
    .job_pass(job_pass),
    .in_valid(lane_in_valid[1]),
    .in_keep(lane_in_keep[3:2]),
    .in_rows(lane_in_rows[255:128]),
    .in_last(lane_in_last[1]),
    .in_credit(lane_in_credit[1]),
    .out_valid(lane_out_valid[1]),
    .out_data(lane_out_data[1023:512]),
    .out_mask(lane_out_mask[15:8]),
    .out_part(lane_out_part[11:6]),
    .out_seq(lane_out_seq[55:28]),
    .out_last(lane_out_last[1]),
    .out_credit(lane_out_credit[1]),
    .flush_done(lane_flush_done[1]),
    .hist_addr(hist_address[11:6]),
    .hist_data(hist_data[63:32])
  );

  hje_lane u_lane2 (
    .clk(clk),
    .rst_n(partition_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .job_start(lane_job_start),
    .job_pass(job_pass),
    .in_valid(lane_in_valid[2]),
    .in_keep(lane_in_keep[5:4]),
    .in_rows(lane_in_rows[383:256]),
    .in_last(lane_in_last[2]),
    .in_credit(lane_in_credit[2]),
    .out_valid(lane_out_valid[2]),
    .out_data(lane_out_data[1535:1024]),
    .out_mask(lane_out_mask[23:16]),
    .out_part(lane_out_part[17:12]),
    .out_seq(lane_out_seq[83:56]),
    .out_last(lane_out_last[2]),
    .out_credit(lane_out_credit[2]),
    .flush_done(lane_flush_done[2]),
    .hist_addr(hist_address[17:12]),
    .hist_data(hist_data[95:64])
  );

  hje_lane u_lane3 (
    .clk(clk),
    .rst_n(partition_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .job_start(lane_job_start),
    .job_pass(job_pass),
    .in_valid(lane_in_valid[3]),
    .in_keep(lane_in_keep[7:6]),
    .in_rows(lane_in_rows[511:384]),
    .in_last(lane_in_last[3]),
    .in_credit(lane_in_credit[3]),
    .out_valid(lane_out_valid[3]),
    .out_data(lane_out_data[2047:1536]),
    .out_mask(lane_out_mask[31:24]),
    .out_part(lane_out_part[23:18]),
    .out_seq(lane_out_seq[111:84]),
    .out_last(lane_out_last[3]),
    .out_credit(lane_out_credit[3]),
    .flush_done(lane_flush_done[3]),
    .hist_addr(hist_address[23:18]),
    .hist_data(hist_data[127:96])
  );

  // Join unit
  hje_join u_join (
    .clk(clk),
    .rst_n(partition_rst_n[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .job_start(join_job_start),
    .job_build(job_build),
    .in_valid(join_in_valid),
    .in_keep(join_in_keep),
    .in_rows(join_in_rows),
    .in_last(join_in_last),
    .in_credit(join_in_credit),
    .res_valid(join_res_valid),
    .res_data(join_res_data),
    .res_keep(join_res_keep),
    .res_last(join_res_last),
    .res_credit(join_res_credit),
    .spill_valid(join_spill_valid),
    .spill_row(join_spill_row),
    .spill_credit(join_spill_credit),
    .job_done(join_job_done),
    .ready(join_ready)
  );

  // Top chains are stitched after placement
  assign scan_out[24:20] = 5'd0;

  // Spill packer
  wire spill_entry_valid;
  wire [511:0] spill_entry_data;
  wire [7:0] spill_entry_mask;
  wire [27:0] spill_entry_seq;
  wire spill_entry_last;
  wire spill_release;
  wire [31:0] spill_count;
  wire spill_done;

  hje_spill_packer u_spill_packer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .build_start(join_job_start & job_build),
    .build_end(join_done_in & job_build),
    .spill_valid(join_spill_valid),
    .spill_row(join_spill_row),
    .spill_credit(join_spill_credit),
    .entry_valid(spill_entry_valid),
    .entry_data(spill_entry_data),
    .entry_mask(spill_entry_mask),
    .entry_seq(spill_entry_seq),
    .entry_last(spill_entry_last),
    .entry_release(spill_release),
    .spill_count(spill_count),
    .done(spill_done)
  );

  // Page writer
  wire page_next_load;
  wire page_limit_load;
  wire [27:0] page_value;
  wire [27:0] page_next;
  wire [27:0] page_limit;
  wire range_wait;
  wire push;
  wire [33:0] push_address;
  wire [511:0] push_data;
  wire [7:0] push_mask;
  wire push_ready;
  wire tail_ce;
  wire tail_we;
  wire [7:0] tail_address;
  wire [33:0] tail_write_data;
  wire [33:0] tail_read_data;
  wire head_ce;
  wire head_we;
  wire [7:0] head_address;
  wire [31:0] head_write_data;
  wire [31:0] head_read_data;
  wire ring_tail_request;
  wire [7:0] ring_tail_address;
  wire ring_tail_grant;
  wire ring_head_request;
  wire [7:0] ring_head_address;
  wire ring_head_grant;
  wire writer_idle;

  hje_page_writer u_page_writer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .lane_out_valid(lane_out_valid),
    .lane_out_data(lane_out_data),
    .lane_out_mask(lane_out_mask),
    .lane_out_part(lane_out_part),
    .lane_out_seq(lane_out_seq),
    .lane_out_last(lane_out_last),
    .lane_out_credit(lane_out_credit),
    .spill_valid(spill_entry_valid),
    .spill_data(spill_entry_data),
    .spill_mask(spill_entry_mask),
    .spill_seq(spill_entry_seq),
    .spill_last(spill_entry_last),
    .spill_release(spill_release),
    .job_tag(job_tag),
    .head_clear(head_clear),
    .head_clear_address(head_clear_address),
    .page_next_load(page_next_load),
    .page_limit_load(page_limit_load),
    .page_value(page_value),
    .page_next(page_next),
    .page_limit(page_limit),
    .range_wait(range_wait),
    .push(push),
    .push_address(push_address),
    .push_data(push_data),
    .push_mask(push_mask),
    .push_ready(push_ready),
    .tail_ce(tail_ce),
    .tail_we(tail_we),
    .tail_address(tail_address),
    .tail_write_data(tail_write_data),
    .tail_read_data(tail_read_data),
    .head_ce(head_ce),
    .head_we(head_we),
    .head_address(head_address),
    .head_write_data(head_write_data),
    .ring_tail_request(ring_tail_request),
    .ring_tail_address(ring_tail_address),
    .ring_tail_grant(ring_tail_grant),
    .ring_head_request(ring_head_request),
    .ring_head_address(ring_head_address),
    .ring_head_grant(ring_head_grant),
    .idle(writer_idle)
  );

  hje_sram_256x34 u_tails (
    .clk(clk),
    .scan_en(scan_en),
    .ce_in(tail_ce),
    .we_in(tail_we),
    .addr_in(tail_address),
    .wd_in(tail_write_data),
    .rd_out(tail_read_data)
  );

  hje_sram_256x32 u_heads (
    .clk(clk),
    .scan_en(scan_en),
    .ce_in(head_ce),
    .we_in(head_we),
    .addr_in(head_address),
    .wd_in(head_write_data),
    .rd_out(head_read_data)
  );

  // Write port
  wire write_error_response;

  hje_write_port u_write_port (
    .clk(clk),
    .port_rst_n(port_rst_n),
    .core_rst_n(core_rst_n),
    .drain(port_drain),
    .stop(port_stop),
    .push(push),
    .push_address(push_address),
    .push_data(push_data),
    .push_mask(push_mask),
    .push_ready(push_ready),
    .idle(port_idle),
    .drained(port_drained),
    .error_response(write_error_response),
    .write_id(write_id),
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
    .wr_bready(wr_bready)
  );

  // Results
  wire results_empty;

  hje_result_buffer u_result_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .early_rst_n(early_rst_n),
    .scan_en(scan_en),
    .res_valid(join_res_valid),
    .res_data(join_res_data),
    .res_keep(join_res_keep),
    .res_last(join_res_last),
    .res_credit(join_res_credit),
    .res_tdata(res_tdata),
    .res_tkeep(res_tkeep),
    .res_tlast(res_tlast),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .empty(results_empty)
  );

  // Register ring
  wire request_toggle;
  wire request_write;
  wire [9:0] request_address;
  wire [31:0] request_data;
  wire acknowledge_toggle;
  wire answer_error;
  wire [31:0] answer_data;
  wire clk_reset_held;

  hje_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .answer_error(answer_error),
    .answer_data(answer_data),
    .clk_in_reset(clk_in_reset),
    .clk_reset_held(clk_reset_held)
  );

  wire access_start;
  wire access_write;
  wire [9:0] access_address;
  wire [31:0] access_data;
  wire control_done;
  wire control_error;
  wire [31:0] control_data;
  wire read_done;
  wire read_error;
  wire [31:0] read_data;
  wire [5:0] tail_slot;

  hje_ring_bridge u_ring_bridge (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .clk_reset_held(clk_reset_held),
    .acknowledge_toggle(acknowledge_toggle),
    .answer_error(answer_error),
    .answer_data(answer_data),
    .access_start(access_start),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_done(control_done | read_done),
    .access_error(control_done ? control_error : read_error),
    .access_read_data(control_done ? control_data : read_data)
  );

  hje_control u_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .access_start(access_start),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .done(control_done),
    .error(control_error),
    .read_data(control_data),
    .lane_job_start(lane_job_start),
    .join_job_start(join_job_start),
    .job_pass(job_pass),
    .job_build(job_build),
    .job_join(job_join),
    .job_tag(job_tag),
    .write_id(write_id),
    .job_start(job_start),
    .head_clear(head_clear),
    .head_clear_address(head_clear_address),
    .page_next_load(page_next_load),
    .page_limit_load(page_limit_load),
    .page_value(page_value),
    .page_next(page_next),
    .page_limit(page_limit),
    .range_wait(range_wait),
    .rows_done(rows_done),
    .flush_done(flush_done_in),
    .join_done(join_done_in),
    .join_ready(join_ready_in),
    .writer_idle(writer_idle),
    .port_idle(port_idle),
    .results_empty(results_empty),
    .spill_done(spill_done),
    .write_error_response(write_error_response),
    .spill_count(spill_count),
    .tail_slot(tail_slot)
  );

  hje_read_path u_read_path (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .access_start(access_start),
    .access_write(access_write),
    .access_address(access_address),
    .done(read_done),
    .error(read_error),
    .read_data(read_data),
    .hist_address(hist_address),
    .hist_data(hist_data),
    .tail_request(ring_tail_request),
    .tail_address(ring_tail_address),
    .tail_grant(ring_tail_grant),
    .tail_read_data(tail_read_data),
    .head_request(ring_head_request),
    .head_address(ring_head_address),
    .head_grant(ring_head_grant),
    .head_read_data(head_read_data),
    .tail_slot(tail_slot)
  );

endmodule
