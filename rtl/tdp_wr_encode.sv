// Write encoders and slot alignment
module tdp_wr_encode
  import tdp_pkg::*;
(
  input  logic                ck,
  input  logic                rst_n,

  input  logic [255:0]        bank0_rdata,
  input  logic [255:0]        bank1_rdata,
  input  logic                insert_bank,
  input  logic [2:0]          insert_data,
  input  logic [2:0]          insert_slot,
  input  logic [2:0]          insert_poison,

  output logic                slot_valid,
  output logic                slot_poison,
  output logic [3:0][71:0]    slot_word
);

  logic [255:0]         read_data;
  logic [3:0][71:0]     code;
  logic [2:0]           stage_valid;
  logic [2:0]           stage_poison;
  logic [2:0][3:0][71:0] stage_word;

  // Select the bank read in the previous cycle
  assign read_data = insert_bank ? bank1_rdata : bank0_rdata;

  // Encode four words
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic [7:0] check;

    tdp_ecc_encode u_enc (
      .data  (read_data[64 * word +: 64]),
      .check (check)
    );

    assign code[word] = {check, read_data[64 * word +: 64]};
  end

  // Insert at the align stage and shift toward stage 0. A marker (collision or
  // underrun) joins the word that reaches its stage, or the all-zero word when
  // none does, so the stage data must flush to zero behind every word.
  always_ff @(posedge ck) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_poison <= '0;
    end
    else begin
      stage_valid[2] <= insert_slot[2];
      stage_poison[2] <= insert_poison[2];
      stage_valid[1] <= stage_valid[2] || insert_slot[1];
      stage_poison[1] <= stage_poison[2] || insert_poison[1];
      stage_valid[0] <= stage_valid[1] || insert_slot[0];
      stage_poison[0] <= stage_poison[1] || insert_poison[0];
    end
  end

  always_ff @(posedge ck) begin
    stage_word[2] <= insert_data[2] ? code : '0;
    stage_word[1] <= insert_data[1] ? code : stage_word[2];
    stage_word[0] <= insert_data[0] ? code : stage_word[1];
  end

  assign slot_valid = stage_valid[0];
  assign slot_poison = stage_poison[0];
  assign slot_word = stage_word[0];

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

  // Two words never share a slot
  for (genvar stage = 0; stage < 2; stage++) begin : g_check
    single_word: assert property (@(posedge ck) disable iff ((rst_n !== 1'b1) || (reset_cycles != 4'd8))
      !insert_data[stage] || (stage_word[stage + 1] == '0));
  end

endmodule
