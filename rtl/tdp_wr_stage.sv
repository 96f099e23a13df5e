// Write staging control
module tdp_wr_stage
  import tdp_pkg::*;
(
  input  logic               ck,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               phy_wr_valid,
  input  logic [255:0]       phy_wr_data_n,
  output logic               phy_wr_ready,

  input  logic               slot_wr_pop,
  input  logic [1:0]         slot_wr_kind,
  input  logic [6:0]         slot_wr_entry,
  input  logic [1:0]         slot_wr_align,

  output logic [1:0]         bank_ce,
  output logic [1:0]         bank_we,
  output logic [1:0][5:0]    bank_addr,
  output logic [255:0]       bank_wdata,

  output logic               insert_bank,
  output logic [2:0]         insert_data,
  output logic [2:0]         insert_slot,
  output logic [2:0]         insert_poison
);

  localparam int DEPTH = 3;

  // Write FIFO
  logic [DEPTH-1:0]   fill_select;
  logic [DEPTH-1:0]   head_select;
  logic [1:0]         fifo_count;
  logic [255:0]       fifo_data_n [DEPTH];

  // Counts and credits
  logic [6:0]         write_entry;
  logic signed [15:0] ahead_count;
  logic               credit_n;
  logic               credit;
  logic               credit_prior;
  logic               credit_due;

  // Pop register
  logic               pop_read;
  logic               pop_slot;
  logic               pop_poison;
  logic [6:0]         pop_entry;
  logic [1:0]         pop_align;

  logic               head_valid;
  logic               write_stall;
  logic               beat_late;
  logic               write_retire;
  logic               write_store;
  logic               entry_filled;
  logic               pop_data;
  logic               pop_slot_next;
  logic               pop_poison_next;
  logic [1:0]         count_next;
  logic [1:0]         count_bound;
  logic               stall_next;
  logic [2:0]         window;
  logic signed [16:0] held_count;
  logic               room_next;
  logic               credit_next;

  // Fate of the beat at the FIFO head
  assign head_valid = (fifo_count != 2'd0);
  assign write_stall = head_valid && pop_read && (pop_entry[0] == write_entry[0]);
  assign beat_late = !ahead_count[15] && (ahead_count != 16'sd0);
  assign write_retire = head_valid && !write_stall;
  assign write_store = write_retire && !beat_late;

  // Fill state of the entry popped now
  assign entry_filled = ahead_count[15] || ((ahead_count == 16'sd0) && write_store);
  assign pop_data = slot_wr_pop && (slot_wr_kind == POP_DATA) && entry_filled;
  assign pop_slot_next = slot_wr_pop && (slot_wr_kind != POP_DROP);
  assign pop_poison_next = slot_wr_pop && ((slot_wr_kind == POP_COLLISION) || ((slot_wr_kind == POP_DATA) && !entry_filled));

  // Credit for the next cycle
  // The beat of a credit enters the FIFO three edges later, and the head can
  // wait at most every other cycle, so a window of four fits three entries.
  // The credit due now stands in for this cycle's push, which keeps the push
  // pin at the end of its spine wire away from the credit flop.
  assign count_next = fifo_count + 2'(phy_wr_valid) - 2'(write_retire);
  assign count_bound = fifo_count + 2'(credit_due) - 2'(write_retire);
  assign stall_next = (count_bound != 2'd0) && pop_data && (slot_wr_entry[0] == (write_entry[0] ^ write_retire));
  assign window = 3'(count_bound) + 3'(credit_prior) + 3'(credit) + 3'(stall_next);
  assign held_count = 17'(fifo_count) + 17'(credit_due) + 17'(credit_prior) + 17'(credit) - 17'(ahead_count);
  assign room_next = slot_wr_pop ? (held_count <= 17'sd128) : (held_count <= 17'sd127);
  assign credit_next = room_next && (window <= 3'd4);

  // Control registers
  always_ff @(posedge ck) begin
    if (!rst_n) begin
      fill_select <= DEPTH'(1);
      head_select <= DEPTH'(1);
      fifo_count <= '0;
      write_entry <= '0;
      ahead_count <= '0;
      credit_n <= 1'b1;
      credit_prior <= 1'b0;
      credit_due <= 1'b0;
      pop_read <= 1'b0;
      pop_slot <= 1'b0;
      pop_poison <= 1'b0;
      insert_data <= '0;
      insert_slot <= '0;
      insert_poison <= '0;
    end
    else begin
      if (phy_wr_valid) begin
        fill_select <= {fill_select[DEPTH-2:0], fill_select[DEPTH-1]};
      end
      if (write_retire) begin
        head_select <= {head_select[DEPTH-2:0], head_select[DEPTH-1]};
      end
      fifo_count <= count_next;
      write_entry <= write_entry + 7'(write_retire);
      ahead_count <= ahead_count + 16'(slot_wr_pop) - 16'(write_retire);
      credit_n <= !credit_next;
      credit_prior <= credit;
      credit_due <= credit_prior;
      pop_read <= pop_data;
      pop_slot <= pop_slot_next;
      pop_poison <= pop_poison_next;
      for (int stage = 0; stage < 3; stage++) begin
        insert_data[stage] <= pop_read && (pop_align == 2'(stage));
        insert_slot[stage] <= pop_slot && (pop_align == 2'(stage));
        insert_poison[stage] <= pop_poison && (pop_align == 2'(stage));
      end
    end
  end

  // Store each push in its FIFO entry
  // The entries keep the beat inverted as it arrives, so the SRAM takes it
  // true from the flops' inverted outputs without an inverter. The free entry
  // at the tail loads the pins in every cycle and the tail moves on only with a
  // push, so that the push pin reaches flops alone and no clock gate enable.
  // A full FIFO lends its head entry to the tail in the cycle the head leaves.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_fifo
    logic         fill_clk;
    logic [255:0] entry_n;

    tdp_clock_gate u_fill_gate (
      .clk         (ck),
      .enable      (fill_select[slot] && ((fifo_count != 2'(DEPTH)) || write_retire)),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      entry_n <= phy_wr_data_n;
    end

    assign fifo_data_n[slot] = entry_n;
  end

  // Select the head for the SRAM
  always_comb begin
    bank_wdata = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      bank_wdata = bank_wdata | ({256{head_select[slot]}} & ~fifo_data_n[slot]);
    end
  end

  always_ff @(posedge ck) begin
    pop_entry <= slot_wr_entry;
    pop_align <= slot_wr_align;
    insert_bank <= pop_entry[0];
  end

  // Bank ports; a read and a store never meet on one bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic read_here;
    logic store_here;
    assign read_here = pop_read && (pop_entry[0] == 1'(bank));
    assign store_here = write_store && (write_entry[0] == 1'(bank));
    assign bank_ce[bank] = read_here || store_here;
    assign bank_we[bank] = store_here;
    assign bank_addr[bank] = read_here ? pop_entry[6:1] : write_entry[6:1];
  end

  // Hold the credit inverted, so the port is driven straight from the flop
  assign credit = !credit_n;
  assign phy_wr_ready = credit;

  // Assertions count from the first reset of eight cycles. Before it the
  // state is arbitrary, and so are the inputs, whose registers upstream may
  // still hold their start values; those can pull rst_n low for a few
  // cycles only, not for eight.
  logic [3:0] reset_cycles = 4'd0;
  always_ff @(posedge ck) begin
    if ((rst_n == 1'b0) && (reset_cycles != 4'd8)) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  // Interface invariants
  pop_entry_order: assert property (@(posedge ck) disable iff ((rst_n !== 1'b1) || (reset_cycles != 4'd8))
    !slot_wr_pop || (slot_wr_entry == write_entry + ahead_count[6:0]));
  pop_kind_legal: assert property (@(posedge ck) disable iff ((rst_n !== 1'b1) || (reset_cycles != 4'd8))
    !slot_wr_pop || (slot_wr_kind != 2'd3));
  pop_align_legal: assert property (@(posedge ck) disable iff ((rst_n !== 1'b1) || (reset_cycles != 4'd8))
    !pop_slot_next || (slot_wr_align != 2'd3));
  ahead_in_range: assert property (@(posedge ck) disable iff ((rst_n !== 1'b1) || (reset_cycles != 4'd8))
    !slot_wr_pop || (ahead_count != 16'sh7FFF));
  stall_never_late: assert property (@(posedge ck) disable iff ((rst_n !== 1'b1) || (reset_cycles != 4'd8))
    !write_stall || !beat_late);
  push_has_credit: assert property (@(posedge ck) disable iff ((rst_n !== 1'b1) || (reset_cycles != 4'd8))
    !phy_wr_valid || credit_due);
  fifo_no_overflow: assert property (@(posedge ck) disable iff ((rst_n !== 1'b1) || (reset_cycles != 4'd8))
    !phy_wr_valid || write_retire || (fifo_count != 2'(DEPTH)));
  staging_no_overflow: assert property (@(posedge ck) disable iff ((rst_n !== 1'b1) || (reset_cycles != 4'd8))
    held_count <= 17'sd128);

endmodule
