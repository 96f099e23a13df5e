// TSV field, synthesis view
// The field is a hard block, so this view has ports only.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
(* blackbox *)
module tdp_tsv_field (
  input  logic         ck,
  input  logic [611:0] wr_lane,
  output logic [611:0] rd_lane
);

endmodule
/* verilator lint_on UNDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
