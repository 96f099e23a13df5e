// Core register bus

module tdp_reg_bus (
  input  logic         clk,
  input  logic         rst_n,

  // Lane test, served first
  input  logic         lt_req,
  input  logic         lt_we,
  input  logic [11:0]  lt_addr,
  input  logic [31:0]  lt_wdata,
  output logic         lt_done,

  // Register ring
  input  logic         ring_req,
  input  logic         ring_we,
  input  logic [11:0]  ring_addr,
  input  logic [31:0]  ring_wdata,
  output logic         ring_done,

  // Read data with either done
  output logic [31:0]  rdata,

  // Partitions, through one spine stage each way
  output logic [7:0]   part_sel,
  output logic         part_we,
  output logic [5:0]   part_addr,
  output logic [31:0]  part_wdata,
  input  logic [255:0] part_rdata,

  // Top registers
  output logic         top_sel,
  output logic         top_we,
  output logic [7:0]   top_addr,
  output logic [31:0]  top_wdata,
  input  logic [31:0]  top_rdata
);

  // Read data returns three cycles after the select leaves this unit
  localparam logic [1:0] RETURN_CYCLE = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t      state;
  logic [1:0]  wait_count;
  logic        owner_lane_test;
  logic        target_top;
  logic        target_part;
  logic [2:0]  target_channel;

  logic        grant;
  logic        grant_lane_test;
  logic        req_we;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        valid_top;
  logic        valid_part;
  logic [31:0] part_word;

  // Pick the requester
  assign grant           = (state == IDLE) && (lt_req || ring_req);
  assign grant_lane_test = lt_req;
  assign req_we          = grant_lane_test ? lt_we    : ring_we;
  assign req_addr        = grant_lane_test ? lt_addr  : ring_addr;
  assign req_wdata       = grant_lane_test ? lt_wdata : ring_wdata;

  // Decode the address
  assign valid_top  = req_addr[11] && (req_addr[10:8] == 3'd0);
  assign valid_part = !req_addr[11] && (req_addr[7:6] == 2'd0);

  // Sequence one access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      lt_done   <= 1'b0;
      ring_done <= 1'b0;
      part_sel  <= '0;
      top_sel   <= 1'b0;
    end else begin
      lt_done   <= 1'b0;
      ring_done <= 1'b0;
      part_sel  <= '0;
      top_sel   <= 1'b0;
      case (state)
        IDLE: begin
          if (grant) begin
            part_sel <= valid_part ? (8'd1 << req_addr[10:8]) : 8'd0;
            top_sel  <= valid_top;
            state    <= WAIT;
          end
        end
        WAIT: begin
          if (wait_count == RETURN_CYCLE) begin
            lt_done   <= owner_lane_test;
            ring_done <= !owner_lane_test;
            state     <= DONE;
          end
        end
        DONE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Count the cycles to the returning read data
  always_ff @(posedge clk) begin
    if (grant) begin
      wait_count <= 2'd0;
    end else begin
      wait_count <= wait_count + 2'd1;
    end
  end

  // Hold the access fields
  always_ff @(posedge clk) begin
    if (grant) begin
      owner_lane_test <= grant_lane_test;
      target_top      <= valid_top;
      target_part     <= valid_part;
      target_channel  <= req_addr[10:8];
      part_we         <= req_we;
      part_addr       <= req_addr[5:0];
      part_wdata      <= req_wdata;
      top_we          <= req_we;
      top_addr        <= req_addr[7:0];
      top_wdata       <= req_wdata;
    end
  end

  // Select the returning word, unused addresses read 0
  assign part_word = part_rdata[32*target_channel +: 32];

  always_ff @(posedge clk) begin
    if ((state == WAIT) && (wait_count == RETURN_CYCLE)) begin
      rdata <= target_top ? top_rdata : (target_part ? part_word : 32'd0);
    end
  end

endmodule
