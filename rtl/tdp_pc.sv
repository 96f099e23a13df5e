// Pseudo-channel slice
module tdp_pc
  import tdp_pkg::*;
(
  input  logic               ck,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               phy_wr_valid,
  input  logic [255:0]       phy_wr_data_n,
  output logic               phy_wr_ready,
  output logic               phy_rd_valid_n,
  output logic [255:0]       phy_rd_data_n,
  output logic               phy_rd_poison_n,
  output logic               err_ce,
  output logic               err_ue,
  output logic               err_par,

  input  logic               slot_wr_pop,
  input  logic [1:0]         slot_wr_kind,
  input  logic [6:0]         slot_wr_entry,
  input  logic [1:0]         slot_wr_align,
  input  logic               slot_rd_cap,
  input  logic [1:0]         slot_rd_align,
  input  logic               slot_rd_poison,

  input  logic               lt_mode,
  input  logic [1:0]         lt_pattern,
  input  logic [8:0][5:0]    write_select,
  input  logic [8:0][5:0]    read_select,

  output logic [LANES-1:0]   wr_lane,
  input  logic [LANES-1:0]   rd_lane,
  output logic [LANES-1:0]   lane_fail
);

  logic [1:0]            bank_ce;
  logic [1:0]            bank_we;
  logic [1:0][5:0]       bank_addr;
  logic [255:0]          bank_wdata;
  logic [255:0]          bank0_rdata;
  logic [255:0]          bank1_rdata;
  logic                  insert_bank;
  logic [2:0]            insert_data;
  logic [2:0]            insert_slot;
  logic [2:0]            insert_poison;
  logic                  slot_valid;
  logic                  slot_poison;
  logic [3:0][71:0]      slot_word;

  logic [LANES-1:0]      capture_lane;
  logic                  capture_valid;
  logic [1:0]            capture_align;
  logic                  capture_poison;
  logic                  check_valid;
  logic [1:0]            check_align;
  logic                  check_poison;
  logic [3:0][63:0]      check_data;
  logic [3:0][7:0]       check_syndrome;
  logic                  check_parity_fail;

  // Write path
  tdp_wr_stage u_stage (
    .ck            (ck),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .phy_wr_valid  (phy_wr_valid),
    .phy_wr_data_n (phy_wr_data_n),
    .phy_wr_ready  (phy_wr_ready),
    .slot_wr_pop   (slot_wr_pop),
    .slot_wr_kind  (slot_wr_kind),
    .slot_wr_entry (slot_wr_entry),
    .slot_wr_align (slot_wr_align),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .insert_bank   (insert_bank),
    .insert_data   (insert_data),
    .insert_slot   (insert_slot),
    .insert_poison (insert_poison)
  );

  tdp_sram_64x256 u_bank0 (
    .clk   (ck),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata),
    .rdata (bank0_rdata)
  );

  tdp_sram_64x256 u_bank1 (
    .clk   (ck),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata),
    .rdata (bank1_rdata)
  );

  tdp_wr_encode u_encode (
    .ck            (ck),
    .rst_n         (rst_n),
    .bank0_rdata   (bank0_rdata),
    .bank1_rdata   (bank1_rdata),
    .insert_bank   (insert_bank),
    .insert_data   (insert_data),
    .insert_slot   (insert_slot),
    .insert_poison (insert_poison),
    .slot_valid    (slot_valid),
    .slot_poison   (slot_poison),
    .slot_word     (slot_word)
  );

  tdp_wr_lanes u_lanes (
    .ck           (ck),
    .rst_n        (rst_n),
    .slot_valid   (slot_valid),
    .slot_poison  (slot_poison),
    .slot_word    (slot_word),
    .write_select (write_select),
    .lt_mode      (lt_mode),
    .lt_pattern   (lt_pattern),
    .wr_lane      (wr_lane)
  );

  // Read path
  tdp_rd_capture u_capture (
    .ck             (ck),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .slot_rd_cap    (slot_rd_cap),
    .slot_rd_align  (slot_rd_align),
    .slot_rd_poison (slot_rd_poison),
    .lt_mode        (lt_mode),
    .lt_pattern     (lt_pattern),
    .rd_lane        (rd_lane),
    .capture_lane   (capture_lane),
    .capture_valid  (capture_valid),
    .capture_align  (capture_align),
    .capture_poison (capture_poison),
    .lane_fail      (lane_fail)
  );

  tdp_rd_repair u_repair (
    .ck                (ck),
    .rst_n             (rst_n),
    .capture_lane      (capture_lane),
    .capture_valid     (capture_valid),
    .capture_align     (capture_align),
    .capture_poison    (capture_poison),
    .read_select       (read_select),
    .check_valid       (check_valid),
    .check_align       (check_align),
    .check_poison      (check_poison),
    .check_data        (check_data),
    .check_syndrome    (check_syndrome),
    .check_parity_fail (check_parity_fail)
  );

  tdp_rd_align u_align (
    .ck                (ck),
    .rst_n             (rst_n),
    .check_valid       (check_valid),
    .check_align       (check_align),
    .check_poison      (check_poison),
    .check_data        (check_data),
    .check_syndrome    (check_syndrome),
    .check_parity_fail (check_parity_fail),
    .phy_rd_valid_n    (phy_rd_valid_n),
    .phy_rd_data_n     (phy_rd_data_n),
    .phy_rd_poison_n   (phy_rd_poison_n),
    .err_ce            (err_ce),
    .err_ue            (err_ue),
    .err_par           (err_par)
  );

endmodule
