// Read spare select and checks
module tdp_rd_repair
  import tdp_pkg::*;
(
  input  logic                ck,
  input  logic                rst_n,

  input  logic [LANES-1:0]    capture_lane,
  input  logic                capture_valid,
  input  logic [1:0]          capture_align,
  input  logic                capture_poison,
  input  logic [8:0][5:0]     read_select,

  output logic                check_valid,
  output logic [1:0]          check_align,
  output logic                check_poison,
  output logic [3:0][63:0]    check_data,
  output logic [3:0][7:0]     check_syndrome,
  output logic                check_parity_fail
);

  logic [CODE_LANES-1:0] repair_code;
  logic [GROUPS-1:0]     repair_parity;
  logic                  repair_valid;
  logic [1:0]            repair_align;
  logic                  repair_poison;
  logic [CODE_LANES-1:0] spare_code;
  logic [GROUPS-1:0]     spare_parity;
  logic [GROUPS-1:0]     group_fail;
  logic [3:0][71:0]      word;
  logic [3:0][7:0]       syndrome;

  // Take the spare in place of the lane that the group's select names
  for (genvar group = 0; group < GROUPS; group++) begin : g_spare
    logic spare;
    assign spare = capture_lane[GROUP_LANES * group + SPARE_SLOT];

    for (genvar slot = 0; slot < 32; slot++) begin : g_code
      assign spare_code[32 * group + slot] = (read_select[group] == 6'(slot + 1)) ? spare : capture_lane[GROUP_LANES * group + slot];
    end

    assign spare_parity[group] = (read_select[group] == 6'(SPARE_SLOT)) ? spare : capture_lane[GROUP_LANES * group + PARITY_SLOT];
  end

  // R1
  always_ff @(posedge ck) begin
    repair_code <= spare_code;
    repair_parity <= spare_parity;
    repair_align <= capture_align;
    repair_poison <= capture_poison;
  end

  always_ff @(posedge ck) begin
    if (!rst_n) begin
      repair_valid <= 1'b0;
    end
    else begin
      repair_valid <= capture_valid;
    end
  end

  // Check group parity over 32 code lanes and the parity lane
  for (genvar group = 0; group < GROUPS; group++) begin : g_parity
    assign group_fail[group] = ^{repair_code[32 * group +: 32], repair_parity[group]};
  end

  // De-interleave and form the syndromes
  for (genvar index = 0; index < WORDS; index++) begin : g_word
    for (genvar position = 0; position < 72; position++) begin : g_bit
      assign word[index][position] = repair_code[WORDS * position + index];
    end

    tdp_ecc_syndrome u_syndrome (
      .word     (word[index]),
      .syndrome (syndrome[index])
    );
  end

  // R2
  always_ff @(posedge ck) begin
    for (int index = 0; index < WORDS; index++) begin
      check_data[index] <= word[index][63:0];
    end
    check_syndrome <= syndrome;
    check_parity_fail <= |group_fail;
    check_align <= repair_align;
    check_poison <= repair_poison;
  end

  always_ff @(posedge ck) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end
    else begin
      check_valid <= repair_valid;
    end
  end

endmodule
