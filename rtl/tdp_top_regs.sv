// Top registers

module tdp_top_regs (
  input  logic        clk,
  input  logic        rst_n,

  // Register bus, fields held for the whole access
  input  logic        top_sel,
  input  logic        top_we,
  input  logic [7:0]  top_addr,
  input  logic [31:0] top_wdata,
  output logic [31:0] top_rdata,

  // Lane test and slots
  input  logic        lt_running,
  output logic        lt_start,
  output logic [7:0]  align,
  input  logic [31:0] ignored,

  // Error log
  output logic        counter_clear,
  output logic [5:0]  counter_clear_index,
  output logic [5:0]  counter_read_index,
  input  logic [15:0] counter_rdata,
  output logic        log_pop,
  output logic [7:0]  log_pop_sequence,
  input  logic [16:0] log_status,
  input  logic [31:0] log_head,
  input  logic [15:0] log_dropped
);

  localparam logic [31:0] ID_VALUE = 32'h5444_5001;

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CONTROL     = 8'h01;
  localparam logic [7:0] ADDR_ALIGN       = 8'h02;
  localparam logic [7:0] ADDR_IGNORED     = 8'h03;
  localparam logic [7:0] ADDR_LOG_STATUS  = 8'h04;
  localparam logic [7:0] ADDR_LOG_HEAD    = 8'h05;
  localparam logic [7:0] ADDR_LOG_POP     = 8'h06;
  localparam logic [7:0] ADDR_LOG_DROPPED = 8'h07;

  logic        write;
  logic        counter_space;
  logic [15:0] ignored_count;

  assign write         = top_sel && top_we;
  assign counter_space = (top_addr[7:6] == 2'b01);

  // Decode the writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lt_start      <= 1'b0;
      counter_clear <= 1'b0;
      log_pop       <= 1'b0;
    end else begin
      lt_start      <= write && (top_addr == ADDR_CONTROL) && top_wdata[0];
      counter_clear <= write && counter_space;
      log_pop       <= write && (top_addr == ADDR_LOG_POP);
    end
  end

  always_ff @(posedge clk) begin
    counter_clear_index <= top_addr[5:0];
    log_pop_sequence    <= top_wdata[7:0];
  end

  // Keep an align field that is written as 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align <= 8'd0;
    end else if (write && (top_addr == ADDR_ALIGN)) begin
      for (int sid = 0; sid < 4; sid++) begin
        if (top_wdata[2*sid +: 2] != 2'd3) begin
          align[2*sid +: 2] <= top_wdata[2*sid +: 2];
        end
      end
    end
  end

  // Count ignored commands
  tdp_event_count #(
    .WIDTH(32)
  ) u_ignored (
    .clk   (clk),
    .rst_n (rst_n),
    .events(ignored),
    .count (ignored_count)
  );

  // Select the read data, ready two cycles after the select
  assign counter_read_index = top_addr[5:0];

  always_ff @(posedge clk) begin
    if (counter_space) begin
      top_rdata <= {16'd0, counter_rdata};
    end else begin
      case (top_addr)
        ADDR_ID:          top_rdata <= ID_VALUE;
        ADDR_CONTROL:     top_rdata <= {31'd0, lt_running};
        ADDR_ALIGN:       top_rdata <= {24'd0, align};
        ADDR_IGNORED:     top_rdata <= {16'd0, ignored_count};
        ADDR_LOG_STATUS:  top_rdata <= {15'd0, log_status};
        ADDR_LOG_HEAD:    top_rdata <= log_head;
        ADDR_LOG_DROPPED: top_rdata <= {16'd0, log_dropped};
        default:          top_rdata <= 32'd0;
      endcase
    end
  end

endmodule
