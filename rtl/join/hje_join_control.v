// Job control, table epoch and table scrub
module hje_join_control (
  input clk,
  input rst_n,
  input input_rst_n,

  input job_start,
  input job_build,
  output reg start,
  output reg build,
  output [3:0] epoch_next,

  output reg scrub_active,
  output reg scrub_next,
  output [7:0] scrub_address_next,
  output reg ready,

  input last_retired,
  input final_sent,
  output final_request,
  output reg job_done
);

  reg [3:0] epoch;
  reg finishing;
  reg [7:0] scrub_address;
  reg scrub_end;
  wire wrap;

  // Job inputs
  // These take the reset as it arrives, one cycle before the rest of the
  // unit, so that a job started in the first cycle after reset is kept.
  always @(posedge clk) begin
    if (!input_rst_n) begin
      start <= 1'b0;
      build <= 1'b0;
    end else begin
      start <= job_start;
      build <= job_build;
    end
  end

  // Epoch 0 marks scrubbed entries and is never current
  assign wrap = start & build & (epoch == 4'd15);
  assign epoch_next = !(start & build) ? epoch : (((epoch == 4'd15) | (epoch == 4'd0)) ? 4'd1 : (epoch + 4'd1));

  always @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 4'd0;
    end else begin
      epoch <= epoch_next;
    end
  end

  // Scrub after reset and on epoch wrap
  always @(*) begin
    if (wrap) begin
      scrub_next = 1'b1;
    end else if (scrub_end) begin
      scrub_next = 1'b0;
    end else begin
      scrub_next = scrub_active;
    end
  end

  assign scrub_address_next = scrub_active ? (scrub_address + 8'd1) : scrub_address;

  always @(posedge clk) begin
    if (!rst_n) begin
      scrub_active <= 1'b1;
      scrub_address <= 8'd0;
      scrub_end <= 1'b0;
      ready <= 1'b0;
    end else begin
      scrub_active <= scrub_next;
      ready <= !scrub_next;
      scrub_address <= scrub_address_next;
      scrub_end <= (scrub_address_next == 8'd255);
    end
  end

  // Job end
  assign final_request = finishing & !build;

  always @(posedge clk) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      job_done <= 1'b0;
    end else begin
      job_done <= finishing & (build | final_sent);
      if (last_retired) begin
        finishing <= 1'b1;
      end else if (build | final_sent) begin
        finishing <= 1'b0;
      end
    end
  end

endmodule
