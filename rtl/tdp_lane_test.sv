// Lane test sequencer

module tdp_lane_test (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        slots_idle,
  output logic        cmd_ready,
  output logic        running,

  // Partitions, through the spine stages
  output logic        lt_mode,
  output logic [1:0]  lt_pattern,
  output logic        lt_clear,
  output logic        lt_capture,

  // Register bus
  output logic        bus_req,
  output logic        bus_we,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata
);

  // Cycles for booked slots and lane-test captures to leave the partitions
  localparam logic [4:0] DRAIN_CYCLES = 5'd16;

  localparam logic [4:0] REG_FAIL_PS = 5'h09;
  localparam logic [4:0] REG_RSEL    = 5'h10;
  localparam logic [4:0] REG_UNREP   = 5'h18;

  localparam logic [3:0] STEP_FAIL_PS = 4'd0;
  localparam logic [3:0] STEP_RSEL    = 4'd10;
  localparam logic [3:0] STEP_UNREP   = 4'd13;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    CLEAR,
    PATTERN,
    SETTLE,
    ISSUE,
    GROUP_SCAN,
    GROUP_SELECT
  } state_t;

  state_t      state;
  logic [4:0]  count;
  logic [3:0]  pc;
  logic [3:0]  step;
  logic [3:0]  group;
  logic [3:0]  group_index;

  // Fail bits of parity and spare lanes, then the result of the pseudo-channel
  logic [8:0]  parity_fail;
  logic [8:0]  spare_fail;
  logic [5:0]  select [9];
  logic [8:0]  unrepairable;

  // First stage of the group scan
  logic [3:0]  byte_any;
  logic [3:0]  byte_multi;
  logic [2:0]  byte_first [4];
  logic        scan_parity;
  logic        scan_spare;

  logic        last_step;
  logic [4:0]  register;
  logic        group_any;
  logic        group_multi;
  logic [5:0]  group_first;

  // Sequence the test
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= DRAIN;
      count     <= '0;
      pc        <= '0;
      step      <= '0;
      cmd_ready  <= 1'b0;
      lt_mode    <= 1'b0;
      lt_clear   <= 1'b0;
      lt_pattern <= 2'd0;
    end else begin
      lt_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            cmd_ready <= 1'b0;
            count     <= '0;
            state     <= DRAIN;
          end
        end
        DRAIN: begin
          if (!slots_idle) begin
            count <= '0;
          end else if (count == DRAIN_CYCLES) begin
            count    <= '0;
            lt_clear <= 1'b1;
            state    <= CLEAR;
          end else begin
            count <= count + 5'd1;
          end
        end
        CLEAR: begin
          lt_mode    <= 1'b1;
          lt_pattern <= 2'd0;
          state      <= PATTERN;
        end
        PATTERN: begin
          count <= count + 5'd1;
          if (count == 5'd31) begin
            state <= SETTLE;
          end else begin
            lt_pattern <= 2'(5'(count + 5'd1) >> 3);
          end
        end
        SETTLE: begin
          count <= count + 5'd1;
          if (count == DRAIN_CYCLES - 5'd1) begin
            lt_mode <= 1'b0;
            pc      <= '0;
            step    <= STEP_FAIL_PS;
            state   <= ISSUE;
          end
        end
        ISSUE: begin
          if (bus_done) begin
            if ((step != STEP_FAIL_PS) && (step < STEP_RSEL)) begin
              state <= GROUP_SCAN;
            end else if (last_step && (pc == 4'd15)) begin
              cmd_ready <= 1'b1;
              state     <= IDLE;
            end else begin
              step <= last_step ? STEP_FAIL_PS : step + 4'd1;
              pc   <= last_step ? pc + 4'd1 : pc;
            end
          end
        end
        GROUP_SCAN: begin
          state <= GROUP_SELECT;
        end
        GROUP_SELECT: begin
          step  <= step + 4'd1;
          state <= ISSUE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign running = !cmd_ready;

  // Four patterns of eight cycles, captured in cycles 3 to 6 of each
  // The capture request passes one more register than the pattern, so the
  // partition sees it in the last four cycles that the lanes hold the pattern.
  assign lt_capture = (state == PATTERN) && (count[2:0] >= 3'd3) && (count[2:0] <= 3'd6);

  // Drive the register accesses
  assign last_step = (step == STEP_UNREP);
  assign group     = step - 4'd1;

  // Clamp the group so that the lookup stays inside the nine groups
  assign group_index = (group > 4'd8) ? 4'd8 : group;
  assign register  = (step == STEP_FAIL_PS) ? REG_FAIL_PS :
                     (step == STEP_UNREP)   ? REG_UNREP   :
                     (step >= STEP_RSEL)    ? (REG_RSEL + 5'(step - STEP_RSEL)) :
                                              5'(group);

  assign bus_req   = (state == ISSUE);
  assign bus_we    = (step >= STEP_RSEL);
  assign bus_addr  = {1'b0, pc[3:1], 2'b00, pc[0], register};

  always_comb begin
    bus_wdata = 32'd0;
    if (step == STEP_UNREP) begin
      bus_wdata[8:0] = unrepairable;
    end else if (step == STEP_RSEL + 4'd2) begin
      bus_wdata[5:0] = select[8];
    end else if (step == STEP_RSEL + 4'd1) begin
      bus_wdata = {2'b00, select[7], 2'b00, select[6], 2'b00, select[5], 2'b00, select[4]};
    end else begin
      bus_wdata = {2'b00, select[3], 2'b00, select[2], 2'b00, select[1], 2'b00, select[0]};
    end
  end

  // Keep the parity and spare fail bits of the pseudo-channel
  always_ff @(posedge clk) begin
    if ((state == ISSUE) && bus_done && (step == STEP_FAIL_PS)) begin
      parity_fail <= bus_rdata[8:0];
      spare_fail  <= bus_rdata[24:16];
    end
  end

  // Scan each byte of the code lanes
  always_ff @(posedge clk) begin
    if (state == GROUP_SCAN) begin
      for (int b = 0; b < 4; b++) begin
        byte_any[b]   <= |bus_rdata[8*b +: 8];
        byte_multi[b] <= more_than_one(bus_rdata[8*b +: 8]);
        byte_first[b] <= first_set(bus_rdata[8*b +: 8]);
      end
      scan_parity <= parity_fail[group_index];
      scan_spare  <= spare_fail[group_index];
    end
  end

  // Name the first failing lane, parity last, if the spare is good
  assign group_any   = (|byte_any) || scan_parity;
  assign group_multi = (|byte_multi) || more_than_one({3'd0, byte_any, scan_parity});
  assign group_first = byte_any[0] ? {3'd0, byte_first[0]} :
                       byte_any[1] ? {3'd1, byte_first[1]} :
                       byte_any[2] ? {3'd2, byte_first[2]} :
                       byte_any[3] ? {3'd3, byte_first[3]} : 6'd32;

  always_ff @(posedge clk) begin
    if (state == GROUP_SELECT) begin
      select[group_index]       <= (group_any && !scan_spare) ? group_first + 6'd1 : 6'd0;
      unrepairable[group_index] <= group_any && (group_multi || scan_spare);
    end
  end

  function automatic logic more_than_one(input logic [7:0] bits);
    logic seen;
    logic multi;
    seen  = 1'b0;
    multi = 1'b0;
    for (int i = 0; i < 8; i++) begin
      multi = multi | (seen & bits[i]);
      seen  = seen | bits[i];
    end
    return multi;
  endfunction

  function automatic logic [2:0] first_set(input logic [7:0] bits);
    for (int i = 0; i < 8; i++) begin
      if (bits[i]) begin
        return 3'(i);
      end
    end
    return 3'd0;
  endfunction

endmodule
