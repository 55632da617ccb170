module valley_tm_tb;
  import vtm_pkg::*;
  import vtm_tb_pkg::*;
  timeunit 1ps;
  timeprecision 1ps;

  // design ports
  logic clk_core = 0;
  logic rst_core_n = 0;
  logic in_desc_valid;
  logic in_desc_ready;
  logic [63:0] in_desc_word;
  logic [TAG_BITS-1:0] in_desc_tag;
  logic in_data_valid;
  logic in_data_ready;
  logic in_data_last;
  logic [TAG_BITS-1:0] in_data_tag;
  logic [BEAT_BITS-1:0] in_data_payload;
  logic eg_valid;
  logic eg_last;
  logic [1:0] eg_kind;
  logic eg_error;
  logic [SLOT_BITS-1:0] eg_slot;
  logic [META_BITS-1:0] eg_meta;
  logic [BEAT_BITS-1:0] eg_data;
  logic phy_cmd0_valid;
  logic [3:0] phy_cmd0_op;
  logic [BANK_BITS-1:0] phy_cmd0_bank;
  logic [ROW_BITS-1:0] phy_cmd0_row;
  logic [COL_BITS-1:0] phy_cmd0_col;
  logic phy_cmd1_valid;
  logic [3:0] phy_cmd1_op;
  logic [BANK_BITS-1:0] phy_cmd1_bank;
  logic [ROW_BITS-1:0] phy_cmd1_row;
  logic [COL_BITS-1:0] phy_cmd1_col;
  logic phy_wr_valid;
  logic phy_wr_pc;
  logic [BEAT_BITS-1:0] phy_wr_data;
  logic rclk0 = 0;
  logic rst_rd0_n = 0;
  logic phy_rd0_valid;
  logic [BEAT_BITS-1:0] phy_rd0_data;
  logic rclk1 = 0;
  logic rst_rd1_n = 0;
  logic phy_rd1_valid;
  logic [BEAT_BITS-1:0] phy_rd1_data;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  valley_tm dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .in_desc_valid(in_desc_valid),
    .in_desc_ready(in_desc_ready),
    .in_desc_word(in_desc_word),
    .in_desc_tag(in_desc_tag),
    .in_data_valid(in_data_valid),
    .in_data_ready(in_data_ready),
    .in_data_last(in_data_last),
    .in_data_tag(in_data_tag),
    .in_data_payload(in_data_payload),
    .eg_valid(eg_valid),
    .eg_last(eg_last),
    .eg_kind(eg_kind),
    .eg_error(eg_error),
    .eg_slot(eg_slot),
    .eg_meta(eg_meta),
    .eg_data(eg_data),
    .phy_cmd0_valid(phy_cmd0_valid),
    .phy_cmd0_op(phy_cmd0_op),
    .phy_cmd0_bank(phy_cmd0_bank),
    .phy_cmd0_row(phy_cmd0_row),
    .phy_cmd0_col(phy_cmd0_col),
    .phy_cmd1_valid(phy_cmd1_valid),
    .phy_cmd1_op(phy_cmd1_op),
    .phy_cmd1_bank(phy_cmd1_bank),
    .phy_cmd1_row(phy_cmd1_row),
    .phy_cmd1_col(phy_cmd1_col),
    .phy_wr_valid(phy_wr_valid),
    .phy_wr_pc(phy_wr_pc),
    .phy_wr_data(phy_wr_data),
    .rclk0(rclk0),
    .rst_rd0_n(rst_rd0_n),
    .phy_rd0_valid(phy_rd0_valid),
    .phy_rd0_data(phy_rd0_data),
    .rclk1(rclk1),
    .rst_rd1_n(rst_rd1_n),
    .phy_rd1_valid(phy_rd1_valid),
    .phy_rd1_data(phy_rd1_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  vtm_tb_ingress u_source (
    .clk_core(clk_core),
    .in_desc_valid(in_desc_valid),
    .in_desc_ready(in_desc_ready),
    .in_desc_word(in_desc_word),
    .in_desc_tag(in_desc_tag),
    .in_data_valid(in_data_valid),
    .in_data_ready(in_data_ready),
    .in_data_last(in_data_last),
    .in_data_tag(in_data_tag),
    .in_data_payload(in_data_payload)
  );

  vtm_tb_dram u_dram (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .phy_cmd0_valid(phy_cmd0_valid),
    .phy_cmd0_op(phy_cmd0_op),
    .phy_cmd0_bank(phy_cmd0_bank),
    .phy_cmd0_row(phy_cmd0_row),
    .phy_cmd0_col(phy_cmd0_col),
    .phy_cmd1_valid(phy_cmd1_valid),
    .phy_cmd1_op(phy_cmd1_op),
    .phy_cmd1_bank(phy_cmd1_bank),
    .phy_cmd1_row(phy_cmd1_row),
    .phy_cmd1_col(phy_cmd1_col),
    .phy_wr_valid(phy_wr_valid),
    .phy_wr_pc(phy_wr_pc),
    .phy_wr_data(phy_wr_data),
    .rclk0(rclk0),
    .rclk1(rclk1),
    .phy_rd0_valid(phy_rd0_valid),
    .phy_rd0_data(phy_rd0_data),
    .phy_rd1_valid(phy_rd1_valid),
    .phy_rd1_data(phy_rd1_data)
  );

  vtm_tb_egress u_egress (
    .clk_core(clk_core),
    .eg_valid(eg_valid),
    .eg_last(eg_last),
    .eg_kind(eg_kind),
    .eg_error(eg_error),
    .eg_slot(eg_slot),
    .eg_meta(eg_meta),
    .eg_data(eg_data)
  );

  // run settings
  int unsigned seed = 1;
  real period_ns = 1.111;
  int phase_ps[2] = '{0, 0};
  bit rclk_run[2] = '{1, 1};
  longint limit_cycles = 200000;
  string case_list;
  bit stop_requested = 0;

  function automatic longint now_ps();
    return longint'($realtime);
  endfunction

  // clocks on a fixed grid, the read clocks offset by their phase
  task automatic core_clock();
    longint next_edge = period_ps;
    forever begin
      #(next_edge - now_ps());
      clk_core = 1;
      #(period_ps / 2);
      clk_core = 0;
      next_edge += period_ps;
    end
  endtask

  task automatic read_clock(int lane);
    longint edge_at;
    forever begin
      if (!rclk_run[lane]) begin
        wait (rclk_run[lane]);
      end
      edge_at = now_ps() - phase_ps[lane];
      if (edge_at < 0) begin
        edge_at = phase_ps[lane];
      end else begin
        edge_at = (edge_at / period_ps + 1) * period_ps + phase_ps[lane];
      end
      #(edge_at - now_ps());
      if (lane == 0) begin
        rclk0 = 1;
      end else begin
        rclk1 = 1;
      end
      #(period_ps / 2);
      if (lane == 0) begin
        rclk0 = 0;
      end else begin
        rclk1 = 0;
      end
    end
  endtask

  // cycle count, reset rules, error limit and watchdog
  bit reset_flagged = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    tl_advance(cycle);
    track_acceptance(cycle);
    if (core_in_reset && cycle == core_reset_assert + RESET_TOL) begin
      core_reset_effective();
    end
    if (!rst_core_n && core_in_reset && cycle >= core_reset_assert + RESET_TOL) begin
      if (!reset_flagged && (in_desc_ready || in_data_ready)) begin
        fail("in_desc_ready or in_data_ready high during core reset");
        reset_flagged = 1;
      end
      if (!reset_flagged && eg_valid) begin
        fail("egress word valid during core reset");
        reset_flagged = 1;
      end
      if (!reset_flagged && (phy_cmd0_valid || phy_cmd1_valid || phy_wr_valid)) begin
        fail("command or write beat valid during core reset");
        reset_flagged = 1;
      end
    end else begin
      reset_flagged = 0;
    end
    if (!stop_requested && (errors >= max_errors || cycle >= limit_cycles)) begin
      if (cycle >= limit_cycles) begin
        fail($sformatf("watchdog: run still going after %0d cycles", limit_cycles));
      end
      stop_requested = 1;
      silent = 1;
      $display("BENCH FAIL");
      $finish;
    end
  end

  // addresses: five bundles in a row on one pseudo-channel use five banks, rows at random,
  // and now and then an address whose bundle has left
  int recent_banks[2][$];

  function automatic bit bank_recent(logic pc, logic [3:0] bank);
    foreach (recent_banks[pc][i]) begin
      if (recent_banks[pc][i] == bank) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // +banks=worst keeps each pseudo-channel on five banks in rotation, the fewest the contract allows
  bit banks_worst = 0;
  logic [3:0] worst_banks[2][5];
  int worst_next[2] = '{0, 0};

  // +banks=spread draws every bank at random under the five-bank rule and reuses no freed address
  bit banks_spread = 0;

  function automatic void choose_worst_banks();
    logic [15:0] used;
    for (int pc = 0; pc < 2; pc++) begin
      used = '0;
      for (int i = 0; i < 5; i++) begin
        do begin
          worst_banks[pc][i] = rand32();
        end while (used[worst_banks[pc][i]]);
        used[worst_banks[pc][i]] = 1;
      end
    end
  endfunction

  function automatic void pick_address(logic pc, output logic [3:0] bank, output logic [13:0] row,
                                       output logic [1:0] col);
    int key;
    bit found = 0;
    if (banks_worst) begin
      bank = worst_banks[pc][worst_next[pc]];
      worst_next[pc] = (worst_next[pc] + 1) % 5;
      do begin
        row = rand32();
        col = rand32();
      end while (addr_owner.exists(addr_key(pc, bank, row, col)));
      return;
    end
    if (!banks_spread && addr_free[pc].size() > 16 && rand_range(0, 7) == 0) begin
      key = addr_free[pc].pop_front();
      if (!addr_owner.exists(key) && !bank_recent(pc, key[19:16])) begin
        bank = key[19:16];
        row = key[15:2];
        col = key[1:0];
        found = 1;
      end
    end
    if (!found) begin
      do begin
        bank = rand32();
      end while (bank_recent(pc, bank));
      do begin
        row = rand32();
        col = rand32();
        key = addr_key(pc, bank, row, col);
      end while (addr_owner.exists(key));
    end
    recent_banks[pc].push_back(bank);
    if (recent_banks[pc].size() > 4) begin
      void'(recent_banks[pc].pop_front());
    end
  endfunction

  function automatic int bundle_at(int slot, logic pc, int group, longint not_before);
    logic [3:0] bank;
    logic [13:0] row;
    logic [1:0] col;
    pick_address(pc, bank, row, col);
    slot_planned[slot & 1023]++;
    return new_bundle(slot & 1023, pc, bank, row, col, group, 0, not_before);
  endfunction

  function automatic int bundle_in_bank(int slot, logic pc, logic [3:0] bank, int group);
    logic [13:0] row;
    logic [1:0] col;
    do begin
      row = rand32();
      col = rand32();
    end while (addr_owner.exists(addr_key(pc, bank, row, col)));
    slot_planned[slot & 1023]++;
    return new_bundle(slot & 1023, pc, bank, row, col, group, 0, 0);
  endfunction

  // steady traffic: at each slot boundary, gen_per_slot bundles between gen_lead_lo and gen_lead_hi slots ahead
  bit gen_on = 0;
  int gen_per_slot = 4;
  int gen_lead_lo = 12;
  int gen_lead_hi = 12;
  int gen_pc_mode = 0;
  int gen_lead_pc1 = 0;
  int gen_group = 1;
  int gen_count = 0;
  int gen_seen_slot = -1;
  int gen_first_slot = -1;
  int gen_last_slot = -1;
  bit gen_stalled = 0;

  // paced offers: one bundle every gen_pace cycles from each slot start, gen_limit bundles at most
  int gen_pace = 0;
  int gen_limit = 0;

  function automatic void generate_one(int now_slot);
    int slot = 0;
    bit found = 0;
    logic pc;
    case (gen_pc_mode)
      1: pc = 0;
      2: pc = 1;
      default: pc = gen_count[0];
    endcase
    for (int attempt = 0; attempt < 16 && !found; attempt++) begin
      if (pc && gen_lead_pc1 > 0) begin
        slot = (now_slot + gen_lead_pc1) & 1023;
      end else begin
        slot = (now_slot + rand_range(gen_lead_lo, gen_lead_hi)) & 1023;
      end
      if (!slot_reserved[slot] && slot_planned[slot] < 4) begin
        found = 1;
      end
    end
    if (!found) begin
      return;
    end
    void'(bundle_at(slot, pc, gen_group + pc, 0));
    gen_count++;
    if (gen_first_slot < 0) begin
      gen_first_slot = slot;
    end
    gen_last_slot = slot;
  endfunction

  always @(posedge clk_core) begin
    int now_slot;
    longint offset;
    if (gen_on && tl_loaded && !core_in_reset && gen_pace > 0) begin
      now_slot = slot_at(cycle);
      offset = cycle - slot_start(now_slot);
      if (offset % gen_pace == 0 && offset / gen_pace < gen_per_slot && (gen_limit == 0 || gen_count < gen_limit)) begin
        if (desc_q.size() > 32 && !gen_stalled) begin
          fail("ingress took no descriptor for many slots; traffic paused");
          gen_stalled = 1;
        end
        if (desc_q.size() <= 32) begin
          generate_one(now_slot);
        end
      end
    end else if (gen_on && tl_loaded && !core_in_reset) begin
      now_slot = slot_at(cycle);
      if (now_slot != gen_seen_slot) begin
        gen_seen_slot = now_slot;
        if (desc_q.size() > 32 && !gen_stalled) begin
          fail("ingress took no descriptor for many slots; traffic paused");
          gen_stalled = 1;
        end
        for (int k = 0; k < gen_per_slot && desc_q.size() <= 32; k++) begin
          generate_one(now_slot);
        end
      end
    end
  end

  // waiting
  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_responses(int limit);
    int waited = 0;
    while ((desc_q.size() > 0 || resp_q.size() > 0 || in_desc_valid) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%0d configuration responses still outstanding after %0d cycles (%0d words not taken)",
                     resp_q.size(), limit, desc_q.size()));
    end
  endtask

  task automatic wait_ingress_idle(int limit);
    int waited = 0;
    while ((desc_q.size() > 0 || data_q.size() > 0 || in_desc_valid || in_data_valid) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("ingress still holds %0d words and %0d beats after %0d cycles", desc_q.size(), data_q.size(),
                     limit));
    end
  endtask

  task automatic wait_quiet(int limit);
    int waited = 0;
    int shown = 0;
    while ((desc_q.size() > 0 || data_q.size() > 0 || resp_q.size() > 0 || outstanding > 0 || bad_kind_pending > 0)
           && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("no outcome after %0d cycles: %0d descriptors, %0d responses, %0d BAD_KIND reports outstanding",
                     limit, outstanding, resp_q.size(), bad_kind_pending));
      for (int i = 0; i < recs.size() && shown < 6; i++) begin
        if (recs[i].state != REC_DONE) begin
          fail($sformatf("  outstanding %s, state %0d, accepted at cycle %0d, allowed %0d", rec_text(i),
                         recs[i].state, recs[i].hs_cycle, recs[i].allow));
          shown++;
        end
      end
    end
  endtask

  task automatic wait_record(int id, int limit);
    int waited = 0;
    while (recs[id].state != REC_DONE && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("no outcome for %s after %0d cycles", rec_text(id), limit));
    end
  endtask

  task automatic wait_slot_offset(int low, int high, int limit);
    int waited = 0;
    longint offset;
    while (waited < limit) begin
      offset = cycle - slot_start(slot_at(cycle));
      if (offset >= low && offset <= high) begin
        return;
      end
      @(posedge clk_core);
      waited++;
    end
    fail("bench: slot offset never reached");
  endtask

  // configuration
  task automatic write_register(logic [5:0] address, logic [31:0] value, int apply_slot = 0);
    queue_config(cfg_write_word(address, value, apply_slot), 0);
    wait_responses(4000);
  endtask

  task automatic read_register(logic [5:0] address);
    queue_config(cfg_read_word(address), 0);
  endtask

  task automatic read_all_registers();
    for (int address = 0; address <= REG_DROP_COUNT; address++) begin
      read_register(address);
    end
    wait_responses(2000);
  endtask

  function automatic void check_lanes_up();
    for (int lane = 0; lane < 2; lane++) begin
      if (ep_active[lane]) begin
        fail($sformatf("lane %0d never reported EVT_LANE_UP after its last lane reset", lane));
      end else if (lane_event_state[lane] != 1) begin
        fail($sformatf("lane %0d never reported EVT_LANE_UP after core reset", lane));
      end
    end
  endfunction

  // core reset, asserted at a clk_core edge
  task automatic core_reset_assert_now();
    check_lanes_up();
    @(posedge clk_core);
    #(100);
    rst_core_n = 0;
    core_reset_begin(cycle);
  endtask

  task automatic core_reset_release_now();
    @(posedge clk_core);
    #(100);
    rst_core_n = 1;
    core_reset_end(cycle);
    bench_live = 1;
  endtask

  task automatic wait_reset_done(int limit);
    int waited = 0;
    while (expect_reset_done && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (expect_reset_done) begin
      fail($sformatf("no egress word within %0d cycles of core reset release (EVT_RESET_DONE expected)", limit));
    end
  endtask

  task automatic wait_lanes_after_reset(int limit);
    int waited = 0;
    while ((lane_event_state[0] != 1 || lane_event_state[1] != 1) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("no EVT_LANE_UP for both lanes within %0d cycles of core reset", limit));
    end
  endtask

  task automatic wait_dram_ready(int limit);
    int waited = 0;
    while ((dram_ready[0] == NEVER || dram_ready[1] == NEVER || cycle < dram_ready[0] || cycle < dram_ready[1]) &&
           waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("no PREA and nine REFab on both pseudo-channels within %0d cycles of core reset", limit));
    end
  endtask

  // steady-state runs start once the reset sequence and one more refresh are behind
  task automatic init_run(int start_slot);
    wait_reset_done(500);
    wait_lanes_after_reset(500);
    wait_dram_ready(5000);
    cycles(reg_cur[REG_T_RFC_AB] + 40);
    queue_config(cfg_write_word(REG_SLOT_NOW, start_slot, 0), 0);
    wait_responses(500);
    gen_seen_slot = -1;
  endtask

  // lane reset, asserted and released between clock edges since it is asynchronous to both domains
  task automatic set_lane_reset(int lane, logic value);
    #(rand_range(50, int'(period_ps) - 50));
    if (lane == 0) begin
      rst_rd0_n = value;
    end else begin
      rst_rd1_n = value;
    end
  endtask

  task automatic lane_reset_begin(int lane, int cause);
    set_lane_reset(lane, 0);
    if (!ep_active[lane]) begin
      lane_episode_begin(lane, cause, cycle);
    end
    if (rd_block_from[lane] == NEVER) begin
      rd_block_from[lane] = cycle + 6;
    end
    rd_block_until[lane] = NEVER;
  endtask

  task automatic lane_reset_end(int lane);
    set_lane_reset(lane, 1);
    if (rclk_run[lane]) begin
      ep_released[lane] = 1;
      ep_release_cycle[lane] = cycle;
      rd_block_until[lane] = cycle + reg_cur[REG_READ_LATENCY] + 12;
      first_read_after[lane] = rd_block_until[lane];
    end
  endtask

  task automatic wait_lane_up(int lane, int limit);
    int waited = 0;
    while (ep_active[lane] && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (ep_active[lane]) begin
      fail($sformatf("no EVT_LANE_UP for lane %0d within %0d cycles of its lane reset", lane, limit));
    end
    rd_block_from[lane] = NEVER;
    rd_block_until[lane] = NEVER;
  endtask

  task automatic lane_reset(int lane, int length, int new_phase);
    lane_reset_begin(lane, 1);
    cycles(12);
    if (new_phase >= 0) begin
      rclk_run[lane] = 0;
      cycles(3);
      phase_ps[lane] = new_phase;
      rclk_run[lane] = 1;
      cycles(12);
    end
    if (length > 24) begin
      cycles(length - 24);
    end
    lane_reset_end(lane);
  endtask

  task automatic wait_mid_burst(int lane, int limit);
    int waited = 0;
    while (lane_launch_beat[lane] != 3 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("bench: no read burst seen on lane %0d within %0d cycles", lane, limit));
    end
  endtask

  function automatic int count_outcomes(int group, int outcome);
    int count = 0;
    for (int i = 0; i < recs.size(); i++) begin
      if (recs[i].group == group && recs[i].state == REC_DONE && recs[i].outcome == outcome) begin
        count++;
      end
    end
    return count;
  endfunction

  // late count and the first late bundle of a range of record groups
  task automatic report_late(int group_low, int group_high);
    int late = 0;
    int first = -1;
    for (int i = 0; i < recs.size(); i++) begin
      if (recs[i].group >= group_low && recs[i].group <= group_high && recs[i].state == REC_DONE &&
          recs[i].outcome == OUT_LATE) begin
        late++;
        if (first < 0 || recs[i].out_cycle < recs[first].out_cycle) begin
          first = i;
        end
      end
    end
    if (first < 0) begin
      info("0 LATE");
    end else begin
      info($sformatf("%0d LATE, the first %s accepted %0d cycles ahead of its slot and released at cycle %0d", late,
                     rec_text(first), recs[first].lead, recs[first].out_cycle));
    end
  endtask

  // 1, 2: sustained traffic at four bundles a slot, measured over whole slots
  task automatic test_sustained(bit per_bank);
    int first;
    int last;
    int slots;
    int bundles = 0;
    int slot_length = 0;
    int lookahead = 0;
    int lead_slots = 12;
    int refresh_least = per_bank ? 150 : 5;
    longint gen_start;
    int refresh_before[2] = '{0, 0};
    real figure;
    limit_cycles = 60000;
    // a sustained run always measures its rate, so late bundles do not end it early
    max_errors = 1000000;
    init_run(rand_range(0, 1023));
    if (per_bank) begin
      write_register(REG_REFRESH_MODE, 1);
    end

    // optional load shape: +slot_length, +lookahead, +lead_slots, +pace (cycles between offers), +bundles
    void'($value$plusargs("slot_length=%d", slot_length));
    void'($value$plusargs("lookahead=%d", lookahead));
    void'($value$plusargs("lead_slots=%d", lead_slots));
    void'($value$plusargs("pace=%d", gen_pace));
    void'($value$plusargs("bundles=%d", gen_limit));
    if (lookahead > 0) begin
      write_register(REG_LOOKAHEAD, lookahead);
    end
    if (slot_length > 0) begin
      write_register(REG_SLOT_LENGTH, slot_length, (slot_at(cycle) + 2) & 1023);
      for (int waited = 0; waited < 1000 && (tl_change_pending || tl_len != slot_length); waited++) begin
        @(posedge clk_core);
      end
      if (tl_len != slot_length) begin
        fail($sformatf("bench: SLOT_LENGTH %0d not in use after 1000 cycles", slot_length));
      end
    end
    gen_per_slot = gen_pace > 0 ? tl_len / gen_pace : 4;
    gen_lead_lo = lead_slots;
    gen_lead_hi = lead_slots;
    // paced offers start on a slot boundary, so that the last slot is as full as the first
    if (gen_pace > 0) begin
      while (cycle != slot_start(slot_at(cycle))) begin
        @(posedge clk_core);
      end
    end
    gen_start = cycle;
    gen_on = 1;
    if (gen_limit > 0) begin
      // a shortened run counts only the refreshes issued while it offers bundles, at least one
      limit_cycles = 20000 + gen_limit * 12;
      refresh_before = refresh_commands;
      while (gen_count < gen_limit) begin
        @(posedge clk_core);
      end
      refresh_least = int'(longint'(refresh_least) * (cycle - gen_start) / (48 * 900));
      if (refresh_least < 1) begin
        refresh_least = 1;
      end
    end else begin
      cycles(48 * 900);
    end
    gen_on = 0;
    wait_quiet(3000);
    read_all_registers();
    first = (gen_first_slot + 8) & 1023;
    last = gen_last_slot;
    slots = slot_diff(last, first) + 1;
    for (int i = 0; i < recs.size(); i++) begin
      if (recs[i].state == REC_DONE && recs[i].outcome == OUT_BUNDLE && slot_diff(recs[i].slot, first) < slots) begin
        bundles++;
      end
    end
    info($sformatf("%0d bundles in %0d slots of %0d cycles; refresh commands pc0 %0d pc1 %0d", bundles, slots, tl_len,
                   refresh_commands[0], refresh_commands[1]));
    if (gen_limit > 0) begin
      info($sformatf("refresh commands while bundles were offered: pc0 %0d pc1 %0d, %0d expected at least",
                     refresh_commands[0] - refresh_before[0], refresh_commands[1] - refresh_before[1], refresh_least));
    end
    report_late(1, 2);
    figure = bundles > 0 ? real'(slots) * tl_len / bundles : 1.0e6;
    $display("FIGURE cycles_per_bundle %0.2f", figure);
    if (figure > 12.0) begin
      fail($sformatf("sustained rate %0.2f cycles per bundle, above 12", figure));
    end
    if (refresh_commands[0] - refresh_before[0] < refresh_least || refresh_commands[1] - refresh_before[1] < refresh_least) begin
      fail("bench: the run covered fewer refresh intervals than intended");
    end
  endtask

  // light load at the minimum lead time: bundles alternate pseudo-channels, and each descriptor is offered so
  // that it is accepted as late as the traffic contract allows for its slot and imbalance
  localparam int LIGHT_OFFER = 2;
  int light_count = 0;
  int light_ids[$];
  int light_need[$];

  task automatic light_phase(int spacing, int refreshes, longint cap, int group, output int done[2]);
    longint start = cycle;
    longint planned;
    longint offer;
    int at_start[2] = refresh_commands;
    int slot;
    int need;
    int imbalance;
    logic pc;
    for (longint k = 0; refresh_commands[0] - at_start[0] < refreshes || refresh_commands[1] - at_start[1] < refreshes;
         k++) begin
      if (cycle - start > cap) begin
        fail($sformatf("bench: only %0d and %0d refreshes in %0d cycles at one bundle every %0d cycles",
                       refresh_commands[0] - at_start[0], refresh_commands[1] - at_start[1], cap, spacing));
        break;
      end
      // the imbalance counts the bundle before only once its descriptor is taken
      while (light_ids.size() > 0 && recs[light_ids[$]].state == REC_QUEUED) begin
        @(posedge clk_core);
      end
      pc = light_count[0];
      imbalance = pc_arrivals[pc] + 1 - pc_arrivals[!pc];
      need = MIN_LEAD_CYCLES + 22 * (imbalance > 0 ? imbalance : 0);
      planned = start + k * spacing + need + LIGHT_OFFER;
      slot = slot_at(planned);
      if (slot_start(slot) < planned) begin
        slot = (slot + 1) & 1023;
      end
      offer = slot_start(slot) - need - LIGHT_OFFER;
      while (cycle < offer) begin
        @(posedge clk_core);
      end
      light_ids.push_back(bundle_at(slot, pc, group + pc, 0));
      light_need.push_back(need);
      light_count++;
    end
    for (int i = 0; i < 2; i++) begin
      done[i] = refresh_commands[i] - at_start[i];
    end
  endtask

  // bundles whose own write was still pending when their pseudo-channel started an all-bank refresh
  function automatic int refreshed_while_pending(int id);
    foreach (refab_log[recs[id].pc][k]) begin
      if (refab_log[recs[id].pc][k] > recs[id].hs_cycle && refab_log[recs[id].pc][k] < recs[id].wra_cycle) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // 13, 14: one bundle every 60 cycles and then every 200, each at the minimum lead time, until each
  // pseudo-channel has refreshed for four and then three intervals; with all-bank refresh at this load the
  // picker first lets eight refreshes be owed, so the first comes about 27,000 cycles after the start-up sequence
  task automatic test_light(bit per_bank);
    int refreshes[2][2];
    int per_interval = per_bank ? 16 : 1;
    int held = 0;
    int id;
    limit_cycles = 120000;
    max_errors = 1000;
    init_run(rand_range(0, 1023));
    if (per_bank) begin
      write_register(REG_REFRESH_MODE, 1);
    end
    light_phase(60, 4 * per_interval, 50000, 20, refreshes[0]);
    light_phase(200, 3 * per_interval, 15000, 22, refreshes[1]);
    wait_quiet(3000);
    read_all_registers();

    foreach (light_ids[i]) begin
      id = light_ids[i];
      if (recs[id].state != REC_DONE || (recs[id].allow & OUT_BUNDLE) == 0) begin
        fail($sformatf("bench: light-load descriptor %s was not taken as a bundle", rec_text(id)));
      end else if (recs[id].lead < light_need[i] || recs[id].lead > light_need[i] + 8) begin
        fail($sformatf("bench: %s accepted %0d cycles ahead of its slot, not at its minimum lead of %0d",
                       rec_text(id), recs[id].lead, light_need[i]));
      end
      if (!per_bank) begin
        held += refreshed_while_pending(id);
      end
    end
    info($sformatf("%0d bundles at the minimum lead; refresh commands pc0 %0d and pc1 %0d at 60 cycles, %0d and %0d at 200",
                   light_ids.size(), refreshes[0][0], refreshes[0][1], refreshes[1][0], refreshes[1][1]));
    report_late(20, 23);
    if (!per_bank) begin
      info($sformatf("%0d bundles had their write pending when their pseudo-channel started an all-bank refresh", held));
    end
  endtask

  // 15: bundle X of pc0 at its minimum lead, sent just after pc0 has written the bundles before and after it, so
  // that pc0 reads the fetched ones while its all-bank refresh falls due with X's write still pending. The bundles
  // of the next two slots, written before X arrived, are fetched during the refresh and held up ahead of X's
  // write. Each attempt aims X's arrival at another distance before a pc0 refresh, predicted from the refreshes
  // of the quiet channel, which come at the interval tick once six are owed.
  localparam int HELD_ATTEMPTS = 6;

  // the bundles before X are offered this many cycles before it, so that pc0 writes the last of them about 20
  // cycles before X arrives
  localparam int HELD_EARLY = 220;
  localparam int HELD_LATER = 130;

  function automatic void distinct_banks(logic [15:0] avoid, int count, output logic [3:0] banks[7],
                                         output logic [15:0] used);
    used = '0;
    for (int i = 0; i < count; i++) begin
      do begin
        banks[i] = rand32();
      end while (avoid[banks[i]] || used[banks[i]]);
      used[banks[i]] = 1;
    end
  endfunction

  task automatic offer_at(longint at);
    while (cycle < at) begin
      @(posedge clk_core);
    end
  endtask

  task automatic test_held_read();
    int offsets[HELD_ATTEMPTS] = '{35, 25, 45, 15, 55, 65};
    longint interval;
    longint refresh_base;
    longint refresh_next;
    longint arrive;
    longint write_end;
    longint read_end;
    longint refresh_at;
    longint fetch_at;
    int slot_x;
    int early[2];
    int later[4];
    int other[7];
    int x;
    int witnesses = 0;
    logic [3:0] banks0[7];
    logic [3:0] banks1[7];
    logic [15:0] used0 = '0;
    logic [15:0] used1 = '0;
    limit_cycles = 80000;
    max_errors = 1000;
    init_run(rand_range(0, 1023));
    interval = reg_cur[REG_T_REFI];

    // two refreshes of the quiet channel give the tick
    while (refab_log[0].size() < STARTUP_REFABS + 2 && cycle < 40000) begin
      @(posedge clk_core);
    end
    if (refab_log[0].size() < STARTUP_REFABS + 2 ||
        refab_log[0][STARTUP_REFABS + 1] - refab_log[0][STARTUP_REFABS] < interval - 8 ||
        refab_log[0][STARTUP_REFABS + 1] - refab_log[0][STARTUP_REFABS] > interval + 8) begin
      fail("bench: pc0 does not refresh at its interval tick while quiet");
      return;
    end
    refresh_base = refab_log[0][STARTUP_REFABS + 1];

    for (int attempt = 0; attempt < HELD_ATTEMPTS; attempt++) begin
      refresh_next = refresh_base + (attempt + 1) * interval;
      slot_x = slot_at(refresh_next - offsets[attempt] + MIN_LEAD_CYCLES + LIGHT_OFFER);
      if (slot_start(slot_x) < refresh_next - offsets[attempt] + MIN_LEAD_CYCLES + LIGHT_OFFER) begin
        slot_x = (slot_x + 1) & 1023;
      end
      arrive = slot_start(slot_x) - MIN_LEAD_CYCLES - LIGHT_OFFER;

      // seven different banks on each channel, none used by the attempt before, keep the bank rule in arrival
      // and in slot order
      distinct_banks(used0, 7, banks0, used0);
      distinct_banks(used1, 7, banks1, used1);

      // pc0: two bundles two slots before X's, then four in the two slots after it, whose write phase ends
      // just before X arrives; pc1 alternates
      offer_at(arrive - HELD_EARLY);
      other[0] = bundle_in_bank(slot_x + 3, 1, banks1[0], 31);
      early[0] = bundle_in_bank(slot_x - 2, 0, banks0[0], 30);
      other[1] = bundle_in_bank(slot_x + 3, 1, banks1[1], 31);
      early[1] = bundle_in_bank(slot_x - 2, 0, banks0[1], 30);
      offer_at(arrive - HELD_LATER);
      for (int i = 0; i < 4; i++) begin
        other[2 + i] = bundle_in_bank(slot_x + 1 + i / 2, 1, banks1[2 + i], 31);
        later[i] = bundle_in_bank(slot_x + 1 + i / 2, 0, banks0[3 + i], 30);
      end
      other[6] = bundle_in_bank(slot_x + 4, 1, banks1[6], 31);
      offer_at(arrive);
      x = bundle_in_bank(slot_x, 0, banks0[2], 32);
      wait_record(x, 2000);
      wait_record(later[3], 2000);

      write_end = 0;
      read_end = 0;
      foreach (early[i]) begin
        write_end = recs[early[i]].wra_cycle > write_end ? recs[early[i]].wra_cycle : write_end;
        read_end = recs[early[i]].rda_cycle > read_end ? recs[early[i]].rda_cycle : read_end;
      end
      foreach (later[i]) begin
        write_end = recs[later[i]].wra_cycle > write_end ? recs[later[i]].wra_cycle : write_end;
      end
      refresh_at = 0;
      foreach (refab_log[0][k]) begin
        if (refab_log[0][k] > recs[x].hs_cycle && refab_log[0][k] < recs[x].wra_cycle) begin
          refresh_at = refab_log[0][k];
        end
      end
      fetch_at = slot_start(slot_x) - longint'(reg_cur[REG_LOOKAHEAD]) * tl_len;
      info($sformatf("X %s accepted %0d cycles ahead at %0d, %0d after pc0's last write; early reads done at %0d, REFab at %0d (predicted %0d), X fetched about %0d, X written %0d, X first read %0d, released %0d (%0s)",
                     rec_text(x), recs[x].lead, recs[x].hs_cycle, recs[x].hs_cycle - write_end, read_end, refresh_at,
                     refresh_next, fetch_at, recs[x].wra_cycle, recs[x].rd_first, recs[x].out_cycle,
                     recs[x].outcome == OUT_BUNDLE ? "on time" : "LATE"));
      if (recs[x].lead < MIN_LEAD_CYCLES || recs[x].lead > MIN_LEAD_CYCLES + 8) begin
        fail($sformatf("bench: X accepted %0d cycles ahead, not at the minimum lead", recs[x].lead));
      end
      if (refresh_at != 0 && write_end < recs[x].hs_cycle && recs[x].hs_cycle - write_end <= 2 * tl_len &&
          read_end < refresh_at) begin
        witnesses++;
      end
    end
    info($sformatf("%0d of %0d attempts started a pc0 refresh between X's arrival and its write, after the fetched reads",
                   witnesses, HELD_ATTEMPTS));
    report_late(30, 32);
    if (witnesses == 0) begin
      fail("bench: no attempt met the sequence of a pc0 refresh started while X's write was pending");
    end
  endtask

  // 3: one bundle at a time, its slot already due, across read clock phases
  task automatic test_latency();
    int id;
    int lane;
    int probes = 16;
    int now_slot;
    limit_cycles = 30000;
    init_run(rand_range(0, 1023));
    write_register(REG_SLOT_LENGTH, 600, (slot_at(cycle) + 2) & 1023);
    for (int i = 0; i < probes; i++) begin
      lane = i % 2;
      lane_reset(lane, 30, ((i / 2) * 1111 / (probes / 2) + rand_range(0, 120)) % 1111);
      wait_lane_up(lane, 400);
      wait_slot_offset(10, 300, 2000);
      now_slot = slot_at(cycle);
      if (slot_planned[now_slot] >= 4) begin
        wait_slot_offset(0, 0, 2000);
        wait_slot_offset(10, 300, 2000);
        now_slot = slot_at(cycle);
      end
      id = bundle_at(now_slot, lane, 3, 0);
      wait_record(id, 1500);
      if (recs[id].outcome != OUT_BUNDLE) begin
        fail($sformatf("latency probe %s did not leave in its slot", rec_text(id)));
      end
    end
    wait_quiet(2000);
    read_all_registers();
    $display("FIGURE read_return_cycles %0d", worst_read_return);
    if (read_return_samples != probes) begin
      fail($sformatf("read return measured for %0d of %0d probes", read_return_samples, probes));
    end
    if (worst_read_return > 11) begin
      fail($sformatf("read return %0d core cycles, above 11", worst_read_return));
    end
  endtask

  // 4: core reset in mid-traffic, then in the cycles after a REFab
  task automatic core_reset_mid_traffic(int new_slot);
    int id;
    int ahead = 0;
    logic [3:0] seen_tag;
    gen_on = 0;
    desc_hold = 1;
    core_reset_assert_now();
    cycles(RESET_TOL + 2);
    for (int i = 0; i < data_q.size(); i++) begin
      if (i == 0 || data_q[i].tag != seen_tag) begin
        ahead++;
        seen_tag = data_q[i].tag;
      end
    end
    if (ahead > 7) begin
      fail("bench: more than seven bundles of beats ahead of the waiting descriptor");
    end
    id = bundle_at((new_slot + 20) & 1023, rand32() % 2, 4, 0);
    queue_config(cfg_write_word(REG_SLOT_NOW, new_slot, 0), 0);
    desc_hold = 0;
    cycles(24);
    core_reset_release_now();
    @(posedge clk_core);
    if (!in_desc_valid) begin
      fail("bench: no descriptor offered in the first cycle after reset");
    end
    wait_reset_done(500);
    wait_responses(2000);
    wait_record(id, 500);
    if (recs[id].outcome != OUT_DROP) begin
      fail($sformatf("descriptor %s waiting through the reset did not get its NO_SLOT drop report", rec_text(id)));
    end
    gen_seen_slot = -1;
    gen_on = 1;
  endtask

  task automatic test_core_reset();
    int waited;
    bit found;
    bit backlog;
    int refab_pc;
    longint refab_cycle;
    int owed_peak[2];
    limit_cycles = 90000;
    init_run(rand_range(0, 1023));
    gen_per_slot = 2;
    gen_lead_lo = 12;
    gen_lead_hi = 12;
    gen_on = 1;
    cycles(1500);

    // refresh interval far below the reference, so that refreshes fall behind; no lead time holds then
    late_ok_all = 1;
    write_register(REG_T_REFI, 450);
    found = 0;
    for (waited = 0; waited < 8000 && !found; waited++) begin
      @(posedge clk_core);
      backlog = refresh_owed[0] >= 2 || refresh_owed[1] >= 2 || (waited > 5000 && (refresh_owed[0] >= 1 ||
                refresh_owed[1] >= 1));
      found = backlog && write_bursts_open > 0 && data_mid_bundle && desc_q.size() == 0 && !in_desc_valid;
    end
    if (!found) begin
      fail("bench: no cycle with refreshes owed, a write burst open and a bundle half sent");
    end
    info($sformatf("core reset with refresh owed pc0 %0d pc1 %0d and %0d write bursts open", refresh_owed[0],
                   refresh_owed[1], write_bursts_open));
    core_reset_mid_traffic(rand_range(0, 1023));
    late_ok_all = 0;
    cycles(2500);

    // the full rate at the reset values until refresh has been postponed to its limit, which the DRAM counts from an
    // interval that the reset did not restart
    late_ok_all = 1;
    gen_per_slot = 4;
    owed_peak = '{0, 0};
    for (waited = 0; waited < 12 * RST_T_REFI; waited++) begin
      @(posedge clk_core);
      for (int pc = 0; pc < 2; pc++) begin
        owed_peak[pc] = refresh_owed[pc] > owed_peak[pc] ? refresh_owed[pc] : owed_peak[pc];
      end
    end
    info($sformatf("at the full rate after the core reset, at most %0d and %0d refreshes owed", owed_peak[0],
                   owed_peak[1]));
    if (owed_peak[0] < 7 && owed_peak[1] < 7) begin
      fail("bench: refresh was never postponed near its limit after the core reset");
    end
    gen_per_slot = 2;

    // second reset about 20 cycles after a REFab, which a short interval brings on; at the largest tRFCab the
    // refresh outlasts the reset, so the PREA after it must wait the full 511 cycles
    late_ok_all = 1;
    gen_on = 0;
    wait_ingress_idle(4000);
    write_register(REG_T_RFC_AB, 511);
    write_register(REG_T_REFI, 800);
    found = 0;
    for (waited = 0; waited < 8000 && !found; waited++) begin
      @(posedge clk_core);
      found = (cycle - last_refab[0] == 20 || cycle - last_refab[1] == 20) && desc_q.size() == 0 && !in_desc_valid;
    end
    if (!found) begin
      fail("bench: no REFab seen for the second core reset");
    end
    refab_pc = cycle - last_refab[0] == 20 ? 0 : 1;
    refab_cycle = last_refab[refab_pc];
    core_reset_mid_traffic(rand_range(0, 1023));
    late_ok_all = 0;
    cycles(2500);
    if (startup_prea[refab_pc] == NEVER || startup_prea[refab_pc] < refab_cycle + 511) begin
      fail($sformatf("pc%0d: first PREA after the core reset at cycle %0d, REFab at %0d with tRFCab 511", refab_pc,
                     startup_prea[refab_pc], refab_cycle));
    end
    info($sformatf("pc%0d: REFab at cycle %0d, core reset at %0d, first PREA %0d cycles after the REFab", refab_pc,
                   refab_cycle, core_reset_assert, startup_prea[refab_pc] - refab_cycle));
    gen_on = 0;
    wait_quiet(3000);
    read_all_registers();
  endtask

  // timing writes that raise tRP while refresh, reset and activate waits run
  task automatic check_startup_prea(string what);
    for (int pc = 0; pc < 2; pc++) begin
      // the cycle of the rise counts as the first
      if (startup_prea[pc] == NEVER || startup_prea[pc] - core_reset_release + 1 != STARTUP_PREA_CYCLE) begin
        fail($sformatf("pc%0d: start-up PREA in cycle %0d after the core reset rise, not %0d (%s)", pc,
                       startup_prea[pc] - core_reset_release + 1, STARTUP_PREA_CYCLE, what));
      end
    end
    info($sformatf("start-up PREA in cycles %0d and %0d after the rise (%s)", startup_prea[0] - core_reset_release + 1,
                   startup_prea[1] - core_reset_release + 1, what));
  endtask

  task automatic raise_trp_twice();
    queue_config(cfg_write_word(REG_T_RP, 63, 0), 0);
    queue_config(cfg_write_word(REG_T_RP, RST_T_RP, 0), 0);
    wait_responses(500);
  endtask

  task automatic test_timing_rise();
    int waited;
    int refreshed;
    bit found;
    longint first_refab;
    limit_cycles = 40000;

    // tRP raised in the first cycles after the rise
    queue_config(cfg_write_word(REG_T_RP, 18, 0), 0);
    wait_responses(200);
    for (waited = 0; waited < 6000 && (dram_ready[0] == NEVER || dram_ready[1] == NEVER); waited++) begin
      @(posedge clk_core);
    end
    check_startup_prea("tRP 18 written after the rise");

    // core reset one cycle into the ninth start-up REFab, tRP raised right after the rise
    core_reset_assert_now();
    cycles(12);
    core_reset_release_now();
    queue_config(cfg_write_word(REG_T_RP, 30, 0), 0);
    wait_reset_done(500);
    wait_responses(500);
    wait_dram_ready(8000);
    check_startup_prea("core reset during a REFab, tRP 30 written after the rise");

    // tRFCab 511 for the start-up, tRP raised and lowered two cycles after its first REFab
    wait_lanes_after_reset(1000);
    core_reset_assert_now();
    cycles(12);
    core_reset_release_now();
    queue_config(cfg_write_word(REG_T_RFC_AB, 511, 0), 0);
    wait_reset_done(500);
    wait_responses(500);
    found = 0;
    for (waited = 0; waited < 2000 && !found; waited++) begin
      @(posedge clk_core);
      found = last_refab[0] == cycle - 2 && last_refab[0] > core_reset_release;
    end
    if (!found) begin
      fail("bench: no start-up REFab seen");
    end
    first_refab = last_refab[0];
    raise_trp_twice();
    wait_dram_ready(9000);
    check_startup_prea("tRFCab 511, tRP raised at the first start-up REFab");
    for (int i = 1; i < refab_log[0].size(); i++) begin
      if (refab_log[0][i - 1] >= first_refab && refab_log[0][i] - refab_log[0][i - 1] < 511) begin
        fail($sformatf("pc0: REFab %0d cycles after the previous one, tRFCab 511", refab_log[0][i] -
                       refab_log[0][i - 1]));
      end
    end

    // per-bank refresh of 500 cycles under traffic, tRP raised and lowered two cycles into it
    init_run(rand_range(0, 1023));
    write_register(REG_REFRESH_MODE, 1);
    write_register(REG_T_RFC_PB, 500);
    write_register(REG_T_REFI, 4095);
    late_ok_all = 1;
    gen_per_slot = 3;
    gen_lead_lo = 12;
    gen_lead_hi = 12;
    gen_on = 1;
    refreshed = 0;
    for (waited = 0; waited < 20000 && refreshed < 6; waited++) begin
      @(posedge clk_core);
      found = 0;
      for (int bank = 0; bank < 16; bank++) begin
        found |= u_dram.banks[0][bank].refpb == cycle - 2;
      end
      if (found) begin
        raise_trp_twice();
        refreshed++;
      end
    end
    if (refreshed < 6) begin
      fail("bench: fewer than six per-bank refreshes seen under traffic");
    end
    gen_on = 0;
    wait_quiet(4000);
    late_ok_all = 0;
  endtask

  // a bundle for the current slot, early in a long slot that has room for it
  task automatic due_bundle(int lane, output int id);
    wait_slot_offset(2, 100, 1400);
    if (slot_planned[slot_at(cycle)] >= 4) begin
      wait_slot_offset(0, 0, 1400);
      wait_slot_offset(2, 100, 1400);
    end
    id = bundle_at(slot_at(cycle), lane, 5, 0);
  endtask

  // 5, 6: lane reset mid-burst, a short pulse and then about 1,000 cycles
  task automatic test_lane_reset(int lane);
    int earlier;
    int id;
    int act_offset;
    longint reset_at;
    longint realized;
    limit_cycles = 60000;
    init_run(rand_range(0, 1023));
    gen_per_slot = 4;
    gen_lead_lo = 12;
    gen_lead_hi = 12;
    gen_on = 1;
    cycles(1500);
    wait_mid_burst(lane, 2000);
    lane_reset(lane, 12, -1);
    wait_lane_up(lane, 400);

    // more short resets, each with other reads in flight
    for (int i = 0; i < 8; i++) begin
      cycles(rand_range(200, 600));
      wait_mid_burst(lane, 2000);
      lane_reset(lane, 12, -1);
      wait_lane_up(lane, 400);
    end
    cycles(1500);
    wait_mid_burst(lane, 2000);
    earlier = count_outcomes(1 + lane, OUT_LANE_DOWN);
    fork
      lane_reset(lane, 1000, -1);
      begin
        cycles(300);
        read_register(REG_LANE_STATUS);
      end
    join
    wait_lane_up(lane, 400);
    cycles(2000);
    gen_on = 0;
    wait_quiet(3000);

    // lane reset while the beats of a bundle whose slot is already due are arriving; long slots let it be read
    write_register(REG_SLOT_LENGTH, 600, (slot_at(cycle) + 2) & 1023);
    wait_slot_offset(2, 100, 700);
    id = bundle_at(slot_at(cycle), lane, 5, 0);
    for (int waited = 0; waited < 600 && lane_launch_beat[lane] != 6; waited++) begin
      @(posedge clk_core);
    end
    if (lane_launch_beat[lane] != 6) begin
      fail($sformatf("bench: the due bundle %s was not read within 600 cycles", rec_text(id)));
    end
    lane_reset(lane, 12, -1);
    wait_lane_up(lane, 400);
    wait_record(id, 600);
    if (recs[id].outcome == OUT_LATE) begin
      fail($sformatf("due bundle %s, in flight when lane %0d went down, left LATE", rec_text(id), lane));
    end
    info($sformatf("due bundle with lane %0d reset during its read: %s", lane,
                   recs[id].outcome == OUT_BUNDLE ? "released whole" : (recs[id].cut_beats > 0 ?
                   $sformatf("cut after beat %0d", recs[id].cut_beats - 1) : "one LANE_DOWN word")));

    // lane reset between the second and third column commands of a due bundle: the read is lost although some
    // of its RDs are never issued
    due_bundle(lane, id);
    for (int waited = 0; waited < 600 && recs[id].rd_count < 2; waited++) begin
      @(posedge clk_core);
    end
    if (recs[id].rd_count < 2) begin
      fail($sformatf("bench: the due bundle %s was not read within 600 cycles", rec_text(id)));
    end
    lane_reset(lane, 12, -1);
    wait_lane_up(lane, 400);
    wait_record(id, 600);
    if (recs[id].outcome != OUT_LANE_DOWN || recs[id].cut_beats != 0) begin
      fail($sformatf("due bundle %s, lane %0d reset after its second RD, did not leave as one LANE_DOWN word",
                     rec_text(id), lane));
    end
    info($sformatf("due bundle with lane %0d reset at cycle %0d after its second RD: %0d RDs at the pins, from %0d to %0d",
                   lane, ep_start[lane], recs[id].rd_count, recs[id].rd_first, recs[id].rda_cycle));

    // lane reset after the third beat of a due bundle has left on egress, then after the second and the first,
    // which leave more beats in flight
    for (int beats = 3; beats >= 1; beats--) begin
      due_bundle(lane, id);
      for (int waited = 0; waited < 600 && recs[id].beats_out < beats && recs[id].state != REC_DONE; waited++) begin
        @(posedge clk_core);
      end
      if (recs[id].beats_out < beats) begin
        fail($sformatf("bench: the due bundle %s did not start within 600 cycles", rec_text(id)));
      end
      lane_reset(lane, 12, -1);
      wait_lane_up(lane, 400);
      wait_record(id, 600);
      if (recs[id].outcome != OUT_BUNDLE && (recs[id].outcome != OUT_LANE_DOWN || recs[id].cut_beats < beats)) begin
        fail($sformatf("due bundle %s, lane %0d reset after beat %0d had left, neither finished nor was cut after it",
                       rec_text(id), lane, beats));
      end
      info($sformatf("due bundle with lane %0d reset after beat %0d had left: %s", lane, beats,
                     recs[id].outcome == OUT_BUNDLE ? "released whole" :
                     $sformatf("cut after beat %0d", recs[id].cut_beats - 1)));
    end

    // lane reset from two cycles before to two after a read ACT at the pins, placed by the ACT's distance from the
    // first beat's transfer in a probe without a reset and corrected after each attempt
    due_bundle(lane, id);
    wait_record(id, 600);
    act_offset = recs[id].rd_act - recs[id].wra_cycle;
    if (recs[id].rd_act == 0) begin
      fail($sformatf("bench: no read ACT seen for %s", rec_text(id)));
    end
    for (int k = -2; k <= 2; k++) begin
      realized = NEVER;
      for (int attempt = 0; attempt < 6 && realized != k; attempt++) begin
        due_bundle(lane, id);
        for (int waited = 0; waited < 400 && recs[id].wra_cycle == 0; waited++) begin
          @(posedge clk_core);
        end
        #1;
        if (recs[id].wra_cycle + act_offset + k > cycle) begin
          cycles(int'(recs[id].wra_cycle + act_offset + k - cycle));
        end
        lane_reset(lane, 12, -1);
        reset_at = ep_start[lane];
        wait_lane_up(lane, 400);
        wait_record(id, 800);
        realized = recs[id].rd_act != 0 ? reset_at - recs[id].rd_act : NEVER;
        info($sformatf("lane %0d reset at cycle %0d, WRA %0d, read ACT %0d, aimed %0d", lane, reset_at,
                       recs[id].wra_cycle, recs[id].rd_act, k));
        if (realized != NEVER && realized >= -2) begin
          act_offset = int'(recs[id].rd_act - recs[id].wra_cycle);
        end
      end
      if (realized != k) begin
        fail($sformatf("bench: no lane %0d reset landed %0d cycles from a read ACT", lane, k));
      end else begin
        info($sformatf("lane %0d reset %0d cycles from the read ACT of %s: %s", lane, k, rec_text(id),
                       recs[id].outcome == OUT_BUNDLE ? "released" : "LANE_DOWN"));
      end
    end
    read_all_registers();
    if (count_outcomes(1 + lane, OUT_LANE_DOWN) == earlier) begin
      fail($sformatf("no LANE_DOWN release while lane %0d was held in reset for 1,000 cycles", lane));
    end
    info($sformatf("lane %0d: %0d LANE_DOWN releases, %0d bundles on the other lane", lane,
                   count_outcomes(1 + lane, OUT_LANE_DOWN), count_outcomes(2 - lane, OUT_BUNDLE)));
  endtask

  // 7: read clock stopped mid-burst, the watchdog takes the lane down, a lane reset brings it back
  task automatic test_clock_stop();
    int lane = rand32() % 2;
    int waited;
    limit_cycles = 30000;
    init_run(rand_range(0, 1023));
    gen_per_slot = 4;
    gen_lead_lo = 12;
    gen_lead_hi = 12;
    gen_on = 1;
    cycles(1500);
    wait_mid_burst(lane, 2000);
    rclk_run[lane] = 0;
    clock_stopped[lane] = 1;
    clock_stop_ps[lane] = now_ps();
    lane_episode_begin(lane, 2, cycle);
    info($sformatf("rclk%0d stopped", lane));
    for (waited = 0; waited < 400 && ep_down_events[lane] == 0; waited++) begin
      @(posedge clk_core);
    end
    if (ep_down_events[lane] == 0) begin
      fail($sformatf("no EVT_LANE_DOWN within 400 cycles of rclk%0d stopping", lane));
    end
    cycles(1500);
    read_register(REG_LANE_STATUS);
    wait_responses(2000);
    lane_reset_begin(lane, 2);
    cycles(20);
    lane_reset_end(lane);
    cycles(50);
    phase_ps[lane] = rand_range(0, 1110);
    clock_stopped[lane] = 0;
    rclk_run[lane] = 1;
    cycles(600);
    lane_reset_begin(lane, 2);
    cycles(16);
    lane_reset_end(lane);
    wait_lane_up(lane, 400);
    cycles(1500);
    gen_on = 0;
    wait_quiet(3000);
    read_all_registers();
  endtask

  // lane events as seen on egress
  longint event_log_cycle[2][$];
  bit event_log_up[2][$];

  always @(posedge clk_core) begin
    if (bench_live && eg_valid && eg_kind == EG_EVENT &&
        (eg_data[3:0] == EVT_LANE_UP || eg_data[3:0] == EVT_LANE_DOWN)) begin
      event_log_cycle[eg_data[8]].push_back(cycle);
      event_log_up[eg_data[8]].push_back(eg_data[3:0] == EVT_LANE_UP);
    end
  end

  function automatic int pc_outcomes(logic pc, int outcome, longint from);
    int count = 0;
    for (int i = 0; i < recs.size(); i++) begin
      if (recs[i].pc == pc && recs[i].state == REC_DONE && recs[i].outcome == outcome && recs[i].out_cycle >= from) begin
        count++;
      end
    end
    return count;
  endfunction

  // rclk1 idle from power-up through both resets, then started without a reset
  task automatic test_idle_rclk();
    longint started;
    longint reset_at;
    int released;
    limit_cycles = 40000;
    // lane 1 has not been up since power-up, so no EVT_LANE_DOWN is owed
    ep_down_events[1] = 1;
    wait_reset_done(500);
    for (int waited = 0; waited < 500 && lane_event_state[0] != 1; waited++) begin
      @(posedge clk_core);
    end
    if (lane_event_state[0] != 1) begin
      fail("no EVT_LANE_UP for lane 0 within 500 cycles of core reset");
    end
    wait_dram_ready(5000);
    cycles(reg_cur[REG_T_RFC_AB] + 40);
    queue_config(cfg_write_word(REG_SLOT_NOW, rand_range(0, 1023), 0), 0);
    wait_responses(500);
    gen_seen_slot = -1;
    gen_per_slot = 4;
    gen_lead_lo = 12;
    gen_lead_hi = 12;
    gen_on = 1;
    while (cycle < 6073) begin
      @(posedge clk_core);
    end
    read_register(REG_LANE_STATUS);

    // clock started with no reset: the lane stays down
    rclk_run[1] = 1;
    started = cycle;
    info($sformatf("rclk1 started at cycle %0d without a reset", started));
    cycles(2500);
    read_register(REG_LANE_STATUS);
    wait_responses(2000);
    if (!ep_active[1]) begin
      fail($sformatf("lane 1 came up at cycle %0d with no lane reset since rclk1 started", ep_up_cycle[1]));
    end
    if (ep_down_events[1] != 1) begin
      fail("EVT_LANE_DOWN for lane 1, which was never up");
    end
    if (reads_issued[1] != 0) begin
      fail($sformatf("%0d reads issued on pseudo-channel 1 while lane 1 was down", reads_issued[1]));
    end
    if (pc_outcomes(1, OUT_BUNDLE, 0) != 0) begin
      fail($sformatf("%0d bundles of pseudo-channel 1 released while lane 1 was down", pc_outcomes(1, OUT_BUNDLE, 0)));
    end
    if (pc_outcomes(1, OUT_LANE_DOWN, started) == 0) begin
      fail("no bundle of pseudo-channel 1 left as LANE_DOWN after rclk1 started");
    end
    info($sformatf("lane 1 down: %0d LANE_DOWN releases on pseudo-channel 1, %0d bundles on pseudo-channel 0",
                   pc_outcomes(1, OUT_LANE_DOWN, 0), pc_outcomes(0, OUT_BUNDLE, 0)));

    // a lane reset with the clock running brings it up
    lane_reset_begin(1, 1);
    reset_at = cycle;
    cycles(16);
    lane_reset_end(1);
    wait_lane_up(1, 400);
    cycles(3000);
    gen_on = 0;
    wait_quiet(3000);
    released = pc_outcomes(1, OUT_BUNDLE, reset_at);
    if (released == 0) begin
      fail("no bundle of pseudo-channel 1 released after lane 1 came up");
    end
    info($sformatf("lane 1 up at cycle %0d, %0d bundles of pseudo-channel 1 released since", ep_up_cycle[1], released));
    read_all_registers();
  endtask

  // lane events from a lane reset that fell before the lane came up: none until the release, then one EVT_LANE_UP
  task automatic check_rise_events(int lane, longint fall, longint release_at, string what);
    int ups = 0;
    for (int i = 0; i < event_log_cycle[lane].size(); i++) begin
      if (event_log_cycle[lane][i] >= fall) begin
        if (!event_log_up[lane][i]) begin
          fail($sformatf("%s: EVT_LANE_DOWN for lane %0d at cycle %0d, which was not up", what, lane,
                         event_log_cycle[lane][i]));
        end else begin
          ups++;
          if (event_log_cycle[lane][i] < release_at + reg_cur[REG_READ_LATENCY] + 12) begin
            fail($sformatf("%s: EVT_LANE_UP for lane %0d at cycle %0d, reset from %0d to %0d", what, lane,
                           event_log_cycle[lane][i], fall, release_at));
          end
        end
      end
    end
    if (ups != 1) begin
      fail($sformatf("%s: %0d EVT_LANE_UP for lane %0d after the reset fell at cycle %0d", what, ups, lane, fall));
    end
  endtask

  // LANE_STATUS, then a plain lane reset, whose first event must be EVT_LANE_DOWN
  task automatic check_lane_follows(int lane, string what);
    int first;
    read_register(REG_LANE_STATUS);
    wait_responses(2000);
    first = event_log_cycle[lane].size();
    lane_reset(lane, 12, -1);
    wait_lane_up(lane, 400);
    if (event_log_cycle[lane].size() < first + 2 || event_log_up[lane][first] || !event_log_up[lane][first + 1]) begin
      fail($sformatf("%s: a later lane %0d reset did not give EVT_LANE_DOWN then EVT_LANE_UP", what, lane));
    end
    cycles(50);
  endtask

  // core reset, the other lane held in reset until release_other
  // both lanes can come up in the same cycle, and the second EVT_LANE_UP then waits a cycle at egress, which
  // would shift the sweep of lane reset falls by a cycle for that lane
  task automatic core_reset_other_held(int lane);
    core_reset_assert_now();
    lane_reset_begin(1 - lane, 1);
    // no EVT_LANE_DOWN is owed for a lane taken down by the core reset
    ep_down_events[1 - lane] = 1;
    cycles(16);
    core_reset_release_now();
  endtask

  task automatic release_other(int lane);
    lane_reset_end(1 - lane);
    wait_lane_up(1 - lane, 400);
  endtask

  // lane reset falling as the lane comes up, after a core reset and after a lane reset
  task automatic test_lane_reset_rise();
    longint release_at;
    longint fall;
    longint up_after;
    int lead;
    limit_cycles = 60000;
    init_run(rand_range(0, 1023));
    for (int lane = 0; lane < 2; lane++) begin
      // probe: cycles from the core reset release to EVT_LANE_UP
      core_reset_other_held(lane);
      release_at = core_reset_release;
      wait_reset_done(500);
      for (int waited = 0; waited < 500 && lane_event_state[lane] != 1; waited++) begin
        @(posedge clk_core);
      end
      release_other(lane);
      wait_lanes_after_reset(500);
      up_after = event_log_cycle[lane][$] - release_at;
      info($sformatf("lane %0d up %0d cycles after the core reset release", lane, up_after));

      // the core sees the lane reset from four cycles before the lane would come up to the cycle it would
      for (lead = 10; lead >= 5; lead--) begin
        core_reset_other_held(lane);
        release_at = core_reset_release;
        wait_reset_done(500);
        // the cycle count moves a delta after the clock edge
        #1;
        cycles(int'(release_at + up_after - lead - cycle));
        lane_reset_begin(lane, 1);
        fall = cycle;
        // no EVT_LANE_DOWN is owed for a lane not up since the core reset
        if (lane_event_state[lane] != 1) begin
          ep_down_events[lane] = 1;
        end
        cycles(12);
        lane_reset_end(lane);
        wait_lane_up(lane, 400);
        release_other(lane);
        wait_lanes_after_reset(500);
        info($sformatf("lane %0d reset from cycle %0d to %0d, %0d cycles after the core reset release", lane, fall,
                       ep_release_cycle[lane], fall - release_at));
        check_rise_events(lane, fall, ep_release_cycle[lane], "after core reset");
        check_lane_follows(lane, "after core reset");
      end

      // rclk edges 20 ps after clk_core edges, so that where in its cycle a lane reset is released does not move
      // the write side's release by a cycle
      lane_reset(lane, 30, 20);
      wait_lane_up(lane, 400);
      cycles(100);

      // probe: cycles from a lane reset release to EVT_LANE_UP
      lane_reset(lane, 12, -1);
      release_at = ep_release_cycle[lane];
      wait_lane_up(lane, 400);
      up_after = ep_up_cycle[lane] - release_at;
      info($sformatf("lane %0d up %0d cycles after a lane reset release", lane, up_after));
      cycles(100);

      for (lead = 10; lead >= 5; lead--) begin
        lane_reset(lane, 12, -1);
        release_at = ep_release_cycle[lane];
        cycles(int'(release_at + up_after - lead - cycle));
        if (!ep_active[lane]) begin
          fail($sformatf("bench: lane %0d up before its second reset", lane));
        end
        lane_reset_begin(lane, 1);
        fall = cycle;
        // the episode goes on, with the reset asserted again
        ep_released[lane] = 0;
        cycles(12);
        lane_reset_end(lane);
        wait_lane_up(lane, 400);
        info($sformatf("lane %0d reset again from cycle %0d to %0d, %0d cycles after the first was released", lane,
                       fall, ep_release_cycle[lane], fall - release_at));
        check_rise_events(lane, fall, ep_release_cycle[lane], "after a lane reset");
        check_lane_follows(lane, "after a lane reset");
      end
    end
    read_all_registers();
  endtask

  // 8: configuration changes under traffic
  task automatic report_burst(int count);
    for (int i = 0; i < count; i++) begin
      read_register(REG_T_RCD);
      queue_raw({2'b11, 30'(rand32()), rand32()}, 0);
    end
  endtask

  task automatic wait_written(longint target, int limit, string what);
    int waited = 0;
    while (bundles_written < target && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (bundles_written < target) begin
      fail($sformatf("bench: %s not written to DRAM within %0d cycles", what, limit));
    end
  endtask

  task automatic test_config();
    int gap;
    int slot;
    int peak;
    longint accepted;
    longint written;
    int refreshes[2];
    int held;
    int full_cycles;
    limit_cycles = 40000;
    init_run(rand_range(0, 1023));
    cycles(60);
    read_all_registers();
    read_register(6'h16);
    read_register(6'h3f);
    queue_config(cfg_write_word(6'h20, 32'h1234, 0), 0);
    queue_config(cfg_write_word(REG_SLOT_LENGTH, 20, (slot_at(cycle) + 2) & 1023), 0);
    queue_config(cfg_write_word(REG_LOOKAHEAD, 0, 0), 0);
    queue_config(cfg_write_word(REG_WRITE_LATENCY, 2, 0), 0);
    queue_config(cfg_write_word(REG_LANE_STATUS, 3, 0), 0);
    queue_raw({2'b11, 62'h1234_5678_9abc_def0}, 0);
    wait_responses(2000);

    // drop reports and configuration responses at egress in the same cycles
    report_burst(16);
    wait_responses(2000);

    // every write latency, a bundle on each pseudo-channel; tRTW covers read and write data at the shortest
    write_register(REG_T_RTW, 19);
    for (int latency = 3; latency <= 31; latency++) begin
      written = bundles_written;
      write_register(REG_WRITE_LATENCY, latency);
      slot = empty_slot(12);
      void'(bundle_at(slot, 0, 40, 0));
      void'(bundle_at(slot, 1, 40, 0));
      wait_written(written + 2, 4000, $sformatf("bundles at write latency %0d", latency));
    end
    write_register(REG_WRITE_LATENCY, 8);
    wait_quiet(3000);
    write_register(REG_READ_LATENCY, 24);
    write_register(REG_WRITE_LATENCY, 10);
    write_register(REG_T_RTW, 16);
    gen_per_slot = 4;
    gen_lead_lo = 12;
    gen_lead_hi = 12;
    gen_on = 1;
    cycles(1200);
    write_register(REG_T_RCD, 15);
    cycles(100);
    write_register(REG_T_RP, 14);
    cycles(100);
    write_register(REG_T_RAS, 33);
    write_register(REG_T_RC, 47);
    cycles(100);
    write_register(REG_T_WR, 16);
    write_register(REG_T_RRD, 5);
    write_register(REG_T_FAW, 17);
    cycles(100);
    write_register(REG_T_WTR, 8);
    write_register(REG_T_RTW, 17);
    write_register(REG_T_RFC_AB, 330);
    write_register(REG_T_RFC_PB, 150);
    cycles(800);
    write_register(REG_LOOKAHEAD, 10);
    cycles(500);
    write_register(REG_T_REFI, 2000);
    cycles(2500);
    write_register(REG_SLOT_LENGTH, 60, (slot_at(cycle) + 3) & 1023);
    cycles(1500);
    gap = (slot_at(cycle) + 14) & 1023;
    for (int i = 0; i < 4; i++) begin
      slot_reserved[(gap + i) & 1023] = 1;
    end
    while (slot_at(cycle) != ((gap + 1) & 1023)) begin
      @(posedge clk_core);
    end
    wait_slot_offset(20, 30, 200);
    write_register(REG_SLOT_NOW, (gap + 2) & 1023);
    cycles(1500);
    write_register(REG_SLOT_LENGTH, 48, (slot_at(cycle) + 3) & 1023);
    cycles(600);
    report_burst(12);
    cycles(600);
    gen_on = 0;
    wait_quiet(3000);

    // a full write buffer: activates slowed to four in 63 cycles, bundles for one pseudo-channel at the
    // full ingress rate; the lead times do not hold at these timings
    write_register(REG_T_RRD, 15);
    write_register(REG_T_FAW, 63);
    late_ok_all = 1;
    slot = (slot_at(cycle) + 40) & 1023;
    accepted = bundles_started;
    written = bundles_written_out;
    peak = 0;
    full_cycles = 0;
    for (int k = 0; k < 192; k++) begin
      void'(bundle_at(slot + k / 3, 0, 41, 0));
    end
    while (data_q.size() > 0 && cycle < limit_cycles) begin
      @(posedge clk_core);
      held = bundles_started - accepted - (bundles_written_out - written);
      peak = held > peak ? held : peak;
      if (held >= 64) begin
        full_cycles++;
      end
    end
    info($sformatf("write buffer: at most %0d bundles between first beat and last write beat, 64 or more for %0d cycles",
                   peak, full_cycles));
    if (full_cycles < 100) begin
      fail("bench: the write buffer was not kept full, which the section means to do");
    end
    wait_quiet(8000);
    late_ok_all = 0;
    write_register(REG_T_RRD, 4);
    write_register(REG_T_FAW, 15);

    // idle with a short refresh interval: refresh keeps up without traffic
    write_register(REG_T_REFI, 400);
    refreshes = refresh_commands;
    cycles(4000);
    for (int pc = 0; pc < 2; pc++) begin
      if (refresh_commands[pc] - refreshes[pc] < 2) begin
        fail($sformatf("pc%0d: %0d refreshes in 4,000 idle cycles at tREFI 400", pc,
                       refresh_commands[pc] - refreshes[pc]));
      end
    end
    write_register(REG_T_REFI, 3510);

    // a shorter tRFCab, which moves the refresh edge in, and per-bank refresh entered and left, all under traffic
    write_register(REG_T_RFC_AB, 200);
    gen_per_slot = 2;
    gen_lead_lo = 12;
    gen_lead_hi = 12;
    gen_on = 1;
    cycles(600);
    write_register(REG_REFRESH_MODE, 1);
    refreshes = refresh_commands;
    cycles(3000);
    for (int pc = 0; pc < 2; pc++) begin
      if (refresh_commands[pc] - refreshes[pc] < 3000 / (3510 / 16) - 8) begin
        fail($sformatf("pc%0d: %0d per-bank refreshes in 3,000 cycles at tREFI 3510", pc,
                       refresh_commands[pc] - refreshes[pc]));
      end
    end
    write_register(REG_REFRESH_MODE, 0);
    cycles(1500);
    gen_on = 0;
    wait_quiet(3000);
    read_all_registers();
    queue_config(cfg_write_word(REG_DROP_COUNT, 0, 0), 0);
    read_register(REG_DROP_COUNT);
    queue_config(cfg_write_word(REG_ECC_COUNT, 0, 0), 0);
    read_register(REG_ECC_COUNT);
    wait_responses(2000);
  endtask

  // read bursts of two bundles on different pseudo-channels, whose reads were ready together
  function automatic void check_read_pair(int a, int b);
    int first = recs[a].rd_first <= recs[b].rd_first ? a : b;
    int second = first == a ? b : a;
    if (recs[a].rda_cycle == 0 || recs[b].rda_cycle == 0) begin
      fail($sformatf("bench: %s or %s was not read", rec_text(a), rec_text(b)));
      return;
    end
    if (recs[second].rd_first - recs[first].rd_first > 60) begin
      fail($sformatf("bench: reads of %s and %s at cycles %0d and %0d, not ready together", rec_text(a), rec_text(b),
                     recs[a].rd_first, recs[b].rd_first));
    end
    if (recs[second].rd_first - recs[first].rda_cycle < 3) begin
      fail($sformatf("read bursts of %s (cycles %0d to %0d) and %s (from %0d) without two idle cycles between",
                     rec_text(first), recs[first].rd_first, recs[first].rda_cycle, rec_text(second),
                     recs[second].rd_first));
    end
    info($sformatf("reads ready together: pc%0d burst %0d to %0d, pc%0d burst from %0d", recs[first].pc,
                   recs[first].rd_first, recs[first].rda_cycle, recs[second].pc, recs[second].rd_first));
  endfunction

  // no write can start before the start-up refreshes end, so the write buffer fills: exactly 64 bundles are
  // taken and the rest wait at ingress. The first SLOT_NOW load places the calendar pointers, so the run keeps
  // this numbering.
  task automatic fill_write_buffer_at_startup();
    int start_slot = rand_range(0, 1023);
    longint taken_before;
    int waited = 0;
    queue_config(cfg_write_word(REG_SLOT_NOW, start_slot, 0), 0);
    wait_responses(500);
    taken_before = bundles_taken;
    for (int k = 0; k < 70; k++) begin
      void'(bundle_at((start_slot + 100 + k / 2) & 1023, k % 2, 19, 0));
    end
    while ((dram_ready[0] == NEVER || dram_ready[1] == NEVER) && waited < 5000) begin
      @(posedge clk_core);
      waited++;
    end
    if (dram_ready[0] == NEVER || dram_ready[1] == NEVER) begin
      fail("no PREA and nine REFab on both pseudo-channels within 5,000 cycles of core reset");
    end else if (bundles_taken - taken_before != WB_ENTRIES) begin
      fail($sformatf("%0d bundles taken by ingress while no write could start, the write buffer holds %0d",
                     bundles_taken - taken_before, WB_ENTRIES));
    end
    info($sformatf("%0d bundles taken before the first write, %0d beats waiting", bundles_taken - taken_before,
                   data_q.size()));
    wait_quiet(8000);
  endtask

  // every reorder entry taken: fifteen fetched slots of four bundles, slot_now set back ten slots early in the
  // empty slot before them, and four bundles inserted into that slot, so that all 64 are read before the first
  // is released
  task automatic fill_reorder_buffer();
    int gap;
    int held;
    int peak = 0;
    gap = (slot_at(cycle) + 20) & 1023;
    slot_reserved[gap] = 1;
    gen_per_slot = 4;
    gen_lead_lo = 17;
    gen_lead_hi = 17;
    gen_group = 43;
    gen_on = 1;
    while (slot_at(cycle) != gap) begin
      @(posedge clk_core);
    end
    gen_on = 0;
    wait_slot_offset(1, 2, 200);
    write_register(REG_SLOT_NOW, (gap + 1014) & 1023);
    for (int i = 0; i < 4; i++) begin
      void'(bundle_at(gap, i % 2, 43, 0));
    end
    for (int t = 0; t < 48 * 10; t++) begin
      @(posedge clk_core);
      held = 0;
      foreach (recs[i]) begin
        if (recs[i].rd_first != 0 && recs[i].state == REC_SENT) begin
          held++;
        end
      end
      peak = held > peak ? held : peak;
    end
    gen_per_slot = 2;
    gen_lead_lo = 12;
    gen_lead_hi = 12;
    gen_group = 1;
    wait_quiet(4000);
    info($sformatf("slot_now set back ten slots: at most %0d bundles read and not yet released", peak));
    if (peak < ROB_ENTRIES) begin
      fail($sformatf("bench: only %0d bundles were read ahead of their slots, the reorder buffer was not filled",
                     peak));
    end
  endtask

  // slot_now moved past a bundle's slot at each cycle from its read ACT to beyond its first RD: whether the read
  // is dropped or finished, the bundle leaves as one LATE word
  task automatic late_around_first_read();
    int id;
    int waited;
    int dropped = 0;
    int finished = 0;
    desc_entry_t jump;
    longint jump_at;
    for (int delay = 0; delay <= 20; delay++) begin
      wait_quiet(3000);
      id = bundle_at(empty_slot(12), rand32() % 2, 45, 0);
      waited = 0;
      while (recs[id].rd_act == 0 && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      if (recs[id].rd_act == 0) begin
        fail($sformatf("bench: no read ACT seen for %s", rec_text(id)));
        return;
      end
      cycles(delay);
      jump.word = cfg_write_word(REG_SLOT_NOW, (recs[id].slot + 1) & 1023, 0);
      jump.tag = 0;
      jump.kind = ENT_CONFIG;
      jump.rec = -1;
      jump.not_before = 0;
      desc_q.insert(in_desc_valid && desc_q.size() > 0 ? 1 : 0, jump);
      jump_at = cycle;
      wait_record(id, 2000);
      if (recs[id].outcome != OUT_LATE) begin
        fail($sformatf("%s, whose slot was skipped %0d cycles after its read ACT, did not leave as one LATE word",
                       rec_text(id), jump_at - recs[id].rd_act));
      end
      if (recs[id].rd_first == 0) begin
        dropped++;
      end else begin
        finished++;
      end
      if (trace) begin
        info($sformatf("%s: read ACT at cycle %0d, SLOT_NOW write queued at %0d, first RD %0d, LATE word at %0d",
                       rec_text(id), recs[id].rd_act, jump_at, recs[id].rd_first, recs[id].out_cycle));
      end
    end
    info($sformatf("slot skipped after the read ACT: %0d reads dropped, %0d issued", dropped, finished));
    if (dropped == 0 || finished == 0) begin
      fail("bench: the SLOT_NOW writes did not land on both sides of the first RD");
    end
  endtask

  // reorder entries as seen from the pins: a read holds its entry from its first RD until its outcome has left on
  // egress and its eighth beat has been written. A beat reaches the reorder buffer no sooner than three cycles
  // after its launch (capture, elastic buffer and two synchroniser flops), and an entry can be freed up to two
  // cycles before its outcome shows on egress (release register and egress output register), so the count is a
  // lower bound on the entries held.
  function automatic longint entry_free_from(int id);
    longint from;
    if (recs[id].state != REC_DONE || recs[id].beats_launched < 8) begin
      return NEVER;
    end
    from = recs[id].out_cycle - 2;
    return from > recs[id].last_launch + 3 ? from : recs[id].last_launch + 3;
  endfunction

  function automatic string entry_waits_text(longint at);
    foreach (recs[i]) begin
      if (recs[i].rd_first != 0 && recs[i].rd_first < at && recs[i].state == REC_DONE && recs[i].out_cycle <= at + 2
          && recs[i].beats_launched == 8 && recs[i].last_launch + 3 > at) begin
        return $sformatf(", among them %s, released at cycle %0d with its eighth beat launched at %0d", rec_text(i),
                         recs[i].out_cycle, recs[i].last_launch);
      end
    end
    return "";
  endfunction

  // every reorder entry taken when LATE bundles release theirs while their beats are still arriving (rule F3).
  // Fourteen slots are read ahead and slot_now is set back four slots, so nothing is due. Two bundles for the
  // slot before them and four for the next slot are then written on pseudo-channel 0, which reads them in that
  // order. At the second first RD slot_now moves to the next slot. Its four reads and two of the four that the
  // move fetches fill all 64 entries, and the other two wait for the entries of the LATE bundles. Read latency 63
  // keeps those beats arriving after the LATE words, and 200-cycle slots keep the slot landed on from releasing
  // before them. The fetched reads use pseudo-channel 1, banks of their own and tRCD 6, so that they are ready
  // before the last LATE beats.
  task automatic reorder_full_attempt(int delay, output int witnesses);
    int base;
    int first_id;
    int read_ahead;
    int late_ids[$];
    int due_ids[$];
    int read_late;
    int waited;
    longint start;
    longint jump_at;
    longint events[$];
    longint at;
    int id;
    int held;
    int peak;
    int freed;
    witnesses = 0;
    start = cycle;
    first_id = recs.size();

    // fourteen slots to read ahead, and one fetched only by the move
    base = (slot_at(cycle) + 16) & 1023;
    for (int slot = 2; slot < 16; slot++) begin
      for (int i = 0; i < 4; i++) begin
        void'(bundle_at((base + slot) & 1023, i % 2, 46, 0));
      end
    end
    for (int i = 0; i < 4; i++) begin
      void'(bundle_in_bank(base + 16, 1, 4'(5 + i), 46));
    end
    while (slot_at(cycle) != base) begin
      @(posedge clk_core);
    end
    wait_slot_offset(10, 12, 200);
    write_register(REG_SLOT_NOW, (base + 1020) & 1023);
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      read_ahead = 0;
      for (int i = first_id; i < recs.size(); i++) begin
        if (recs[i].rd_first != 0) begin
          read_ahead++;
        end
      end
    end while (read_ahead < 56 && waited < 400);
    if (read_ahead < 56) begin
      fail($sformatf("bench: %0d of the 56 bundles of the fourteen slots after slot %0d read ahead", read_ahead,
                     (base + 1) & 1023));
      return;
    end

    // two bundles for slot base and four for base + 1, then the move at the second first RD
    cycles(delay);
    late_ids.push_back(bundle_in_bank(base, 0, 0, 47));
    late_ids.push_back(bundle_in_bank(base, 0, 9, 47));
    for (int i = 0; i < 4; i++) begin
      due_ids.push_back(bundle_in_bank(base + 1, 0, 4'(1 + i), 47));
    end
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      read_late = 0;
      foreach (late_ids[i]) begin
        if (recs[late_ids[i]].rd_first != 0) begin
          read_late++;
        end
      end
    end while (read_late < 2 && waited < 400);
    if (read_late < 2) begin
      fail($sformatf("bench: %0d of the 2 bundles for slot %0d read before slot_now returned to it", read_late, base));
      return;
    end
    queue_config(cfg_write_word(REG_SLOT_NOW, (base + 1) & 1023, 0), 0);
    jump_at = cycle;
    wait_quiet(6000);
    cycles(100);

    foreach (late_ids[i]) begin
      if (recs[late_ids[i]].outcome != OUT_LATE) begin
        fail($sformatf("%s, read before its slot was skipped, did not leave as one LATE word (outcome %0d)",
                       rec_text(late_ids[i]), recs[late_ids[i]].outcome));
      end
    end
    foreach (due_ids[i]) begin
      if (recs[due_ids[i]].outcome != OUT_BUNDLE) begin
        fail($sformatf("%s did not leave in its slot (outcome %0d)", rec_text(due_ids[i]),
                       recs[due_ids[i]].outcome));
      end
    end

    // replay of entry takes and frees in cycle order, frees first within a cycle
    for (int i = 0; i < recs.size(); i++) begin
      if (recs[i].rd_first == 0 || (i < first_id && entry_free_from(i) < start)) begin
        continue;
      end
      events.push_back((recs[i].rd_first << 20) | (longint'(1) << 19) | i);
      if (entry_free_from(i) != NEVER) begin
        events.push_back((entry_free_from(i) << 20) | i);
      end
    end
    events.sort();
    held = 0;
    peak = 0;
    freed = -1;
    foreach (events[k]) begin
      at = events[k] >> 20;
      id = int'(events[k] & 20'h7ffff);
      if (!events[k][19]) begin
        freed = held == ROB_ENTRIES ? id : -1;
        held--;
        continue;
      end
      held++;
      peak = held > peak ? held : peak;
      if (held > ROB_ENTRIES) begin
        fail($sformatf("%0d reads hold reorder entries at the first RD of %s at cycle %0d%s", held, rec_text(id), at,
                       entry_waits_text(at)));
      end
      // the LATE word left before the eighth beat can have been written, and the read was activated in time to
      // take the entry then
      if (freed >= 0 && recs[freed].outcome == OUT_LATE && recs[freed].out_cycle <= recs[freed].last_launch + 3
          && recs[id].rd_act != 0 && recs[id].rd_act + reg_cur[REG_T_RCD] <= recs[freed].last_launch + 3) begin
        witnesses++;
        if (recs[id].outcome != OUT_BUNDLE) begin
          fail($sformatf("%s, read into the entry freed by %s, did not leave in its slot", rec_text(id),
                         rec_text(freed)));
        end
        info($sformatf("64 of 64 reorder entries held until %s freed its own: LATE word at cycle %0d, eighth beat launched at %0d; %s, activated at %0d, took that entry with its first RD at %0d",
                       rec_text(freed), recs[freed].out_cycle, recs[freed].last_launch, rec_text(id),
                       recs[id].rd_act, at));
      end
      freed = -1;
    end
    info($sformatf("slot_now set back at slot %0d and moved past it at cycle %0d: at most %0d reorder entries held, %0d reads forced into the entry of a LATE bundle still receiving beats",
                   base, jump_at, peak, witnesses));
  endtask

  // the LATE word can trail the move by up to 64 cycles and then follow the eighth beat; the case is repeated
  // then, with the bundles written 32 cycles later
  task automatic reorder_full_late_free();
    int witnesses = 0;
    wait_quiet(3000);
    cycles(200);
    write_register(REG_LOOKAHEAD, 15);
    write_register(REG_T_RTW, 57);
    write_register(REG_READ_LATENCY, 63);
    write_register(REG_T_RCD, 6);
    write_register(REG_SLOT_LENGTH, 200, (slot_at(cycle) + 2) & 1023);
    for (int attempt = 0; attempt < 3 && witnesses == 0; attempt++) begin
      reorder_full_attempt(32 * attempt, witnesses);
    end
    if (witnesses == 0) begin
      fail("bench: no read was forced into the reorder entry of a LATE bundle whose beats were still arriving");
    end
    write_register(REG_READ_LATENCY, RST_READ_LATENCY);
    write_register(REG_T_RCD, RST_T_RCD);
    write_register(REG_SLOT_LENGTH, RST_SLOT_LENGTH, (slot_at(cycle) + 2) & 1023);
    wait_quiet(2000);
    write_register(REG_T_RTW, RST_T_RTW);
  endtask

  // 9: full slots, fetched slots, past slots, minimum lead, due slots, tag realignment
  task automatic test_slots();
    int spare_slot;
    int late_id;
    bit jumped;
    int held_at_read;
    desc_entry_t jump_entry;
    int pair_slot;
    int pair_a;
    int pair_b;
    int id;
    int now_slot;
    int full_slot;
    int late_slot;
    int base;
    int peak;
    int held;
    longint start;
    longint taken;
    limit_cycles = 50000;
    wait_reset_done(500);
    id = bundle_at(100, 0, 20, 0);
    wait_record(id, 500);
    fill_write_buffer_at_startup();
    wait_lanes_after_reset(500);
    wait_dram_ready(5000);
    cycles(reg_cur[REG_T_RFC_AB] + 40);
    gen_seen_slot = -1;
    gen_per_slot = 2;
    gen_lead_lo = 12;
    gen_lead_hi = 12;
    gen_on = 1;
    cycles(600);

    // fifth descriptor of a slot, also when two came as late insertions
    now_slot = slot_at(cycle);
    full_slot = (now_slot + 14) & 1023;
    late_slot = (now_slot + 15) & 1023;
    slot_reserved[full_slot] = 1;
    slot_reserved[late_slot] = 1;
    for (int i = 0; i < 5; i++) begin
      void'(bundle_at(full_slot, i % 2, 21, 0));
    end
    for (int i = 0; i < 3; i++) begin
      void'(bundle_at(late_slot, i % 2, 21, 0));
    end
    while (slot_diff(late_slot, slot_at(cycle)) > 5) begin
      @(posedge clk_core);
    end
    void'(bundle_at(late_slot, 1, 22, 0));
    void'(bundle_at(late_slot, 0, 22, 0));
    cycles(200);

    // past slots, each offered well inside a slot with ingress empty
    gen_on = 0;
    wait_ingress_idle(2000);
    for (int k = 0; k < 3; k++) begin
      wait_slot_offset(8, 12, 200);
      now_slot = slot_at(cycle);
      void'(bundle_at((now_slot + (k == 0 ? 1023 : (k == 1 ? 700 : 512))) & 1023, k % 2, 23, 0));
      wait_ingress_idle(500);
    end

    // slot already due, at the start of the slot
    wait_slot_offset(2, 4, 200);
    now_slot = slot_at(cycle);
    void'(bundle_at(now_slot, 0, 24, 0));
    void'(bundle_at(now_slot, 1, 24, 0));

    // minimum lead time at full rate
    wait_ingress_idle(500);
    for (int k = 0; k < 8; k++) begin
      wait_slot_offset(0, 0, 200);
      now_slot = slot_at(cycle);
      for (int i = 0; i < 4; i++) begin
        void'(bundle_at((now_slot + (MIN_LEAD_CYCLES + tl_len - 1) / tl_len) & 1023, i % 2, 25, 0));
      end
      cycles(2);
    end

    // late insertion into fetched slots at full rate
    wait_ingress_idle(2000);
    write_register(REG_LOOKAHEAD, 15);
    cycles(15 * 48);
    base = (slot_at(cycle) + 12) & 1023;
    start = cycle;
    for (int slot = 0; slot < 3; slot++) begin
      for (int i = 0; i < 4; i++) begin
        void'(bundle_at(base + slot, i % 2, 26, 0));
      end
    end
    wait_ingress_idle(1000);
    taken = cycle - start;
    info($sformatf("12 late insertions taken by ingress in %0d cycles", taken));
    cycles(200);

    // four bundles a slot with reads up to fifteen slots ahead, then slot_now set back three slots at the
    // start of a slot, so that the bundles of sixteen slots wait in the reorder buffer together
    gen_per_slot = 4;
    gen_lead_lo = 17;
    gen_lead_hi = 17;
    gen_group = 42;
    spare_slot = (slot_at(cycle) + 31) & 1023;
    slot_reserved[spare_slot] = 1;
    gen_on = 1;
    cycles(48 * 24);
    gen_on = 0;
    wait_slot_offset(1, 2, 200);
    write_register(REG_SLOT_NOW, (slot_at(cycle) + 1021) & 1023);

    // a read that returns after its slot with the reorder buffer nearly full: a bundle for the empty slot, already
    // fetched, and slot_now moved past that slot at its first RD; the bundles fetched next take the reorder
    // entries freed by the LATE releases
    late_ok_all = 1;
    late_id = bundle_at(spare_slot, rand32() % 2, 44, 0);
    jumped = 0;
    peak = 0;
    for (int t = 0; t < 48 * 4; t++) begin
      @(posedge clk_core);
      held = 0;
      foreach (recs[i]) begin
        if (recs[i].rd_first != 0 && recs[i].state == REC_SENT) begin
          held++;
        end
      end
      peak = held > peak ? held : peak;
      if (!jumped && recs[late_id].rd_first != 0 && recs[late_id].state == REC_SENT) begin
        jumped = 1;
        held_at_read = held;
        jump_entry.word = cfg_write_word(REG_SLOT_NOW, (recs[late_id].slot + 1) & 1023, 0);
        jump_entry.tag = 0;
        jump_entry.kind = ENT_CONFIG;
        jump_entry.rec = -1;
        jump_entry.not_before = 0;
        desc_q.insert(in_desc_valid && desc_q.size() > 0 ? 1 : 0, jump_entry);
      end
    end
    gen_per_slot = 2;
    gen_lead_lo = 12;
    gen_lead_hi = 12;
    gen_group = 1;
    wait_quiet(3000);
    late_ok_all = 0;
    info($sformatf("slot_now set back three slots: at most %0d bundles read and not yet released", peak));
    if (!jumped) begin
      fail($sformatf("bench: the read of %s was not issued before its slot (first beat %0d, WRA %0d, first RD %0d, outcome %0d at %0d, %0d read and not released)",
                     rec_text(late_id), recs[late_id].first_beat, recs[late_id].wra_cycle, recs[late_id].rd_first,
                     recs[late_id].outcome, recs[late_id].out_cycle, peak));
    end else begin
      if (recs[late_id].outcome != OUT_LATE) begin
        fail($sformatf("%s, whose slot was skipped after its first RD, did not leave as one LATE word",
                       rec_text(late_id)));
      end
      info($sformatf("%s: first RD at cycle %0d with %0d bundles read and not released, LATE word at %0d",
                     rec_text(late_id), recs[late_id].rd_first, held_at_read, recs[late_id].out_cycle));
    end
    fill_reorder_buffer();
    reorder_full_late_free();
    write_register(REG_LOOKAHEAD, 8);
    late_around_first_read();

    // two bundles of one slot on the two pseudo-channels, written long before the slot is fetched, so that both
    // reads become ready in one cycle
    pair_slot = empty_slot(20);
    pair_a = bundle_at(pair_slot, 0, 29, 0);
    pair_b = bundle_at(pair_slot, 1, 29, 0);
    wait_record(pair_a, 2000);
    wait_record(pair_b, 2000);
    check_read_pair(pair_a, pair_b);

    // tag realignment: a descriptor without its beats, beats without their descriptor, a reserved kind
    wait_ingress_idle(1000);
    now_slot = slot_at(cycle);
    begin
      logic [3:0] bank;
      logic [13:0] row;
      logic [1:0] col;
      pick_address(0, bank, row, col);
      void'(new_bundle((now_slot + 12) & 1023, 0, bank, row, col, 27, 1, 0));
    end
    void'(bundle_at((now_slot + 12) & 1023, 1, 28, 0));
    orphan_beats(0);
    void'(bundle_at((now_slot + 13) & 1023, 0, 28, 0));
    queue_raw({2'b11, 62'h0bad_0000_0000_0001}, 0);
    void'(bundle_at((now_slot + 13) & 1023, 1, 28, 0));
    gen_on = 1;
    cycles(1200);
    gen_on = 0;
    wait_quiet(3000);
    read_all_registers();
    info($sformatf("late insertions: %0d left in their slots, %0d LATE; due slots: %0d left, %0d LATE",
                   count_outcomes(26, OUT_BUNDLE), count_outcomes(26, OUT_LATE), count_outcomes(24, OUT_BUNDLE),
                   count_outcomes(24, OUT_LATE)));
  endtask

  // 10: SEC-DED through ECC_INJECT
  int ecc_slot = -1;
  int ecc_pc = 0;

  // a slot that no bundle has been planned for, so that its bundles take buckets 0 to 3 in order
  function automatic int empty_slot(int lead);
    int slot = (slot_at(cycle) + lead) & 1023;
    while (slot_planned[slot] != 0) begin
      slot = (slot + 1) & 1023;
    end
    return slot;
  endfunction

  task automatic ecc_case(logic [14:0] inject, bit past_between, int lead);
    int now_slot;
    wait_ingress_idle(1000);
    cycles(4);
    write_register(REG_ECC_INJECT, inject);
    now_slot = slot_at(cycle);
    // two slots behind, so that the slot is past for any execution delay of the SLOT_NOW load
    if (past_between) begin
      void'(bundle_at((now_slot + 1022) & 1023, 0, 31, 0));
    end
    if (ecc_slot < 0 || slot_diff(ecc_slot, now_slot) < lead || slot_diff(ecc_slot, now_slot) >= 512 ||
        slot_planned[ecc_slot] >= 4) begin
      ecc_slot = (now_slot + lead) & 1023;
    end
    void'(bundle_at(ecc_slot, ecc_pc, 30, 0));
    ecc_pc ^= 1;
  endtask

  task automatic test_ecc();
    int a;
    int b;
    limit_cycles = 120000;
    init_run(rand_range(0, 1023));

    // each bucket has its own decoder, so every codeword bit is flipped once in each bucket
    for (int i = 0; i < 64; i++) begin
      ecc_slot = empty_slot(14);
      for (int bucket = 0; bucket < 4; bucket++) begin
        ecc_case({1'b0, 6'd0, 1'b0, 1'b1, 6'(i)}, 0, 1);
      end
    end
    ecc_slot = -1;
    for (int i = 0; i < 4; i++) begin
      ecc_case({1'b1, 6'(rand_range(0, 63)), 1'b0, 1'b0, 6'd0}, 0, 11);
    end
    for (int i = 0; i < 16; i++) begin
      a = rand_range(0, 63);
      b = (a + rand_range(1, 63)) % 64;
      ecc_case({1'b1, 6'(b), 1'b0, 1'b1, 6'(a)}, 0, 11);
    end
    a = rand_range(0, 63);
    ecc_case({1'b1, 6'(a), 1'b0, 1'b1, 6'(a)}, 0, 11);
    ecc_case({1'b1, 6'd5, 1'b0, 1'b1, 6'd40}, 1, 11);
    wait_ingress_idle(1000);
    write_register(REG_LOOKAHEAD, 15);
    cycles(15 * 48);
    for (int i = 0; i < 8; i++) begin
      a = rand_range(0, 63);
      b = (a + rand_range(1, 63)) % 64;
      ecc_case(i % 2 ? {1'b1, 6'(b), 1'b0, 1'b1, 6'(a)} : {1'b0, 6'd0, 1'b0, 1'b1, 6'(a)}, 0, 12);
    end
    wait_quiet(3000);
    read_register(REG_ECC_INJECT);
    read_all_registers();
    queue_config(cfg_write_word(REG_ECC_COUNT, 32'hffff_ffff, 0), 0);
    read_register(REG_ECC_COUNT);
    wait_responses(1000);

    // DROP_COUNT saturates: more reserved words than the counter holds, then a read and a clear
    queue_config(cfg_write_word(REG_DROP_COUNT, 0, 0), 0);
    for (int i = 0; i < 65540; i++) begin
      queue_raw({2'b11, 62'(rand32()) << 13}, 0);
    end
    wait_quiet(80000);
    if (drop_reports != 65540) begin
      fail($sformatf("%0d drop reports for 65,540 reserved words", drop_reports));
    end
    read_register(REG_DROP_COUNT);
    wait_responses(1000);
    queue_config(cfg_write_word(REG_DROP_COUNT, 0, 0), 0);
    read_register(REG_DROP_COUNT);
    wait_responses(1000);
  endtask

  // 11: a write-buffer entry taken by a bundle on the other pseudo-channel during an all-bank refresh
  task automatic test_o1();
    int seen_refresh = 0;
    int now_slot;
    int slot;
    int candidates = 0;
    longint fetch_at;
    longint window;
    bit on_pc0;
    bit on_pc1;
    limit_cycles = 40000;
    init_run(rand_range(0, 1023));
    write_register(REG_T_REFI, 1500);
    // pc0 bundles at leads of 10 to 40 slots spread the reuse of write-buffer entries; pc1 bundles keep one
    // lead, so that their slot order is their arrival order and the traffic contract holds for them
    gen_per_slot = 2;
    gen_lead_lo = 10;
    gen_lead_hi = 40;
    gen_lead_pc1 = 24;
    gen_group = 10;
    gen_on = 1;
    seen_refresh = refab_log[0].size();
    for (int t = 0; t < 20000; t++) begin
      @(posedge clk_core);
      if (refab_log[0].size() > seen_refresh) begin
        seen_refresh = refab_log[0].size();
        now_slot = slot_at(cycle);
        for (int i = 0; i < 24; i++) begin
          for (int attempt = 0; attempt < 16; attempt++) begin
            slot = (now_slot + rand_range(20, 40)) & 1023;
            if (slot_planned[slot] < 4) begin
              void'(bundle_at(slot, 0, 12, 0));
              break;
            end
          end
        end
      end
    end
    gen_on = 0;
    wait_quiet(4000);
    read_all_registers();
    window = longint'(reg_cur[REG_LOOKAHEAD]) * tl_len;
    for (int i = 0; i < recs.size(); i++) begin
      if (recs[i].group == 11 && recs[i].outcome == OUT_BUNDLE) begin
        fetch_at = slot_start(recs[i].slot) - window;
        on_pc0 = 0;
        on_pc1 = 0;
        foreach (refab_log[0][k]) begin
          if (fetch_at >= refab_log[0][k] && fetch_at < refab_log[0][k] + reg_cur[REG_T_RFC_AB]) begin
            on_pc0 = 1;
          end
        end
        // both channels count refresh intervals from the same reset, so their refreshes come close together;
        // pc1 only needs to be free for the read itself
        foreach (refab_log[1][k]) begin
          if (refab_log[1][k] + reg_cur[REG_T_RFC_AB] > fetch_at && refab_log[1][k] < fetch_at + 100) begin
            on_pc1 = 1;
          end
        end
        if (on_pc0 && !on_pc1) begin
          candidates++;
        end
      end
      if (recs[i].group == 11 && recs[i].outcome == OUT_LATE) begin
        fetch_at = slot_start(recs[i].slot) - window;
        on_pc0 = 0;
        on_pc1 = 0;
        foreach (refab_log[0][k]) begin
          if (refab_log[0][k] + reg_cur[REG_T_RFC_AB] > fetch_at && refab_log[0][k] < slot_start(recs[i].slot)) begin
            on_pc0 = 1;
          end
        end
        foreach (refab_log[1][k]) begin
          if (refab_log[1][k] + reg_cur[REG_T_RFC_AB] > fetch_at && refab_log[1][k] < slot_start(recs[i].slot)) begin
            on_pc1 = 1;
          end
        end
        info($sformatf("LATE %s: pc0 refresh %0s, pc1 refresh %0s between its fetch and its slot", rec_text(i),
                       on_pc0 ? "yes" : "no", on_pc1 ? "yes" : "no"));
      end
    end
    info($sformatf("%0d pc1 bundles fetched while pc0 refreshed and pc1 was free for 100 cycles; %0d pc0 burst %s",
                   candidates, count_outcomes(12, OUT_BUNDLE), "bundles"));
    if (candidates < 3) begin
      fail($sformatf("bench: only %0d pc1 bundles were fetched during a pc0 refresh", candidates));
    end
  endtask

  // 12: cases from the reference model's generator
  task automatic load_case(string name, longint base, output int outcomes, output int responses);
    int fd;
    string line;
    string path;
    byte kind;
    int fields;
    longint at;
    int unsigned lane;
    logic [63:0] word;
    int unsigned tag;
    int unsigned data_seed;
    int unsigned slot;
    int unsigned meta;
    int unsigned value;
    int unsigned error;
    int unsigned write;
    int unsigned address;
    expect_t entry;
    desc_entry_t desc;
    data_entry_t beat;
    outcomes = 0;
    responses = 0;
    path = {"tests/cases/", name, ".stim"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while ($fgets(line, fd)) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      kind = line[0];
      case (kind)
        "C": begin
          fields = $sscanf(line, "C %h %h", at, word);
          desc.word = word;
          desc.tag = 0;
          desc.kind = (word[63:62] == KIND_CFG_WRITE || word[63:62] == KIND_CFG_READ) ? ENT_CONFIG : ENT_RAW;
          desc.rec = -1;
          desc.not_before = base + at;
          desc_q.push_back(desc);
        end
        "D": begin
          fields = $sscanf(line, "D %h %h %h %h", at, tag, word, data_seed);
          desc.word = word;
          desc.tag = tag;
          desc.kind = ENT_RAW;
          desc.rec = -1;
          desc.not_before = base + at;
          desc_q.push_back(desc);
          for (int k = 0; k < 8; k++) begin
            beat.payload = beat_data(data_seed, k);
            beat.tag = tag;
            beat.last = (k == 7);
            beat.rec = -1;
            beat.not_before = base + at;
            data_q.push_back(beat);
          end
        end
        "L": fields = $sscanf(line, "L %h %h %h", at, lane, value);
        default: fail($sformatf("%s: unknown record %s", path, line));
      endcase
    end
    $fclose(fd);
    path = {"tests/cases/", name, ".expect"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while ($fgets(line, fd)) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      entry = '{default: 0};
      entry.kind = line[0];
      case (entry.kind)
        "B", "E", "X": begin
          fields = $sscanf(line.substr(2, line.len() - 1), "%h %h %h", slot, meta, value);
          entry.slot = slot;
          entry.meta = meta;
          entry.value = value;
          outcomes++;
        end
        "R": begin
          fields = $sscanf(line.substr(2, line.len() - 1), "%h %h %h %h", address, value, error, write);
          entry.address = address;
          entry.value = value;
          entry.error = error;
          entry.write = write;
          responses++;
        end
        "V": begin
          fields = $sscanf(line.substr(2, line.len() - 1), "%h", value);
          entry.value = value;
        end
        default: fail($sformatf("%s: unknown record %s", path, line));
      endcase
      model_expect.push_back(entry);
    end
    $fclose(fd);
  endtask

  function automatic bit same_entry(expect_t a, expect_t b);
    if (a.kind != b.kind) begin
      return 0;
    end
    case (a.kind)
      "B", "E", "X": return a.slot == b.slot && a.meta == b.meta && a.value == b.value;
      "R": return a.address == b.address && a.value == b.value && a.error == b.error && a.write == b.write;
      default: return a.value == b.value;
    endcase
  endfunction

  // lane events are left out, since the cases have none and the general rules check them; the generator
  // places every bundle's slot beyond the start-up allowance, so no LATE release is excused here
  task automatic compare_case(string name);
    expect_t seen_responses[$];
    expect_t want_responses[$];
    bit used[];
    bit hit;
    used = new[model_seen.size()];
    foreach (model_expect[i]) begin
      if (model_expect[i].kind == "R") begin
        want_responses.push_back(model_expect[i]);
        continue;
      end
      hit = 0;
      foreach (model_seen[j]) begin
        if (!used[j] && same_entry(model_expect[i], model_seen[j])) begin
          used[j] = 1;
          hit = 1;
          break;
        end
      end
      if (!hit) begin
        fail($sformatf("%s: expected %s slot %0h meta %0h value %0h not seen on egress", name,
                       string'(model_expect[i].kind), model_expect[i].slot, model_expect[i].meta, model_expect[i].value));
      end
    end
    foreach (model_seen[j]) begin
      if (model_seen[j].kind == "R") begin
        seen_responses.push_back(model_seen[j]);
      end else if (!used[j]) begin
        fail($sformatf("%s: egress %s slot %0h meta %0h value %0h at cycle %0d not in the expected outcomes", name,
                       string'(model_seen[j].kind), model_seen[j].slot, model_seen[j].meta, model_seen[j].value,
                       model_seen[j].at));
      end
    end
    if (seen_responses.size() != want_responses.size()) begin
      fail($sformatf("%s: %0d configuration responses, expected %0d", name, seen_responses.size(),
                     want_responses.size()));
    end
    for (int i = 0; i < seen_responses.size() && i < want_responses.size(); i++) begin
      if (!same_entry(seen_responses[i], want_responses[i])) begin
        fail($sformatf("%s: response %0d is address %0h value %0h error %0d write %0d, expected %0h %0h %0d %0d", name,
                       i, seen_responses[i].address, seen_responses[i].value, seen_responses[i].error,
                       seen_responses[i].write, want_responses[i].address, want_responses[i].value,
                       want_responses[i].error, want_responses[i].write));
      end
    end
  endtask

  task automatic test_model();
    int fd;
    string line;
    string names[$];
    string name;
    int outcomes;
    int responses;
    int waited;
    model_mode = 1;
    limit_cycles = 150000;
    fd = $fopen(case_list, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read the case list %s", case_list));
      return;
    end
    while ($fgets(line, fd)) begin
      name = "";
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] != " " && line[i] != "\n" && line[i] != "\r" && line[i] != "\t") begin
          name = {name, string'(line[i])};
        end
      end
      if (name.len() > 0 && name[0] != "#") begin
        names.push_back(name);
      end
    end
    $fclose(fd);
    if (names.size() == 0) begin
      fail($sformatf("the case list %s names no case", case_list));
      return;
    end
    foreach (names[n]) begin
      if (n > 0) begin
        wait_ingress_idle(4000);
        core_reset_assert_now();
        cycles(24);
        model_seen.delete();
        core_reset_release_now();
      end
      model_expect.delete();
      load_case(names[n], core_reset_release, outcomes, responses);
      waited = 0;
      while (waited < 60000) begin
        int got_outcomes = 0;
        int got_responses = 0;
        foreach (model_seen[j]) begin
          if (model_seen[j].kind == "R") begin
            got_responses++;
          end else if (model_seen[j].kind != "V") begin
            got_outcomes++;
          end
        end
        if (got_outcomes >= outcomes && got_responses >= responses && desc_q.size() == 0 && data_q.size() == 0) begin
          break;
        end
        @(posedge clk_core);
        waited++;
      end
      cycles(300);
      compare_case(names[n]);
      info($sformatf("case %s: %0d outcomes, %0d responses expected", names[n], outcomes, responses));
    end
  endtask

  // 17: beats offered ahead of their descriptor across a core reset, then the rate with the descriptor beside or
  // ahead of its beats
  task automatic test_early_beats();
    int id;
    int new_slot;
    int base_slot;
    int ids[$];
    longint taken;
    longint start;
    longint offered;
    longint lag;
    longint worst_desc;
    longint worst_beat;
    limit_cycles = 30000;
    init_run(rand_range(0, 1023));

    // the bundle of the fault report, its descriptor held back while its beats are offered
    new_slot = rand_range(0, 1023);
    desc_hold = 1;
    slot_planned[(new_slot + 100) & 1023]++;
    id = new_bundle((new_slot + 100) & 1023, 0, 4, 16317, 1, 47, 0, 0);
    taken = data_handshakes;
    cycles(19);
    taken = data_handshakes - taken;
    info($sformatf("%0d beats of %s taken with its descriptor held back", taken, rec_text(id)));
    if (taken != 0) begin
      fail($sformatf("%0d beats taken before any descriptor", taken));
    end
    core_reset_assert_now();
    cycles(20);
    core_reset_release_now();
    wait_reset_done(500);

    // SLOT_NOW goes ahead of the held descriptor
    queue_config(cfg_write_word(REG_SLOT_NOW, new_slot, 0), 0);
    desc_q.push_front(desc_q.pop_back());
    desc_hold = 0;
    wait_responses(500);
    wait_record(id, 3 * STARTUP_ALLOWANCE);
    if (recs[id].outcome != OUT_BUNDLE) begin
      fail($sformatf("%s ended with outcome %0d, not released in its slot", rec_text(id), recs[id].outcome));
    end
    if (recs[id].beats_out != 8) begin
      fail($sformatf("%s released with %0d beats", rec_text(id), recs[id].beats_out));
    end
    if (!recs[id].wr_seen || recs[id].wra_cycle == 0) begin
      fail($sformatf("%s never written to DRAM", rec_text(id)));
    end
    info($sformatf("%s accepted at cycle %0d, written by cycle %0d, released at cycle %0d", rec_text(id),
                   recs[id].hs_cycle, recs[id].wra_cycle, recs[id].out_cycle));

    // 32 bundles, one every 12 cycles; the descriptor takes one cycle to cover the beats offered with it
    for (int ahead = 0; ahead <= 4; ahead += 4) begin
      wait_ingress_idle(2000);
      ids.delete();
      start = cycle + 4;
      base_slot = slot_at(start) + 13;
      for (int i = 0; i < 32; i++) begin
        ids.push_back(bundle_at(base_slot + i / 4, i % 2, 48, start + 12 * i));
        for (int k = 1; k <= 8; k++) begin
          data_q[data_q.size() - k].not_before += ahead;
        end
      end
      wait_ingress_idle(2000);
      worst_desc = 0;
      worst_beat = 0;
      for (int i = 0; i < 32; i++) begin
        offered = start + 12 * i;
        lag = recs[ids[i]].hs_cycle - offered;
        worst_desc = lag > worst_desc ? lag : worst_desc;
        lag = recs[ids[i]].first_beat - offered - ahead;
        worst_beat = lag > worst_beat ? lag : worst_beat;
      end
      info($sformatf("descriptor %0d cycles ahead: taken at most %0d cycles late, beat 0 at most %0d", ahead,
                     worst_desc, worst_beat));
      if (worst_desc > 0 || worst_beat > 3) begin
        fail($sformatf("ingress fell behind a bundle every 12 cycles (descriptor %0d cycles ahead)", ahead));
      end
    end
  endtask

  // 18: a bundle descriptor whose beats never come, followed by a bundle whose beats are offered ahead of its
  // descriptor; no beat of that bundle may be taken before its descriptor, with or without a core reset between
  function automatic int beatless_at(int slot);
    logic [3:0] bank;
    logic [13:0] row;
    logic [1:0] col;
    pick_address(0, bank, row, col);
    return new_bundle(slot & 1023, 0, bank, row, col, 49, 1, 0);
  endfunction

  task automatic check_bundle_whole(int id);
    if (recs[id].outcome != OUT_BUNDLE) begin
      fail($sformatf("%s ended with outcome %0d, not released in its slot", rec_text(id), recs[id].outcome));
    end
    if (recs[id].beats_out != 8) begin
      fail($sformatf("%s released with %0d beats", rec_text(id), recs[id].beats_out));
    end
    if (!recs[id].wr_seen || recs[id].wra_cycle == 0) begin
      fail($sformatf("%s never written to DRAM", rec_text(id)));
    end
  endtask

  task automatic test_beatless_descriptor();
    int lost;
    int id;
    int new_slot;
    longint taken;
    limit_cycles = 30000;
    init_run(rand_range(0, 1023));

    // the next bundle's descriptor follows its beats by 30 cycles
    lost = beatless_at(slot_at(cycle) + 20);
    id = bundle_at(slot_at(cycle) + 21, 0, 48, 0);
    desc_q[desc_q.size() - 1].not_before = cycle + 30;
    wait_record(lost, 500);
    if (recs[lost].outcome != OUT_DROP) begin
      fail($sformatf("%s, whose beats never came, ended with outcome %0d, not a drop report", rec_text(lost),
                     recs[lost].outcome));
    end
    wait_record(id, 3000);
    check_bundle_whole(id);
    info($sformatf("%s: descriptor taken at cycle %0d, beat 0 at cycle %0d", rec_text(id), recs[id].hs_cycle,
                   recs[id].first_beat));

    // a core reset while that descriptor is held, then SLOT_NOW and the descriptor
    wait_ingress_idle(2000);
    wait_quiet(3000);
    new_slot = rand_range(0, 1023);
    lost = beatless_at(slot_at(cycle) + 87);
    while (recs[lost].state == REC_QUEUED) begin
      @(posedge clk_core);
    end
    desc_hold = 1;
    id = bundle_at(new_slot + 100, 0, 48, 0);
    taken = data_handshakes;
    wait_record(lost, 500);
    if (recs[lost].outcome != OUT_DROP) begin
      fail($sformatf("%s, whose beats never came, ended with outcome %0d, not a drop report", rec_text(lost),
                     recs[lost].outcome));
    end
    cycles(15);
    core_reset_assert_now();
    cycles(18);
    core_reset_release_now();
    wait_reset_done(500);
    taken = data_handshakes - taken;
    info($sformatf("%0d beats of %s taken with its descriptor held, across a core reset", taken, rec_text(id)));
    if (taken != 0) begin
      fail($sformatf("%0d beats taken before their descriptor", taken));
    end
    queue_config(cfg_write_word(REG_SLOT_NOW, new_slot, 0), 0);
    desc_q.push_front(desc_q.pop_back());
    desc_hold = 0;
    wait_responses(500);
    wait_record(id, 3 * STARTUP_ALLOWANCE);
    check_bundle_whole(id);
    info($sformatf("%s accepted at cycle %0d, written by cycle %0d, released at cycle %0d", rec_text(id),
                   recs[id].hs_cycle, recs[id].wra_cycle, recs[id].out_cycle));
  endtask

  // run
  initial begin
    string text;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ps = longint'(period_ns * 1000.0);
    end
    rng_seed(seed);
    trace = $test$plusargs("trace");
    void'($value$plusargs("max_errors=%d", max_errors));
    if (!$value$plusargs("cases=%s", case_list)) begin
      case_list = "tests/cases/cases.txt";
    end
    if (!$value$plusargs("test=%s", text)) begin
      text = "workload";
    end
    test_name = text;
    if ($value$plusargs("banks=%s", text)) begin
      if (text == "worst") begin
        banks_worst = 1;
      end else if (text == "spread") begin
        banks_spread = 1;
      end else if (text != "contract") begin
        $display("bench: +banks must be contract, worst or spread");
        $display("BENCH FAIL");
        $finish;
      end
    end
    // golden-ratio steps spread the seeds' phases over the whole period
    phase_ps[0] = int'((seed * 0.6180339887 - $floor(seed * 0.6180339887)) * period_ps + rand_range(0, 20)) % period_ps;
    phase_ps[1] = int'((seed * 0.4142135624 - $floor(seed * 0.4142135624)) * period_ps + rand_range(0, 20)) % period_ps;
    void'($value$plusargs("phase0_ps=%d", phase_ps[0]));
    void'($value$plusargs("phase1_ps=%d", phase_ps[1]));
    // cycles of the DRAM's refresh interval already run when a core reset ends
    refresh_phase = int'((seed * 0.7548776662 - $floor(seed * 0.7548776662)) * RST_T_REFI);
    void'($value$plusargs("refresh_phase=%d", refresh_phase));
    if (refresh_phase < 0 || refresh_phase >= RST_T_REFI) begin
      $display("bench: +refresh_phase must lie in 0 to %0d", RST_T_REFI - 1);
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("valid_min_ps=%d", valid_min_ps));
    void'($value$plusargs("valid_max_ps=%d", valid_max_ps));
    if (valid_min_ps <= 0 || valid_max_ps < valid_min_ps || valid_max_ps >= period_ps) begin
      $display("bench: +valid_min_ps and +valid_max_ps must satisfy 0 < min <= max < period");
      $display("BENCH FAIL");
      $finish;
    end
    $display("INFO  test %s seed %0d period %0d ps phases %0d %0d ps, lane data unsettled %0d to %0d ps after rclk",
             test_name, seed, period_ps, phase_ps[0], phase_ps[1], valid_min_ps, valid_max_ps);
    if (banks_worst) begin
      choose_worst_banks();
      $display("INFO  banks in rotation: pc0 %0d %0d %0d %0d %0d, pc1 %0d %0d %0d %0d %0d", worst_banks[0][0],
               worst_banks[0][1], worst_banks[0][2], worst_banks[0][3], worst_banks[0][4], worst_banks[1][0],
               worst_banks[1][1], worst_banks[1][2], worst_banks[1][3], worst_banks[1][4]);
    end
    $display("INFO  DRAM refresh interval %0d cycles under way when a core reset ends", refresh_phase);
    reset_registers();
    core_in_reset = 1;
    core_reset_assert = 0;
    if (test_name == "idle_rclk") begin
      rclk_run[1] = 0;
    end
    fork
      core_clock();
      read_clock(0);
      read_clock(1);
    join_none

    // every clock runs during reset, but rclk1 of idle_rclk
    cycles(20);
    set_lane_reset(0, 1);
    if (rclk_run[1]) begin
      set_lane_reset(1, 1);
    end else begin
      lane_reset_begin(1, 1);
      lane_reset_end(1);
    end
    core_reset_release_now();

    case (test_name)
      "workload": test_sustained(0);
      "light_allbank": test_light(0);
      "light_perbank": test_light(1);
      "held_read": test_held_read();
      "sustained_perbank": test_sustained(1);
      "latency": test_latency();
      "core_reset": test_core_reset();
      "lane0_reset": test_lane_reset(0);
      "lane1_reset": test_lane_reset(1);
      "clock_stop": test_clock_stop();
      "idle_rclk": test_idle_rclk();
      "lane_reset_rise": test_lane_reset_rise();
      "config": test_config();
      "slots": test_slots();
      "ecc": test_ecc();
      "o1": test_o1();
      "model": test_model();
      "timing_rise": test_timing_rise();
      "early_beats": test_early_beats();
      "beatless_descriptor": test_beatless_descriptor();
      default: fail($sformatf("unknown +test=%s", test_name));
    endcase

    if (!model_mode) begin
      wait_quiet(3000);
    end
    check_lanes_up();
    info($sformatf("%0d descriptors, %0d bundles released, %0d configuration responses, %0d drop reports",
                   recs.size(), bundles_released, responses_seen, drop_reports));
    if (errors > print_limit) begin
      info($sformatf("%0d errors, the first %0d printed", errors, print_limit));
    end
    silent = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
