// Write lane transmit
module tdp_wr_lanes
  import tdp_pkg::*;
(
  input  logic                 ck,
  input  logic                 rst_n,

  input  logic                 slot_valid,
  input  logic                 slot_poison,
  input  logic [3:0][71:0]     slot_word,
  input  logic [8:0][5:0]      write_select,

  input  logic                 lt_mode,
  input  logic [1:0]           lt_pattern,

  output logic [LANES-1:0]     wr_lane
);

  logic [CODE_LANES-1:0] code_lane;
  logic [CODE_LANES-1:0] sent_lane;
  logic [GROUPS-1:0]     parity;
  logic [GROUPS-1:0]     spare;
  logic [LANES-1:0]      slot_lane;
  logic [LANES-1:0]      pattern_lane;
  logic [LANES-1:0]      reset_lane;

  // Interleave: code lane 4b+w carries bit b of word w
  for (genvar lane = 0; lane < CODE_LANES; lane++) begin : g_code
    assign code_lane[lane] = slot_word[lane % WORDS][lane / WORDS];
  end

  // Invert the poison check bits of a poisoned slot
  for (genvar lane = 0; lane < CODE_LANES; lane++) begin : g_poison
    localparam int POSITION = lane / WORDS;
    if (POSITION >= 64 && POISON_CHECK[POSITION % 8]) begin : g_inverted
      assign sent_lane[lane] = code_lane[lane] ^ slot_poison;
    end
    else begin : g_plain
      assign sent_lane[lane] = code_lane[lane];
    end
  end

  // Build each group: 32 code lanes, parity and spare
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [5:0]  select;
    logic [31:0] group_lane;
    logic [4:0]  pick;

    // Take parity before the poison inversion. The 28 inverted lanes all lie in
    // group 8 and cancel, which keeps the inverter off the parity path.
    assign parity[group] = ^code_lane[32 * group +: 32];

    assign select = write_select[group];
    assign group_lane = sent_lane[32 * group +: 32];
    assign pick = 5'(select - 6'd1);

    always_comb begin
      if (select == 6'(SPARE_SLOT)) begin
        spare[group] = parity[group];
      end
      else if (select >= 6'd1 && select <= 6'd32) begin
        spare[group] = group_lane[pick];
      end
      else begin
        spare[group] = 1'b0;
      end
    end

    assign slot_lane[GROUP_LANES * group +: 32] = sent_lane[32 * group +: 32];
    assign slot_lane[GROUP_LANES * group + PARITY_SLOT] = parity[group];
    assign slot_lane[GROUP_LANES * group + SPARE_SLOT] = spare[group];
  end

  // Lane test pattern and the reset word (poison word of data 0)
  for (genvar lane = 0; lane < LANES; lane++) begin : g_fixed
    localparam int GROUP = lane / GROUP_LANES;
    localparam int SLOT = lane % GROUP_LANES;
    localparam int POSITION = (32 * GROUP + SLOT) / WORDS;
    assign pattern_lane[lane] = pattern_bit(lt_pattern, 1'(lane % 2));
    assign reset_lane[lane] = (SLOT < 32) && (POSITION >= 64) && POISON_CHECK[POSITION % 8];
  end

  // T register
  always_ff @(posedge ck) begin
    if (!rst_n) begin
      wr_lane <= reset_lane;
    end
    else if (lt_mode) begin
      wr_lane <= pattern_lane;
    end
    else if (slot_valid) begin
      wr_lane <= slot_lane;
    end
  end

endmodule
