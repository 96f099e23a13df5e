// Ring crossing, core side

module tdp_ring_cdc (
  input  logic        ck_core,
  input  logic        rst_n,

  // Ring side, held while the request is high
  input  logic        cross_req,
  input  logic        cross_we,
  input  logic [11:0] cross_addr,
  input  logic [31:0] cross_wdata,
  output logic        core_ack,
  output logic        core_busy,
  output logic        core_ready,
  output logic [31:0] core_rdata,

  // Register bus
  output logic        bus_req,
  output logic        bus_we,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata
);

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    ACCESS,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   req_sync;

  // Synchronize the request
  tdp_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk  (ck_core),
    .rst_n(rst_n),
    .d    (cross_req),
    .q    (req_sync)
  );

  // Run the four-phase handshake
  // After a core reset the side waits for the request to be low before it reports
  // ready, so that a request cut by the reset is abandoned and never executed late.
  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      state      <= WAIT_LOW;
      core_ready <= 1'b0;
      core_busy  <= 1'b0;
      core_ack   <= 1'b0;
      bus_req    <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!req_sync) begin
            core_ready <= 1'b1;
            state      <= IDLE;
          end
        end
        IDLE: begin
          if (req_sync) begin
            core_busy <= 1'b1;
            bus_req   <= 1'b1;
            state     <= ACCESS;
          end
        end
        ACCESS: begin
          if (bus_done) begin
            bus_req  <= 1'b0;
            core_ack <= 1'b1;
            state    <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          if (!req_sync) begin
            core_ack  <= 1'b0;
            core_busy <= 1'b0;
            state     <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Copy the held request into the core domain
  always_ff @(posedge ck_core) begin
    if ((state == IDLE) && req_sync) begin
      bus_we    <= cross_we;
      bus_addr  <= cross_addr;
      bus_wdata <= cross_wdata;
    end
  end

  // Hold the read data until the next access
  always_ff @(posedge ck_core) begin
    if ((state == ACCESS) && bus_done) begin
      core_rdata <= bus_rdata;
    end
  end

endmodule
