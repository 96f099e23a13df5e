// Error counter saturation testbench
`timescale 1ns/1ps

module tdp_saturation_tb;
  import tdp_tb_pkg::*;

  // Run settings
  int seed = 1;
  int pc = 15;
  real period_ns = 0.909;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 3.3;
  real drive_delay = 0.2;
  real ring_drive_delay = 2.0;
  logic [3:0] node_id = 4'h5;

  // Reads of the first phase carry a CE and a parity error, those of the second a parity error
  // only. Together they pass the 65,535 that the counters hold and the 65,551 events that
  // LOG_DROPPED needs, because the first 16 events stay in the log.
  localparam int CE_READS = 300;
  localparam int PARITY_READS = 65300;
  localparam int LOG_ENTRIES = 16;

  // Register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_LOG_STATUS = 8'h04;
  localparam logic [7:0] REG_LOG_DROPPED = 8'h07;

  // Ports
  logic ck_core = 1'b0;
  logic ck_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [15:0] phy_wr_valid = '0;
  logic [4095:0] phy_wr_data = '0;
  logic [15:0] phy_wr_ready;
  logic [15:0] phy_rd_valid;
  logic [4095:0] phy_rd_data;
  logic [15:0] phy_rd_poison;
  logic [15:0] cmd_rd_valid = '0;
  logic [31:0] cmd_rd_sid = '0;
  logic [383:0] cmd_rd_addr = '0;
  logic [15:0] cmd_wr_valid = '0;
  logic [31:0] cmd_wr_sid = '0;
  logic cmd_ready;
  logic ring_in_valid = 1'b0;
  logic [49:0] ring_in_frame = '0;
  logic ring_out_valid;
  logic [49:0] ring_out_frame;
  logic [31:0] scan_out;

  dunleer_tdp dut (
    .ck_core        (ck_core),
    .ck_ring        (ck_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .phy_wr_valid   (phy_wr_valid),
    .phy_wr_data    (phy_wr_data),
    .phy_wr_ready   (phy_wr_ready),
    .phy_rd_valid   (phy_rd_valid),
    .phy_rd_data    (phy_rd_data),
    .phy_rd_poison  (phy_rd_poison),
    .cmd_rd_valid   (cmd_rd_valid),
    .cmd_rd_sid     (cmd_rd_sid),
    .cmd_rd_addr    (cmd_rd_addr),
    .cmd_wr_valid   (cmd_wr_valid),
    .cmd_wr_sid     (cmd_wr_sid),
    .cmd_ready      (cmd_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame),
    .ring_node_id   (node_id),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (32'd0),
    .scan_out       (scan_out)
  );

  // Failures
  int errors = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic logic [11:0] top_address(logic [7:0] register);
    return {4'b1000, register};
  endfunction

  function automatic logic [11:0] counter_address(int kind);
    return top_address(8'(8'h40 + 4 * pc + kind));
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  task automatic run_core_clock();
    int period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    real high = (period_ps / 2) / 1000.0;
    real low = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low) ck_core = 1'b1;
      #(high) ck_core = 1'b0;
    end
  endtask

  task automatic run_ring_clock();
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0) ck_ring = 1'b1;
      #(ring_period_ns / 2.0) ck_ring = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------
  // Far die: lane-test patterns come back as sent until the first test ends, then the lanes
  // under test hold one fixed word

  bit echo = 1'b1;
  beat_t read_beat;
  lanes_t clean_lanes;

  always @(posedge ck_core) begin
    cycle++;
    if (echo) begin
      #(drive_delay);
      for (int channel = 0; channel < 8; channel++)
        for (int half = 0; half < 2; half++) begin
          int pattern = pattern_of(tdp_tsv_pkg::write_lanes[channel][306*half +: 306]);
          tdp_tsv_pkg::read_lanes[channel][306*half +: 306] = pattern >= 0 ? pattern_lanes(pattern) : clean_lanes;
        end
    end
  end

  function automatic void drive_lanes(lanes_t lanes);
    tdp_tsv_pkg::read_lanes[pc / 2][306*(pc % 2) +: 306] = lanes;
  endfunction

  // ------------------------------------------------------------------
  // Read returns, sampled at the falling edge

  int reads_taken = 0;
  int reads_returned = 0;

  always @(negedge ck_core) begin
    if (rst_core_n === 1'b1 && !echo) begin
      if (cmd_rd_valid[pc] && cmd_ready === 1'b1)
        reads_taken++;
      if (phy_rd_valid[pc] === 1'b1) begin
        reads_returned++;
        if (phy_rd_poison[pc] !== 1'b0)
          fail($sformatf("PC %0d: read %0d returned poisoned", pc, reads_returned));
        else if (phy_rd_data[256*pc +: 256] !== read_beat)
          fail($sformatf("PC %0d: read %0d returned wrong data", pc, reads_returned));
      end
      if ((phy_rd_valid & ~(16'd1 << pc)) !== '0)
        fail($sformatf("phy_rd_valid is %h with reads only on PC %0d", phy_rd_valid, pc));
    end
  end

  // ------------------------------------------------------------------
  // Ring master, one access at a time with nothing else on the ring

  task automatic ring_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] value);
    logic [49:0] request = {node_id, write ? 2'd1 : 2'd0, address, write ? data : 32'd0};
    value = 'x;
    for (int attempt = 0; attempt < 20; attempt++) begin
      @(posedge ck_ring);
      #(ring_drive_delay);
      ring_in_valid = 1'b1;
      ring_in_frame = request;
      @(posedge ck_ring);
      #(ring_drive_delay);
      ring_in_valid = 1'b0;
      ring_in_frame = '0;

      // Retry a request that comes back unchanged from a busy node
      @(negedge ck_ring);
      if (ring_out_valid === 1'b1 && ring_out_frame === request)
        continue;
      if (ring_out_valid !== 1'b0) begin
        fail($sformatf("slot of taken request %013h holds %b %013h", request, ring_out_valid, ring_out_frame));
        return;
      end

      for (int wait_count = 0; wait_count < 100; wait_count++) begin
        @(negedge ck_ring);
        if (ring_out_valid === 1'b1) begin
          if (ring_out_frame[49:46] !== node_id || ring_out_frame[45:44] !== 2'd2
              || ring_out_frame[43:32] !== address)
            fail($sformatf("ring answer %013h to request %013h", ring_out_frame, request));
          else
            value = ring_out_frame[31:0];
          return;
        end
      end
      fail($sformatf("no answer to ring request %013h", request));
      return;
    end
    fail($sformatf("ring request %013h refused 20 times", request));
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    ring_access(1'b0, address, '0, value);
    if (value !== expected)
      fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, value, expected));
    else
      $display("%0t: %s reads %0d (%08h)", $realtime, name, value, value);
  endtask

  // ------------------------------------------------------------------
  // Sequencing

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge ck_core);
  endtask

  task automatic at_drive();
    @(posedge ck_core);
    #(drive_delay * 1.5);
  endtask

  // Back-to-back reads of SID 0, one slot each, as all aligns are 0 after reset
  task automatic read_burst(int count);
    int first = reads_taken;
    at_drive();
    cmd_rd_valid[pc] = 1'b1;
    for (int done = 1; done < count; done++) begin
      @(posedge ck_core);
      if (done % 16384 == 0)
        $display("%0t: %0d reads sent", $realtime, done);
    end
    at_drive();
    cmd_rd_valid[pc] = 1'b0;
    wait_cycles(40);
    if (reads_taken - first != count)
      fail($sformatf("PC %0d took %0d reads, %0d sent", pc, reads_taken - first, count));
  endtask

  task automatic start_up();
    int waited = 0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_cycles(24);
    #(ring_period_ns * 0.37);
    rst_ring_n = 1'b1;
    #(period_ns * 2.3);
    rst_core_n = 1'b1;

    // Wait for the power-up lane test
    wait_cycles(8);
    while (cmd_ready !== 1'b1 && waited < 20000) begin
      wait_cycles(1);
      waited++;
    end
    if (cmd_ready !== 1'b1)
      fail("cmd_ready never rose after reset");
    $display("%0t cycle %0d: lane test finished", $realtime, cycle);
    echo = 1'b0;
    wait_cycles(4);
    reg_check(top_address(REG_ID), 32'h54445001, "ID");
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    lanes_t ce_lanes;
    lanes_t parity_lanes;
    int parity_count;
    logic [31:0] value;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pc=%d", pc));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 64'h2545F4914F6CDD1D ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    void'(random32());
    node_id = 4'(random32());
    ring_phase_ns = 1.0 + (random32() % 8000) / 1000.0;
    drive_delay = period_ns / 5.0;
    $timeformat(-9, 1, " ns", 12);
    if (pc < 0 || pc >= PCS) begin
      $display("BENCH FAIL (no PC %0d)", pc);
      $finish;
    end

    // Build the words: a code lane flipped gives a CE and a parity error, the parity lane of
    // a group a parity error alone
    build_tables();
    for (int i = 0; i < 8; i++)
      read_beat[32*i +: 32] = random32();
    clean_lanes = build_lanes(encode_beat(read_beat), '0, '0);
    ce_lanes = clean_lanes ^ one_lane(lane_of_code(random32() % 288));
    parity_lanes = clean_lanes ^ one_lane(34 * (random32() % GROUPS) + 32);
    for (int p = 0; p < PCS; p++)
      cmd_rd_addr[24*p +: 24] = 24'(random32());

    $display("run saturation, PC %0d, seed %0d, ck_core %.3f ns, ck_ring %.1f ns, node %0d", pc, seed,
             period_ns, ring_period_ns, node_id);
    fork
      run_core_clock();
      run_ring_clock();
    join_none
    start_up();

    // Reads with a CE and a parity error
    drive_lanes(ce_lanes);
    read_burst(CE_READS);
    reg_check(counter_address(0), 32'(CE_READS), $sformatf("CE counter of PC %0d", pc));
    reg_check(counter_address(2), 32'(CE_READS), $sformatf("PAR counter of PC %0d", pc));

    // Parity errors alone, past the top of the PAR counter
    drive_lanes(parity_lanes);
    $display("%0t: %0d reads with a parity error on PC %0d", $realtime, PARITY_READS, pc);
    read_burst(PARITY_READS);
    parity_count = CE_READS + PARITY_READS;
    if (reads_returned != parity_count)
      fail($sformatf("PC %0d returned %0d reads, %0d taken", pc, reads_returned, parity_count));

    // Counters of the PC, the log and its drops
    reg_check(counter_address(0), 32'(CE_READS), $sformatf("CE counter of PC %0d", pc));
    reg_check(counter_address(1), 32'd0, $sformatf("UE counter of PC %0d", pc));
    reg_check(counter_address(2), 32'hFFFF, $sformatf("PAR counter of PC %0d", pc));
    reg_check(counter_address(3), 32'd0, $sformatf("COLL counter of PC %0d", pc));
    reg_check(top_address(REG_LOG_STATUS), {15'd0, 1'b1, 8'd0, 8'(LOG_ENTRIES)}, "LOG_STATUS");
    reg_check(top_address(REG_LOG_DROPPED), 32'hFFFF, "LOG_DROPPED");

    // Clear the saturated counter; the CE counter keeps its count
    ring_access(1'b1, counter_address(2), 32'd0, value);
    reg_check(counter_address(2), 32'd0, $sformatf("PAR counter of PC %0d after a clear", pc));
    reg_check(counter_address(0), 32'(CE_READS), $sformatf("CE counter of PC %0d after the clear", pc));

    wait_cycles(20);
    $display("%0t: %0d reads taken and returned on PC %0d", $realtime, reads_taken, pc);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  function automatic lanes_t one_lane(int lane);
    lanes_t lanes = '0;
    lanes[lane] = 1'b1;
    return lanes;
  endfunction

  // Watchdog
  initial begin
    #(100000.0);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
