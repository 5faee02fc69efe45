// Control and status registers and the job sequence. A command written while
// idle starts a partition pass, a build or a probe, and the job ends when its
// last input beat has been taken, every partition has finished, the page
// writer and results path are empty and every write has its response. The
// heads are cleared after every reset, and before a pass or build whose tag
// has been used since the last clear, so a head with the job's tag is the job's.
module hje_control (
  input clk,
  input rst_n,
  input scan_en,

  input access_start,
  input access_write,
  input [9:0] access_address,
  input [31:0] access_data,
  output reg done,
  output reg error,
  output reg [31:0] read_data,

  output reg lane_job_start,
  output reg join_job_start,
  output reg [1:0] job_pass,
  output reg job_build,
  output reg job_join,
  output reg [3:0] job_tag,
  output reg [3:0] write_id,
  output reg job_start,
  output reg head_clear,
  output reg [7:0] head_clear_address,

  output reg page_next_load,
  output reg page_limit_load,
  output reg [27:0] page_value,
  input [27:0] page_next,
  input [27:0] page_limit,
  input range_wait,

  input rows_done,
  input [3:0] flush_done,
  input join_done,
  input join_ready,
  input writer_idle,
  input port_idle,
  input results_empty,
  input spill_done,
  input write_error_response,
  input [31:0] spill_count,
  input [5:0] tail_slot
);

  reg [7:0] command;
  reg busy;
  reg job_done;
  reg cmd_refused;
  reg range_exhausted;
  reg write_error;
  reg rows_finished;
  reg [3:0] flush_seen;
  reg join_finished;
  reg [15:1] tags_used;
  reg start_waiting;

  wire register_space = (access_address[9:8] == 2'b11);
  wire [2:0] register = (access_address[7:3] == 5'd0) ? access_address[2:0] : 3'd7;
  wire is_write = access_start & register_space & access_write;
  wire [1:0] command_kind = access_data[1:0];
  wire [3:0] command_tag = access_data[7:4];
  wire command_heads = (command_kind == 2'd0) | (command_kind == 2'd1);
  wire command_legal = (command_kind == 2'd1) | (command_kind == 2'd2)
                     | ((command_kind == 2'd0) & (access_data[3:2] != 2'd3));
  wire tag_legal = !command_heads | (command_tag != 4'd0);
  wire command_accept = is_write & (register == 3'd0) & !busy & !head_clear & command_legal & tag_legal;
  wire command_refuse = is_write & (register == 3'd0) & !command_accept;
  wire [31:0] status = {25'd0, join_ready, write_error, range_exhausted, range_wait,
                        cmd_refused, job_done, busy};

  // Tag record
  // Tag 0 is never recorded, since passes and builds with it are refused.
  wire [15:0] tag_select = 16'd1 << command_tag;
  wire tag_reused = command_heads & (|(tags_used & tag_select[15:1]));
  wire start_now = command_accept & !tag_reused;
  wire clear_last = head_clear & (head_clear_address == 8'd255);
  wire start_after_clear = start_waiting & clear_last;

  // Job completion
  wire partitions_finished = job_join ? join_finished : (&flush_seen);
  wire kind_finished = job_build ? spill_done : (!job_join | results_empty);
  wire finish = busy & !job_start & rows_finished & partitions_finished & kind_finished
              & writer_idle & port_idle;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      job_done <= 1'b0;
      cmd_refused <= 1'b0;
      range_exhausted <= 1'b0;
      write_error <= 1'b0;
      rows_finished <= 1'b0;
      flush_seen <= 4'd0;
      join_finished <= 1'b0;
      job_start <= 1'b0;
      lane_job_start <= 1'b0;
      join_job_start <= 1'b0;
      write_id <= 4'd0;
    end else begin
      job_start <= start_now | start_after_clear;
      lane_job_start <= (start_now & (command_kind == 2'd0)) | (start_after_clear & !job_join);
      join_job_start <= (start_now & (command_kind != 2'd0)) | (start_after_clear & job_join);

      if (command_accept) begin
        busy <= 1'b1;
        job_done <= 1'b0;
        rows_finished <= 1'b0;
        flush_seen <= 4'd0;
        join_finished <= 1'b0;
      end else begin
        if (rows_done) begin
          rows_finished <= 1'b1;
        end
        flush_seen <= flush_seen | flush_done;
        if (join_done) begin
          join_finished <= 1'b1;
        end
        if (finish) begin
          busy <= 1'b0;
          job_done <= 1'b1;
        end
      end

      if (command_refuse) begin
        cmd_refused <= 1'b1;
      end
      if (range_wait) begin
        range_exhausted <= 1'b1;
      end
      if (write_error_response) begin
        write_error <= 1'b1;
      end

      // Write one to clear
      if (is_write & (register == 3'd1)) begin
        if (access_data[1] & !command_accept) begin
          job_done <= 1'b0;
        end
        if (access_data[2]) begin
          cmd_refused <= 1'b0;
        end
        if (access_data[4]) begin
          range_exhausted <= 1'b0;
        end
        if (access_data[5]) begin
          write_error <= 1'b0;
        end
      end

      if (is_write & (register == 3'd4) & !busy) begin
        write_id <= access_data[3:0];
      end
    end
  end

  // Head clear
  // We clear after every reset and before a pass or build that reuses a tag.
  // The job waits for the clear with busy set, so its rows are not taken and
  // the page writer leaves the head macro to the clear. The join unit's scrub
  // after reset starts a cycle later and is as long, so join_ready rising
  // tells the host that the clear after reset has ended.
  always @(posedge clk) begin
    if (!rst_n) begin
      head_clear <= 1'b1;
      head_clear_address <= 8'd0;
      start_waiting <= 1'b0;
    end else begin
      if (command_accept & tag_reused) begin
        head_clear <= 1'b1;
        start_waiting <= 1'b1;
      end else if (clear_last) begin
        head_clear <= 1'b0;
        start_waiting <= 1'b0;
      end
      if (head_clear) begin
        head_clear_address <= head_clear_address + 8'd1;
      end
    end
  end

  // Page range writes
  always @(posedge clk) begin
    if (!rst_n) begin
      page_next_load <= 1'b0;
      page_limit_load <= 1'b0;
    end else begin
      page_next_load <= is_write & (register == 3'd2) & !busy;
      page_limit_load <= is_write & (register == 3'd3);
    end
  end

  // Registers written by a ring access
  // These change only at reset or in an access of the register space, so
  // one gate serves them all. The flags that other units set, the head clear
  // and write_id stay on the ungated clock. A register added here must keep
  // its hold select, because the gate opens for every access.
  wire access_clk;

  hje_clock_gate u_gate_access (
    .clk(clk),
    .enable(!rst_n | (access_start & register_space)),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always @(posedge access_clk) begin
    if (!rst_n) begin
      command <= 8'd0;
      job_pass <= 2'd0;
      job_build <= 1'b0;
      job_join <= 1'b0;
      job_tag <= 4'd0;
      tags_used <= 15'd0;
    end else begin
      if (command_accept) begin
        command <= access_data[7:0];
        job_pass <= access_data[3:2];
        job_build <= (command_kind == 2'd1);
        job_join <= (command_kind != 2'd0);
        job_tag <= access_data[7:4];
      end
      if (command_accept & command_heads) begin
        if (tag_reused) begin
          tags_used <= tag_select[15:1];
        end else begin
          tags_used <= tags_used | tag_select[15:1];
        end
      end
    end
    page_value <= access_data[27:0];
  end

  // Access answer
  always @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= access_start & register_space;
    end
  end

  always @(posedge access_clk) begin
    if (!rst_n) begin
      error <= 1'b0;
      read_data <= 32'd0;
    end else begin
      read_data <= access_write ? access_data : 32'd0;
      error <= 1'b0;
      case (register)
        3'd0: begin
          if (access_write) begin
            error <= !command_accept;
          end else begin
            read_data <= {24'd0, command};
          end
        end
        3'd1: begin
          if (!access_write) begin
            read_data <= status;
          end
        end
        3'd2: begin
          if (access_write) begin
            error <= busy;
          end else begin
            read_data <= {4'd0, page_next};
          end
        end
        3'd3: begin
          if (!access_write) begin
            read_data <= {4'd0, page_limit};
          end
        end
        3'd4: begin
          if (access_write) begin
            error <= busy;
          end else begin
            read_data <= {28'd0, write_id};
          end
        end
        3'd5: begin
          error <= access_write;
          if (!access_write) begin
            read_data <= spill_count;
          end
        end
        3'd6: begin
          error <= access_write;
          if (!access_write) begin
            read_data <= {26'd0, tail_slot};
          end
        end
        default: begin
          error <= 1'b1;
          read_data <= 32'd0;
        end
      endcase
    end
  end

endmodule
