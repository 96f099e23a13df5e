// Partition registers
module tdp_channel_regs
  import tdp_pkg::*;
(
  input  logic                       ck,
  input  logic                       rst_n,

  input  logic                       reg_sel,
  input  logic                       reg_we,
  input  logic [5:0]                 reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic [31:0]                reg_rdata,

  input  logic                       lt_clear,
  input  logic [1:0][LANES-1:0]      lane_fail,

  output logic [1:0][8:0][5:0]       write_select,
  output logic [1:0][8:0][5:0]       read_select
);

  // Register offsets within a PC's block
  localparam logic [4:0] FAIL_PS = 5'h09;
  localparam logic [4:0] RSEL0 = 5'h10;
  localparam logic [4:0] WSEL0 = 5'h14;
  localparam logic [4:0] UNREP = 5'h18;

  logic [1:0][LANES-1:0] fail;
  logic [1:0][8:0]       unrepaired;
  logic [31:0]           read_word;
  logic [31:0]           rdata;
  logic                  pc;
  logic [4:0]            offset;
  logic                  write;

  assign pc = reg_addr[5];
  assign offset = reg_addr[4:0];
  assign write = reg_sel && reg_we;

  // Sticky fail bits
  always_ff @(posedge ck) begin
    if (!rst_n || lt_clear) begin
      fail <= '0;
    end
    else begin
      fail <= fail | lane_fail;
    end
  end

  // Repair selects and UNREP
  always_ff @(posedge ck) begin
    if (!rst_n) begin
      read_select <= '0;
      write_select <= '0;
      unrepaired <= '0;
    end
    else if (write) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (offset == RSEL0 + 5'(group / 4)) begin
          read_select[pc][group] <= reg_wdata[8 * (group % 4) +: 6];
        end
        if (offset == WSEL0 + 5'(group / 4)) begin
          write_select[pc][group] <= reg_wdata[8 * (group % 4) +: 6];
        end
      end
      if (offset == UNREP) begin
        unrepaired[pc] <= reg_wdata[8:0];
      end
    end
  end

  // Read multiplexer
  always_comb begin
    read_word = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (offset == 5'(group)) begin
        read_word = fail[pc][GROUP_LANES * group +: 32];
      end
      if (offset == RSEL0 + 5'(group / 4)) begin
        read_word[8 * (group % 4) +: 6] = read_select[pc][group];
      end
      if (offset == WSEL0 + 5'(group / 4)) begin
        read_word[8 * (group % 4) +: 6] = write_select[pc][group];
      end
      if (offset == FAIL_PS) begin
        read_word[group] = fail[pc][GROUP_LANES * group + PARITY_SLOT];
        read_word[16 + group] = fail[pc][GROUP_LANES * group + SPARE_SLOT];
      end
    end
    if (offset == UNREP) begin
      read_word[8:0] = unrepaired[pc];
    end
  end

  // Read data in the cycle after the select, zero otherwise
  always_ff @(posedge ck) begin
    if (!rst_n) begin
      rdata <= '0;
    end
    else if (reg_sel && !reg_we) begin
      rdata <= read_word;
    end
    else begin
      rdata <= '0;
    end
  end

  assign reg_rdata = rdata;

endmodule
