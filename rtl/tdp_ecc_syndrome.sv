// Hsiao (72,64) syndrome
module tdp_ecc_syndrome
  import tdp_pkg::*;
(
  input  logic [71:0] word,
  output logic [7:0]  syndrome
);

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_syndrome
    assign syndrome[bit_index] = ^(word[63:0] & HSIAO_ROWS[bit_index]) ^ word[64 + bit_index];
  end

endmodule
