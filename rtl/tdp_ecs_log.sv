// Error counters and error-address log

module tdp_ecs_log #(
  parameter int LOG_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Events per pseudo-channel
  input  logic [15:0]  rd_event_valid,
  input  logic [31:0]  rd_event_kind,
  input  logic [31:0]  rd_event_sid,
  input  logic [383:0] rd_event_addr,
  input  logic [15:0]  wr_event_valid,
  input  logic [31:0]  wr_event_sid,
  input  logic [111:0] wr_event_entry,
  input  logic [15:0]  count_ce,
  input  logic [15:0]  count_ue,
  input  logic [15:0]  count_par,
  input  logic [15:0]  count_rd_collision,

  // Register side
  input  logic         counter_clear,
  input  logic [5:0]   counter_clear_index,
  input  logic [5:0]   counter_read_index,
  output logic [15:0]  counter_rdata,
  input  logic         log_pop,
  input  logic [7:0]   log_pop_sequence,
  output logic [16:0]  log_status,
  output logic [31:0]  log_head,
  output logic [15:0]  log_dropped
);

  localparam int PTR_WIDTH   = $clog2(LOG_ENTRIES);
  localparam int COUNT_WIDTH = $clog2(LOG_ENTRIES + 1);

  localparam logic [1:0] EVENT_CE        = 2'd0;
  localparam logic [1:0] EVENT_UE        = 2'd1;
  localparam logic [1:0] EVENT_PARITY    = 2'd2;
  localparam logic [1:0] EVENT_COLLISION = 2'd3;

  // Pending entries
  logic [15:0] pend_valid;
  logic [1:0]  pend_kind [16];
  logic [1:0]  pend_sid  [16];
  logic [23:0] pend_addr [16];
  logic [15:0] drop_event;
  logic [15:0] drop_write;

  // Round-robin service
  logic [15:0] grant_q;
  logic [15:0] mask_q;
  logic [15:0] request;
  logic [15:0] masked;
  logic [15:0] masked_prefix;
  logic [15:0] request_prefix;
  logic [15:0] grant;

  // Log
  logic                   log_in_valid;
  logic [31:0]            log_in_data;
  logic [32*LOG_ENTRIES-1:0] entries;
  logic [PTR_WIDTH-1:0]   head;
  logic [PTR_WIDTH-1:0]   tail;
  logic [COUNT_WIDTH-1:0] held;
  logic [7:0]             head_sequence;
  logic                   log_full;
  logic                   insert;
  logic                   drop_full;
  logic                   remove;

  // Counters, index 4 x PC + kind
  logic [15:0] counter [64];

  // Update the pending entries
  // A UE replaces a pending CE or parity entry, and the entry it replaces is counted as dropped.
  for (genvar pc = 0; pc < 16; pc++) begin : g_pending
    logic free;
    logic read_new;
    logic write_new;
    logic replace;
    logic load_read;
    logic load_write;

    assign free       = !pend_valid[pc] || grant_q[pc];
    assign read_new   = rd_event_valid[pc];
    assign write_new  = wr_event_valid[pc];
    assign replace    = (rd_event_kind[2*pc +: 2] == EVENT_UE) &&
                        ((pend_kind[pc] == EVENT_CE) || (pend_kind[pc] == EVENT_PARITY));
    assign load_read  = read_new && (free || replace);
    assign load_write = write_new && free && !read_new;

    assign drop_event[pc] = read_new && !free;
    assign drop_write[pc] = write_new && (read_new || !free);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pend_valid[pc] <= 1'b0;
      end else begin
        pend_valid[pc] <= load_read || load_write || (pend_valid[pc] && !grant_q[pc]);
      end
    end

    always_ff @(posedge clk) begin
      if (load_read) begin
        pend_kind[pc] <= rd_event_kind[2*pc +: 2];
        pend_sid[pc]  <= rd_event_sid[2*pc +: 2];
        pend_addr[pc] <= rd_event_addr[24*pc +: 24];
      end else if (load_write) begin
        pend_kind[pc] <= EVENT_COLLISION;
        pend_sid[pc]  <= wr_event_sid[2*pc +: 2];
        pend_addr[pc] <= {17'd0, wr_event_entry[7*pc +: 7]};
      end
    end
  end

  // Grant one pending entry a cycle, starting above the last grant
  assign request        = pend_valid & ~grant_q;
  assign masked         = request & mask_q;
  assign masked_prefix  = prefix_or(masked);
  assign request_prefix = prefix_or(request);
  assign grant          = masked_prefix[15] ? (masked & ~(masked_prefix << 1)) :
                                              (request & ~(request_prefix << 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      mask_q  <= '0;
    end else begin
      grant_q <= grant;
      if (masked_prefix[15]) begin
        mask_q <= masked_prefix << 1;
      end else if (request_prefix[15]) begin
        mask_q <= request_prefix << 1;
      end
    end
  end

  // Move the granted entry towards the log
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_in_valid <= 1'b0;
    end else begin
      log_in_valid <= |grant_q;
    end
  end

  always_ff @(posedge clk) begin
    log_in_data <= pending_word(grant_q);
  end

  // Insert at the tail, remove at the head
  assign log_full  = (held == COUNT_WIDTH'(LOG_ENTRIES));
  assign insert    = log_in_valid && !log_full;
  assign drop_full = log_in_valid && log_full;
  assign remove    = log_pop && (log_pop_sequence == head_sequence) && (held != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head          <= '0;
      tail          <= '0;
      held          <= '0;
      head_sequence <= 8'd0;
    end else begin
      if (insert) begin
        tail <= next_pointer(tail);
      end
      if (remove) begin
        head          <= next_pointer(head);
        head_sequence <= head_sequence + 8'd1;
      end
      if (insert && !remove) begin
        held <= held + 1'b1;
      end else if (remove && !insert) begin
        held <= held - 1'b1;
      end
    end
  end

  // Write entries through their own clock gates, because each is written rarely
  for (genvar i = 0; i < LOG_ENTRIES; i++) begin : g_entry
    logic        write_clk;
    logic [31:0] word;

    tdp_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (insert && (tail == PTR_WIDTH'(i))),
      .test_enable(scan_en),
      .gated_clk  (write_clk)
    );

    always_ff @(posedge write_clk) begin
      word <= log_in_data;
    end

    assign entries[32*i +: 32] = word;
  end

  // Present the head and the status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_head <= 32'd0;
    end else if (held == '0) begin
      log_head <= 32'd0;
    end else begin
      log_head <= entries[32*head +: 32];
    end
  end

  assign log_status = {log_full, (held == '0) ? 8'd0 : head_sequence, 8'(held)};

  // Count errors and collisions per pseudo-channel
  for (genvar pc = 0; pc < 16; pc++) begin : g_counter
    logic [1:0] increment [4];

    assign increment[0] = {1'b0, count_ce[pc]};
    assign increment[1] = {1'b0, count_ue[pc]};
    assign increment[2] = {1'b0, count_par[pc]};
    assign increment[3] = 2'(count_rd_collision[pc]) + 2'(wr_event_valid[pc]);

    for (genvar kind = 0; kind < 4; kind++) begin : g_kind
      logic [16:0] sum;

      assign sum = {1'b0, counter[4*pc+kind]} + 17'(increment[kind]);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          counter[4*pc+kind] <= 16'd0;
        end else if (counter_clear && (counter_clear_index == 6'(4*pc+kind))) begin
          counter[4*pc+kind] <= 16'd0;
        end else if (sum[16]) begin
          counter[4*pc+kind] <= 16'hffff;
        end else begin
          counter[4*pc+kind] <= sum[15:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    counter_rdata <= counter[counter_read_index];
  end

  // Count lost events
  tdp_event_count #(
    .WIDTH(33)
  ) u_dropped (
    .clk   (clk),
    .rst_n (rst_n),
    .events({drop_full, drop_write, drop_event}),
    .count (log_dropped)
  );

  function automatic logic [15:0] prefix_or(input logic [15:0] bits);
    logic [15:0] result;
    result[0] = bits[0];
    for (int i = 1; i < 16; i++) begin
      result[i] = result[i-1] | bits[i];
    end
    return result;
  endfunction

  function automatic logic [PTR_WIDTH-1:0] next_pointer(input logic [PTR_WIDTH-1:0] pointer);
    if (pointer == PTR_WIDTH'(LOG_ENTRIES - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // Entry layout: channel, PC, SID, kind, address
  function automatic logic [31:0] pending_word(input logic [15:0] select);
    logic [31:0] word;
    word = 32'd0;
    for (int pc = 0; pc < 16; pc++) begin
      if (select[pc]) begin
        word = word | {4'(pc), pend_sid[pc], pend_kind[pc], pend_addr[pc]};
      end
    end
    return word;
  endfunction

endmodule
