// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

  realtime period      = 0.909ns;
  realtime ring_period = 10ns;
  int      cycles      = 400;

  // Minimum reset lengths, in cycles of each reset's clock
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;

  // cmd_ready and phy_wr_ready must be low this many ck_core cycles after rst_core_n falls
  localparam int READY_LOW_CYCLES = 6;

  logic          ck_core = 1'b0;
  logic          ck_ring = 1'b0;
  logic          rst_core_n = 1'bx;
  logic          rst_ring_n = 1'bx;
  logic [15:0]   phy_wr_valid = '0;
  logic [4095:0] phy_wr_data = '0;
  logic [15:0]   cmd_rd_valid = '0;
  logic [31:0]   cmd_rd_sid = '0;
  logic [383:0]  cmd_rd_addr = '0;
  logic [15:0]   cmd_wr_valid = '0;
  logic [31:0]   cmd_wr_sid = '0;
  logic          ring_in_valid = 1'b0;
  logic [49:0]   ring_in_frame = '0;
  logic [3:0]    ring_node_id = 4'd1;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [31:0]   scan_in = '0;

  wire  [15:0]   phy_wr_ready;
  wire  [15:0]   phy_rd_valid;
  wire  [4095:0] phy_rd_data;
  wire  [15:0]   phy_rd_poison;
  wire           cmd_ready;
  wire           ring_out_valid;
  wire  [49:0]   ring_out_frame;
  wire  [31:0]   scan_out;

  dunleer_tdp dut (.*);

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period)) period = period * 1ns;
    if ($value$plusargs("ring_period_ns=%f", ring_period)) ring_period = ring_period * 1ns;
    void'($value$plusargs("cycles=%d", cycles));
    forever #(period / 2) ck_core = ~ck_core;
  end
  initial begin
    #(ring_period / 4);
    forever #(ring_period / 2) ck_ring = ~ck_ring;
  end

  // Outputs under check and when each starts
  // A core output is watched once the core reset is released, and the two
  // ready outputs already from the limit that the interface sets. The ring
  // output is watched once the ring reset is released.
  localparam int OUTPUTS = 6;
  string names [OUTPUTS] = '{"cmd_ready", "phy_wr_ready", "phy_rd_valid", "phy_rd_poison",
                             "scan_out", "ring_out_valid"};
  bit    watched  [OUTPUTS];
  int    samples  [OUTPUTS];
  int    unknown  [OUTPUTS];
  realtime first_at [OUTPUTS];

  function automatic bit is_unknown(int index);
    case (index)
      0: return $isunknown(cmd_ready);
      1: return $isunknown(phy_wr_ready);
      2: return $isunknown(phy_rd_valid);
      3: return $isunknown(phy_rd_poison);
      4: return $isunknown(scan_out);
      default: return $isunknown(ring_out_valid);
    endcase
  endfunction

  task automatic sample(int first, int last);
    for (int index = first; index <= last; index++) begin
      if (!watched[index]) continue;
      samples[index]++;
      if (is_unknown(index)) begin
        if (unknown[index] == 0) first_at[index] = $realtime;
        unknown[index]++;
      end
    end
  endtask

  // Sample away from the active edges
  always @(negedge ck_core) sample(0, 4);
  always @(negedge ck_ring) sample(5, 5);

  // Core reset
  initial begin
    repeat (2) @(posedge ck_core);
    #(period / 4);
    rst_core_n = 1'b0;
    $display("xcheck: rst_core_n low at %0t", $realtime);
    repeat (READY_LOW_CYCLES) @(posedge ck_core);
    watched[0] = 1'b1;
    watched[1] = 1'b1;
    repeat (CORE_RESET_CYCLES - READY_LOW_CYCLES) @(posedge ck_core);
    #(period / 4);
    rst_core_n = 1'b1;
    watched[2] = 1'b1;
    watched[3] = 1'b1;
    watched[4] = 1'b1;
    $display("xcheck: rst_core_n released at %0t", $realtime);
  end

  // Ring reset
  initial begin
    repeat (2) @(posedge ck_ring);
    #(ring_period / 4);
    rst_ring_n = 1'b0;
    $display("xcheck: rst_ring_n low at %0t", $realtime);
    repeat (RING_RESET_CYCLES) @(posedge ck_ring);
    #(ring_period / 4);
    rst_ring_n = 1'b1;
    watched[5] = 1'b1;
    $display("xcheck: rst_ring_n released at %0t", $realtime);
  end

  // Run idle, then report each output
  initial begin
    int failed;
    wait (rst_core_n === 1'b1 && rst_ring_n === 1'b1);
    repeat (cycles) @(posedge ck_core);
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      bit bad;
      bad = unknown[index] != 0 || samples[index] == 0;
      failed += bad;
      if (unknown[index] != 0)
        $display("xcheck: %-14s samples %5d unknown %5d first at %0t FAIL",
                 names[index], samples[index], unknown[index], first_at[index]);
      else
        $display("xcheck: %-14s samples %5d unknown %5d %s", names[index], samples[index], unknown[index],
                 bad ? "FAIL" : "pass");
    end
    if (failed != 0) begin
      $error("xcheck: %0d outputs unknown after reset", failed);
      $display("xcheck: FAIL");
    end else begin
      $display("xcheck: PASS");
    end
    $finish;
  end

endmodule
