// Read correction and realignment
module tdp_rd_align
  import tdp_pkg::*;
(
  input  logic               ck,
  input  logic               rst_n,

  input  logic               check_valid,
  input  logic [1:0]         check_align,
  input  logic               check_poison,
  input  logic [3:0][63:0]   check_data,
  input  logic [3:0][7:0]    check_syndrome,
  input  logic               check_parity_fail,

  output logic               phy_rd_valid_n,
  output logic [255:0]       phy_rd_data_n,
  output logic               phy_rd_poison_n,
  output logic               err_ce,
  output logic               err_ue,
  output logic               err_par
);

  logic [255:0]     fixed_data;
  logic [3:0]       word_ce;
  logic [3:0]       word_ue;
  logic [3:0]       beat_flags;
  logic [2:0]       insert;

  // Hold stages 2 and 1, then the port stage
  logic [255:0]     hold2_data;
  logic [3:0]       hold2_flags;
  logic             hold2_valid;
  logic [255:0]     hold1_data;
  logic [3:0]       hold1_flags;
  logic             hold1_valid;
  logic [255:0]     port_data;
  logic             port_poison;
  logic [2:0]       port_errors_n;
  logic             port_valid;

  // Correct four words
  for (genvar index = 0; index < WORDS; index++) begin : g_word
    tdp_ecc_correct u_correct (
      .data          (check_data[index]),
      .syndrome      (check_syndrome[index]),
      .corrected     (fixed_data[64 * index +: 64]),
      .correctable   (word_ce[index]),
      .uncorrectable (word_ue[index])
    );
  end

  // Flags in order: poison, CE, UE, parity
  assign beat_flags = {(|word_ue) || check_poison, |word_ce, |word_ue, check_parity_fail};

  // Enter at stage 2 - align so every beat leaves a fixed time after its command
  assign insert[0] = check_valid && (check_align == 2'd2);
  assign insert[1] = check_valid && (check_align == 2'd1);
  assign insert[2] = check_valid && (check_align == 2'd0);

  // Fill the port stage
  // The kit's flops have only an inverted output, so the beat is held true and
  // leaves inverted, and the error flags are held inverted and leave true.
  always_ff @(posedge ck) begin
    if (!rst_n) begin
      hold2_valid <= 1'b0;
      hold1_valid <= 1'b0;
      port_valid <= 1'b0;
      port_poison <= 1'b0;
      port_errors_n <= '1;
    end
    else begin
      hold2_valid <= insert[2];
      hold1_valid <= insert[1] || hold2_valid;
      port_valid <= insert[0] || hold1_valid;
      if (insert[0]) begin
        port_poison <= beat_flags[3];
        port_errors_n <= ~beat_flags[2:0];
      end
      else if (hold1_valid) begin
        port_poison <= hold1_flags[3];
        port_errors_n <= ~hold1_flags[2:0];
      end
      else begin
        port_poison <= 1'b0;
        port_errors_n <= '1;
      end
    end
  end

  always_ff @(posedge ck) begin
    hold2_data <= fixed_data;
    hold2_flags <= beat_flags;
    hold1_data <= insert[1] ? fixed_data : hold2_data;
    hold1_flags <= insert[1] ? beat_flags : hold2_flags;
  end

  // Keep the last beat on the port while no beat is valid
  always_ff @(posedge ck) begin
    if (insert[0]) begin
      port_data <= fixed_data;
    end
    else if (hold1_valid) begin
      port_data <= hold1_data;
    end
  end

  assign phy_rd_valid_n = !port_valid;
  assign phy_rd_data_n = ~port_data;
  assign phy_rd_poison_n = !port_poison;
  assign err_ce = !port_errors_n[2];
  assign err_ue = !port_errors_n[1];
  assign err_par = !port_errors_n[0];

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

  // Beats never meet in the hold stages
  hold1_free: assert property (@(posedge ck) disable iff ((rst_n !== 1'b1) || (reset_cycles != 4'd8))
    !insert[1] || !hold2_valid);
  port_free: assert property (@(posedge ck) disable iff ((rst_n !== 1'b1) || (reset_cycles != 4'd8))
    !insert[0] || !hold1_valid);
  align_legal: assert property (@(posedge ck) disable iff ((rst_n !== 1'b1) || (reset_cycles != 4'd8))
    !check_valid || (check_align != 2'd3));

endmodule
