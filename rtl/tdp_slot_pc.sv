// Slot booking for one pseudo-channel

module tdp_slot_pc (
  input  logic        clk,
  input  logic        rst_n,

  // Commands in cycle t, and cmd_ready of cycle t registered with them
  input  logic        cmd_rd_valid,
  input  logic [1:0]  cmd_rd_sid,
  input  logic [23:0] cmd_rd_addr,
  input  logic        cmd_wr_valid,
  input  logic [1:0]  cmd_wr_sid,
  input  logic        ready_stage,
  input  logic [7:0]  align,

  // Lane-test capture, for the partition port three cycles later
  input  logic        lt_capture,

  // Pop, in cycle t + 2
  output logic        wr_pop,
  output logic [1:0]  wr_kind,
  output logic [6:0]  wr_entry,
  output logic [1:0]  wr_align,

  // Capture request, in cycle s - 3
  output logic        rd_cap,
  output logic [1:0]  rd_align,
  output logic        rd_poison,

  // Read report from the partition, in cycle t + 15
  input  logic        err_valid,
  input  logic        err_ce,
  input  logic        err_ue,
  input  logic        err_par,

  // Events and counts for the log
  output logic        rd_event_valid,
  output logic [1:0]  rd_event_kind,
  output logic [1:0]  rd_event_sid,
  output logic [23:0] rd_event_addr,
  output logic        count_ce,
  output logic        count_ue,
  output logic        count_par,
  output logic        count_rd_collision,
  output logic        wr_event_valid,
  output logic [1:0]  wr_event_sid,
  output logic [6:0]  wr_event_entry,

  output logic        ignored_rd,
  output logic        ignored_wr,
  output logic        idle
);

  // Cycles from the decision (t + 2) to the returning report (t + 15)
  // The count must stay even, so that the last tag stage holds the tag true.
  localparam int TAG_STAGES = 14;

  localparam logic [1:0] KIND_SEND      = 2'd0;
  localparam logic [1:0] KIND_COLLISION = 2'd1;
  localparam logic [1:0] KIND_DROP      = 2'd2;

  localparam logic [1:0] EVENT_CE        = 2'd0;
  localparam logic [1:0] EVENT_UE        = 2'd1;
  localparam logic [1:0] EVENT_PARITY    = 2'd2;
  localparam logic [1:0] EVENT_COLLISION = 2'd3;

  // Command stage
  logic        rd_valid_q;
  logic [1:0]  rd_sid_q;
  logic [23:0] rd_addr_q;
  logic        wr_valid_q;
  logic [1:0]  wr_sid_q;

  // Booking maps, position k is the slot k cycles ahead
  logic [8:3]  rd_booked;
  logic [1:0]  rd_slot_align [8:3];
  logic [8:3]  rd_slot_poison;
  logic [8:6]  wr_booked;
  logic [6:0]  wr_number;

  // Read tag store, inverted in the even stages
  logic        tag_valid   [TAG_STAGES];
  logic        tag_dropped [TAG_STAGES];
  logic [1:0]  tag_sid     [TAG_STAGES];
  logic [23:0] tag_addr    [TAG_STAGES];

  logic        rd_taken;
  logic [1:0]  rd_slot_offset;
  logic        rd_busy;
  logic        rd_book;
  logic        rd_collide;
  logic        wr_taken;
  logic [1:0]  wr_slot_offset;
  logic        wr_busy;
  logic        wr_book;
  logic        tag_end_valid;
  logic        tag_end_dropped;
  logic        err_any;

  // Register the commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
      wr_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= cmd_rd_valid;
      wr_valid_q <= cmd_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_sid_q  <= cmd_rd_sid;
    rd_addr_q <= cmd_rd_addr;
    wr_sid_q  <= cmd_wr_sid;
  end

  assign ignored_rd = rd_valid_q && !ready_stage;
  assign ignored_wr = wr_valid_q && !ready_stage;

  // Look up the slot of each command
  assign rd_taken       = rd_valid_q && ready_stage;
  assign rd_slot_offset = align[2*rd_sid_q +: 2];
  assign rd_busy        = (rd_slot_offset == 2'd0) ? rd_booked[7] :
                          (rd_slot_offset == 2'd1) ? rd_booked[8] : 1'b0;
  assign rd_book        = rd_taken && !rd_busy;
  assign rd_collide     = rd_taken && rd_busy;

  assign wr_taken       = wr_valid_q && ready_stage;
  assign wr_slot_offset = align[2*wr_sid_q +: 2];
  assign wr_busy        = (wr_slot_offset == 2'd0) ? wr_booked[7] :
                          (wr_slot_offset == 2'd1) ? wr_booked[8] : 1'b0;
  assign wr_book        = wr_taken && !wr_busy;

  // Advance the read map and book or poison
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_booked      <= '0;
      rd_slot_poison <= '0;
      for (int k = 3; k <= 8; k++) begin
        rd_slot_align[k] <= 2'd0;
      end
    end else begin
      rd_booked[3]      <= rd_booked[4] || lt_capture;
      rd_slot_poison[3] <= rd_slot_poison[4];
      rd_slot_align[3]  <= rd_slot_align[4];
      rd_booked[4]      <= rd_booked[5];
      rd_slot_poison[4] <= rd_slot_poison[5];
      rd_slot_align[4]  <= rd_slot_align[5];
      rd_booked[5]      <= rd_booked[6];
      rd_slot_poison[5] <= rd_slot_poison[6];
      rd_slot_align[5]  <= rd_slot_align[6];
      for (int k = 6; k <= 8; k++) begin
        if (rd_book && (rd_slot_offset == 2'(k - 6))) begin
          rd_booked[k]      <= 1'b1;
          rd_slot_poison[k] <= 1'b0;
          rd_slot_align[k]  <= rd_slot_offset;
        end else if (k == 8) begin
          rd_booked[k]      <= 1'b0;
          rd_slot_poison[k] <= 1'b0;
          rd_slot_align[k]  <= 2'd0;
        end else begin
          rd_booked[k]      <= rd_booked[k+1];
          rd_slot_poison[k] <= rd_slot_poison[k+1] || (rd_collide && (rd_slot_offset == 2'(k - 6)));
          rd_slot_align[k]  <= rd_slot_align[k+1];
        end
      end
    end
  end

  assign rd_cap    = rd_booked[3];
  assign rd_align  = rd_slot_align[3];
  assign rd_poison = rd_slot_poison[3];

  // Advance the write map and book
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_booked <= '0;
    end else begin
      wr_booked[6] <= wr_booked[7] || (wr_book && (wr_slot_offset == 2'd0));
      wr_booked[7] <= wr_booked[8] || (wr_book && (wr_slot_offset == 2'd1));
      wr_booked[8] <= wr_book && (wr_slot_offset == 2'd2);
    end
  end

  // Number every write command and send its pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_number <= '0;
      wr_pop    <= 1'b0;
    end else begin
      if (wr_valid_q) begin
        wr_number <= wr_number + 7'd1;
      end
      wr_pop <= wr_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    wr_kind        <= !ready_stage ? KIND_DROP : (wr_busy ? KIND_COLLISION : KIND_SEND);
    wr_entry       <= wr_number;
    wr_align       <= wr_slot_offset;
    wr_event_sid   <= wr_sid_q;
  end

  // Log the dropped write of a collision
  assign wr_event_valid = wr_pop && (wr_kind == KIND_COLLISION);
  assign wr_event_entry = wr_entry;

  // Delay each read's tag until its report returns
  // The stored polarity alternates from stage to stage, so that each stage
  // loads the previous one's inverted flop output without an inverter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < TAG_STAGES; i++) begin
        tag_valid[i]   <= (i % 2 == 0);
        tag_dropped[i] <= (i % 2 == 0);
      end
    end else begin
      tag_valid[0]   <= !rd_taken;
      tag_dropped[0] <= !rd_collide;
      for (int i = 1; i < TAG_STAGES; i++) begin
        tag_valid[i]   <= !tag_valid[i-1];
        tag_dropped[i] <= !tag_dropped[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_sid[0]  <= ~rd_sid_q;
    tag_addr[0] <= ~rd_addr_q;
    for (int i = 1; i < TAG_STAGES; i++) begin
      tag_sid[i]  <= ~tag_sid[i-1];
      tag_addr[i] <= ~tag_addr[i-1];
    end
  end

  // Form the read event, UE before parity before CE
  assign tag_end_valid   = tag_valid[TAG_STAGES-1];
  assign tag_end_dropped = tag_dropped[TAG_STAGES-1];
  assign err_any         = err_valid && (err_ce || err_ue || err_par);

  assign rd_event_valid     = tag_end_valid && (tag_end_dropped || err_any);
  assign rd_event_sid       = tag_sid[TAG_STAGES-1];
  assign rd_event_addr      = tag_addr[TAG_STAGES-1];
  assign rd_event_kind      = tag_end_dropped ? EVENT_COLLISION :
                              err_ue          ? EVENT_UE        :
                              err_par         ? EVENT_PARITY    : EVENT_CE;
  assign count_ce           = err_valid && err_ce;
  assign count_ue           = err_valid && err_ue;
  assign count_par          = err_valid && err_par;
  assign count_rd_collision = tag_end_valid && tag_end_dropped;

  // Report when no booked slot is left
  assign idle = !rd_taken && !wr_taken && (rd_booked == '0) && (wr_booked == '0);

endmodule
