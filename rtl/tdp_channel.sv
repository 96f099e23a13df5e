// Channel partition
module tdp_channel
  import tdp_pkg::*;
(
  input  logic          ck_core,
  input  logic          rst_n,

  input  logic [1:0]    phy_wr_valid,
  input  logic [511:0]  phy_wr_data_n,
  output logic [1:0]    phy_wr_ready,
  output logic [1:0]    phy_rd_valid_n,
  output logic [511:0]  phy_rd_data_n,
  output logic [1:0]    phy_rd_poison_n,
  output logic [1:0]    err_ce,
  output logic [1:0]    err_ue,
  output logic [1:0]    err_par,

  input  logic [1:0]    slot_wr_pop,
  input  logic [3:0]    slot_wr_kind,
  input  logic [13:0]   slot_wr_entry,
  input  logic [3:0]    slot_wr_align,
  input  logic [1:0]    slot_rd_cap,
  input  logic [3:0]    slot_rd_align,
  input  logic [1:0]    slot_rd_poison,

  input  logic          reg_sel,
  input  logic          reg_we,
  input  logic [5:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,

  input  logic          lt_mode,
  input  logic [1:0]    lt_pattern,
  input  logic          lt_clear,

  input  logic          scan_en,
  // Scan chains are stitched after synthesis, so scan_in has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out
);

  logic [1:0][LANES-1:0]  wr_lane;
  logic [1:0][LANES-1:0]  rd_lane;
  logic [1:0][LANES-1:0]  lane_fail;
  logic [1:0][8:0][5:0]   write_select;
  logic [1:0][8:0][5:0]   read_select;

  // Pseudo-channel 0
  tdp_pc u_pc0 (
    .ck             (ck_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .phy_wr_valid   (phy_wr_valid[0]),
    .phy_wr_data_n  (phy_wr_data_n[255:0]),
    .phy_wr_ready   (phy_wr_ready[0]),
    .phy_rd_valid_n (phy_rd_valid_n[0]),
    .phy_rd_data_n  (phy_rd_data_n[255:0]),
    .phy_rd_poison_n(phy_rd_poison_n[0]),
    .err_ce         (err_ce[0]),
    .err_ue         (err_ue[0]),
    .err_par        (err_par[0]),
    .slot_wr_pop    (slot_wr_pop[0]),
    .slot_wr_kind   (slot_wr_kind[1:0]),
    .slot_wr_entry  (slot_wr_entry[6:0]),
    .slot_wr_align  (slot_wr_align[1:0]),
    .slot_rd_cap    (slot_rd_cap[0]),
    .slot_rd_align  (slot_rd_align[1:0]),
    .slot_rd_poison (slot_rd_poison[0]),
    .lt_mode        (lt_mode),
    .lt_pattern     (lt_pattern),
    .write_select   (write_select[0]),
    .read_select    (read_select[0]),
    .wr_lane        (wr_lane[0]),
    .rd_lane        (rd_lane[0]),
    .lane_fail      (lane_fail[0])
  );

  // Pseudo-channel 1
  tdp_pc u_pc1 (
    .ck             (ck_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .phy_wr_valid   (phy_wr_valid[1]),
    .phy_wr_data_n  (phy_wr_data_n[511:256]),
    .phy_wr_ready   (phy_wr_ready[1]),
    .phy_rd_valid_n (phy_rd_valid_n[1]),
    .phy_rd_data_n  (phy_rd_data_n[511:256]),
    .phy_rd_poison_n(phy_rd_poison_n[1]),
    .err_ce         (err_ce[1]),
    .err_ue         (err_ue[1]),
    .err_par        (err_par[1]),
    .slot_wr_pop    (slot_wr_pop[1]),
    .slot_wr_kind   (slot_wr_kind[3:2]),
    .slot_wr_entry  (slot_wr_entry[13:7]),
    .slot_wr_align  (slot_wr_align[3:2]),
    .slot_rd_cap    (slot_rd_cap[1]),
    .slot_rd_align  (slot_rd_align[3:2]),
    .slot_rd_poison (slot_rd_poison[1]),
    .lt_mode        (lt_mode),
    .lt_pattern     (lt_pattern),
    .write_select   (write_select[1]),
    .read_select    (read_select[1]),
    .wr_lane        (wr_lane[1]),
    .rd_lane        (rd_lane[1]),
    .lane_fail      (lane_fail[1])
  );

  // Registers
  tdp_channel_regs u_regs (
    .ck           (ck_core),
    .rst_n        (rst_n),
    .reg_sel      (reg_sel),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .lt_clear     (lt_clear),
    .lane_fail    (lane_fail),
    .write_select (write_select),
    .read_select  (read_select)
  );

  // TSV field
  tdp_tsv_field u_field (
    .ck      (ck_core),
    .wr_lane (wr_lane),
    .rd_lane (rd_lane)
  );

  assign scan_out = '0;

endmodule
