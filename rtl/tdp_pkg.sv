// Channel constants and Hsiao code
package tdp_pkg;

  // Lane layout of one PC and direction
  localparam int LANES = 306;
  localparam int GROUPS = 9;
  localparam int GROUP_LANES = 34;
  localparam int CODE_LANES = 288;
  localparam int WORDS = 4;
  localparam int PARITY_SLOT = 32;
  localparam int SPARE_SLOT = 33;

  // Pop kinds
  localparam logic [1:0] POP_DATA = 2'd0;
  localparam logic [1:0] POP_COLLISION = 2'd1;
  localparam logic [1:0] POP_DROP = 2'd2;

  // Check bits that a poisoned word inverts
  localparam logic [7:0] POISON_CHECK = 8'h7F;

  // Lane test patterns
  localparam logic [1:0] PATTERN_ONES = 2'd0;
  localparam logic [1:0] PATTERN_ZEROS = 2'd1;
  localparam logic [1:0] PATTERN_ALTERNATE = 2'd2;
  localparam logic [1:0] PATTERN_INVERSE = 2'd3;

  function automatic int bit_weight(int value);
    int count;
    count = 0;
    for (int position = 0; position < 8; position++) begin
      count += (value >> position) & 1;
    end
    return count;
  endfunction

  // Columns of the data bits: weight-3 values, then the first weight-5 values
  function automatic logic [63:0][7:0] hsiao_columns();
    logic [63:0][7:0] columns;
    int found;
    columns = '0;
    found = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        if (bit_weight(value) == weight && found < 64) begin
          columns[found] = 8'(value);
          found++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [63:0][7:0] HSIAO_COLUMNS = hsiao_columns();

  // Data bits that feed each check bit
  function automatic logic [7:0][63:0] hsiao_rows(logic [63:0][7:0] columns);
    logic [7:0][63:0] rows;
    for (int check = 0; check < 8; check++) begin
      for (int index = 0; index < 64; index++) begin
        rows[check][index] = columns[index][check];
      end
    end
    return rows;
  endfunction

  localparam logic [7:0][63:0] HSIAO_ROWS = hsiao_rows(HSIAO_COLUMNS);

  // Pattern bit of a lane, by the parity of its index
  function automatic logic pattern_bit(logic [1:0] pattern, logic odd_lane);
    logic value;
    case (pattern)
      PATTERN_ONES: value = 1'b1;
      PATTERN_ZEROS: value = 1'b0;
      PATTERN_ALTERNATE: value = odd_lane;
      PATTERN_INVERSE: value = !odd_lane;
    endcase
    return value;
  endfunction

endpackage
