// PHY port stage of one pseudo-channel
module tdp_phy_stage (
  input  logic          clk,
  input  logic          rst_n,

  // PHY side
  input  logic          phy_wr_valid,
  input  logic [255:0]  phy_wr_data,
  output logic          phy_wr_ready,
  output logic          phy_rd_valid,
  output logic [255:0]  phy_rd_data,
  output logic          phy_rd_poison,

  // Partition side
  output logic          part_wr_valid,
  output logic [255:0]  part_wr_data_n,
  input  logic          part_wr_ready,
  input  logic          part_rd_valid_n,
  input  logic [255:0]  part_rd_data_n,
  input  logic          part_rd_poison_n
);

  logic         ready_n;
  logic         push_n;
  logic [255:0] write_data;
  logic         read_valid_n;
  logic [255:0] read_data_n;
  logic         read_poison_n;

  // Every register here holds the complement of what it drives, because the
  // kit's flops have only an inverted output.

  // Register the credit and the accepted beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_n <= 1'b1;
      push_n <= 1'b1;
    end
    else begin
      ready_n <= !part_wr_ready;
      push_n <= !(phy_wr_valid && !ready_n);
    end
  end

  // Load the write data in every cycle
  // The partition stores it only with a push, so the register needs no enable.
  always_ff @(posedge clk) begin
    write_data <= phy_wr_data;
  end

  assign phy_wr_ready = !ready_n;
  assign part_wr_valid = !push_n;
  assign part_wr_data_n = ~write_data;

  // Register the read beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_n <= 1'b1;
    end
    else begin
      read_valid_n <= part_rd_valid_n;
    end
  end

  always_ff @(posedge clk) begin
    read_data_n <= part_rd_data_n;
    read_poison_n <= part_rd_poison_n;
  end

  assign phy_rd_valid = !read_valid_n;
  assign phy_rd_data = ~read_data_n;
  assign phy_rd_poison = !read_poison_n;

endmodule
