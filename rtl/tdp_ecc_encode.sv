// Hsiao (72,64) encoder
module tdp_ecc_encode
  import tdp_pkg::*;
(
  input  logic [63:0] data,
  output logic [7:0]  check
);

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_check
    assign check[bit_index] = ^(data & HSIAO_ROWS[bit_index]);
  end

endmodule
