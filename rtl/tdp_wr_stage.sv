// Write staging control
module tdp_wr_stage
  import tdp_pkg::*;
(
  input  logic               ck,
  input  logic               rst_n,

  input  logic               phy_wr_valid,
  input  logic [255:0]       phy_wr_data,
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

  // W0 and the counts
  logic               write_valid;
  logic [255:0]       write_data;
  logic [6:0]         write_entry;
  logic signed [15:0] ahead_count;
  logic               ready;
  logic               ready_n;

  // Pop register
  logic               pop_read;
  logic               pop_slot;
  logic               pop_poison;
  logic [6:0]         pop_entry;
  logic [1:0]         pop_align;

  logic               write_stall;
  logic               beat_late;
  logic               write_retire;
  logic               write_store;
  logic               accept;
  logic               entry_filled;
  logic               pop_data;
  logic               pop_slot_next;
  logic               pop_poison_next;
  logic               write_valid_next;
  logic               stall_next;
  logic signed [16:0] held_count;
  logic               room_next;
  logic               ready_next;

  // Fate of the beat in W0
  assign write_stall = write_valid && pop_read && (pop_entry[0] == write_entry[0]);
  assign beat_late = !ahead_count[15] && (ahead_count != 16'sd0);
  assign write_retire = write_valid && !write_stall;
  assign write_store = write_retire && !beat_late;
  assign accept = phy_wr_valid && ready;

  // Fill state of the entry popped now
  assign entry_filled = ahead_count[15] || ((ahead_count == 16'sd0) && write_store);
  assign pop_data = slot_wr_pop && (slot_wr_kind == POP_DATA) && entry_filled;
  assign pop_slot_next = slot_wr_pop && (slot_wr_kind != POP_DROP);
  assign pop_poison_next = slot_wr_pop && ((slot_wr_kind == POP_COLLISION) || ((slot_wr_kind == POP_DATA) && !entry_filled));

  // Ready for the next cycle, from next-state values only
  assign write_valid_next = accept || write_stall;
  assign stall_next = write_valid_next && pop_data && (slot_wr_entry[0] == (write_entry[0] ^ write_retire));
  assign held_count = 17'(write_valid) - 17'(ahead_count);

  always_comb begin
    case ({accept, slot_wr_pop})
      2'b10: room_next = (held_count <= 17'sd126);
      2'b01: room_next = (held_count <= 17'sd128);
      default: room_next = (held_count <= 17'sd127);
    endcase
  end

  assign ready_next = room_next && !stall_next;

  // Control registers
  always_ff @(posedge ck) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_entry <= '0;
      ahead_count <= '0;
      ready_n <= 1'b1;
      pop_read <= 1'b0;
      pop_slot <= 1'b0;
      pop_poison <= 1'b0;
      insert_data <= '0;
      insert_slot <= '0;
      insert_poison <= '0;
    end
    else begin
      write_valid <= write_valid_next;
      write_entry <= write_entry + 7'(write_retire);
      ahead_count <= ahead_count + 16'(slot_wr_pop) - 16'(write_retire);
      ready_n <= !ready_next;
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

  // Load W0 whenever ready
  // The data enable comes from the ready register alone, so the port's valid
  // drives only the valid flag and not the 256 data enables.
  always_ff @(posedge ck) begin
    if (ready) begin
      write_data <= phy_wr_data;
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

  assign bank_wdata = write_data;
  // Hold ready inverted, so the port is driven straight from the flop
  assign ready = !ready_n;
  assign phy_wr_ready = ready;

  // Interface invariants
  pop_entry_order: assert property (@(posedge ck) disable iff (rst_n !== 1'b1)
    !slot_wr_pop || (slot_wr_entry == write_entry + ahead_count[6:0]));
  pop_kind_legal: assert property (@(posedge ck) disable iff (rst_n !== 1'b1)
    !slot_wr_pop || (slot_wr_kind != 2'd3));
  pop_align_legal: assert property (@(posedge ck) disable iff (rst_n !== 1'b1)
    !pop_slot_next || (slot_wr_align != 2'd3));
  ahead_in_range: assert property (@(posedge ck) disable iff (rst_n !== 1'b1)
    !slot_wr_pop || (ahead_count != 16'sh7FFF));
  stall_never_late: assert property (@(posedge ck) disable iff (rst_n !== 1'b1)
    !write_stall || !beat_late);

endmodule
