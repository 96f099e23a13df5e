// Read lane capture
module tdp_rd_capture
  import tdp_pkg::*;
(
  input  logic               ck,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               slot_rd_cap,
  input  logic [1:0]         slot_rd_align,
  input  logic               slot_rd_poison,
  input  logic               lt_mode,
  input  logic [1:0]         lt_pattern,

  input  logic [LANES-1:0]   rd_lane,

  output logic [LANES-1:0]   capture_lane,
  output logic               capture_valid,
  output logic [1:0]         capture_align,
  output logic               capture_poison,
  output logic [LANES-1:0]   lane_fail
);

  logic       request;
  logic       request_test;
  logic [1:0] request_align;
  logic       request_poison;
  logic [1:0] request_pattern;
  logic       capture_clk;
  logic       compare_valid;
  logic [1:0] compare_pattern;

  // Register the request; the lane test mode and pattern travel with it
  always_ff @(posedge ck) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_test <= 1'b0;
    end
    else begin
      request <= slot_rd_cap;
      request_test <= slot_rd_cap && lt_mode;
    end
  end

  always_ff @(posedge ck) begin
    request_align <= slot_rd_align;
    request_poison <= slot_rd_poison;
    request_pattern <= lt_pattern;
  end

  // Clock R0 only in the capture cycle
  tdp_clock_gate u_capture_gate (
    .clk         (ck),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_lane <= rd_lane;
  end

  // Stage controls beside R0
  always_ff @(posedge ck) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      compare_valid <= 1'b0;
    end
    else begin
      capture_valid <= request && !request_test;
      compare_valid <= request_test;
    end
  end

  always_ff @(posedge ck) begin
    capture_align <= request_align;
    capture_poison <= request_poison;
    compare_pattern <= request_pattern;
  end

  // Compare a lane test capture with its pattern
  for (genvar lane = 0; lane < LANES; lane++) begin : g_compare
    assign lane_fail[lane] = compare_valid && (capture_lane[lane] != pattern_bit(compare_pattern, 1'(lane % 2)));
  end

  // Assertions count from the first reset of eight cycles. Before it the
  // state is arbitrary, and so are the inputs, whose registers upstream may
  // still hold their start values; those can pull rst_n low for a few
  // cycles only, not for eight.
  logic [3:0] reset_cycles = 4'd0;
  always_ff @(posedge ck) begin
    if ((rst_n == 1'b0) && (reset_cycles != 4'd8)) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  capture_align_legal: assert property (@(posedge ck) disable iff ((rst_n !== 1'b1) || (reset_cycles != 4'd8))
    !slot_rd_cap || lt_mode || (slot_rd_align != 2'd3));

endmodule
