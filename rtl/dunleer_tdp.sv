// Dunleer-TDP quadrant

module dunleer_tdp #(
  parameter int LOG_ENTRIES = 16
) (
  input  logic          ck_core,
  input  logic          ck_ring,
  input  logic          rst_core_n,
  input  logic          rst_ring_n,

  // PHY
  input  logic [15:0]   phy_wr_valid,
  input  logic [4095:0] phy_wr_data,
  output logic [15:0]   phy_wr_ready,
  output logic [15:0]   phy_rd_valid,
  output logic [4095:0] phy_rd_data,
  output logic [15:0]   phy_rd_poison,

  // Commands
  input  logic [15:0]   cmd_rd_valid,
  input  logic [31:0]   cmd_rd_sid,
  input  logic [383:0]  cmd_rd_addr,
  input  logic [15:0]   cmd_wr_valid,
  input  logic [31:0]   cmd_wr_sid,
  output logic          cmd_ready,

  // Register ring
  input  logic          ring_in_valid,
  input  logic [49:0]   ring_in_frame,
  output logic          ring_out_valid,
  output logic [49:0]   ring_out_frame,
  input  logic [3:0]    ring_node_id,

  // Scan
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out
);

  // Resets
  logic         core_synced_n;
  logic         top_reset_q;
  logic         rst_n;
  logic         ring_rst_n;

  // Ring crossing
  logic         cross_req;
  logic         cross_we;
  logic [11:0]  cross_addr;
  logic [31:0]  cross_wdata;
  logic         core_ack;
  logic         core_refuse;
  logic         cross_down_seen;
  logic         core_busy;
  logic         core_ready;
  logic [31:0]  core_rdata;

  // Register bus
  logic         ring_bus_req;
  logic         ring_bus_we;
  logic [11:0]  ring_bus_addr;
  logic [31:0]  ring_bus_wdata;
  logic         ring_bus_done;
  logic         lt_bus_req;
  logic         lt_bus_we;
  logic [11:0]  lt_bus_addr;
  logic [31:0]  lt_bus_wdata;
  logic         lt_bus_done;
  logic [31:0]  bus_rdata;
  logic [7:0]   part_sel;
  logic         part_we;
  logic [5:0]   part_addr;
  logic [31:0]  part_wdata;
  logic [255:0] part_rdata;
  logic         top_sel;
  logic         top_we;
  logic [7:0]   top_addr;
  logic [31:0]  top_wdata;
  logic [31:0]  top_rdata;

  // Top registers
  logic         lt_start;
  logic         lt_running;
  logic [7:0]   align;
  logic [31:0]  ignored;
  logic         counter_clear;
  logic [5:0]   counter_clear_index;
  logic [5:0]   counter_read_index;
  logic [15:0]  counter_rdata;
  logic         log_pop;
  logic [7:0]   log_pop_sequence;
  logic [16:0]  log_status;
  logic [31:0]  log_head;
  logic [15:0]  log_dropped;

  // Lane test
  logic         lt_mode;
  logic [1:0]   lt_pattern;
  logic         lt_clear;
  logic         lt_capture;
  logic         slots_idle;

  // Slots
  logic [15:0]  slot_wr_pop;
  logic [31:0]  slot_wr_kind;
  logic [111:0] slot_wr_entry;
  logic [31:0]  slot_wr_align;
  logic [15:0]  slot_rd_cap;
  logic [31:0]  slot_rd_align;
  logic [15:0]  slot_rd_poison;
  logic [15:0]  err_valid;
  logic [15:0]  err_ce;
  logic [15:0]  err_ue;
  logic [15:0]  err_par;

  // Events
  logic [15:0]  rd_event_valid;
  logic [31:0]  rd_event_kind;
  logic [31:0]  rd_event_sid;
  logic [383:0] rd_event_addr;
  logic [15:0]  count_ce;
  logic [15:0]  count_ue;
  logic [15:0]  count_par;
  logic [15:0]  count_rd_collision;
  logic [15:0]  wr_event_valid;
  logic [31:0]  wr_event_sid;
  logic [111:0] wr_event_entry;

  // Synchronize the core reset, then register it once more for the top's own logic
  tdp_reset_sync u_core_reset (
    .clk        (ck_core),
    .rst_async_n(rst_core_n),
    .scan_mode  (scan_mode),
    .rst_n      (core_synced_n)
  );

  always_ff @(posedge ck_core) begin
    top_reset_q <= core_synced_n;
  end

  assign rst_n = top_reset_q | scan_mode;

  // Synchronize the ring reset
  tdp_reset_sync u_ring_reset (
    .clk        (ck_ring),
    .rst_async_n(rst_ring_n),
    .scan_mode  (scan_mode),
    .rst_n      (ring_rst_n)
  );

  // Register ring node
  tdp_ring_slave u_ring_slave (
    .ck_ring       (ck_ring),
    .rst_n         (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_frame (ring_in_frame),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame),
    .ring_node_id  (ring_node_id),
    .cross_req     (cross_req),
    .cross_we      (cross_we),
    .cross_addr    (cross_addr),
    .cross_wdata   (cross_wdata),
    .cross_down_seen(cross_down_seen),
    .core_ack      (core_ack),
    .core_refuse   (core_refuse),
    .core_busy     (core_busy),
    .core_ready    (core_ready),
    .core_rdata    (core_rdata)
  );

  // Ring crossing into the core domain
  tdp_ring_cdc u_ring_cdc (
    .ck_core    (ck_core),
    .rst_n      (rst_n),
    .cross_req  (cross_req),
    .cross_we   (cross_we),
    .cross_addr (cross_addr),
    .cross_wdata(cross_wdata),
    .cross_down_seen(cross_down_seen),
    .core_ack   (core_ack),
    .core_refuse(core_refuse),
    .core_busy  (core_busy),
    .core_ready (core_ready),
    .core_rdata (core_rdata),
    .bus_req    (ring_bus_req),
    .bus_we     (ring_bus_we),
    .bus_addr   (ring_bus_addr),
    .bus_wdata  (ring_bus_wdata),
    .bus_done   (ring_bus_done),
    .bus_rdata  (bus_rdata)
  );

  // Register bus
  tdp_reg_bus u_reg_bus (
    .clk       (ck_core),
    .rst_n     (rst_n),
    .lt_req    (lt_bus_req),
    .lt_we     (lt_bus_we),
    .lt_addr   (lt_bus_addr),
    .lt_wdata  (lt_bus_wdata),
    .lt_done   (lt_bus_done),
    .ring_req  (ring_bus_req),
    .ring_we   (ring_bus_we),
    .ring_addr (ring_bus_addr),
    .ring_wdata(ring_bus_wdata),
    .ring_done (ring_bus_done),
    .rdata     (bus_rdata),
    .part_sel  (part_sel),
    .part_we   (part_we),
    .part_addr (part_addr),
    .part_wdata(part_wdata),
    .part_rdata(part_rdata),
    .top_sel   (top_sel),
    .top_we    (top_we),
    .top_addr  (top_addr),
    .top_wdata (top_wdata),
    .top_rdata (top_rdata)
  );

  // Top registers
  tdp_top_regs u_top_regs (
    .clk                (ck_core),
    .rst_n              (rst_n),
    .top_sel            (top_sel),
    .top_we             (top_we),
    .top_addr           (top_addr),
    .top_wdata          (top_wdata),
    .top_rdata          (top_rdata),
    .lt_running         (lt_running),
    .lt_start           (lt_start),
    .align              (align),
    .ignored            (ignored),
    .counter_clear      (counter_clear),
    .counter_clear_index(counter_clear_index),
    .counter_read_index (counter_read_index),
    .counter_rdata      (counter_rdata),
    .log_pop            (log_pop),
    .log_pop_sequence   (log_pop_sequence),
    .log_status         (log_status),
    .log_head           (log_head),
    .log_dropped        (log_dropped)
  );

  // Lane test
  tdp_lane_test u_lane_test (
    .clk       (ck_core),
    .rst_n     (rst_n),
    .start     (lt_start),
    .slots_idle(slots_idle),
    .cmd_ready (cmd_ready),
    .running   (lt_running),
    .lt_mode   (lt_mode),
    .lt_pattern(lt_pattern),
    .lt_clear  (lt_clear),
    .lt_capture(lt_capture),
    .bus_req   (lt_bus_req),
    .bus_we    (lt_bus_we),
    .bus_addr  (lt_bus_addr),
    .bus_wdata (lt_bus_wdata),
    .bus_done  (lt_bus_done),
    .bus_rdata (bus_rdata)
  );

  // Slot sequencer
  tdp_slot_seq u_slot_seq (
    .clk               (ck_core),
    .rst_n             (rst_n),
    .cmd_rd_valid      (cmd_rd_valid),
    .cmd_rd_sid        (cmd_rd_sid),
    .cmd_rd_addr       (cmd_rd_addr),
    .cmd_wr_valid      (cmd_wr_valid),
    .cmd_wr_sid        (cmd_wr_sid),
    .cmd_ready         (cmd_ready),
    .align             (align),
    .lt_capture        (lt_capture),
    .slot_wr_pop       (slot_wr_pop),
    .slot_wr_kind      (slot_wr_kind),
    .slot_wr_entry     (slot_wr_entry),
    .slot_wr_align     (slot_wr_align),
    .slot_rd_cap       (slot_rd_cap),
    .slot_rd_align     (slot_rd_align),
    .slot_rd_poison    (slot_rd_poison),
    .err_valid         (err_valid),
    .err_ce            (err_ce),
    .err_ue            (err_ue),
    .err_par           (err_par),
    .rd_event_valid    (rd_event_valid),
    .rd_event_kind     (rd_event_kind),
    .rd_event_sid      (rd_event_sid),
    .rd_event_addr     (rd_event_addr),
    .count_ce          (count_ce),
    .count_ue          (count_ue),
    .count_par         (count_par),
    .count_rd_collision(count_rd_collision),
    .wr_event_valid    (wr_event_valid),
    .wr_event_sid      (wr_event_sid),
    .wr_event_entry    (wr_event_entry),
    .ignored           (ignored),
    .idle              (slots_idle)
  );

  // Error counters and log
  tdp_ecs_log #(
    .LOG_ENTRIES(LOG_ENTRIES)
  ) u_ecs_log (
    .clk                (ck_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .rd_event_valid     (rd_event_valid),
    .rd_event_kind      (rd_event_kind),
    .rd_event_sid       (rd_event_sid),
    .rd_event_addr      (rd_event_addr),
    .wr_event_valid     (wr_event_valid),
    .wr_event_sid       (wr_event_sid),
    .wr_event_entry     (wr_event_entry),
    .count_ce           (count_ce),
    .count_ue           (count_ue),
    .count_par          (count_par),
    .count_rd_collision (count_rd_collision),
    .counter_clear      (counter_clear),
    .counter_clear_index(counter_clear_index),
    .counter_read_index (counter_read_index),
    .counter_rdata      (counter_rdata),
    .log_pop            (log_pop),
    .log_pop_sequence   (log_pop_sequence),
    .log_status         (log_status),
    .log_head           (log_head),
    .log_dropped        (log_dropped)
  );

  // Share the broadcast stages between the two channels of a column
  // Channel c of the north row stands opposite channel c + 4 of the south row,
  // so one register drives both partitions' pins at that point of the spine.
  for (genvar column = 0; column < 4; column++) begin : g_column
    logic        mode_stage    [2];
    logic [1:0]  pattern_stage [2];
    logic        clear_stage   [2];
    logic        we_q;
    logic [5:0]  addr_q;
    logic [31:0] wdata_q;

    always_ff @(posedge ck_core) begin
      if (!rst_n) begin
        for (int i = 0; i < 2; i++) begin
          mode_stage[i]  <= 1'b0;
          clear_stage[i] <= 1'b0;
        end
      end else begin
        mode_stage[0]  <= lt_mode;
        mode_stage[1]  <= mode_stage[0];
        clear_stage[0] <= lt_clear;
        clear_stage[1] <= clear_stage[0];
      end
    end

    always_ff @(posedge ck_core) begin
      pattern_stage[0] <= lt_pattern;
      pattern_stage[1] <= pattern_stage[0];
      we_q             <= part_we;
      addr_q           <= part_addr;
      wdata_q          <= part_wdata;
    end
  end

  // Channels with their spine stages
  for (genvar c = 0; c < 8; c++) begin : g_channel
    // Slot controls, two stages out
    logic [1:0]  pop_stage     [2];
    logic [3:0]  kind_stage    [2];
    logic [13:0] entry_stage   [2];
    logic [3:0]  wr_align_stage[2];
    logic [1:0]  cap_stage     [2];
    logic [3:0]  rd_align_stage[2];
    logic [1:0]  poison_stage  [2];

    // Register access, one stage each way
    logic        sel_q;
    logic [31:0] channel_rdata;
    logic [31:0] rdata_q;

    // PHY port stages
    logic [1:0]   channel_wr_valid;
    logic [511:0] channel_wr_data_n;
    logic [1:0]   channel_wr_ready;
    logic [1:0]   channel_rd_valid_n;
    logic [511:0] channel_rd_data_n;
    logic [1:0]   channel_rd_poison_n;

    // Read reports, one stage back
    logic [1:0]  channel_ce;
    logic [1:0]  channel_ue;
    logic [1:0]  channel_par;
    logic [1:0]  rd_valid_q;
    logic [1:0]  ce_q;
    logic [1:0]  ue_q;
    logic [1:0]  par_q;

    // Reset and scan
    logic        reset_q;
    logic        channel_rst_n;
    logic [15:0] channel_scan_in;
    logic [15:0] channel_scan_out;

    // Register the reset for the partition
    always_ff @(posedge ck_core) begin
      reset_q <= core_synced_n;
    end

    assign channel_rst_n = reset_q | scan_mode;

    // Carry the controls out along the spine
    always_ff @(posedge ck_core) begin
      if (!rst_n) begin
        for (int i = 0; i < 2; i++) begin
          pop_stage[i]   <= '0;
          cap_stage[i]   <= '0;
        end
        sel_q <= 1'b0;
      end else begin
        pop_stage[0]   <= slot_wr_pop[2*c +: 2];
        pop_stage[1]   <= pop_stage[0];
        cap_stage[0]   <= slot_rd_cap[2*c +: 2];
        cap_stage[1]   <= cap_stage[0];
        sel_q          <= part_sel[c];
      end
    end

    always_ff @(posedge ck_core) begin
      kind_stage[0]     <= slot_wr_kind[4*c +: 4];
      kind_stage[1]     <= kind_stage[0];
      entry_stage[0]    <= slot_wr_entry[14*c +: 14];
      entry_stage[1]    <= entry_stage[0];
      wr_align_stage[0] <= slot_wr_align[4*c +: 4];
      wr_align_stage[1] <= wr_align_stage[0];
      rd_align_stage[0] <= slot_rd_align[4*c +: 4];
      rd_align_stage[1] <= rd_align_stage[0];
      poison_stage[0]   <= slot_rd_poison[2*c +: 2];
      poison_stage[1]   <= poison_stage[0];
    end

    // Bring the read data and reports back
    always_ff @(posedge ck_core) begin
      if (!rst_n) begin
        rd_valid_q <= '0;
        ce_q       <= '0;
        ue_q       <= '0;
        par_q      <= '0;
      end else begin
        rd_valid_q <= ~channel_rd_valid_n;
        ce_q       <= channel_ce;
        ue_q       <= channel_ue;
        par_q      <= channel_par;
      end
    end

    always_ff @(posedge ck_core) begin
      rdata_q <= channel_rdata;
    end

    assign part_rdata[32*c +: 32] = rdata_q;
    assign err_valid[2*c +: 2]    = rd_valid_q;
    assign err_ce[2*c +: 2]       = ce_q;
    assign err_ue[2*c +: 2]       = ue_q;
    assign err_par[2*c +: 2]      = par_q;

    // Register the PHY ports at the spine end
    for (genvar pc = 0; pc < 2; pc++) begin : g_phy
      tdp_phy_stage u_phy_stage (
        .clk              (ck_core),
        .rst_n            (rst_n),
        .phy_wr_valid     (phy_wr_valid[2*c+pc]),
        .phy_wr_data      (phy_wr_data[256*(2*c+pc) +: 256]),
        .phy_wr_ready     (phy_wr_ready[2*c+pc]),
        .phy_rd_valid     (phy_rd_valid[2*c+pc]),
        .phy_rd_data      (phy_rd_data[256*(2*c+pc) +: 256]),
        .phy_rd_poison    (phy_rd_poison[2*c+pc]),
        .part_wr_valid    (channel_wr_valid[pc]),
        .part_wr_data_n   (channel_wr_data_n[256*pc +: 256]),
        .part_wr_ready    (channel_wr_ready[pc]),
        .part_rd_valid_n  (channel_rd_valid_n[pc]),
        .part_rd_data_n   (channel_rd_data_n[256*pc +: 256]),
        .part_rd_poison_n (channel_rd_poison_n[pc])
      );
    end

    // Chain j runs through partition chains 4 x (j mod 4) to 4 x (j mod 4) + 3
    for (genvar m = 0; m < 4; m++) begin : g_scan
      assign channel_scan_in[4*m]   = scan_in[4*c+m];
      assign channel_scan_in[4*m+1] = channel_scan_out[4*m];
      assign channel_scan_in[4*m+2] = channel_scan_out[4*m+1];
      assign channel_scan_in[4*m+3] = channel_scan_out[4*m+2];
      assign scan_out[4*c+m]        = channel_scan_out[4*m+3];
    end

    tdp_channel u_channel (
      .ck_core       (ck_core),
      .rst_n         (channel_rst_n),
      .phy_wr_valid  (channel_wr_valid),
      .phy_wr_data_n (channel_wr_data_n),
      .phy_wr_ready  (channel_wr_ready),
      .phy_rd_valid_n(channel_rd_valid_n),
      .phy_rd_data_n (channel_rd_data_n),
      .phy_rd_poison_n(channel_rd_poison_n),
      .err_ce        (channel_ce),
      .err_ue        (channel_ue),
      .err_par       (channel_par),
      .slot_wr_pop   (pop_stage[1]),
      .slot_wr_kind  (kind_stage[1]),
      .slot_wr_entry (entry_stage[1]),
      .slot_wr_align (wr_align_stage[1]),
      .slot_rd_cap   (cap_stage[1]),
      .slot_rd_align (rd_align_stage[1]),
      .slot_rd_poison(poison_stage[1]),
      .reg_sel       (sel_q),
      .reg_we        (g_column[c%4].we_q),
      .reg_addr      (g_column[c%4].addr_q),
      .reg_wdata     (g_column[c%4].wdata_q),
      .reg_rdata     (channel_rdata),
      .lt_mode       (g_column[c%4].mode_stage[1]),
      .lt_pattern    (g_column[c%4].pattern_stage[1]),
      .lt_clear      (g_column[c%4].clear_stage[1]),
      .scan_en       (scan_en),
      .scan_in       (channel_scan_in),
      .scan_out      (channel_scan_out)
    );
  end

endmodule
