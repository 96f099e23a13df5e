// Quadrant testbench
`timescale 1ns/1ps

module tdp_tb;
  import tdp_tb_pkg::*;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.909;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 3.3;
  real drive_delay = 0.2;
  real ring_drive_delay = 2.0;
  bit trace = 1'b0;
  logic [3:0] node_id = 4'h5;

  // Reset timing: outputs are judged from this many cycles after the reset input falls, the
  // two ready outputs from READY_GRACE cycles
  localparam int RESET_GRACE = 8;
  localparam int READY_GRACE = 6;

  // phy_rd_data may still take the beats of reads cut by a core reset up to this many cycles
  // after the reset input falls, and holds from then on
  localparam int DATA_GRACE = 5;

  // Register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_ALIGN = 8'h02;
  localparam logic [7:0] REG_IGNORED = 8'h03;
  localparam logic [7:0] REG_LOG_STATUS = 8'h04;
  localparam logic [7:0] REG_LOG_HEAD = 8'h05;
  localparam logic [7:0] REG_LOG_POP = 8'h06;
  localparam logic [7:0] REG_LOG_DROPPED = 8'h07;
  localparam int REG_FAIL_PS = 6'h09;
  localparam int REG_RSEL = 6'h10;
  localparam int REG_WSEL = 6'h14;
  localparam int REG_UNREP = 6'h18;

  // Ports
  logic ck_core = 1'b0;
  logic ck_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [15:0] phy_wr_valid = '0;
  logic [4095:0] phy_wr_data = '0;
  logic [15:0] phy_wr_ready;
  logic [15:0] phy_rd_valid;
  logic [4095:0] phy_rd_data;
  logic [15:0] phy_rd_poison;
  logic [15:0] cmd_rd_valid = '0;
  logic [31:0] cmd_rd_sid = '0;
  logic [383:0] cmd_rd_addr = '0;
  logic [15:0] cmd_wr_valid = '0;
  logic [31:0] cmd_wr_sid = '0;
  logic cmd_ready;
  logic ring_in_valid = 1'b0;
  logic [49:0] ring_in_frame = '0;
  logic ring_out_valid;
  logic [49:0] ring_out_frame;
  logic [31:0] scan_out;

  dunleer_tdp dut (
    .ck_core        (ck_core),
    .ck_ring        (ck_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .phy_wr_valid   (phy_wr_valid),
    .phy_wr_data    (phy_wr_data),
    .phy_wr_ready   (phy_wr_ready),
    .phy_rd_valid   (phy_rd_valid),
    .phy_rd_data    (phy_rd_data),
    .phy_rd_poison  (phy_rd_poison),
    .cmd_rd_valid   (cmd_rd_valid),
    .cmd_rd_sid     (cmd_rd_sid),
    .cmd_rd_addr    (cmd_rd_addr),
    .cmd_wr_valid   (cmd_wr_valid),
    .cmd_wr_sid     (cmd_wr_sid),
    .cmd_ready      (cmd_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame),
    .ring_node_id   (node_id),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (32'd0),
    .scan_out       (scan_out)
  );

  // Failures
  int errors = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // Random numbers from the run's own seed, so that every simulator sees the same stimulus
  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic beat_t random_beat();
    beat_t beat;
    for (int i = 0; i < 8; i++)
      beat[32*i +: 32] = random32();
    return beat;
  endfunction

  function automatic lanes_t random_lanes();
    lanes_t lanes;
    for (int i = 0; i < 10; i++)
      lanes[32*i +: 32] = random32();
    return lanes;
  endfunction

  // Register addresses on the ring
  function automatic logic [11:0] top_address(logic [7:0] register);
    return {4'b1000, register};
  endfunction

  function automatic logic [11:0] pc_address(int pc, int offset);
    return {1'b0, 3'(pc / 2), 2'b00, 6'((pc % 2) * 32 + offset)};
  endfunction

  function automatic logic [11:0] counter_address(int pc, int kind);
    return top_address(8'(8'h40 + 4 * pc + kind));
  endfunction

  // ------------------------------------------------------------------
  // Scoreboard state

  typedef struct packed {
    bit live;
    bit dropped;
    bit collided;
    bit resolved;
    int t;
    int slot;
    logic [1:0] sid;
    logic [23:0] address;
    code_t payload;
    lanes_t flip;
    beat_t expect_data;
    bit expect_poison;
    bit expect_ce;
    bit expect_ue;
    bit expect_par;
  } read_t;

  typedef struct packed {
    int n;
    bit issued;
    bit ignored;
    bit dropped;
    bit collided;
    bit beat_in;
    int t;
    int slot;
    logic [1:0] sid;
    int beat_cycle;
    beat_t data;
  } write_t;

  typedef struct packed {
    int pc;
    logic [1:0] sid;
    logic [1:0] kind;
    logic [23:0] address;
    bit matched;
  } event_t;

  typedef struct packed {
    code_t payload;
    lanes_t flip;
  } special_t;

  read_t reads [PCS][32];
  int read_slot_owner [PCS][32];
  int read_slot_cycle [PCS][32];
  write_t writes [PCS][512];
  int write_slot_owner [PCS][32];
  int write_slot_cycle [PCS][32];
  int write_commands [PCS];
  int write_beats [PCS];
  special_t specials [PCS][$];
  event_t events [$];
  int count_ce [PCS];
  int count_ue [PCS];
  int count_par [PCS];
  int count_coll [PCS];
  int read_number [PCS];

  // Model of the registers that shape traffic
  int align_of [4] = '{0, 0, 0, 0};
  selects_t read_selects [PCS];
  selects_t write_selects [PCS];
  selects_t next_read_selects [PCS];

  // Injected lane faults
  lanes_t read_stuck [PCS];
  lanes_t read_stuck_value [PCS];
  lanes_t read_open [PCS];
  lanes_t write_stuck [PCS];
  lanes_t write_stuck_value [PCS];

  // Reset and lane-test windows
  bit in_reset = 1'b1;
  int reset_cycle = 0;
  bit post_reset = 1'b1;
  int lane_test_state = 0;
  int lane_test_armed_cycle = 0;
  int lane_tests_done = 0;
  int first_ready_cycle = -1;
  int pattern_next [PCS];
  int pattern_current [PCS];
  int pattern_run [PCS];
  bit last_ready = 1'b0;
  beat_t reset_read_data [PCS];

  // Sample history
  lanes_t reset_lanes;
  lanes_t last_write_lanes [PCS];
  bit last_write_known = 1'b0;
  beat_t last_read_data [PCS];
  bit last_read_known = 1'b0;
  int ready_low_run [PCS];

  // Statistics
  int reads_checked = 0;
  int writes_checked = 0;
  int underruns_seen = 0;
  int collisions_seen = 0;
  int beats_total = 0;
  int read_beats_total = 0;
  int ignored_expected = 0;
  int hold_checks = 0;
  int log_logged = 0;
  int log_dropped_base = 0;

  // Traffic settings
  bit gen_on = 1'b0;
  bit gen_driving = 1'b0;
  int gen_read_percent = 100;
  int gen_write_percent = 100;
  int gen_read_sid_mode = 1;
  int gen_write_sid_mode = 1;
  bit gen_ignore_ready = 1'b0;
  logic [15:0] gen_pc_mask = '1;
  int gen_ce_interval = 0;
  logic [15:0] gen_ce_mask = '0;
  bit gen_repair_flips = 1'b0;
  bit gen_sweep = 1'b0;
  bit gen_error_mix = 1'b0;
  int sweep_reads [PCS];
  int write_rotation [PCS];
  bit phy_on = 1'b1;
  int phy_ahead = 16;
  int phy_offer [PCS];
  beat_t phy_offer_data [PCS];
  bit workload_checks = 1'b0;
  int window_first = -1;
  int window_last = -1;
  int window_beats = 0;
  int window_reads = 0;
  int workload_ready_low = 0;

  function automatic void clear_core_model();
    for (int pc = 0; pc < PCS; pc++) begin
      for (int i = 0; i < 32; i++) begin
        reads[pc][i] = '0;
        read_slot_owner[pc][i] = -1;
        read_slot_cycle[pc][i] = -1;
        write_slot_owner[pc][i] = -1;
        write_slot_cycle[pc][i] = -1;
      end
      for (int i = 0; i < 512; i++) begin
        writes[pc][i] = '0;
        writes[pc][i].n = -1;
      end
      write_commands[pc] = 0;
      write_beats[pc] = 0;
      phy_offer[pc] = -1;
      specials[pc].delete();
      count_ce[pc] = 0;
      count_ue[pc] = 0;
      count_par[pc] = 0;
      count_coll[pc] = 0;
      read_number[pc] = 0;
      sweep_reads[pc] = 0;
      read_selects[pc] = '0;
      write_selects[pc] = '0;
      write_rotation[pc] = 0;
      ready_low_run[pc] = 0;
    end
    events.delete();
    log_logged = 0;
    log_dropped_base = 0;
    for (int s = 0; s < 4; s++)
      align_of[s] = 0;
  endfunction

  // Expected repair state from the read faults now applied
  function automatic void plan_read_selects();
    for (int pc = 0; pc < PCS; pc++) begin
      lanes_t fails = read_stuck[pc] | read_open[pc];
      for (int g = 0; g < GROUPS; g++) begin
        logic [5:0] select;
        logic unrepairable;
        repair_of(fails[34*g +: 34], select, unrepairable);
        next_read_selects[pc][6*g +: 6] = select;
      end
    end
  endfunction

  function automatic logic [8:0] expected_unrep(int pc);
    lanes_t fails = read_stuck[pc] | read_open[pc];
    logic [8:0] result;
    for (int g = 0; g < GROUPS; g++) begin
      logic [5:0] select;
      logic unrepairable;
      repair_of(fails[34*g +: 34], select, unrepairable);
      result[g] = unrepairable;
    end
    return result;
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  task automatic run_core_clock();
    int period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    real high = (period_ps / 2) / 1000.0;
    real low = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low) ck_core = 1'b1;
      #(high) ck_core = 1'b0;
    end
  endtask

  task automatic run_ring_clock();
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0) ck_ring = 1'b1;
      #(ring_period_ns / 2.0) ck_ring = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------
  // Core side: drive after each rising edge, sample at the falling edge

  always @(posedge ck_core) begin
    cycle++;
    #(drive_delay);
    drive_core();
  end

  always @(negedge ck_core)
    sample_core();

  function automatic bit read_slot_free(int pc, int slot);
    return read_slot_cycle[pc][slot % 32] != slot;
  endfunction

  function automatic bit write_slot_free(int pc, int slot);
    return write_slot_cycle[pc][slot % 32] != slot;
  endfunction

  function automatic int choose_sid(int mode, int pc, bit read);
    int free_sids [$];
    if (mode == 0)
      return random_below(4);
    if (mode == 3) begin
      int slot = cycle + 8 + align_of[0];
      return (read ? read_slot_free(pc, slot) : write_slot_free(pc, slot)) ? 0 : -1;
    end
    if (mode == 2) begin
      write_rotation[pc] = (write_rotation[pc] + 1) % 3;
      return write_rotation[pc];
    end
    for (int s = 0; s < 4; s++) begin
      int slot = cycle + 8 + align_of[s];
      if (read ? read_slot_free(pc, slot) : write_slot_free(pc, slot))
        free_sids.push_back(s);
    end
    if (free_sids.size() == 0)
      return -1;
    return free_sids[random_below(free_sids.size())];
  endfunction

  task automatic drive_core();
    bit send = gen_on && rst_core_n && (cmd_ready === 1'b1 || gen_ignore_ready);

    // Commands; the first cycle after the generator stops takes its commands away
    if (gen_driving && !gen_on) begin
      cmd_rd_valid = '0;
      cmd_wr_valid = '0;
    end
    gen_driving = gen_on;
    if (gen_on) begin
      cmd_rd_valid = '0;
      cmd_wr_valid = '0;
      for (int pc = 0; pc < PCS; pc++) begin
        cmd_rd_addr[24*pc +: 24] = 24'(random32());
        if (send && gen_pc_mask[pc] && random_below(100) < gen_read_percent) begin
          int sid = choose_sid(gen_read_sid_mode, pc, 1'b1);
          if (sid >= 0) begin
            cmd_rd_valid[pc] = 1'b1;
            cmd_rd_sid[2*pc +: 2] = 2'(sid);
          end
        end
        if (send && gen_pc_mask[pc] && random_below(100) < gen_write_percent) begin
          int sid = choose_sid(gen_write_sid_mode, pc, 1'b0);
          if (sid >= 0) begin
            cmd_wr_valid[pc] = 1'b1;
            cmd_wr_sid[2*pc +: 2] = 2'(sid);
          end
        end
      end
    end

    // PHY write beats, in number order
    for (int pc = 0; pc < PCS; pc++) begin
      int n = write_beats[pc];
      bit offer = phy_on && rst_core_n && !in_reset && n < write_commands[pc] + phy_ahead;
      if (offer && phy_offer[pc] != n) begin
        phy_offer[pc] = n;
        phy_offer_data[pc] = random_beat();
      end
      phy_wr_valid[pc] = offer;
      phy_wr_data[256*pc +: 256] = offer ? phy_offer_data[pc] : random_beat();
    end

    drive_die();
  endtask

  // Far die: read slots, lane-test patterns, noise elsewhere
  task automatic drive_die();
    for (int channel = 0; channel < 8; channel++) begin
      logic [611:0] value;
      for (int half = 0; half < 2; half++) begin
        int pc = 2 * channel + half;
        lanes_t sent = tdp_tsv_pkg::write_lanes[channel][306*half +: 306];
        int pattern = pattern_of(sent);
        lanes_t lanes;
        bit slot = read_slot_cycle[pc][cycle % 32] == cycle;
        int index = read_slot_owner[pc][cycle % 32] % 32;
        if (slot)
          lanes = build_lanes(reads[pc][index].payload, read_selects[pc], random_lanes()) ^ reads[pc][index].flip;
        else if (pattern >= 0)
          lanes = pattern_lanes(pattern);
        else
          lanes = random_lanes();
        lanes = (lanes & ~read_stuck[pc]) | (read_stuck_value[pc] & read_stuck[pc]);
        lanes = (lanes & ~read_open[pc]) | (random_lanes() & read_open[pc]);
        if (slot) begin
          logic parity_error;
          logic [1:0] status;
          beat_t data;
          code_t code = receive_lanes(lanes, read_selects[pc], parity_error);
          status = decode_beat(code, data);
          reads[pc][index].resolved = 1'b1;
          reads[pc][index].expect_data = data;
          reads[pc][index].expect_ce = status[0];
          reads[pc][index].expect_ue = status[1];
          reads[pc][index].expect_par = parity_error;
          reads[pc][index].expect_poison = status[1] || reads[pc][index].collided;
        end
        value[306*half +: 306] = lanes;
      end
      tdp_tsv_pkg::read_lanes[channel] = value;
    end
  endtask

  function automatic void add_event(int pc, logic [1:0] sid, logic [1:0] kind, logic [23:0] address);
    event_t entry;
    entry.pc = pc;
    entry.sid = sid;
    entry.kind = kind;
    entry.address = address;
    entry.matched = 1'b0;
    events.push_back(entry);
  endfunction

  function automatic lanes_t named_lanes(selects_t selects);
    lanes_t lanes = '0;
    for (int g = 0; g < GROUPS; g++) begin
      int select = int'(selects[6*g +: 6]);
      if (select >= 1 && select <= 33)
        lanes[34*g + select - 1] = 1'b1;
    end
    return lanes;
  endfunction

  // One read of the mix: CE, UE, parity lane, code lane (CE and parity) or clean
  function automatic void add_mixed_error(inout read_t entry);
    int word = random_below(4);
    int first = random_below(72);
    case (random_below(8))
      0: entry.payload[72*word + first] ^= 1'b1;
      1: begin
        entry.payload[72*word + first] ^= 1'b1;
        entry.payload[72*word + (first + 1 + random_below(71)) % 72] ^= 1'b1;
      end
      2: entry.flip[34*random_below(GROUPS) + 32] ^= 1'b1;
      3: entry.flip[lane_of_code(random_below(288))] ^= 1'b1;
      default: ;
    endcase
  endfunction

  // Read command taken in this cycle
  function automatic void take_read(int pc);
    read_t entry = '0;
    int index = cycle % 32;
    entry.live = 1'b1;
    entry.t = cycle;
    entry.sid = cmd_rd_sid[2*pc +: 2];
    entry.address = cmd_rd_addr[24*pc +: 24];
    entry.slot = cycle + 8 + align_of[entry.sid];
    if (specials[pc].size() > 0) begin
      special_t special = specials[pc].pop_front();
      entry.payload = special.payload;
      entry.flip = special.flip;
    end else begin
      entry.payload = encode_beat(random_beat());
      read_number[pc]++;

      // Flip every lane that a read select names, so that only a correct repair gives a clean word
      if (gen_repair_flips)
        entry.flip = named_lanes(read_selects[pc]);

      // Add the sweep's errors, a mixed error or a sparse CE
      if (gen_sweep) begin
        for (int w = 0; w < 4; w++)
          entry.payload[72*w + (sweep_reads[pc] + 18*w) % 72] ^= 1'b1;
        sweep_reads[pc]++;
      end else if (gen_error_mix)
        add_mixed_error(entry);
      else if (gen_ce_interval > 0 && gen_ce_mask[pc] && read_number[pc] % gen_ce_interval == 0)
        entry.payload[random_below(288)] ^= 1'b1;
    end
    if (!read_slot_free(pc, entry.slot)) begin
      int owner = read_slot_owner[pc][entry.slot % 32] % 32;
      entry.dropped = 1'b1;
      reads[pc][owner].collided = 1'b1;
      count_coll[pc]++;
      collisions_seen++;
      add_event(pc, entry.sid, 2'd3, entry.address);
    end else begin
      read_slot_owner[pc][entry.slot % 32] = cycle;
      read_slot_cycle[pc][entry.slot % 32] = entry.slot;
    end
    reads[pc][index] = entry;
  endfunction

  // Write command taken, or ignored during the lane test
  function automatic void take_write(int pc, bit ignored);
    int n = write_commands[pc];
    int index = n % 512;
    if (writes[pc][index].n != n) begin
      writes[pc][index] = '0;
      writes[pc][index].n = n;
    end
    writes[pc][index].issued = 1'b1;
    writes[pc][index].ignored = ignored;
    writes[pc][index].t = cycle;
    writes[pc][index].sid = cmd_wr_sid[2*pc +: 2];
    writes[pc][index].slot = cycle + 8 + align_of[writes[pc][index].sid];
    write_commands[pc]++;
    if (ignored)
      return;
    if (!write_slot_free(pc, writes[pc][index].slot)) begin
      int owner = write_slot_owner[pc][writes[pc][index].slot % 32];
      writes[pc][index].dropped = 1'b1;
      writes[pc][owner % 512].collided = 1'b1;
      count_coll[pc]++;
      collisions_seen++;
      add_event(pc, writes[pc][index].sid, 2'd3, 24'(n % 128));
    end else begin
      write_slot_owner[pc][writes[pc][index].slot % 32] = n;
      write_slot_cycle[pc][writes[pc][index].slot % 32] = writes[pc][index].slot;
    end
  endfunction

  function automatic void take_beat(int pc);
    int m = write_beats[pc];
    int index = m % 512;
    if (writes[pc][index].n != m) begin
      writes[pc][index] = '0;
      writes[pc][index].n = m;
    end
    writes[pc][index].beat_in = 1'b1;
    writes[pc][index].beat_cycle = cycle;
    writes[pc][index].data = phy_wr_data[256*pc +: 256];
    write_beats[pc]++;
    beats_total++;
  endfunction

  // Entries holding data not yet sent, counted generously
  function automatic int held_entries(int pc);
    int held = 0;
    for (int k = write_beats[pc] - 1; k >= 0 && k >= write_beats[pc] - 300; k--) begin
      write_t entry = writes[pc][k % 512];
      if (entry.n == k && entry.beat_in)
        if (!entry.issued || (!entry.ignored && !entry.dropped && entry.t + 5 > cycle && entry.beat_cycle <= entry.t + 2))
          held++;
    end
    return held;
  endfunction

  task automatic check_write_slot(int pc, lanes_t raw);
    int n = write_slot_owner[pc][cycle % 32];
    write_t entry = writes[pc][n % 512];
    code_t code;
    lanes_t expected;
    lanes_t seen;
    logic parity_error;
    logic [1:0] status;
    beat_t data;
    beat_t wanted;
    bit underrun = !(entry.beat_in && entry.beat_cycle <= entry.t + 2);
    if (underrun)
      underruns_seen++;
    if (trace && underrun)
      $display("TRACE underrun PC %0d write %0d command cycle %0d beat %b at %0d", pc, n, entry.t, entry.beat_in, entry.beat_cycle);
    if (underrun && workload_checks)
      fail($sformatf("PC %0d write %0d: beat not in time during the workload", pc, n));
    wanted = underrun ? '0 : entry.data;
    code = (entry.collided || underrun) ? poison_beat(wanted) : encode_beat(wanted);
    expected = build_lanes(code, write_selects[pc], '0);
    if (raw !== expected) begin
      string seen_as = "neither";
      string beat_state = entry.beat_in ? $sformatf("beat taken in cycle %0d", entry.beat_cycle) : "no beat yet";
      string wanted_as = underrun ? "poison of an underrun" : (entry.collided ? "poisoned data" : "data");
      if (raw === build_lanes(poison_beat('0), write_selects[pc], '0))
        seen_as = "the poison word of data 0";
      else if (raw === build_lanes(poison_beat(entry.data), write_selects[pc], '0))
        seen_as = "its data poisoned";
      else if (raw === build_lanes(encode_beat(entry.data), write_selects[pc], '0))
        seen_as = "its data";
      else
        for (int k = n - 130; k <= n + 130; k++)
          if (k >= 0 && writes[pc][k % 512].n == k && writes[pc][k % 512].beat_in
              && (raw === build_lanes(encode_beat(writes[pc][k % 512].data), write_selects[pc], '0)
                  || raw === build_lanes(poison_beat(writes[pc][k % 512].data), write_selects[pc], '0)))
            seen_as = $sformatf("the beat of write %0d, taken in cycle %0d", k, writes[pc][k % 512].beat_cycle);
      fail($sformatf("PC %0d write %0d (SID %0d, command cycle %0d, %s): write lanes differ in slot, %0d lanes wrong, %s expected, %s seen",
                     pc, n, entry.sid, entry.t, beat_state, $countones(raw ^ expected), wanted_as, seen_as));
    end
    writes_checked++;

    // Decode at the die through its lane faults and the write repair
    seen = (raw & ~write_stuck[pc]) | (write_stuck_value[pc] & write_stuck[pc]);
    code = receive_lanes(seen, write_selects[pc], parity_error);
    status = decode_beat(code, data);
    if (raw === expected) begin
      if ((entry.collided || underrun) && status[1] !== 1'b1)
        fail($sformatf("PC %0d write %0d: poisoned slot decodes at the die without an uncorrectable word", pc, n));
      if (!(entry.collided || underrun) && (status[1] !== 1'b0 || data !== wanted))
        fail($sformatf("PC %0d write %0d: die decodes wrong data through faults and repair", pc, n));
    end
  endtask

  task automatic check_read_output(int pc);
    int t = cycle - 15;
    read_t entry = reads[pc][t % 32];
    bit expected = t >= 0 && entry.live && entry.t == t && !entry.dropped;
    logic valid = phy_rd_valid[pc];
    beat_t data = phy_rd_data[256*pc +: 256];
    if (in_reset || cycle < reset_cycle + RESET_GRACE) begin
      if (valid === 1'b1 && !expected)
        fail($sformatf("PC %0d: read beat with no read due", pc));
      last_read_data[pc] = data;
      return;
    end
    if (expected) begin
      if (!entry.resolved)
        fail($sformatf("PC %0d: read slot of command cycle %0d was never driven", pc, t));
      if (valid !== 1'b1)
        fail($sformatf("PC %0d: read of cycle %0d (SID %0d, address %06h) missing at t + 15", pc, t, entry.sid, entry.address));
      else begin
        if (phy_rd_poison[pc] !== entry.expect_poison)
          fail($sformatf("PC %0d: read of cycle %0d poison %b, expected %b (ue %b, collided %b)",
                         pc, t, phy_rd_poison[pc], entry.expect_poison, entry.expect_ue, entry.collided));
        else if (!entry.expect_poison && data !== entry.expect_data)
          fail($sformatf("PC %0d: read of cycle %0d (SID %0d) returns wrong data, %0d bits differ",
                         pc, t, entry.sid, $countones(data ^ entry.expect_data)));
        reads_checked++;
        read_beats_total++;
        if (cycle >= window_first && cycle <= window_last)
          window_reads++;
      end
      if (entry.expect_ue)
        add_event(pc, entry.sid, 2'd1, entry.address);
      else if (entry.expect_par)
        add_event(pc, entry.sid, 2'd2, entry.address);
      else if (entry.expect_ce)
        add_event(pc, entry.sid, 2'd0, entry.address);
      count_ce[pc] += entry.expect_ce;
      count_ue[pc] += entry.expect_ue;
      count_par[pc] += entry.expect_par;
    end else begin
      if (valid !== 1'b0)
        fail($sformatf("PC %0d: phy_rd_valid is %b with no read due", pc, valid));
      if (phy_rd_poison[pc] !== 1'b0)
        fail($sformatf("PC %0d: phy_rd_poison is %b while phy_rd_valid is low", pc, phy_rd_poison[pc]));
      if (last_read_known && !post_reset && data !== last_read_data[pc])
        fail($sformatf("PC %0d: phy_rd_data changed while phy_rd_valid is low", pc));
    end
    last_read_data[pc] = data;
  endtask

  // Lane-test patterns on the write lanes: ones, zeros, alternating and inverse, 8 cycles each
  function automatic void track_pattern(int pc, int pattern);
    if (trace && pc == 0 && (pattern >= 0 || pattern_current[pc] >= 0) && pattern != pattern_current[pc])
      $display("TRACE cycle %0d pattern %0d (was %0d for %0d)", cycle, pattern, pattern_current[pc], pattern_run[pc]);
    if (pattern == pattern_current[pc]) begin
      pattern_run[pc]++;
      return;
    end
    if (pattern_current[pc] >= 0 && pattern_current[pc] < 3 && pattern_current[pc] == pattern_next[pc] - 1
        && pattern_run[pc] != 8)
      fail($sformatf("PC %0d: lane-test pattern %0d held %0d cycles", pc, pattern_current[pc], pattern_run[pc]));
    if (pattern >= 0 && (post_reset || lane_test_state != 0)) begin
      if (pattern != pattern_next[pc])
        fail($sformatf("PC %0d: lane-test pattern %0d out of order, %0d expected", pc, pattern, pattern_next[pc]));
      else
        pattern_next[pc]++;
    end
    pattern_current[pc] = pattern;
    pattern_run[pc] = 1;
  endfunction

  function automatic void lane_test_finished();
    for (int pc = 0; pc < PCS; pc++)
      if (pattern_next[pc] != 4 || (pattern_current[pc] == 3 && pattern_run[pc] < 8))
        fail($sformatf("PC %0d: cmd_ready rose before the four lane-test patterns were sent", pc));
    for (int pc = 0; pc < PCS; pc++)
      read_selects[pc] = next_read_selects[pc];
    lane_tests_done++;
    $display("%0t cycle %0d: lane test finished", $realtime, cycle);
  endfunction

  function automatic void start_pattern_tracking();
    for (int pc = 0; pc < PCS; pc++)
      pattern_next[pc] = 0;
    plan_read_selects();
  endfunction

  task automatic sample_core();
    bit ready = cmd_ready === 1'b1;
    bit judged;

    // Core reset
    if (rst_core_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        post_reset = 1'b1;
        reset_cycle = cycle;
        lane_test_state = 0;
        $display("%0t cycle %0d: core reset asserted", $realtime, cycle);
      end
      judged = cycle >= reset_cycle + RESET_GRACE;
      if (cycle == reset_cycle + RESET_GRACE) begin
        clear_core_model();
        start_pattern_tracking();
      end
      if (cycle >= reset_cycle + READY_GRACE) begin
        if (cmd_ready !== 1'b0)
          fail($sformatf("cmd_ready is %b %0d cycles into core reset", cmd_ready, cycle - reset_cycle));
        if (phy_wr_ready !== '0)
          fail($sformatf("phy_wr_ready is %h %0d cycles into core reset", phy_wr_ready, cycle - reset_cycle));
      end

      // Read data held in reset
      for (int pc = 0; pc < PCS; pc++) begin
        beat_t data = phy_rd_data[256*pc +: 256];
        if (cycle == reset_cycle + DATA_GRACE)
          reset_read_data[pc] = data;
        else if (cycle > reset_cycle + DATA_GRACE && data !== reset_read_data[pc])
          fail($sformatf("PC %0d: phy_rd_data changed %0d cycles into core reset", pc, cycle - reset_cycle));
      end

      if (judged) begin
        if (phy_rd_valid !== '0)
          fail("phy_rd_valid high during core reset");
        for (int channel = 0; channel < 8; channel++)
          for (int half = 0; half < 2; half++)
            if (tdp_tsv_pkg::write_lanes[channel][306*half +: 306] !== reset_lanes)
              fail($sformatf("PC %0d: write lanes do not hold the poison word of data 0 in reset", 2 * channel + half));
      end
      last_write_known = 1'b0;
      last_read_known = 1'b0;
      last_ready = 1'b0;
      return;
    end
    if (in_reset) begin
      in_reset = 1'b0;
      if (cycle < reset_cycle + RESET_GRACE) begin
        clear_core_model();
        start_pattern_tracking();
      end
      $display("%0t cycle %0d: core reset released", $realtime, cycle);
    end

    // cmd_ready windows
    if (!ready && !post_reset && lane_test_state == 0)
      fail($sformatf("cmd_ready is %b outside reset and lane test", cmd_ready));
    if (!ready && lane_test_state == 1)
      lane_test_state = 2;
    if (lane_test_state == 1 && cycle > lane_test_armed_cycle + 3000)
      fail("lane test started from the ring never dropped cmd_ready");
    if (ready && !last_ready && (post_reset || lane_test_state == 2)) begin
      lane_test_finished();
      post_reset = 1'b0;
      lane_test_state = 0;
      first_ready_cycle = cycle;
    end
    last_ready = ready;

    // Ignored commands
    if (!ready && !post_reset && lane_test_state != 0)
      ignored_expected += $countones(cmd_rd_valid) + $countones(cmd_wr_valid);

    // Commands and beats
    for (int pc = 0; pc < PCS; pc++) begin
      if (cmd_rd_valid[pc] && ready)
        take_read(pc);
      if (cmd_wr_valid[pc] && (ready || (!post_reset && lane_test_state != 0)))
        take_write(pc, !ready);
      if (phy_wr_valid[pc] && phy_wr_ready[pc] === 1'b1) begin
        if (write_beats[pc] - write_commands[pc] >= 120 && held_entries(pc) >= 128)
          fail($sformatf("PC %0d: beat accepted while 128 entries hold data", pc));
        take_beat(pc);
        if (cycle >= window_first && cycle <= window_last)
          window_beats++;
      end
      if (workload_checks) begin
        ready_low_run[pc] = phy_wr_ready[pc] === 1'b1 ? 0 : ready_low_run[pc] + 1;
        if (ready_low_run[pc] > 0)
          workload_ready_low++;
        if (ready_low_run[pc] == 2)
          fail($sformatf("PC %0d: phy_wr_ready low two cycles in a row during the workload", pc));
      end
    end

    // Read outputs
    for (int pc = 0; pc < PCS; pc++)
      check_read_output(pc);
    last_read_known = 1'b1;

    // Write lanes at the die
    for (int channel = 0; channel < 8; channel++)
      for (int half = 0; half < 2; half++) begin
        int pc = 2 * channel + half;
        lanes_t raw = tdp_tsv_pkg::write_lanes[channel][306*half +: 306];
        int pattern = pattern_of(raw);
        track_pattern(pc, pattern);
        if (write_slot_cycle[pc][cycle % 32] == cycle)
          check_write_slot(pc, raw);
        else if (last_write_known && pattern < 0 && pattern_of(last_write_lanes[pc]) < 0
                 && cycle >= reset_cycle + RESET_GRACE + 2) begin
          hold_checks++;
          if (raw !== last_write_lanes[pc])
            fail($sformatf("PC %0d: write lanes changed outside a write slot", pc));
        end
        last_write_lanes[pc] = raw;
      end
    last_write_known = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Ring master

  logic [49:0] ring_request = '0;
  bit ring_pending = 1'b0;
  bit ring_taken = 1'b0;
  bit ring_done = 1'b0;
  bit ring_abandoned = 1'b0;
  bit ring_busy = 1'b0;
  logic [1:0] ring_answer_kind;
  logic [31:0] ring_answer_data;
  int ring_wait = 0;
  int ring_cycle = 0;
  int ring_retries = 0;
  int ring_pass_percent = 0;
  int ring_passed = 0;
  int ring_answers = 0;
  int sent_kind [2] = '{0, 0};
  logic [49:0] sent_frame [2];
  bit ring_judged = 1'b0;
  bit read_ok = 1'b0;
  bit ring_just_taken = 1'b0;
  int ring_probe_percent = 0;
  int ring_refused = 0;
  int ring_access_retries = 0;
  realtime ring_take_time = 0;
  int ring_take_cycle = 0;
  int ring_answer_cycle = 0;

  // A request refused this many times in a row is given up
  localparam int RING_RETRY_LIMIT = 200;

  // Master with several requests in flight, used by the ring_full run
  localparam int MULTI_REQUESTS = 8;
  bit ring_multi = 1'b0;
  bit multi_sending = 1'b0;
  logic [49:0] multi_frame;
  int multi_state [MULTI_REQUESTS];
  int multi_take_cycle [MULTI_REQUESTS];
  int multi_next = 0;
  int multi_answered = 0;
  int multi_retries = 0;
  int multi_taken [$];
  int sent_index [2] = '{-1, -1};

  localparam int MULTI_WAITING = 0;
  localparam int MULTI_SENT = 1;
  localparam int MULTI_TAKEN = 2;
  localparam int MULTI_ANSWERED = 3;

  always @(posedge ck_ring) begin
    ring_cycle++;
    #(ring_drive_delay);
    drive_ring();
  end

  always @(negedge ck_ring)
    sample_ring();

  function automatic logic [49:0] passing_frame();
    logic [49:0] frame = {random32(), random32()};
    if (random_below(4) == 0)
      frame[45:44] = 2'd2 + 2'(random_below(2));
    else
      while (frame[49:46] == node_id)
        frame[49:46] = 4'(random32());
    return frame;
  endfunction

  task automatic drive_ring();
    sent_kind[0] = sent_kind[1];
    sent_frame[0] = sent_frame[1];
    sent_kind[1] = 0;
    sent_frame[1] = {random32(), random32()};
    sent_index[0] = sent_index[1];
    sent_index[1] = -1;
    if (rst_ring_n === 1'b1 && ring_multi) begin
      int index = next_multi_request();
      if (index >= 0) begin
        sent_kind[1] = 4;
        sent_frame[1] = multi_frame;
        sent_index[1] = index;
        multi_state[index] = MULTI_SENT;
      end
    end else if (rst_ring_n === 1'b1) begin
      // Probe a busy node with a second request right behind a taken one; it must come back unchanged
      if (ring_just_taken && random_below(100) < ring_probe_percent) begin
        sent_kind[1] = 3;
        sent_frame[1] = {node_id, 2'd0, top_address(REG_ID), 32'd0};
      end else if (ring_pending && random_below(100) >= ring_pass_percent / 2) begin
        sent_kind[1] = 1;
        sent_frame[1] = ring_request;
        ring_pending = 1'b0;
      end else if (random_below(100) < ring_pass_percent) begin
        sent_kind[1] = 2;
        sent_frame[1] = passing_frame();
      end
    end
    ring_just_taken = 1'b0;
    ring_in_valid = sent_kind[1] != 0;
    ring_in_frame = sent_frame[1];
  endtask

  task automatic sample_ring();
    if (trace && (ring_out_valid !== 1'b0 || sent_kind[0] != 0 || ring_taken || rst_ring_n !== 1'b1))
      $display("TRACE ring %0d: reset %b, sent %0d %013h, out %b %013h, taken %b", ring_cycle, rst_ring_n,
               sent_kind[0], sent_frame[0], ring_out_valid, ring_out_frame, ring_taken);
    if (rst_ring_n !== 1'b1) begin
      if (ring_pending || ring_taken) begin
        ring_pending = 1'b0;
        ring_taken = 1'b0;
        ring_abandoned = 1'b1;
        ring_done = 1'b1;
      end
      sent_kind[0] = 0;
      sent_kind[1] = 0;
      ring_judged = 1'b0;
      ring_just_taken = 1'b0;
      return;
    end
    if (!ring_judged) begin
      ring_judged = 1'b1;
      return;
    end
    if (ring_multi) begin
      sample_multi();
      return;
    end
    case (sent_kind[0])
      3: begin
        if (ring_out_valid !== 1'b1 || ring_out_frame !== sent_frame[0])
          fail($sformatf("request %013h taken while the node is busy", sent_frame[0]));
        ring_refused++;
      end
      2: begin
        if (ring_out_valid !== 1'b1 || ring_out_frame !== sent_frame[0])
          fail($sformatf("ring frame %013h not passed on unchanged", sent_frame[0]));
        ring_passed++;
      end
      1: begin
        if (ring_out_valid === 1'b1 && ring_out_frame === sent_frame[0]) begin
          ring_pending = 1'b1;
          ring_retries++;
          if (++ring_access_retries > RING_RETRY_LIMIT) begin
            fail($sformatf("ring request %013h refused %0d times", sent_frame[0], RING_RETRY_LIMIT));
            ring_pending = 1'b0;
            ring_abandoned = 1'b1;
            ring_done = 1'b1;
          end
        end else if (ring_out_valid === 1'b0) begin
          ring_taken = 1'b1;
          ring_just_taken = 1'b1;
          ring_wait = 0;
          ring_take_time = $realtime - ring_period_ns / 2.0;
          ring_take_cycle = ring_cycle;
        end else
          fail($sformatf("slot of a taken request is not empty: valid %b frame %013h", ring_out_valid, ring_out_frame));
      end
      default: begin
        if (ring_out_valid === 1'b1) begin
          logic [49:0] frame = ring_out_frame;
          if (!ring_taken)
            fail($sformatf("ring answer %013h with no request taken", frame));
          else if (frame[49:46] !== node_id || frame[45:44] < 2 || frame[43:32] !== ring_request[43:32])
            fail($sformatf("ring answer %013h does not answer request %013h", frame, ring_request));
          else if (ring_request[45:44] == 2'd1 && frame[31:0] !== 32'd0)
            fail($sformatf("write answer carries data %08h", frame[31:0]));
          else begin
            ring_answer_kind = frame[45:44];
            ring_answer_data = frame[31:0];
            ring_taken = 1'b0;
            ring_answers++;
            ring_answer_cycle = ring_cycle;
            ring_done = 1'b1;
          end
        end else if (ring_out_valid !== 1'b0)
          fail($sformatf("ring_out_valid is %b", ring_out_valid));
      end
    endcase
    if (ring_taken)
      ring_wait++;
    if (ring_taken && ring_wait > 100) begin
      fail($sformatf("no answer to ring request %013h", ring_request));
      ring_taken = 1'b0;
      ring_abandoned = 1'b1;
      ring_done = 1'b1;
    end
  endtask

  // Pick the next unanswered request that is not on the ring, round robin
  function automatic int next_multi_request();
    if (!multi_sending)
      return -1;
    for (int step = 0; step < MULTI_REQUESTS; step++) begin
      int index = (multi_next + step) % MULTI_REQUESTS;
      if (multi_state[index] == MULTI_WAITING) begin
        multi_next = (index + 1) % MULTI_REQUESTS;
        return index;
      end
    end
    return -1;
  endfunction

  // Judge one slot of the multi-request master. Every request goes to the same register, so an
  // answer belongs to the oldest request taken and not yet answered.
  function automatic void sample_multi();
    logic [49:0] frame = ring_out_frame;
    bit request = sent_kind[0] == 4;
    int index = sent_index[0];
    bit answer = ring_out_valid === 1'b1 && frame[49:46] === node_id
                 && (frame[45:44] === 2'd2 || frame[45:44] === 2'd3);
    if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
      fail($sformatf("ring_out_valid is %b", ring_out_valid));
      return;
    end

    // Send an unchanged request again
    if (request && ring_out_valid === 1'b1 && frame === sent_frame[0]) begin
      multi_state[index] = MULTI_WAITING;
      multi_retries++;
      return;
    end
    if (!request && ring_out_valid === 1'b0)
      return;

    // Match an answer in an empty slot or in the slot of a taken request
    if (ring_out_valid === 1'b1) begin
      if (!answer)
        fail($sformatf("%s carries %013h, not an answer of node %0d",
                       request ? $sformatf("slot of ring read %0d", index) : "empty slot", frame, node_id));
      else if (multi_taken.size() == 0)
        fail($sformatf("ring answer %013h with no request taken", frame));
      else begin
        int answered = multi_taken.pop_front();
        if (frame[45:44] !== 2'd2 || frame[43:32] !== multi_frame[43:32] || frame[31:0] !== 32'h54445001)
          fail($sformatf("ring answer %013h to read %0d of ID, kind 2 with %03h and 54445001 expected", frame, answered,
                         multi_frame[43:32]));
        multi_state[answered] = MULTI_ANSWERED;
        multi_answered++;
        ring_answers++;
        $display("%0t: ring read %0d answered %0d ring cycles after its take, in %s", $realtime, answered,
                 ring_cycle - multi_take_cycle[answered],
                 request ? $sformatf("the slot of read %0d", index) : "an empty slot");
      end
    end

    // Record a taken request
    if (request) begin
      if (multi_taken.size() != 0)
        fail($sformatf("ring read %0d taken while read %0d is still unanswered", index, multi_taken[0]));
      multi_state[index] = MULTI_TAKEN;
      multi_take_cycle[index] = ring_cycle;
      multi_taken.push_back(index);
    end
  endfunction

  task automatic ring_access(bit write, logic [11:0] address, logic [31:0] data,
                             output logic [1:0] kind, output logic [31:0] value, output bit abandoned);
    while (ring_busy)
      @(posedge ck_ring);
    ring_busy = 1'b1;
    ring_request = {node_id, write ? 2'd1 : 2'd0, address, write ? data : 32'd0};
    ring_done = 1'b0;
    ring_abandoned = 1'b0;
    ring_taken = 1'b0;
    ring_access_retries = 0;
    ring_pending = 1'b1;
    wait (ring_done);
    kind = ring_answer_kind;
    value = ring_answer_data;
    abandoned = ring_abandoned;
    ring_busy = 1'b0;
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    logic [1:0] kind;
    bit abandoned;
    ring_access(1'b0, address, '0, kind, value, abandoned);
    read_ok = !abandoned && kind === 2'd2;
    if (abandoned) begin
      fail($sformatf("read of %03h abandoned", address));
      value = 'x;
    end
    else if (kind !== 2'd2)
      fail($sformatf("read of %03h answered with kind %0d", address, kind));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [1:0] kind;
    logic [31:0] answer;
    bit abandoned;
    ring_access(1'b1, address, value, kind, answer, abandoned);
    if (abandoned)
      fail($sformatf("write of %03h abandoned", address));
    else if (kind !== 2'd2)
      fail($sformatf("write of %03h answered with kind %0d", address, kind));
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(address, value);
    if (read_ok && value !== expected)
      fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, value, expected));
  endtask

  // ------------------------------------------------------------------
  // Sequencing tasks

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge ck_core);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count)
      @(negedge ck_ring);
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (post_reset || lane_test_state != 0) begin
      @(negedge ck_core);
      if (++waited > 20000) begin
        fail("cmd_ready never rose");
        return;
      end
    end
  endtask

  task automatic at_drive();
    @(posedge ck_core);
    #(drive_delay * 1.5);
  endtask

  // One cycle of commands from the sequence: SIDs below 0 send nothing
  task automatic command_cycle(int pc, int read_sid, int write_sid);
    at_drive();
    cmd_rd_valid = '0;
    cmd_wr_valid = '0;
    if (read_sid >= 0) begin
      cmd_rd_valid[pc] = 1'b1;
      cmd_rd_sid[2*pc +: 2] = 2'(read_sid);
      cmd_rd_addr[24*pc +: 24] = 24'(random32());
    end
    if (write_sid >= 0) begin
      cmd_wr_valid[pc] = 1'b1;
      cmd_wr_sid[2*pc +: 2] = 2'(write_sid);
    end
  endtask

  // One write on a quiet PC with its beat offered exactly offset cycles after the command
  task automatic beat_at_offset(int pc, int offset);
    int underruns_before;
    int lead = write_beats[pc] - write_commands[pc];
    int number;
    write_t entry;
    phy_on = 1'b0;
    phy_ahead = 0;

    // Use up the beats already ahead of their commands
    repeat (lead)
      command_cycle(pc, -1, 0);
    idle_cycle();
    wait_cycles(12);

    number = write_commands[pc];
    underruns_before = underruns_seen;
    command_cycle(pc, -1, 0);
    repeat (offset - 1)
      idle_cycle();
    phy_on = 1'b1;
    wait_cycles(16);
    entry = writes[pc][number % 512];
    if (!entry.beat_in || entry.beat_cycle != entry.t + offset)
      fail($sformatf("PC %0d write %0d (command cycle %0d): beat offered in cycle t + %0d was taken in cycle %0d (taken %b)",
                     pc, number, entry.t, offset, entry.beat_cycle, entry.beat_in));
    if (underruns_seen != underruns_before + (offset > 2 ? 1 : 0))
      fail($sformatf("PC %0d write %0d: beat taken in cycle t + %0d gave %0d underruns", pc, number, offset,
                     underruns_seen - underruns_before));
  endtask

  task automatic idle_cycle();
    at_drive();
    cmd_rd_valid = '0;
    cmd_wr_valid = '0;
  endtask

  task automatic quiet(int count);
    gen_on = 1'b0;
    idle_cycle();
    wait_cycles(count);
  endtask

  task automatic set_align(int a0, int a1, int a2, int a3);
    reg_write(top_address(REG_ALIGN), {24'd0, 2'(a3), 2'(a2), 2'(a1), 2'(a0)});
    align_of = '{a0, a1, a2, a3};
    reg_check(top_address(REG_ALIGN), {24'd0, 2'(a3), 2'(a2), 2'(a1), 2'(a0)}, "ALIGN");
  endtask

  task automatic start_up();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_cycles(24);
    #(ring_period_ns * 0.37);
    rst_ring_n = 1'b1;
    #(period_ns * 2.3);
    rst_core_n = 1'b1;
    wait_ready();
    wait_ring_cycles(3);
    reg_check(top_address(REG_ID), 32'h54445001, "ID");
  endtask

  // Start a lane test from the ring; the test ends when cmd_ready rises again
  task automatic ring_lane_test();
    start_pattern_tracking();
    lane_test_state = 1;
    lane_test_armed_cycle = cycle;
    reg_write(top_address(REG_CONTROL), 32'd1);
    wait_ready();
  endtask

  // Read one entry off the log and match it against the events
  function automatic bit match_event(logic [31:0] entry, output int pc);
    pc = 2 * int'(entry[31:29]) + int'(entry[28]);
    foreach (events[i])
      if (!events[i].matched && events[i].pc == pc && events[i].sid == entry[27:26]
          && events[i].kind == entry[25:24] && events[i].address == entry[23:0]) begin
        events[i].matched = 1'b1;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // Empty the log; exact requires every event logged and none dropped
  task automatic drain_log(bit exact);
    logic [31:0] status;
    logic [31:0] entry;
    logic [31:0] dropped;
    int pc;
    int ue_events = 0;
    int total;
    int popped = 0;
    reg_read(top_address(REG_LOG_STATUS), status);
    while (status[7:0] != 0 && popped < 200) begin
      logic [7:0] sequence_number = status[15:8];
      for (int i = 0; i < int'(status[7:0]); i++) begin
        reg_read(top_address(REG_LOG_HEAD), entry);
        if (!match_event(entry, pc))
          fail($sformatf("log entry %08h matches no event", entry));
        log_logged++;
        popped++;
        reg_write(top_address(REG_LOG_POP), {24'd0, sequence_number});
        sequence_number++;
      end
      reg_read(top_address(REG_LOG_STATUS), status);
      if (status[7:0] != 0 && status[15:8] !== sequence_number)
        fail($sformatf("head sequence %0d after popping up to %0d", status[15:8], sequence_number - 8'd1));
    end
    if (status[16] !== 1'b0)
      fail("LOG_STATUS full with the log empty");
    reg_read(top_address(REG_LOG_DROPPED), dropped);
    total = log_logged + int'(dropped[15:0]) - log_dropped_base;
    foreach (events[i])
      if (events[i].kind == 2'd1)
        ue_events++;
    $display("%0t: log drained, %0d entries, %0d dropped, %0d events", $realtime, log_logged,
             int'(dropped[15:0]) - log_dropped_base, events.size());
    if (exact) begin
      foreach (events[i])
        if (!events[i].matched)
          fail($sformatf("event of PC %0d kind %0d address %06h not logged", events[i].pc, events[i].kind, events[i].address));
      if (int'(dropped[15:0]) != log_dropped_base)
        fail($sformatf("LOG_DROPPED moved from %0d to %0d", log_dropped_base, dropped[15:0]));
    end
    if (total > events.size() || total < events.size() - ue_events)
      fail($sformatf("log entries and drops give %0d, events %0d", total, events.size()));
  endtask

  task automatic check_counters(logic [15:0] pcs);
    for (int pc = 0; pc < PCS; pc++)
      if (pcs[pc]) begin
        reg_check(counter_address(pc, 0), 32'(count_ce[pc]), $sformatf("CE counter of PC %0d", pc));
        reg_check(counter_address(pc, 1), 32'(count_ue[pc]), $sformatf("UE counter of PC %0d", pc));
        reg_check(counter_address(pc, 2), 32'(count_par[pc]), $sformatf("PAR counter of PC %0d", pc));
        reg_check(counter_address(pc, 3), 32'(count_coll[pc]), $sformatf("COLL counter of PC %0d", pc));
      end
  endtask

  task automatic check_ignored(int base);
    reg_check(top_address(REG_IGNORED), 32'(base + ignored_expected), "IGNORED");
  endtask

  // Repair registers of one PC against the faults applied in the last lane test
  task automatic check_repair(int pc);
    lanes_t fails = read_stuck[pc] | read_open[pc];
    logic [31:0] parity_spare = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (fails[34*g +: 32] != 0 || g == 0)
        reg_check(pc_address(pc, g), fails[34*g +: 32], $sformatf("FAIL_G%0d of PC %0d", g, pc));
      parity_spare[g] = fails[34*g + 32];
      parity_spare[16 + g] = fails[34*g + 33];
    end
    reg_check(pc_address(pc, REG_FAIL_PS), parity_spare, $sformatf("FAIL_PS of PC %0d", pc));
    for (int j = 0; j < 3; j++) begin
      logic [31:0] word = '0;
      for (int i = 0; i < 4; i++)
        if (4 * j + i < GROUPS)
          word[8*i +: 6] = read_selects[pc][6*(4*j + i) +: 6];
      reg_check(pc_address(pc, REG_RSEL + j), word, $sformatf("RSEL%0d of PC %0d", j, pc));
    end
    reg_check(pc_address(pc, REG_UNREP), {23'd0, expected_unrep(pc)}, $sformatf("UNREP of PC %0d", pc));
  endtask

  task automatic set_write_select(int pc, int group, int value);
    int j = group / 4;
    logic [31:0] word = '0;
    write_selects[pc][6*group +: 6] = 6'(value);
    for (int i = 0; i < 4; i++)
      if (4 * j + i < GROUPS)
        word[8*i +: 6] = write_selects[pc][6*(4*j + i) +: 6];
    reg_write(pc_address(pc, REG_WSEL + j), word);
    reg_check(pc_address(pc, REG_WSEL + j), word, $sformatf("WSEL%0d of PC %0d", j, pc));
  endtask

  // Repair select of a group for one of two rounds. The second round inverts bits 0 to 4 of the
  // first, so the two rounds see each of those bits both high and low. Two groups of each PC
  // instead name lane 31 or the parity lane, or have a value that acts as 0.
  function automatic int select_value(int pc, int group, bit write, int round);
    int base = 1 + (pc * 13 + group * 7 + (write ? 11 : 0) + (pc * group) % 5) % 30;
    if (group == pc % GROUPS)
      return 32 + round;
    if (group == (pc + 4) % GROUPS)
      return round == 0 ? 0 : 34 + (pc * 3 + group) % 30;
    return round == 0 ? base : base ^ 31;
  endfunction

  // Write every RSEL and WSEL word of every PC with random fill around the selects. Only a quarter
  // of the words are read back, to save ring time, and the two seeds of the random runs read each
  // word offset on PCs of both halves.
  task automatic program_selects(int round);
    $display("%0t: repair selects of round %0d on every PC", $realtime, round);
    for (int pc = 0; pc < PCS; pc++)
      for (int write = 0; write < 2; write++)
        for (int j = 0; j < 3; j++) begin
          logic [31:0] word = random32();
          logic [31:0] stored = '0;
          for (int i = 0; i < 4 && 4 * j + i < GROUPS; i++) begin
            int group = 4 * j + i;
            logic [5:0] value = 6'(select_value(pc, group, write == 1, round));
            word[8*i +: 6] = value;
            stored[8*i +: 6] = value;
            if (write == 1)
              write_selects[pc][6*group +: 6] = value;
            else
              read_selects[pc][6*group +: 6] = value;
          end
          reg_write(pc_address(pc, (write == 1 ? REG_WSEL : REG_RSEL) + j), word);
          if ((pc + j + write + seed) % 4 == 0)
            reg_check(pc_address(pc, (write == 1 ? REG_WSEL : REG_RSEL) + j), stored,
                      $sformatf("%s%0d of PC %0d after a write of %08h", write == 1 ? "WSEL" : "RSEL", j, pc, word));
        end
  endtask

  // Read select with bit 3 set: 8 to 15 in round 0, 24 to 31 in round 1
  function automatic int high_select_value(int pc, int group, int round);
    return 8 + 16 * round + (pc + 2 * group) % 8;
  endfunction

  // Write every RSEL word of half the PCs with selects that have bit 3 set, which neither round
  // of select_value gives the two groups that name lane 31, the parity lane or no lane. Round 0
  // takes PCs 0 to 7 and round 1 PCs 8 to 15: all 48 words in both runs would cost about 6 us of
  // ring time, which the bench's time budget does not have.
  task automatic program_high_selects(int round);
    $display("%0t: read selects with bit 3 set, round %0d, on PCs %0d to %0d", $realtime, round,
             8 * round, 8 * round + 7);
    for (int pc = 8 * round; pc < 8 * round + 8; pc++)
      for (int j = 0; j < 3; j++) begin
        logic [31:0] word = '0;
        for (int i = 0; i < 4 && 4 * j + i < GROUPS; i++) begin
          int group = 4 * j + i;
          logic [5:0] value = 6'(high_select_value(pc, group, round));
          word[8*i +: 6] = value;
          read_selects[pc][6*group +: 6] = value;
        end
        reg_write(pc_address(pc, REG_RSEL + j), word);
      end
  endtask

  // ALIGN from random data: a field written as 3 keeps its value, bits above 7 read 0
  task automatic write_align_random();
    logic [31:0] value = random32();
    logic [7:0] kept;
    for (int s = 0; s < 4; s++)
      if (value[2*s +: 2] != 2'd3)
        align_of[s] = int'(value[2*s +: 2]);
    for (int s = 0; s < 4; s++)
      kept[2*s +: 2] = 2'(align_of[s]);
    reg_write(top_address(REG_ALIGN), value);
    reg_check(top_address(REG_ALIGN), {24'd0, kept}, $sformatf("ALIGN after a write of %08h", value));
  endtask

  // Random data to the other registers that take writes
  task automatic write_registers_random();
    int pc = random_below(PCS);
    int kind = random_below(4);
    logic [31:0] value = random32();
    reg_write(pc_address(pc, REG_UNREP), value);
    reg_check(pc_address(pc, REG_UNREP), {23'd0, value[8:0]}, $sformatf("UNREP of PC %0d after a write of %08h", pc, value));
    value = random32() & ~32'd1;
    reg_write(top_address(REG_CONTROL), value);
    reg_check(top_address(REG_CONTROL), 32'd0, $sformatf("CONTROL after a write of %08h", value));
    reg_write(top_address(REG_ID), random32());
    reg_check(top_address(REG_ID), 32'h54445001, "ID after a write");
    reg_write(pc_address(pc, REG_FAIL_PS), random32());
    reg_check(pc_address(pc, REG_FAIL_PS), 32'd0, $sformatf("FAIL_PS of PC %0d after a write", pc));
    reg_write(counter_address(pc, kind), random32());
    case (kind)
      0: count_ce[pc] = 0;
      1: count_ue[pc] = 0;
      2: count_par[pc] = 0;
      default: count_coll[pc] = 0;
    endcase
    reg_check(counter_address(pc, kind), 32'd0, $sformatf("counter %0d of PC %0d after a write", kind, pc));
  endtask

  function automatic lanes_t one_lane(int lane);
    lanes_t lanes = '0;
    lanes[lane] = 1'b1;
    return lanes;
  endfunction

  // ------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    int window = 1000;
    real window_ns;
    real write_tbps;
    real read_tbps;
    start_up();
    set_align(1, 2, 0, 1);
    ring_pass_percent = 30;
    ring_probe_percent = 50;
    phy_ahead = 24;
    gen_read_sid_mode = 1;
    gen_write_sid_mode = 2;
    gen_on = 1'b1;
    $display("%0t: workload running on all PCs", $realtime);
    wait_cycles(120);
    workload_checks = 1'b1;
    window_first = cycle + 2;
    window_last = window_first + window - 1;
    fork
      wait_cycles(window + 4);
      begin
        reg_check(top_address(REG_ID), 32'h54445001, "ID");
        reg_check(top_address(8'h08), 32'd0, "unused top register");
        reg_check(12'hF00, 32'd0, "top address with channel bits");
        reg_check(pc_address(3, 6'h1F), 32'd0, "unused partition register");
      end
    join
    workload_checks = 1'b0;
    window_ns = window * period_ns;
    write_tbps = 256.0 * window_beats / window_ns / 1000.0;
    read_tbps = 256.0 * window_reads / window_ns / 1000.0;
    $display("FIGURE write_tbps %.3f", write_tbps);
    $display("FIGURE read_tbps %.3f", read_tbps);
    $display("FIGURE cycles %0d", cycle);
    $display("%0t: phy_wr_ready low in %0d PC cycles of the window", $realtime, workload_ready_low);
    if (write_tbps < 4.5)
      fail($sformatf("write throughput %.3f Tb/s below 4.5", write_tbps));
    if (read_tbps < 4.5)
      fail($sformatf("read throughput %.3f Tb/s below 4.5", read_tbps));
    quiet(40);
    if (underruns_seen != 0 || collisions_seen != 0)
      fail($sformatf("workload saw %0d underruns and %0d collisions", underruns_seen, collisions_seen));
    reg_write(pc_address(5, 6'h1C), 32'hFFFF_FFFF);
    reg_check(pc_address(5, 6'h1C), 32'd0, "unused partition register after a write");
    reg_check(12'h0C0, 32'd0, "partition address with bits 7:6 set");
    check_counters(16'h8421);
    reg_check(top_address(REG_IGNORED), 32'd0, "IGNORED");
    drain_log(1'b1);
  endtask

  // Read faults, one case a PC
  task automatic apply_read_faults();
    int g;
    int k;
    // one code lane
    g = random_below(9);
    k = random_below(32);
    read_stuck[1] |= one_lane(34*g + k);
    read_stuck_value[1] |= one_lane(34*g + k);
    // parity lane, open
    read_open[2] |= one_lane(34*random_below(9) + 32);
    // failing spare with a code lane, and a failing spare alone
    read_stuck[3] |= one_lane(34*0 + 33) | one_lane(34*0 + 5) | one_lane(34*5 + 33);
    read_stuck_value[3] |= one_lane(34*0 + 5);
    // two code lanes in one group
    g = random_below(9);
    read_stuck[4] |= one_lane(34*g + 3) | one_lane(34*g + 20);
    read_stuck_value[4] |= one_lane(34*g + 20);
    // Cluster on a 2 x 2 block of neighbouring PC1 read sites of the TSV map, which spans
    // groups 0 and 1 and puts one error in each word; then parity with a code lane
    read_stuck[5] |= one_lane(14) | one_lane(15) | one_lane(42) | one_lane(43);
    read_stuck[5] |= one_lane(34*3 + 32) | one_lane(34*3 + 17);
    read_stuck_value[5] |= one_lane(34*3 + 32);
    // one lane in every group
    for (int group = 0; group < GROUPS; group++) begin
      k = random_below(33);
      read_stuck[6] |= one_lane(34*group + k);
      if (random_below(2) == 1)
        read_stuck_value[6] |= one_lane(34*group + k);
    end
    // parity and spare of one group
    read_stuck[7] |= one_lane(34*8 + 32) | one_lane(34*8 + 33);
    read_stuck_value[7] |= one_lane(34*8 + 32);
  endtask

  task automatic run_lanetest();
    int ignored_base = 0;
    start_up();
    check_repair(0);
    set_align(0, 1, 2, 1);

    // Ring-started lane test under traffic, with commands sent regardless of cmd_ready
    apply_read_faults();
    gen_read_percent = 70;
    gen_write_percent = 70;
    gen_on = 1'b1;
    wait_cycles(100);
    gen_ignore_ready = 1'b1;
    gen_read_percent = 100;
    gen_write_percent = 100;
    ignored_expected = 0;
    $display("%0t: lane test from the ring under traffic", $realtime);
    ring_lane_test();
    gen_ignore_ready = 1'b0;
    gen_read_percent = 70;
    gen_write_percent = 70;
    wait_cycles(150);
    quiet(40);
    $display("%0t: %0d commands sent during the lane test", $realtime, ignored_expected);
    if (ignored_expected == 0)
      fail("no command was sent during the lane test");
    check_ignored(ignored_base);
    reg_check(top_address(REG_CONTROL), 32'd0, "CONTROL after the lane test");
    for (int pc = 1; pc <= 7; pc++)
      check_repair(pc);

    // Write faults, two repaired by the selects that firmware writes
    write_stuck[8] = one_lane(34*1 + 5);
    write_stuck_value[8] = one_lane(34*1 + 5);
    set_write_select(8, 1, 6);
    write_stuck[9] = one_lane(34*7 + 32);
    write_stuck_value[9] = one_lane(34*7 + 32);
    set_write_select(9, 7, 33);
    write_stuck[10] = one_lane(34*2 + 9);
    set_write_select(11, 8, 40);
    gen_on = 1'b1;
    wait_cycles(150);
    quiet(40);

    // Second lane test with fewer faults: fail bits are cleared first
    read_stuck[1] = '0;
    read_stuck[4] &= ~one_lane(34*0 + 3) & ~one_lane(34*1 + 3) & ~one_lane(34*2 + 3) & ~one_lane(34*3 + 3)
                   & ~one_lane(34*4 + 3) & ~one_lane(34*5 + 3) & ~one_lane(34*6 + 3) & ~one_lane(34*7 + 3)
                   & ~one_lane(34*8 + 3);
    // The commands ignored during this test take IGNORED past 16 bits, where it saturates
    gen_ignore_ready = 1'b1;
    gen_read_percent = 100;
    gen_write_percent = 100;
    gen_on = 1'b1;
    ring_lane_test();
    gen_ignore_ready = 1'b0;
    gen_read_percent = 70;
    gen_write_percent = 70;
    quiet(40);
    $display("%0t: %0d commands ignored over both lane tests", $realtime, ignored_expected);
    if (ignored_expected <= 65535)
      fail($sformatf("only %0d commands ignored, IGNORED does not saturate", ignored_expected));
    reg_check(top_address(REG_IGNORED), 32'd65535, "IGNORED after saturation");
    check_repair(1);
    check_repair(4);
    gen_on = 1'b1;
    wait_cycles(100);
    quiet(40);
    drain_log(1'b0);
    check_counters(16'h00B6);
  endtask

  task automatic run_core_reset();
    logic [1:0] kind;
    logic [31:0] value;
    bit abandoned;
    int ready_cycle;
    start_up();
    set_align(2, 1, 0, 2);
    phy_ahead = 8;
    gen_on = 1'b1;
    gen_ce_interval = 37;
    gen_ce_mask = 16'h00F0;
    wait_cycles(150 + random_below(20));

    // Reads of SID 0 (align 2) only, so that every PC has a beat in each read stage at the reset
    gen_read_sid_mode = 3;
    wait_cycles(20);

    // Core reset in mid-traffic, with ring accesses refused during it
    // Let the reset fall before the sampling edge. Only then does the last beat that the reset
    // cuts reach phy_rd_data exactly DATA_GRACE cycles later, so a beat one cycle late is seen.
    #(period_ns * 0.7);
    rst_core_n = 1'b0;
    gen_read_sid_mode = 1;
    wait_cycles(30);
    ring_access(1'b0, top_address(REG_ID), '0, kind, value, abandoned);
    if (abandoned || kind !== 2'd3)
      fail($sformatf("read during core reset answered with kind %0d", kind));
    ring_access(1'b1, top_address(REG_ALIGN), 32'h0000_0055, kind, value, abandoned);
    if (abandoned || kind !== 2'd3)
      fail($sformatf("write during core reset answered with kind %0d", kind));
    wait_cycles(5);

    // Commands and beats in the first cycle that cmd_ready is high
    #(period_ns * 0.63);
    rst_core_n = 1'b1;
    ready_cycle = lane_tests_done;
    wait_ready();
    wait_cycles(2);
    if (reads[0][first_ready_cycle % 32].t != first_ready_cycle || !reads[0][first_ready_cycle % 32].live)
      fail("no read taken in the first cycle of cmd_ready");
    wait_cycles(150);
    quiet(40);
    reg_check(top_address(REG_ALIGN), 32'd0, "ALIGN after core reset");
    check_counters(16'h00F1);
    drain_log(1'b0);

    // Core reset in mid-traffic with reads of align 0 on every PC (ALIGN reads 0 after the
    // reset above), so that the read realignment holds a beat in each of its hold stages when
    // the reset arrives; none of those beats may leave after the reset
    gen_on = 1'b1;
    wait_cycles(60 + random_below(20));
    #(period_ns * 0.7);
    rst_core_n = 1'b0;
    wait_cycles(20);
    #(period_ns * 0.47);
    rst_core_n = 1'b1;
    wait_ready();
    wait_cycles(40);
    quiet(40);

    // Reset during the power-up lane test, then traffic again
    gen_on = 1'b1;
    rst_core_n = 1'b0;
    wait_cycles(20);
    #(period_ns * 0.47);
    rst_core_n = 1'b1;
    wait_cycles(40);

    // Core reset of 17 cycles that starts as the node takes a ring read: the request is still
    // held when the core leaves reset, and the read must be answered with kind 3
    fork
      ring_access(1'b0, top_address(REG_ID), '0, kind, value, abandoned);
      begin
        wait (ring_pending);
        wait (!ring_pending);
        @(posedge ck_ring);
        #(ring_period_ns * 0.05);
        rst_core_n = 1'b0;
        wait_cycles(18);
        #(period_ns * 0.4);
        rst_core_n = 1'b1;
      end
    join
    if (abandoned || kind !== 2'd3)
      fail($sformatf("read in flight at a core reset answered with kind %0d", kind));
    reg_check(top_address(REG_ID), 32'h54445001, "ID after a read cut by core reset");
    wait_ready();
    wait_cycles(150);
    quiet(40);
    check_counters(16'h0030);
  endtask

  task automatic run_ring_reset();
    logic [31:0] head;
    logic [31:0] again;
    logic [31:0] status;
    logic [31:0] after;
    logic [1:0] kind;
    logic [31:0] value;
    bit abandoned;
    start_up();
    set_align(1, 0, 2, 1);
    ring_pass_percent = 25;
    ring_probe_percent = 50;
    gen_read_percent = 80;
    gen_write_percent = 80;
    gen_ce_interval = 29;
    gen_ce_mask = 16'h0F0F;
    gen_on = 1'b1;
    wait_cycles(250);
    gen_ce_mask = '0;
    wait_cycles(60);

    // Ring reset during a log read, then the same read
    reg_read(top_address(REG_LOG_HEAD), head);
    reg_read(top_address(REG_LOG_STATUS), status);
    if (status[7:0] == 0)
      fail("log empty before the ring reset case");
    fork
      ring_access(1'b0, top_address(REG_LOG_HEAD), '0, kind, value, abandoned);
      begin
        wait (ring_taken);
        #(ring_period_ns * 0.4);
        rst_ring_n = 1'b0;
      end
    join
    if (!abandoned)
      fail("log read finished in spite of the ring reset");
    wait_ring_cycles(3);
    #(ring_period_ns * 0.15);
    rst_ring_n = 1'b1;
    reg_read(top_address(REG_LOG_HEAD), again);
    if (again !== head)
      fail($sformatf("log head %08h after the ring reset, %08h before", again, head));
    $display("%0t: log head read again after ring reset, %0d retries so far", $realtime, ring_retries);

    // Pop, and the same pop again
    reg_write(top_address(REG_LOG_POP), {24'd0, status[15:8]});
    reg_write(top_address(REG_LOG_POP), {24'd0, status[15:8]});
    reg_read(top_address(REG_LOG_STATUS), after);
    if (after[7:0] !== status[7:0] - 8'd1 || after[15:8] !== status[15:8] + 8'd1)
      fail($sformatf("LOG_STATUS %08h after a repeated pop, %08h before", after, status));
    begin
      int pc;
      if (!match_event(head, pc))
        fail($sformatf("log entry %08h matches no event", head));
      log_logged++;
    end

    // Ring reset during a counter clear: the write still completes
    reg_read(counter_address(0, 0), value);
    if (value == 0)
      fail("CE counter of PC 0 is zero before the clear");
    fork
      ring_access(1'b1, counter_address(0, 0), 32'd1, kind, value, abandoned);
      begin
        wait (ring_taken);
        #(ring_period_ns * 0.1);
        rst_ring_n = 1'b0;
      end
    join
    count_ce[0] = 0;
    wait_ring_cycles(2);
    #(ring_period_ns * 0.77);
    rst_ring_n = 1'b1;
    reg_check(counter_address(0, 0), 32'd0, "CE counter of PC 0 after a clear cut by ring reset");

    // Ring reset with no access in flight, frames passing
    wait_ring_cycles(5);
    #(ring_period_ns * 0.55);
    rst_ring_n = 1'b0;
    wait_ring_cycles(4);
    rst_ring_n = 1'b1;
    reg_check(top_address(REG_ID), 32'h54445001, "ID after ring reset");
    quiet(40);
    drain_log(1'b0);
    check_counters(16'h0303);
    if (ring_refused == 0)
      fail("no request met a busy node");
  endtask

  task automatic run_ordering();
    int pc = 5;
    start_up();
    set_align(0, 1, 2, 2);
    phy_ahead = 6;

    // Double-booked write slot: align 2 then align 1
    command_cycle(pc, -1, 0);
    command_cycle(pc, -1, 2);
    command_cycle(pc, -1, 1);
    for (int i = 0; i < 3; i++)
      idle_cycle();
    for (int i = 0; i < 12; i++)
      command_cycle(pc, -1, i % 3);
    idle_cycle();
    wait_cycles(30);

    // Beat after its slot: the next writes must keep their own data
    phy_on = 1'b0;
    command_cycle(pc, -1, 1);
    idle_cycle();
    wait_cycles(14);
    phy_on = 1'b1;
    for (int i = 0; i < 12; i++)
      command_cycle(pc, -1, i % 3);
    idle_cycle();
    wait_cycles(30);

    // Beat at the deadline t + 2 is sent, a beat at t + 3 underruns
    beat_at_offset(pc, 2);
    beat_at_offset(pc, 3);
    beat_at_offset(pc, 2);
    phy_ahead = 6;
    for (int i = 0; i < 12; i++)
      command_cycle(pc, -1, i % 3);
    idle_cycle();
    wait_cycles(30);

    // Double-booked read slot and interleaved read SIDs
    command_cycle(pc, 2, -1);
    command_cycle(pc, 1, -1);
    for (int i = 0; i < 3; i++)
      idle_cycle();
    for (int i = 0; i < 24; i++)
      command_cycle(pc, i % 3, -1);
    idle_cycle();
    wait_cycles(30);
    if (collisions_seen != 2)
      fail($sformatf("%0d collisions booked, 2 planned", collisions_seen));
    drain_log(1'b1);

    // Interleaved SIDs on every PC with sparse errors: each entry carries its own address
    gen_read_sid_mode = 1;
    gen_write_sid_mode = 1;
    // Keep the events well below the 16 log entries, because the drain expects none dropped
    gen_ce_interval = 53;
    gen_ce_mask = 16'h0201;
    gen_on = 1'b1;
    wait_cycles(250);
    quiet(40);
    drain_log(1'b1);

    // Random SIDs with double booking on every PC
    gen_read_sid_mode = 0;
    gen_write_sid_mode = 0;
    gen_read_percent = 60;
    gen_write_percent = 60;
    gen_ce_interval = 0;
    gen_on = 1'b1;
    wait_cycles(300);
    quiet(40);
    drain_log(1'b0);
    check_counters(16'h1021);
  endtask

  task automatic run_poison();
    phy_on = 1'b0;
    start_up();
    set_align(1, 2, 0, 1);

    // 129 writes with no beats, then the late beats
    gen_pc_mask = 16'h1008;
    gen_read_percent = 0;
    gen_write_percent = 100;
    gen_write_sid_mode = 2;
    gen_on = 1'b1;
    while (write_commands[3] < 129 || write_commands[12] < 129) begin
      @(posedge ck_core);
      #(drive_delay * 0.5);
      if (write_commands[3] >= 129)
        gen_pc_mask[3] = 1'b0;
      if (write_commands[12] >= 129)
        gen_pc_mask[12] = 1'b0;
    end
    quiet(20);
    phy_on = 1'b1;
    phy_ahead = 16;
    wait_cycles(200);
    $display("%0t: %0d underruns sent, late beats offered", $realtime, underruns_seen);
    if (underruns_seen != 258)
      fail($sformatf("%0d underruns seen, 258 planned", underruns_seen));
    gen_pc_mask = 16'h1008;
    gen_on = 1'b1;
    wait_cycles(150);
    quiet(30);

    // Read back the poison word with one lane or one bit in error
    for (int i = 0; i < 144; i++) begin
      special_t special;
      int bit_index = i % 72;
      int word = (i / 2) % 4;
      special.payload = poison_beat('0);
      special.flip = '0;
      if (i < 72)
        special.flip[lane_of_code(4 * bit_index + word)] = 1'b1;
      else
        special.payload[72 * word + bit_index] ^= 1'b1;
      specials[i % 16].push_back(special);
    end
    for (int i = 0; i < 16; i++) begin
      special_t special;
      special.payload = poison_beat(random_beat());
      special.flip = one_lane(34 * (i % 9) + (i % 32));
      specials[i].push_back(special);
    end
    gen_pc_mask = '1;
    gen_read_percent = 100;
    gen_write_percent = 50;
    gen_read_sid_mode = 1;
    gen_write_sid_mode = 1;
    gen_on = 1'b1;
    wait_cycles(40);
    for (int pc = 0; pc < PCS; pc++)
      if (specials[pc].size() != 0)
        fail($sformatf("PC %0d: poison reads not all sent", pc));
    wait_cycles(100);
    quiet(40);
    check_counters(16'h1009);
    drain_log(1'b0);
  endtask

  task automatic error_read(int pc, int errors_in_word);
    special_t special;
    special.payload = encode_beat(random_beat());
    special.flip = '0;
    for (int e = 0; e < errors_in_word; e++)
      special.payload[72 * 1 + 3 + 17 * e] ^= 1'b1;
    specials[pc].push_back(special);
  endtask

  task automatic run_errlog();
    logic [31:0] status;
    logic [31:0] entry;
    logic [31:0] dropped;
    int pc;
    start_up();
    set_align(0, 0, 0, 0);

    // Burst from all 16 PCs, and PC 15 again in the next cycle
    for (int p = 0; p < PCS; p++)
      error_read(p, 1);
    at_drive();
    cmd_rd_valid = '1;
    for (int p = 0; p < PCS; p++)
      cmd_rd_addr[24*p +: 24] = 24'(random32());
    at_drive();
    cmd_rd_valid = 16'h8000;
    cmd_rd_addr[24*15 +: 24] = 24'(random32());
    error_read(15, 1);
    idle_cycle();
    wait_cycles(60);
    drain_log(1'b0);
    foreach (events[i])
      if (!events[i].matched && !(events[i].pc == 15 && i > 0 && events[i - 1].pc == 15))
        fail($sformatf("burst event of PC %0d not logged", events[i].pc));

    // Flooding CE source with a UE on the same PC and on another
    for (int i = 0; i < 24; i++) begin
      error_read(3, 1);
      if (i == 10) begin
        error_read(7, 2);
        specials[3].pop_back();
        error_read(3, 2);
      end
    end
    gen_pc_mask = 16'h0088;
    gen_read_percent = 100;
    gen_write_percent = 0;
    gen_on = 1'b1;
    wait_cycles(26);
    quiet(60);
    drain_log(1'b0);
    foreach (events[i])
      if (events[i].kind == 2'd1 && !events[i].matched)
        fail($sformatf("UE of PC %0d lost behind CE entries", events[i].pc));

    // Log full: 48 events far apart, the first 16 kept in order
    events.delete();
    log_logged = 0;
    reg_read(top_address(REG_LOG_DROPPED), dropped);
    log_dropped_base = int'(dropped[15:0]);
    for (int i = 0; i < 48; i++) begin
      error_read(i % 16, 1);
      at_drive();
      cmd_rd_valid = '0;
      cmd_rd_valid[i % 16] = 1'b1;
      cmd_rd_sid[2*(i % 16) +: 2] = 2'(random_below(4));
      cmd_rd_addr[24*(i % 16) +: 24] = 24'(random32());
      idle_cycle();
      wait_cycles(20);
    end
    wait_cycles(40);
    reg_read(top_address(REG_LOG_STATUS), status);
    reg_read(top_address(REG_LOG_DROPPED), dropped);
    if (status[7:0] != 16 || status[16] !== 1'b1)
      fail($sformatf("LOG_STATUS %08h with the log full", status));
    if (int'(dropped[15:0]) - log_dropped_base != 32)
      fail($sformatf("%0d events dropped with the log full, 32 expected", int'(dropped[15:0]) - log_dropped_base));

    // Repeated pop removes one entry
    reg_read(top_address(REG_LOG_HEAD), entry);
    reg_write(top_address(REG_LOG_POP), {24'd0, status[15:8]});
    reg_write(top_address(REG_LOG_POP), {24'd0, status[15:8]});
    reg_check(top_address(REG_LOG_STATUS), {15'd0, 1'b0, status[15:8] + 8'd1, 8'd15}, "LOG_STATUS after a repeated pop");
    if (!match_event(entry, pc) || !events[0].matched)
      fail($sformatf("first entry %08h of the full log is not the first event", entry));
    log_logged++;
    for (int i = 1; i < 16; i++) begin
      reg_read(top_address(REG_LOG_HEAD), entry);
      if (entry[23:0] !== events[i].address || 2 * int'(entry[31:29]) + int'(entry[28]) != events[i].pc)
        fail($sformatf("log entry %0d is %08h, not event %0d", i, entry, i));
      void'(match_event(entry, pc));
      log_logged++;
      reg_write(top_address(REG_LOG_POP), {24'd0, 8'(status[15:8] + i)});
    end
    reg_read(top_address(REG_LOG_STATUS), status);
    if (status[7:0] !== 8'd0 || status[16] !== 1'b0)
      fail($sformatf("LOG_STATUS %08h after emptying", status));
    reg_check(top_address(REG_LOG_HEAD), 32'd0, "LOG_HEAD of an empty log");
    check_counters(16'h80A9);
  endtask

  task automatic run_backpressure();
    start_up();
    set_align(2, 0, 1, 2);

    // Beats run ahead of commands until 128 entries hold data
    phy_ahead = 200;
    wait_cycles(200);
    for (int pc = 0; pc < PCS; pc++)
      if (write_beats[pc] != 128)
        fail($sformatf("PC %0d took %0d beats ahead of commands, 128 expected", pc, write_beats[pc]));
    if (phy_wr_ready !== '0)
      fail($sformatf("phy_wr_ready %h with 128 entries full", phy_wr_ready));

    // Commands drain the entries while beats keep coming
    gen_read_percent = 50;
    gen_write_percent = 100;
    gen_write_sid_mode = 2;
    gen_on = 1'b1;
    wait_cycles(250);
    gen_write_percent = 30;
    phy_ahead = 2;
    gen_write_sid_mode = 1;
    wait_cycles(200);
    phy_ahead = 0;
    wait_cycles(200);
    quiet(40);
    check_counters(16'h0001);
  endtask

  task automatic run_random();
    int fewest;
    start_up();

    // Repair selects of every group of every PC, the round taken from the seed
    program_selects(seed % 2);
    gen_repair_flips = 1'b1;

    for (int phase = 0; phase < 4; phase++) begin
      write_align_random();
      gen_read_percent = 20 + random_below(81);
      gen_write_percent = 20 + random_below(81);
      gen_read_sid_mode = random_below(2);
      gen_write_sid_mode = random_below(3);
      gen_ce_interval = 20 + random_below(60);
      gen_ce_mask = 16'(random32());
      phy_ahead = random_below(4) == 0 ? 0 : random_below(40);
      ring_pass_percent = random_below(50);
      ring_probe_percent = random_below(50);
      $display("%0t: phase %0d, reads %0d%%, writes %0d%%, beats ahead %0d", $realtime, phase,
               gen_read_percent, gen_write_percent, phy_ahead);
      gen_on = 1'b1;
      wait_cycles(200);
      quiet(40);
    end
    write_registers_random();

    // Read selects with bit 3 set in every group of half the PCs. The sweep below puts one error
    // in every word, so a lane that the repair misses turns a corrected read into a poisoned one.
    program_high_selects(seed % 2);

    // Single-bit errors at all 72 positions of every word of every PC
    set_align(0, 0, 0, 0);
    gen_read_percent = 100;
    gen_write_percent = 50;
    gen_read_sid_mode = 1;
    gen_write_sid_mode = 1;
    gen_sweep = 1'b1;
    gen_on = 1'b1;
    fewest = 0;
    for (int waited = 0; waited < 200 && fewest < 72; waited++) begin
      wait_cycles(1);
      fewest = sweep_reads[0];
      for (int pc = 1; pc < PCS; pc++)
        if (sweep_reads[pc] < fewest)
          fewest = sweep_reads[pc];
    end
    gen_sweep = 1'b0;
    quiet(40);
    $display("%0t: error sweep done, at least %0d reads a PC", $realtime, fewest);
    if (fewest < 72)
      fail($sformatf("error sweep reached only %0d reads on one PC", fewest));

    // Mix of CE, UE, parity and double booking on every PC
    set_align(0, 1, 2, random_below(3));
    gen_read_percent = 70;
    gen_write_percent = 60;
    gen_read_sid_mode = 0;
    gen_write_sid_mode = 0;
    gen_error_mix = 1'b1;
    phy_ahead = 16;
    gen_on = 1'b1;
    wait_cycles(250);
    quiet(40);
    gen_error_mix = 1'b0;
    for (int pc = 0; pc < PCS; pc++)
      if (count_ce[pc] == 0 || count_ue[pc] == 0 || count_par[pc] == 0 || count_coll[pc] == 0)
        fail($sformatf("PC %0d: error mix left a counter at 0 (%0d %0d %0d %0d)", pc,
                       count_ce[pc], count_ue[pc], count_par[pc], count_coll[pc]));
    // Drain the log on odd seeds and check the counters of half the PCs, to save ring time
    if (seed % 2 == 1)
      drain_log(1'b0);
    check_counters(seed % 2 == 1 ? 16'hF0F0 : 16'h0F0F);
  endtask

  task automatic run_ring_full();
    int bound = 200;
    int limit = 1600;
    int start;
    start_up();

    // Keep eight reads of ID outstanding, one sent in every ring cycle while any is off the ring
    $display("%0t: %0d reads of ID outstanding on the ring", $realtime, MULTI_REQUESTS);
    wait_ring_cycles(3);
    multi_frame = {node_id, 2'd0, top_address(REG_ID), 32'd0};
    for (int i = 0; i < MULTI_REQUESTS; i++)
      multi_state[i] = MULTI_WAITING;
    multi_taken.delete();
    multi_answered = 0;
    start = ring_cycle;
    multi_sending = 1'b1;
    ring_multi = 1'b1;
    while (multi_answered < MULTI_REQUESTS && ring_cycle - start < limit) begin
      wait_ring_cycles(1);
      if (ring_cycle - start == bound)
        $display("%0t: %0d of %0d reads answered after %0d ring cycles", $realtime, multi_answered, MULTI_REQUESTS, bound);
    end
    $display("%0t: %0d of %0d reads answered in %0d ring cycles, %0d sent again", $realtime, multi_answered,
             MULTI_REQUESTS, ring_cycle - start, multi_retries);
    if (multi_answered < MULTI_REQUESTS || ring_cycle - start > bound)
      fail($sformatf("%0d of %0d reads answered in %0d ring cycles, all %0d expected within %0d", multi_answered,
                     MULTI_REQUESTS, ring_cycle - start, MULTI_REQUESTS, bound));

    // Stop sending and let a late answer out through the empty slots
    multi_sending = 1'b0;
    wait_ring_cycles(40);
    if (multi_taken.size() != 0)
      fail($sformatf("ring read %0d still unanswered after the requests stopped", multi_taken[0]));
    ring_multi = 1'b0;
    wait_ring_cycles(2);

    // Check single accesses and traffic again
    if (errors == 0) begin
      reg_check(top_address(REG_ID), 32'h54445001, "ID after the full ring");
      set_align(1, 0, 2, 1);
    end
    gen_on = 1'b1;
    wait_cycles(150);
    quiet(40);
  endtask

  // Ring writes of WSEL0 around short core resets. The reset falls from 35 ns before to 10 ns
  // after the planned take, and is held for 16 to 23 core cycles.
  task automatic run_ring_core_reset();
    int refuse_edges = 2;
    int answer_bound = 40;
    int trials;
    int edge_min [4] = '{0, 0, 999, 999};
    int edge_max [4] = '{0, 0, -999, -999};
    int answers_of_kind [4] = '{0, 0, 0, 0};
    void'($value$plusargs("ring_refuse_edges=%d", refuse_edges));
    start_up();
    trials = 28 + random_below(5);
    $display("%0t: %0d ring writes around core resets, kind 3 required up to ring edge %0d after the rise",
             $realtime, trials, refuse_edges);

    for (int trial = 0; trial < trials; trial++) begin
      int pc = random_below(PCS);
      int low_cycles = 16 + random_below(8);
      real offset = -35.0 + random_below(45001) / 1000.0;
      logic [31:0] value;
      logic [31:0] stored;
      logic [31:0] readback;
      logic [1:0] kind;
      logic [31:0] answer;
      bit abandoned;
      realtime planned_take;
      realtime fall_time;
      realtime rise_time;
      realtime take_time;
      real distance;
      int edges;
      int latency;
      do
        value = random32();
      while ((value & 32'h3F3F3F3F) == 0);
      stored = value & 32'h3F3F3F3F;

      // Write a nonzero ALIGN for the reset to clear
      reg_write(top_address(REG_ALIGN), {24'd0, 2'(random_below(3)), 2'(random_below(3)), 2'(random_below(3)),
                                         2'(1 + random_below(2))});

      // Send the write so that the node takes it at the fifth ring edge from here
      @(posedge ck_ring);
      planned_take = $realtime + 5 * ring_period_ns;
      fork
        begin
          #(3 * ring_period_ns + ring_drive_delay + 1.0);
          ring_access(1'b1, pc_address(pc, REG_WSEL), value, kind, answer, abandoned);
        end
        begin
          #(planned_take + offset - $realtime);
          rst_core_n = 1'b0;
          fall_time = $realtime;
          repeat (low_cycles)
            @(posedge ck_core);
          #(period_ns * 0.4);
          rst_core_n = 1'b1;
          rise_time = $realtime;
        end
      join
      take_time = ring_take_time;
      latency = ring_answer_cycle - ring_take_cycle;

      // Count ring edges from the rise to the take, 1 for the first edge after the rise and -1 for
      // the last before it
      distance = (take_time - rise_time) / ring_period_ns;
      edges = distance > 0.0 ? int'($ceil(distance)) : int'($floor(distance));

      wait_ready();
      reg_read(pc_address(pc, REG_WSEL), readback);
      reg_check(top_address(REG_ALIGN), 32'd0, "ALIGN after core reset");
      $display("%0t: trial %0d, PC %0d, %s", $realtime, trial, pc,
               {$sformatf("reset %.3f ns from the planned take for %0d cycles, ", offset, low_cycles),
                $sformatf("take at ring edge %0d (%.3f ns after the fall), ", edges, take_time - fall_time),
                $sformatf("kind %0d after %0d ring cycles, WSEL0 %08h of %08h", kind, latency, readback, stored)});

      if (abandoned) begin
        fail($sformatf("trial %0d: write of WSEL0 of PC %0d got no answer", trial, pc));
        break;
      end
      if (latency > answer_bound)
        fail($sformatf("trial %0d: write answered %0d ring cycles after its take, %0d allowed", trial, latency, answer_bound));
      if (kind === 2'd3 && readback !== 32'd0)
        fail($sformatf("trial %0d: write of %08h to WSEL0 of PC %0d answered with kind 3 reads %08h, not 0",
                       trial, value, pc, readback));
      if (kind === 2'd2 && edges > 0 && readback !== stored)
        fail($sformatf("trial %0d: write taken at ring edge %0d after the reset answered with kind 2 reads %08h, not %08h",
                       trial, edges, readback, stored));
      if (kind === 2'd2 && edges < 0 && readback !== stored && readback !== 32'd0)
        fail($sformatf("trial %0d: WSEL0 of PC %0d reads %08h, neither %08h nor 0", trial, pc, readback, stored));
      if (edges >= 1 && edges <= refuse_edges && kind !== 2'd3)
        fail($sformatf("trial %0d: write taken at ring edge %0d after the reset answered with kind %0d, not 3",
                       trial, edges, kind));
      if (kind === 2'd2 || kind === 2'd3) begin
        answers_of_kind[kind]++;
        if (edges < edge_min[kind])
          edge_min[kind] = edges;
        if (edges > edge_max[kind])
          edge_max[kind] = edges;
      end

      // Keep the write selects that landed for the traffic below
      for (int g = 0; g < 4; g++)
        write_selects[pc][6*g +: 6] = readback[8*g +: 6];
    end

    for (int k = 2; k < 4; k++)
      if (answers_of_kind[k] > 0)
        $display("%0t: %0d writes answered with kind %0d, taken from ring edge %0d to %0d after the reset rose",
                 $realtime, answers_of_kind[k], k, edge_min[k], edge_max[k]);
      else
        $display("%0t: no write answered with kind %0d", $realtime, k);

    // Run traffic through the write selects that landed
    gen_on = 1'b1;
    wait_cycles(150);
    quiet(40);
  endtask

  // LOG_STATUS while collision entries are logged and popped, and after each time the log empties
  task automatic run_log_empty();
    int pc = 3;
    int rounds = 6;
    logic [7:0] head_sequence = 8'd0;
    start_up();
    set_align(0, 1, 2, 0);
    reg_check(top_address(REG_LOG_STATUS), 32'd0, "LOG_STATUS before any event");

    for (int n = 1; n <= rounds; n++) begin
      // Book one slot of PC 3 twice, with SID 1 and then SID 0, so that the second read is dropped
      for (int i = 0; i < n; i++) begin
        command_cycle(pc, 1, -1);
        command_cycle(pc, 0, -1);
        idle_cycle();
        wait_cycles(20);
      end
      wait_cycles(20);
      $display("%0t: %0d collisions on PC %0d, head sequence %0d", $realtime, n, pc, head_sequence);

      // Pop every entry, checking the status before each pop
      for (int i = 0; i < n; i++) begin
        logic [31:0] entry;
        int owner;
        reg_check(top_address(REG_LOG_STATUS), {15'd0, 1'b0, head_sequence, 8'(n - i)},
                  $sformatf("LOG_STATUS with %0d entries", n - i));
        reg_read(top_address(REG_LOG_HEAD), entry);
        if (!match_event(entry, owner) || entry[25:24] !== 2'd3)
          fail($sformatf("log entry %08h is not a collision of PC %0d", entry, pc));
        log_logged++;
        reg_write(top_address(REG_LOG_POP), {24'd0, head_sequence});
        head_sequence++;
      end
      reg_check(top_address(REG_LOG_STATUS), 32'd0, $sformatf("LOG_STATUS after popping %0d entries", n));
      reg_check(top_address(REG_LOG_HEAD), 32'd0, "LOG_HEAD of an empty log");
    end

    if (count_coll[pc] != rounds * (rounds + 1) / 2)
      fail($sformatf("%0d collisions booked on PC %0d, %0d planned", count_coll[pc], pc, rounds * (rounds + 1) / 2));
    foreach (events[i])
      if (!events[i].matched)
        fail($sformatf("event of PC %0d kind %0d address %06h not logged", events[i].pc, events[i].kind, events[i].address));
    reg_check(top_address(REG_LOG_DROPPED), 32'd0, "LOG_DROPPED");
    check_counters(16'h0008);
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    random_state = 64'h2545F4914F6CDD1D ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    void'(random32());
    node_id = 4'(random32());
    ring_phase_ns = 1.0 + (random32() % 8000) / 1000.0;
    drive_delay = period_ns / 5.0;
    build_tables();
    reset_lanes = build_lanes(poison_beat('0), '0, '0);
    $timeformat(-9, 1, " ns", 12);
    clear_core_model();
    for (int pc = 0; pc < PCS; pc++) begin
      read_stuck[pc] = '0;
      read_stuck_value[pc] = '0;
      read_open[pc] = '0;
      write_stuck[pc] = '0;
      write_stuck_value[pc] = '0;
      next_read_selects[pc] = '0;
      pattern_next[pc] = 0;
      pattern_current[pc] = -1;
      pattern_run[pc] = 0;
      last_write_lanes[pc] = '0;
      last_read_data[pc] = '0;
    end
    $display("run %s, seed %0d, ck_core %.3f ns, ck_ring %.1f ns, node %0d", test_name, seed, period_ns,
             ring_period_ns, node_id);
    fork
      run_core_clock();
      run_ring_clock();
    join_none

    case (test_name)
      "workload": run_workload();
      "lanetest": run_lanetest();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ordering": run_ordering();
      "poison": run_poison();
      "errlog": run_errlog();
      "backpressure": run_backpressure();
      "random": run_random();
      "ring_full": run_ring_full();
      "ring_core_reset": run_ring_core_reset();
      "log_empty": run_log_empty();
      "ring_log": begin
        run_ring_full();
        run_log_empty();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    $display("%0t: %0d reads and %0d write slots checked, %0d ring answers, %0d frames passed, %0d requests refused",
             $realtime, reads_checked, writes_checked, ring_answers, ring_passed, ring_refused + ring_retries);
    if (reads_checked + writes_checked == 0 || ring_answers == 0)
      fail("nothing was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(150000.0);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
