// Ring crossing, core side

module tdp_ring_cdc (
  input  logic        ck_core,
  input  logic        rst_n,

  // Ring side, held while the request is high
  input  logic        cross_req,
  input  logic        cross_we,
  input  logic [11:0] cross_addr,
  input  logic [31:0] cross_wdata,
  input  logic        cross_down_seen,
  output logic        core_ack,
  output logic        core_refuse,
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
  logic   down_seen_sync;

  // Synchronize the request
  // The request's synchronizer has no reset, so that a request held across a
  // core reset is seen, and refused, in the first cycle after it.
  tdp_sync #(
    .WIDTH(1),
    .RESET(1'b0)
  ) u_sync (
    .clk  (ck_core),
    .rst_n(rst_n),
    .d    (cross_req),
    .q    (req_sync)
  );

  tdp_sync #(
    .WIDTH(1)
  ) u_down_sync (
    .clk  (ck_core),
    .rst_n(rst_n),
    .d    (cross_down_seen),
    .q    (down_seen_sync)
  );

  // Run the four-phase handshake
  // After a core reset the side reports ready only once the request is low and
  // the ring side has seen it not ready. The acknowledge of a performed access
  // survives the reset until the request falls, so its answer stays kind 2.
  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      state      <= WAIT_LOW;
      core_ready <= 1'b0;
      core_busy  <= 1'b0;
      bus_req    <= 1'b0;
      if (!req_sync) begin
        core_ack <= 1'b0;
      end
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!req_sync) begin
            core_ack <= 1'b0;
          end
          if (!req_sync && down_seen_sync) begin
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

  // Refuse a request met in reset or before the side is ready again
  always_ff @(posedge ck_core) begin
    core_refuse <= req_sync && !core_ack && (!rst_n || (state == WAIT_LOW));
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
