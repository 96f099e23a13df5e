// Testbench code and lane model
package tdp_tb_pkg;

  localparam int PCS = 16;
  localparam int LANES = 306;
  localparam int GROUPS = 9;

  typedef logic [255:0] beat_t;
  typedef logic [287:0] code_t;
  typedef logic [305:0] lanes_t;
  typedef logic [53:0] selects_t;

  // Hsiao tables
  logic [7:0] columns [72];
  logic [63:0] check_masks [8];
  int syndrome_bit [256];

  // Byte g of the four words fills the 32 code lanes of group g, bit i of word w on lane 4i + w
  logic [31:0] spread [256];
  lanes_t patterns [4];

  function automatic void build_tables();
    int index = 0;
    int heavy = 0;
    for (int value = 0; value < 256; value++)
      if ($countones(8'(value)) == 3) begin
        columns[index] = 8'(value);
        index++;
      end
    for (int value = 0; value < 256 && heavy < 8; value++)
      if ($countones(8'(value)) == 5) begin
        columns[56 + heavy] = 8'(value);
        heavy++;
      end
    for (int j = 0; j < 8; j++)
      columns[64 + j] = 8'(1 << j);
    for (int j = 0; j < 8; j++)
      for (int i = 0; i < 64; i++)
        check_masks[j][i] = columns[i][j];
    for (int s = 0; s < 256; s++)
      syndrome_bit[s] = -1;
    for (int i = 0; i < 72; i++)
      syndrome_bit[columns[i]] = i;
    for (int value = 0; value < 256; value++) begin
      spread[value] = '0;
      for (int i = 0; i < 8; i++)
        spread[value][4*i] = value[i];
    end
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < LANES; j++)
        case (p)
          0: patterns[p][j] = 1'b1;
          1: patterns[p][j] = 1'b0;
          2: patterns[p][j] = 1'(j % 2);
          default: patterns[p][j] = 1'(1 - j % 2);
        endcase
  endfunction

  function automatic logic [7:0] gather(logic [31:0] lanes);
    logic [31:0] x = lanes & 32'h1111_1111;
    x = (x | (x >> 3)) & 32'h0303_0303;
    x = (x | (x >> 6)) & 32'h000F_000F;
    x = (x | (x >> 12)) & 32'h0000_00FF;
    return x[7:0];
  endfunction

  function automatic logic [7:0] check_bits(logic [63:0] data);
    logic [7:0] check;
    for (int j = 0; j < 8; j++)
      check[j] = ^(data & check_masks[j]);
    return check;
  endfunction

  function automatic logic [71:0] encode_word(logic [63:0] data);
    return {check_bits(data), data};
  endfunction

  // Decode one word: 0 clean, 1 corrected, 2 uncorrectable
  function automatic int decode_word(logic [71:0] word, output logic [63:0] data);
    logic [7:0] syndrome = word[71:64] ^ check_bits(word[63:0]);
    int position = syndrome_bit[syndrome];
    data = word[63:0];
    if (syndrome == 0)
      return 0;
    if (position < 0)
      return 2;
    if (position < 64)
      data[position] = ~data[position];
    return 1;
  endfunction

  function automatic code_t encode_beat(beat_t beat);
    code_t code;
    for (int w = 0; w < 4; w++)
      code[72*w +: 72] = encode_word(beat[64*w +: 64]);
    return code;
  endfunction

  // Poison: check bits 0 to 6 inverted
  function automatic code_t poison_beat(beat_t beat);
    code_t code = encode_beat(beat);
    for (int w = 0; w < 4; w++)
      code[72*w + 64 +: 7] = ~code[72*w + 64 +: 7];
    return code;
  endfunction

  // Code lane 4b + w carries bit b of word w
  function automatic int lane_of_code(int code_lane);
    return 34 * (code_lane / 32) + code_lane % 32;
  endfunction

  // Lanes of a PC; the spare carries the lane that the select names, else spare_fill
  function automatic lanes_t build_lanes(code_t code, selects_t selects, lanes_t spare_fill);
    lanes_t lanes = '0;
    for (int g = 0; g < GROUPS; g++) begin
      int select = int'(selects[6*g +: 6]);
      logic [31:0] group = spread[code[8*g +: 8]] | (spread[code[72 + 8*g +: 8]] << 1)
                           | (spread[code[144 + 8*g +: 8]] << 2) | (spread[code[216 + 8*g +: 8]] << 3);
      lanes[34*g +: 32] = group;
      lanes[34*g + 32] = ^group;
      if (select >= 1 && select <= 33)
        lanes[34*g + 33] = lanes[34*g + select - 1];
      else
        lanes[34*g + 33] = spare_fill[34*g + 33];
    end
    return lanes;
  endfunction

  // Receive side: spare select, group parity, de-interleave
  function automatic code_t receive_lanes(lanes_t lanes, selects_t selects, output logic parity_error);
    code_t code;
    lanes_t fixed = lanes;
    parity_error = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      int select = int'(selects[6*g +: 6]);
      if (select >= 1 && select <= 33)
        fixed[34*g + select - 1] = lanes[34*g + 33];
      if ((^fixed[34*g +: 32]) != fixed[34*g + 32])
        parity_error = 1'b1;
      for (int w = 0; w < 4; w++)
        code[72*w + 8*g +: 8] = gather(fixed[34*g +: 32] >> w);
    end
    return code;
  endfunction

  // Decode a beat; result bit 0 any corrected word, bit 1 any uncorrectable word
  function automatic logic [1:0] decode_beat(code_t code, output beat_t beat);
    logic [1:0] status = '0;
    for (int w = 0; w < 4; w++) begin
      logic [63:0] data;
      int result = decode_word(code[72*w +: 72], data);
      beat[64*w +: 64] = data;
      if (result == 1)
        status[0] = 1'b1;
      if (result == 2)
        status[1] = 1'b1;
    end
    return status;
  endfunction

  // Lane-test patterns: 0 ones, 1 zeros, 2 alternating, 3 inverse
  function automatic lanes_t pattern_lanes(int pattern);
    return patterns[pattern];
  endfunction

  function automatic int pattern_of(lanes_t lanes);
    for (int p = 0; p < 4; p++)
      if (lanes === patterns[p])
        return p;
    return -1;
  endfunction

  // Read repair selects from the fail bits, with the group's unrepairable flag
  function automatic void repair_of(logic [33:0] fails, output logic [5:0] select, output logic unrepairable);
    int count = $countones(fails[32:0]);
    int first = -1;
    for (int k = 0; k <= 32 && first < 0; k++)
      if (fails[k])
        first = k;
    select = '0;
    unrepairable = 1'b0;
    if (count == 0)
      return;
    if (!fails[33])
      select = 6'(first + 1);
    unrepairable = (count > 1) || fails[33];
  endfunction

endpackage
