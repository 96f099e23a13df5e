// Saturating event counter

module tdp_event_count #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] events,
  output logic [15:0]      count
);

  localparam int GROUPS    = (WIDTH + 7) / 8;
  localparam int SUM_WIDTH = $clog2(WIDTH + 1);

  logic [GROUPS*8-1:0]  padded;
  logic [3:0]           group_count [GROUPS];
  logic [SUM_WIDTH-1:0] cycle_count;
  logic [16:0]          total;

  assign padded = {{(GROUPS*8-WIDTH){1'b0}}, events};

  // Count each group of eight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_count[g] <= 4'd0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_count[g] <= group_count_next(padded[8*g +: 8]);
      end
    end
  end

  // Add the groups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= group_sum(group_count);
    end
  end

  // Accumulate, stopping at the top
  assign total = {1'b0, count} + 17'(cycle_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (total[16]) begin
      count <= 16'hffff;
    end else begin
      count <= total[15:0];
    end
  end

  function automatic logic [3:0] group_count_next(input logic [7:0] bits);
    logic [3:0] sum;
    sum = 4'd0;
    for (int b = 0; b < 8; b++) begin
      sum = sum + 4'(bits[b]);
    end
    return sum;
  endfunction

  function automatic logic [SUM_WIDTH-1:0] group_sum(input logic [3:0] counts [GROUPS]);
    logic [SUM_WIDTH-1:0] sum;
    sum = '0;
    for (int g = 0; g < GROUPS; g++) begin
      sum = sum + SUM_WIDTH'(counts[g]);
    end
    return sum;
  endfunction

endmodule
