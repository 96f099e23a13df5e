// Hsiao (72,64) correction
module tdp_ecc_correct
  import tdp_pkg::*;
(
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] corrected,
  output logic        correctable,
  output logic        uncorrectable
);

  logic [63:0] data_hit;
  logic [7:0]  check_hit;

  // Match the syndrome against every column
  for (genvar index = 0; index < 64; index++) begin : g_data_hit
    assign data_hit[index] = (syndrome == HSIAO_COLUMNS[index]);
  end

  for (genvar index = 0; index < 8; index++) begin : g_check_hit
    assign check_hit[index] = (syndrome == 8'(1 << index));
  end

  assign corrected = data ^ data_hit;
  assign correctable = (|data_hit) || (|check_hit);
  assign uncorrectable = (syndrome != 8'd0) && !correctable;

endmodule
