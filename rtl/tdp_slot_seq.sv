// Die-slot sequencer

module tdp_slot_seq (
  input  logic         clk,
  input  logic         rst_n,

  // Command ports
  input  logic [15:0]  cmd_rd_valid,
  input  logic [31:0]  cmd_rd_sid,
  input  logic [383:0] cmd_rd_addr,
  input  logic [15:0]  cmd_wr_valid,
  input  logic [31:0]  cmd_wr_sid,
  input  logic         cmd_ready,
  input  logic [7:0]   align,

  // Lane-test captures on every pseudo-channel
  input  logic         lt_capture,

  // Slot controls, per pseudo-channel, two spine stages ahead of the partition
  output logic [15:0]  slot_wr_pop,
  output logic [31:0]  slot_wr_kind,
  output logic [111:0] slot_wr_entry,
  output logic [31:0]  slot_wr_align,
  output logic [15:0]  slot_rd_cap,
  output logic [31:0]  slot_rd_align,
  output logic [15:0]  slot_rd_poison,

  // Read reports, one spine stage after the partition
  input  logic [15:0]  err_valid,
  input  logic [15:0]  err_ce,
  input  logic [15:0]  err_ue,
  input  logic [15:0]  err_par,

  // Events and counts for the log
  output logic [15:0]  rd_event_valid,
  output logic [31:0]  rd_event_kind,
  output logic [31:0]  rd_event_sid,
  output logic [383:0] rd_event_addr,
  output logic [15:0]  count_ce,
  output logic [15:0]  count_ue,
  output logic [15:0]  count_par,
  output logic [15:0]  count_rd_collision,
  output logic [15:0]  wr_event_valid,
  output logic [31:0]  wr_event_sid,
  output logic [111:0] wr_event_entry,

  output logic [31:0]  ignored,
  output logic         idle
);

  logic        ready_stage;
  logic [15:0] pc_idle;

  // Register cmd_ready with the commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_stage <= 1'b0;
    end else begin
      ready_stage <= cmd_ready;
    end
  end

  // Book the slots of each pseudo-channel
  for (genvar pc = 0; pc < 16; pc++) begin : g_pc
    tdp_slot_pc u_slot_pc (
      .clk               (clk),
      .rst_n             (rst_n),
      .cmd_rd_valid      (cmd_rd_valid[pc]),
      .cmd_rd_sid        (cmd_rd_sid[2*pc +: 2]),
      .cmd_rd_addr       (cmd_rd_addr[24*pc +: 24]),
      .cmd_wr_valid      (cmd_wr_valid[pc]),
      .cmd_wr_sid        (cmd_wr_sid[2*pc +: 2]),
      .ready_stage       (ready_stage),
      .align             (align),
      .lt_capture        (lt_capture),
      .wr_pop            (slot_wr_pop[pc]),
      .wr_kind           (slot_wr_kind[2*pc +: 2]),
      .wr_entry          (slot_wr_entry[7*pc +: 7]),
      .wr_align          (slot_wr_align[2*pc +: 2]),
      .rd_cap            (slot_rd_cap[pc]),
      .rd_align          (slot_rd_align[2*pc +: 2]),
      .rd_poison         (slot_rd_poison[pc]),
      .err_valid         (err_valid[pc]),
      .err_ce            (err_ce[pc]),
      .err_ue            (err_ue[pc]),
      .err_par           (err_par[pc]),
      .rd_event_valid    (rd_event_valid[pc]),
      .rd_event_kind     (rd_event_kind[2*pc +: 2]),
      .rd_event_sid      (rd_event_sid[2*pc +: 2]),
      .rd_event_addr     (rd_event_addr[24*pc +: 24]),
      .count_ce          (count_ce[pc]),
      .count_ue          (count_ue[pc]),
      .count_par         (count_par[pc]),
      .count_rd_collision(count_rd_collision[pc]),
      .wr_event_valid    (wr_event_valid[pc]),
      .wr_event_sid      (wr_event_sid[2*pc +: 2]),
      .wr_event_entry    (wr_event_entry[7*pc +: 7]),
      .ignored_rd        (ignored[2*pc]),
      .ignored_wr        (ignored[2*pc+1]),
      .idle              (pc_idle[pc])
    );
  end

  // Gather the idle flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= &pc_idle;
    end
  end

endmodule
