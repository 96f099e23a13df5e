// Register ring node

module tdp_ring_slave (
  input  logic        ck_ring,
  input  logic        rst_n,

  // Ring
  input  logic        ring_in_valid,
  input  logic [49:0] ring_in_frame,
  output logic        ring_out_valid,
  output logic [49:0] ring_out_frame,
  input  logic [3:0]  ring_node_id,

  // Crossing, ring side
  output logic        cross_req,
  output logic        cross_we,
  output logic [11:0] cross_addr,
  output logic [31:0] cross_wdata,
  output logic        cross_down_seen,
  input  logic        core_ack,
  input  logic        core_refuse,
  input  logic        core_busy,
  input  logic        core_ready,
  input  logic [31:0] core_rdata
);

  localparam logic [1:0] KIND_READ   = 2'd0;
  localparam logic [1:0] KIND_WRITE  = 2'd1;
  localparam logic [1:0] KIND_OK     = 2'd2;
  localparam logic [1:0] KIND_ERROR  = 2'd3;

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    ACCESS,
    ANSWER
  } state_t;

  state_t      state;
  logic [1:0]  settle_count;
  logic        ack_sync;
  logic        refuse_sync;
  logic        busy_sync;
  logic        ready_sync;
  logic        answer_error;
  logic [31:0] answer_data;

  logic [3:0]  in_node;
  logic [1:0]  in_kind;
  logic        is_request;
  logic        node_free;
  logic        take;
  logic        send_answer;
  logic [49:0] answer_frame;

  // Synchronize the core side's status
  tdp_sync #(
    .WIDTH(4)
  ) u_sync (
    .clk  (ck_ring),
    .rst_n(rst_n),
    .d    ({core_ack, core_refuse, core_busy, core_ready}),
    .q    ({ack_sync, refuse_sync, busy_sync, ready_sync})
  );

  // Tell the core side that the node has seen it not ready
  // After a core reset the core side stays not ready until this comes back, so
  // a ready level that the node still holds from before the reset never lets a
  // request through to a core that has already started again.
  always_ff @(posedge ck_ring) begin
    if (!rst_n) begin
      cross_down_seen <= 1'b1;
    end else begin
      cross_down_seen <= !ready_sync;
    end
  end

  // Decode the incoming frame
  assign in_node     = ring_in_frame[49:46];
  assign in_kind     = ring_in_frame[45:44];
  assign is_request  = ring_in_valid && (in_node == ring_node_id) &&
                       ((in_kind == KIND_READ) || (in_kind == KIND_WRITE));
  assign node_free   = !ack_sync && !refuse_sync && !busy_sync;

  // A request that arrives while the answer waits is taken, and its slot carries the answer
  assign take        = is_request && node_free && ((state == IDLE) || (state == ANSWER));
  assign send_answer = (state == ANSWER) && (!ring_in_valid || take);

  assign answer_frame = {ring_node_id, answer_error ? KIND_ERROR : KIND_OK, cross_addr, answer_data};

  // Forward, drop a taken request or insert the answer
  // Frames go on unchanged while the node is in reset, so that the master
  // retries its requests.
  always_ff @(posedge ck_ring) begin
    if (!rst_n) begin
      ring_out_valid <= ring_in_valid;
    end else begin
      ring_out_valid <= send_answer || (ring_in_valid && !take);
    end
  end

  always_ff @(posedge ck_ring) begin
    ring_out_frame <= send_answer ? answer_frame : ring_in_frame;
  end

  // Sequence one access at a time
  // After a ring reset the node waits three cycles, so that the status of an access
  // that was abandoned by the reset has passed the synchronizer before the next request.
  always_ff @(posedge ck_ring) begin
    if (!rst_n) begin
      state        <= SETTLE;
      settle_count <= '0;
      cross_req    <= 1'b0;
      answer_error <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd2) begin
            state <= IDLE;
          end
        end
        IDLE, ANSWER: begin
          if (take) begin
            if (ready_sync) begin
              cross_req <= 1'b1;
              state     <= ACCESS;
            end else begin
              answer_error <= 1'b1;
              state        <= ANSWER;
            end
          end else if (send_answer) begin
            state <= IDLE;
          end
        end

        // The core side answers every request, refused ones included, so the
        // kind comes from what the core did and never from the ready level.
        ACCESS: begin
          if (ack_sync) begin
            cross_req    <= 1'b0;
            answer_error <= 1'b0;
            state        <= ANSWER;
          end else if (refuse_sync) begin
            cross_req    <= 1'b0;
            answer_error <= 1'b1;
            state        <= ANSWER;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the request fields until the access ends
  always_ff @(posedge ck_ring) begin
    if (take) begin
      cross_we    <= (in_kind == KIND_WRITE);
      cross_addr  <= ring_in_frame[43:32];
      cross_wdata <= ring_in_frame[31:0];
    end
  end

  // Capture the read data with the acknowledge
  always_ff @(posedge ck_ring) begin
    if (take) begin
      answer_data <= '0;
    end else if ((state == ACCESS) && ack_sync && !cross_we) begin
      answer_data <= core_rdata;
    end
  end

endmodule
