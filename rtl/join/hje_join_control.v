// Job control, table epoch and table scrub
module hje_join_control (
  input clk,
  input rst_n,

  input job_start,
  input job_build,
  output reg start,
  output reg build,
  output reg [3:0] epoch,
  output epoch_valid,

  output reg scrub_active,
  output reg [7:0] scrub_address,
  output reg ready,

  input last_retired,
  input final_sent,
  output final_request,
  output reg job_done
);

  reg finishing;
  reg scrub_next;
  wire wrap;

  // Job inputs
  always @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      build <= 1'b0;
    end else begin
      start <= job_start;
      build <= job_build;
    end
  end

  // Epoch 0 marks scrubbed entries and is never current
  assign wrap = start & build & (epoch == 4'd15);
  assign epoch_valid = (epoch != 4'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 4'd0;
    end else if (start & build) begin
      epoch <= ((epoch == 4'd15) | (epoch == 4'd0)) ? 4'd1 : (epoch + 4'd1);
    end
  end

  // Scrub after reset and on epoch wrap
  always @(*) begin
    if (wrap) begin
      scrub_next = 1'b1;
    end else if (scrub_address == 8'd255) begin
      scrub_next = 1'b0;
    end else begin
      scrub_next = scrub_active;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      scrub_active <= 1'b1;
      scrub_address <= 8'd0;
      ready <= 1'b0;
    end else begin
      scrub_active <= scrub_next;
      ready <= !scrub_next;
      if (scrub_active) begin
        scrub_address <= scrub_address + 8'd1;
      end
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
