package vtm_tb_pkg;
  import vtm_pkg::*;

  // bench limits
  localparam int MIN_LEAD_CYCLES = 450;
  localparam int LAG_LO = 1;
  localparam int EGRESS_LAG = 8;
  localparam int RESET_TOL = 3;
  localparam int ACCEPT_LAG = 24;

  // ingress latencies: a transfer lands in the input registers, so the acceptance rules apply from the next cycle
  // at the earliest; a drop report passes the egress report queue and output registers, two cycles at least
  localparam int PAIR_LATENCY = 1;
  localparam int REPORT_LATENCY = 2;

  // after a core reset the first ACT can come 3,364 cycles after release at the reset values (PREA, then nine
  // REFab), and bundles accepted meanwhile wait in the write buffer, so a bundle whose slot starts within this
  // allowance, that time plus the lead time, may leave LATE
  localparam int STARTUP_ALLOWANCE = 3900;
  localparam int STARTUP_REFABS = 9;
  localparam int STARTUP_PREA_CYCLE = 516;

  // a lane reset reaches the core's lane state within a few cycles; a release that starts this soon after
  // the reset is asserted was already under way when the lane went down
  localparam int LANE_DOWN_TOL = 8;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // allowed outcomes of a bundle descriptor
  localparam int OUT_BUNDLE = 1;
  localparam int OUT_LATE = 2;
  localparam int OUT_LANE_DOWN = 4;
  localparam int OUT_DROP = 8;

  // record states
  localparam int REC_QUEUED = 0;
  localparam int REC_SENT = 1;
  localparam int REC_DONE = 2;

  // run state
  longint cycle = 0;
  longint period_ps = 1111;
  int errors = 0;
  int max_errors = 20;
  int print_limit = 50;
  bit silent = 0;
  string test_name = "workload";
  bit model_mode = 0;
  bit trace = 0;

  function automatic void fail(string msg);
    errors++;
    if (errors <= max_errors && errors <= print_limit && !silent) begin
      $display("ERROR cycle %0d: %s", cycle, msg);
    end
  endfunction

  function automatic void info(string msg);
    if (silent) begin
      return;
    end
    $display("INFO  cycle %0d: %s", cycle, msg);
  endfunction

  // xorshift generator, seeded from +seed only
  longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void rng_seed(int unsigned seed);
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0100_0000_01b3);
    if (rng_state == 0) begin
      rng_state = 1;
    end
    repeat (8) begin
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
    end
  endfunction

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int rand_range(int lo, int hi);
    return lo + int'(rand32() % (hi - lo + 1));
  endfunction

  function automatic logic [255:0] rand256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[i*32 +: 32] = rand32();
    end
    return value;
  endfunction

  // beat payload: word w of beat k is seed + 0x01000193 * (8k + w)
  function automatic logic [255:0] beat_data(logic [31:0] seed, int beat);
    logic [255:0] value;
    for (int w = 0; w < 8; w++) begin
      value[w*32 +: 32] = seed + 32'h0100_0193 * (8 * beat + w);
    end
    return value;
  endfunction

  function automatic int slot_diff(int a, int b);
    return (a - b) & 1023;
  endfunction

  // configuration registers: bench copy, and the bounds the DRAM model uses while a write is in flight
  int unsigned reg_cur[64] = '{default: 0};
  int unsigned reg_lo[64] = '{default: 0};
  int unsigned reg_hi[64] = '{default: 0};
  bit reg_pending[64] = '{default: 0};

  function automatic int reg_width(int address);
    case (address)
      REG_SLOT_NOW: return 10;
      REG_SLOT_LENGTH: return 10;
      REG_LOOKAHEAD: return 4;
      REG_REFRESH_MODE: return 1;
      REG_T_REFI: return 12;
      REG_T_RFC_AB: return 9;
      REG_T_RFC_PB: return 9;
      REG_T_RCD: return 6;
      REG_T_RP: return 6;
      REG_T_RAS: return 6;
      REG_T_RC: return 7;
      REG_T_WR: return 6;
      REG_T_RRD: return 4;
      REG_T_FAW: return 6;
      REG_READ_LATENCY: return 6;
      REG_WRITE_LATENCY: return 5;
      REG_T_WTR: return 5;
      REG_T_RTW: return 6;
      REG_ECC_INJECT: return 15;
      REG_ECC_COUNT: return 32;
      REG_LANE_STATUS: return 32;
      REG_DROP_COUNT: return 16;
      default: return 0;
    endcase
  endfunction

  function automatic bit reg_known(int address);
    return reg_width(address) != 0;
  endfunction

  function automatic bit value_legal(int address, int unsigned value);
    int width = reg_width(address);
    if (width < 32 && (value >> width) != 0) begin
      return 0;
    end
    case (address)
      REG_SLOT_LENGTH: return value >= MIN_SLOT_LENGTH;
      REG_LOOKAHEAD: return value >= 1 && value <= 15;
      REG_WRITE_LATENCY: return value >= 3;
      REG_LANE_STATUS: return 0;
      default: return 1;
    endcase
  endfunction

  function automatic void reset_registers();
    for (int i = 0; i < 64; i++) begin
      reg_cur[i] = 0;
      reg_pending[i] = 0;
    end
    reg_cur[REG_SLOT_LENGTH] = RST_SLOT_LENGTH;
    reg_cur[REG_LOOKAHEAD] = RST_LOOKAHEAD;
    reg_cur[REG_T_REFI] = RST_T_REFI;
    reg_cur[REG_T_RFC_AB] = RST_T_RFC_AB;
    reg_cur[REG_T_RFC_PB] = RST_T_RFC_PB;
    reg_cur[REG_T_RCD] = RST_T_RCD;
    reg_cur[REG_T_RP] = RST_T_RP;
    reg_cur[REG_T_RAS] = RST_T_RAS;
    reg_cur[REG_T_RC] = RST_T_RC;
    reg_cur[REG_T_WR] = RST_T_WR;
    reg_cur[REG_T_RRD] = RST_T_RRD;
    reg_cur[REG_T_FAW] = RST_T_FAW;
    reg_cur[REG_READ_LATENCY] = RST_READ_LATENCY;
    reg_cur[REG_WRITE_LATENCY] = RST_WRITE_LATENCY;
    reg_cur[REG_T_WTR] = RST_T_WTR;
    reg_cur[REG_T_RTW] = RST_T_RTW;
    for (int i = 0; i < 64; i++) begin
      reg_lo[i] = reg_cur[i];
      reg_hi[i] = reg_cur[i];
    end
  endfunction

  // bundle descriptors sent by the bench and what each may become
  typedef struct {
    logic [9:0] slot;
    logic [17:0] meta;
    logic pc;
    logic [3:0] bank;
    logic [13:0] row;
    logic [1:0] col;
    logic [31:0] seed;
    logic [3:0] tag;
    bit no_beats;
    int state;
    int allow;
    int drop_ok;
    int ecc;
    logic [14:0] inject;
    int group;
    longint hs_cycle;
    longint lead;
    longint rd_first;
    longint rda_cycle;
    longint launch_ps;
    bit lane_hit;
    int hit_episode;
    longint hit_start;
    int cut_beats;
    bit lost_ok;
    longint dead_after;
    int outcome;
    longint out_cycle;
    bit reuse_ok;
    longint first_beat;
    bit counted;
    bit pair_checked;
    longint past_from;
    bit wr_seen;
    longint wra_cycle;
    longint rd_act;
    int rd_count;
    int beats_out;
    int beats_launched;
    longint last_launch;
  } rec_t;

  rec_t recs[$];

  // slot timeline as the bench counts it, anchored at the handshake of the last SLOT_NOW load
  bit tl_loaded = 0;
  longint tl_anchor_cycle = 0;
  int tl_anchor_slot = 0;
  int tl_len = RST_SLOT_LENGTH;
  bit tl_change_pending = 0;
  int tl_change_slot = 0;
  int tl_change_len = 0;
  int tl_last_slot = 0;
  int slot_fill[1024] = '{default: 0};
  int slot_planned[1024] = '{default: 0};
  bit slot_reserved[1024] = '{default: 0};
  int tl_epoch = 0;
  longint tl_slack = 0;
  bit tl_slack_open = 0;
  bit tl_prev_valid = 0;
  longint tl_prev_cycle = 0;
  int tl_prev_slot = 0;
  longint tl_prev_until = 0;

  // the packet runs between its transfer and its response, which bounds how far the design's boundaries lag
  function automatic longint lag_hi(longint at);
    if (tl_slack_open) begin
      return at - tl_anchor_cycle + EGRESS_LAG;
    end
    return tl_slack + EGRESS_LAG;
  endfunction

  function automatic longint slot_start(int slot);
    int diff = slot_diff(slot, tl_anchor_slot);
    int change_diff;
    if (diff >= 512) begin
      diff -= 1024;
    end
    if (tl_change_pending) begin
      change_diff = slot_diff(tl_change_slot, tl_anchor_slot);
      if (change_diff < 512 && diff > change_diff) begin
        return tl_anchor_cycle + longint'(change_diff) * tl_len + longint'(diff - change_diff) * tl_change_len;
      end
    end
    return tl_anchor_cycle + longint'(diff) * tl_len;
  endfunction

  // slot boundaries before the last SLOT_NOW load, which the design keeps until it executes the packet
  function automatic longint prev_slot_start(int slot);
    int diff = slot_diff(slot, tl_prev_slot);
    if (diff >= 512) begin
      diff -= 1024;
    end
    return tl_prev_cycle + longint'(diff) * tl_len;
  endfunction

  function automatic int slot_at(longint at);
    longint offset = at - tl_anchor_cycle;
    longint steps;
    int change_diff;
    if (offset < 0) begin
      steps = -((-offset + tl_len - 1) / tl_len);
      return int'((tl_anchor_slot + steps) & 1023);
    end
    steps = offset / tl_len;
    if (tl_change_pending) begin
      change_diff = slot_diff(tl_change_slot, tl_anchor_slot);
      if (change_diff < 512 && steps >= change_diff) begin
        offset -= longint'(change_diff) * tl_len;
        steps = change_diff + offset / tl_change_len;
      end
    end
    return int'((tl_anchor_slot + steps) & 1023);
  endfunction

  function automatic void free_slot(int slot);
    slot_fill[slot] = 0;
    slot_planned[slot] = 0;
    slot_reserved[slot] = 0;
  endfunction

  // a load skips the slots between the old and the new number
  function automatic void tl_load(longint at, int slot);
    int now_slot;
    if (!tl_loaded) begin
      for (int i = 0; i < 1024; i++) begin
        free_slot(i);
      end
    end else begin
      now_slot = slot_at(at);
      if (slot_diff(slot, now_slot) < 512) begin
        for (int i = 0; i < recs.size(); i++) begin
          if (recs[i].state == REC_SENT && slot_diff(recs[i].slot, now_slot) < slot_diff(slot, now_slot)) begin
            recs[i].allow |= OUT_LATE;
          end
        end
        while (now_slot != (slot & 1023)) begin
          free_slot(now_slot);
          now_slot = (now_slot + 1) & 1023;
        end
      end
    end
    tl_prev_valid = tl_loaded;
    tl_prev_cycle = tl_anchor_cycle;
    tl_prev_slot = tl_anchor_slot;
    tl_prev_until = NEVER;
    tl_loaded = 1;
    tl_anchor_cycle = at;
    tl_anchor_slot = slot & 1023;
    tl_change_pending = 0;
    tl_last_slot = tl_anchor_slot;
    tl_epoch++;
  endfunction

  // called once per cycle: applies a slot-length change at its slot, keeps the anchor near, frees slot counts
  function automatic void tl_advance(longint at);
    int now_slot;
    if (!tl_loaded) begin
      return;
    end
    if (tl_change_pending && at >= slot_start(tl_change_slot)) begin
      tl_anchor_cycle = slot_start(tl_change_slot);
      tl_anchor_slot = tl_change_slot;
      tl_len = tl_change_len;
      tl_change_pending = 0;
    end
    if (!tl_change_pending && at - tl_anchor_cycle > 256 * longint'(tl_len)) begin
      tl_anchor_cycle += 256 * longint'(tl_len);
      tl_anchor_slot = (tl_anchor_slot + 256) & 1023;
    end
    now_slot = slot_at(at);
    while (tl_last_slot != now_slot) begin
      free_slot(tl_last_slot);
      tl_last_slot = (tl_last_slot + 1) & 1023;
    end
  endfunction

  int meta_to_rec[int];
  bit late_ok_all = 0;
  int pc_arrivals[2] = '{default: 0};
  int next_meta = 1;
  int outstanding = 0;
  int addr_owner[int];
  int addr_free[2][$];
  int dropped_addr[int];
  int past_watch[$];

  function automatic int addr_key(logic pc, logic [3:0] bank, logic [13:0] row, logic [1:0] col);
    return {pc, bank, row, col};
  endfunction

  // descriptor and data streams towards ingress
  localparam int ENT_BUNDLE = 0;
  localparam int ENT_CONFIG = 1;
  localparam int ENT_RAW = 2;

  typedef struct {
    logic [63:0] word;
    logic [3:0] tag;
    int kind;
    int rec;
    longint not_before;
  } desc_entry_t;

  typedef struct {
    logic [255:0] payload;
    logic [3:0] tag;
    logic last;
    int rec;
    longint not_before;
  } data_entry_t;

  desc_entry_t desc_q[$];
  data_entry_t data_q[$];
  logic [3:0] next_tag = 0;
  int desc_bubble_pct = 0;
  int data_bubble_pct = 0;
  bit desc_hold = 0;
  bit data_hold = 0;
  longint desc_handshakes = 0;
  longint data_handshakes = 0;
  longint bundles_taken = 0;
  bit data_mid_bundle = 0;

  // configuration responses expected on egress, in packet order
  typedef struct {
    logic [5:0] address;
    bit write;
    bit error;
    bit check_value;
    logic [31:0] value;
    logic [31:0] value_alt;
    longint hs_cycle;
    longint not_before;
    longint not_after;
  } resp_t;

  resp_t resp_q[$];
  int bad_kind_pending = 0;
  int responses_seen = 0;

  // ECC injection and counters
  logic [14:0] ecc_inject_pending = 0;
  bit ecc_inject_armed = 0;
  int ecc_corrected = 0;
  int ecc_uncorrectable = 0;
  int drop_reports = 0;

  // lane episodes caused by the bench
  bit ep_active[2] = '{default: 0};
  int ep_cause[2] = '{default: 0};
  longint ep_start[2] = '{default: 0};
  bit ep_released[2] = '{default: 0};
  longint ep_release_cycle[2] = '{default: 0};
  int ep_down_events[2] = '{default: 0};
  bit ep_up_seen[2] = '{default: 0};
  longint ep_up_cycle[2] = '{default: 0};
  int ep_count[2] = '{default: 0};
  int watchdog_episodes[2] = '{default: 0};
  longint ep_up_by_episode[2][int];
  int lane_event_state[2] = '{default: 0};

  // read blocking windows the DRAM model enforces while a lane is down
  longint rd_block_from[2] = '{NEVER, NEVER};
  longint rd_block_until[2] = '{NEVER, NEVER};
  longint clock_stop_ps[2] = '{default: 0};
  bit clock_stopped[2] = '{default: 0};

  // read lanes and what the DRAM model shows of its state
  int valid_min_ps = 100;
  int valid_max_ps = 500;
  int refresh_owed[2] = '{default: 0};
  int refresh_phase = 0;
  int refresh_commands[2] = '{default: 0};
  longint last_refab[2] = '{-1000000, -1000000};
  longint refab_log[2][$];
  int write_bursts_open = 0;
  int read_bursts_open[2] = '{default: 0};
  longint reads_issued[2] = '{default: 0};
  longint bundles_written = 0;
  longint bundles_started = 0;
  longint bundles_written_out = 0;
  int lane_launch_beat[2] = '{-1, -1};
  longint first_read_after[2] = '{NEVER, NEVER};
  longint dram_ready[2] = '{NEVER, NEVER};
  longint startup_prea[2] = '{NEVER, NEVER};

  function automatic bit startup_late_ok(int id);
    return recs[id].hs_cycle > core_reset_release &&
           slot_start(recs[id].slot) < core_reset_release + STARTUP_ALLOWANCE;
  endfunction

  // core reset bookkeeping
  bit bench_live = 0;
  bit core_in_reset = 0;
  longint core_reset_assert = 0;
  longint core_reset_release = 0;
  bit expect_reset_done = 0;
  int core_resets = 0;

  // figures
  longint worst_read_return = -1;
  int read_return_samples = 0;
  int bundles_released = 0;

  function automatic logic [63:0] bundle_word(logic [9:0] slot, logic pc, logic [3:0] bank, logic [13:0] row,
                                              logic [1:0] col, logic [17:0] meta);
    logic [63:0] word = '0;
    word[63:62] = KIND_BUNDLE;
    word[61:52] = slot;
    word[51] = pc;
    word[50:47] = bank;
    word[46:33] = row;
    word[32:31] = col;
    word[30:13] = meta;
    word[12:0] = rand32();
    return word;
  endfunction

  function automatic logic [63:0] cfg_write_word(logic [5:0] address, logic [31:0] value, logic [9:0] apply_slot);
    logic [63:0] word = '0;
    word[63:62] = KIND_CFG_WRITE;
    word[61:56] = address;
    word[55:46] = apply_slot;
    word[31:0] = value;
    return word;
  endfunction

  function automatic logic [63:0] cfg_read_word(logic [5:0] address);
    logic [63:0] word = '0;
    word[63:62] = KIND_CFG_READ;
    word[61:56] = address;
    return word;
  endfunction

  // queueing
  function automatic int new_bundle(logic [9:0] slot, logic pc, logic [3:0] bank, logic [13:0] row, logic [1:0] col,
                                    int group, bit no_beats, longint not_before);
    rec_t rec;
    desc_entry_t entry;
    data_entry_t beat;
    int id = recs.size();
    rec = '{default: 0};
    rec.slot = slot;
    rec.meta = next_meta[17:0];
    next_meta++;
    if (next_meta >= (1 << 18)) begin
      next_meta = 1;
    end
    rec.pc = pc;
    rec.bank = bank;
    rec.row = row;
    rec.col = col;
    rec.seed = rand32();
    rec.tag = next_tag;
    rec.no_beats = no_beats;
    rec.group = group;
    rec.state = REC_QUEUED;
    recs.push_back(rec);
    meta_to_rec[rec.meta] = id;
    addr_owner[addr_key(pc, bank, row, col)] = id;
    dropped_addr.delete(addr_key(pc, bank, row, col));
    outstanding++;
    entry.word = bundle_word(slot, pc, bank, row, col, rec.meta);
    entry.tag = next_tag;
    entry.kind = ENT_BUNDLE;
    entry.rec = id;
    entry.not_before = not_before;
    desc_q.push_back(entry);
    if (!no_beats) begin
      for (int k = 0; k < 8; k++) begin
        beat.payload = beat_data(rec.seed, k);
        beat.tag = next_tag;
        beat.last = (k == 7);
        beat.rec = id;
        beat.not_before = not_before;
        data_q.push_back(beat);
      end
    end
    next_tag++;
    return id;
  endfunction

  function automatic void orphan_beats(longint not_before);
    data_entry_t beat;
    for (int k = 0; k < 8; k++) begin
      beat.payload = rand256();
      beat.tag = next_tag;
      beat.last = (k == 7);
      beat.rec = -1;
      beat.not_before = not_before;
      data_q.push_back(beat);
    end
    next_tag++;
  endfunction

  function automatic void queue_config(logic [63:0] word, longint not_before);
    desc_entry_t entry;
    entry.word = word;
    entry.tag = rand32();
    entry.kind = ENT_CONFIG;
    entry.rec = -1;
    entry.not_before = not_before;
    desc_q.push_back(entry);
  endfunction

  function automatic void queue_raw(logic [63:0] word, longint not_before);
    desc_entry_t entry;
    entry.word = word;
    entry.tag = rand32();
    entry.kind = ENT_RAW;
    entry.rec = -1;
    entry.not_before = not_before;
    desc_q.push_back(entry);
  endfunction

  // whether a record of this pseudo-channel is hit by a lane episode that starts now
  function automatic bit read_unfinished(int id, longint at);
    if (recs[id].rda_cycle == 0) begin
      return 1;
    end
    return recs[id].rda_cycle + reg_cur[REG_READ_LATENCY] + 16 > at;
  endfunction

  function automatic void lane_episode_begin(int lane, int cause, longint at);
    ep_active[lane] = 1;
    ep_cause[lane] = cause;
    ep_start[lane] = at;
    ep_released[lane] = 0;
    ep_release_cycle[lane] = NEVER;
    ep_down_events[lane] = 0;
    ep_up_seen[lane] = 0;
    ep_up_cycle[lane] = NEVER;
    ep_count[lane]++;
    if (cause == 2) begin
      watchdog_episodes[lane]++;
    end
    for (int i = 0; i < recs.size(); i++) begin
      if (recs[i].state != REC_DONE && recs[i].pc == lane && !recs[i].lost_ok && read_unfinished(i, at)) begin
        recs[i].lane_hit = 1;
        recs[i].hit_episode = ep_count[lane];
        recs[i].hit_start = at;
      end
    end
  endfunction

  // slot past for every execution delay of the last SLOT_NOW load when ingress applies the rules of a descriptor
  // paired at this cycle; past stays past until the rules are applied
  function automatic bit surely_past(int id, longint paired);
    if (!tl_loaded || tl_slack_open) begin
      return 0;
    end
    return slot_diff(recs[id].slot, slot_at(paired + PAIR_LATENCY - tl_slack)) >= 512;
  endfunction

  function automatic int prev_slot_at(longint at);
    longint offset = at - tl_prev_cycle;
    longint steps = offset >= 0 ? offset / tl_len : -((-offset + tl_len - 1) / tl_len);
    return int'((tl_prev_slot + steps) & 1023);
  endfunction

  // whether the design's slot count can show the slot as past in this cycle, with the shortest execution delay
  // of a SLOT_NOW load and, until its response, the numbering before it
  function automatic bit may_see_past(int id, longint at);
    if (!tl_loaded) begin
      return 0;
    end
    if (slot_diff(recs[id].slot, slot_at(at - LAG_LO)) >= 512) begin
      return 1;
    end
    return tl_prev_valid && tl_slack_open && slot_diff(recs[id].slot, prev_slot_at(at - LAG_LO)) >= 512;
  endfunction

  // ingress applies the acceptance rules in the cycle it can take the descriptor, any time from its pairing with
  // the first beat; a SLOT_PAST drop is correct only if the slot was past at some cycle in between
  function automatic void bundle_paired(int id, longint at);
    recs[id].first_beat = at;
    past_watch.push_back(id);
  endfunction

  function automatic void track_acceptance(longint at);
    int id;
    for (int i = past_watch.size() - 1; i >= 0; i--) begin
      id = past_watch[i];
      if (recs[id].state == REC_DONE || recs[id].wr_seen) begin
        past_watch.delete(i);
        continue;
      end
      if (recs[id].state != REC_SENT) begin
        continue;
      end
      if (!recs[id].pair_checked) begin
        recs[id].pair_checked = 1;
        if (recs[id].counted && surely_past(id, recs[id].first_beat)) begin
          uncount(id);
          recs[id].allow = OUT_DROP;
          recs[id].drop_ok = 1 << RSN_SLOT_PAST;
        end
      end
      if (may_see_past(id, at)) begin
        recs[id].past_from = at;
        past_watch.delete(i);
      end
    end
  endfunction

  function automatic void uncount(int id);
    if (recs[id].counted) begin
      recs[id].counted = 0;
      if (slot_fill[recs[id].slot] > 0) begin
        slot_fill[recs[id].slot]--;
      end
      if ((recs[id].allow & OUT_BUNDLE) != 0 && pc_arrivals[recs[id].pc] > 0) begin
        pc_arrivals[recs[id].pc]--;
      end
    end
  endfunction

  // handshake of a bundle descriptor: decide what it may become
  function automatic void bundle_handshake(int id, longint at);
    longint lead;
    int imbalance;
    recs[id].state = REC_SENT;
    recs[id].hs_cycle = at;
    recs[id].allow = 0;
    recs[id].drop_ok = 0;
    if (recs[id].no_beats) begin
      recs[id].allow = OUT_DROP;
      recs[id].drop_ok = 1 << RSN_TAG;
      return;
    end
    if (!tl_loaded) begin
      recs[id].allow = OUT_DROP;
      recs[id].drop_ok = 1 << RSN_NO_SLOT;
      return;
    end
    if (surely_past(id, at)) begin
      recs[id].allow = OUT_DROP;
      recs[id].drop_ok = 1 << RSN_SLOT_PAST;
      return;
    end
    recs[id].counted = 1;
    slot_fill[recs[id].slot]++;
    if (slot_fill[recs[id].slot] > 4) begin
      recs[id].allow = OUT_DROP;
      recs[id].drop_ok = 1 << RSN_SLOT_FULL;
      return;
    end
    recs[id].allow |= OUT_BUNDLE;
    pc_arrivals[recs[id].pc]++;
    imbalance = pc_arrivals[recs[id].pc] - pc_arrivals[!recs[id].pc];
    if (imbalance < 0) begin
      imbalance = 0;
    end
    lead = slot_start(recs[id].slot) - at;
    recs[id].lead = lead;
    if (lead < MIN_LEAD_CYCLES + 22 * imbalance || late_ok_all) begin
      recs[id].allow |= OUT_LATE;
    end
    // the reads held while a lane was down are drained after it comes back, so the lead time restarts then
    if (ep_active[recs[id].pc] || (ep_count[recs[id].pc] > 0 && at < ep_up_cycle[recs[id].pc] + MIN_LEAD_CYCLES)) begin
      recs[id].lane_hit = 1;
      recs[id].hit_episode = ep_count[recs[id].pc];
      recs[id].hit_start = ep_start[recs[id].pc];
    end
    if (ecc_inject_armed) begin
      logic bit_a_on = ecc_inject_pending[6];
      logic bit_b_on = ecc_inject_pending[14];
      logic [5:0] bit_a = ecc_inject_pending[5:0];
      logic [5:0] bit_b = ecc_inject_pending[13:8];
      int flips = int'(bit_a_on) + int'(bit_b_on);
      recs[id].inject = ecc_inject_pending;
      if (bit_a_on && bit_b_on && bit_a == bit_b) begin
        flips = 0;
      end
      if (flips == 1) begin
        recs[id].ecc = 1;
        ecc_corrected++;
      end else if (flips == 2) begin
        recs[id].ecc = 2;
        recs[id].allow = OUT_DROP;
        recs[id].drop_ok = 1 << RSN_ECC_DOUBLE;
        ecc_uncorrectable++;
      end
      ecc_inject_armed = 0;
      reg_cur[REG_ECC_INJECT] = 0;
    end
  endfunction

  function automatic logic [31:0] lane_status();
    logic [31:0] value = 0;
    value[0] = !ep_active[0];
    value[1] = !ep_active[1];
    value[15:8] = watchdog_episodes[0] > 255 ? 255 : watchdog_episodes[0];
    value[23:16] = watchdog_episodes[1] > 255 ? 255 : watchdog_episodes[1];
    return value;
  endfunction

  function automatic int saturate16(int count);
    return count > 16'hffff ? 16'hffff : count;
  endfunction

  // handshake of a configuration packet
  function automatic void config_handshake(logic [63:0] word, longint at);
    resp_t resp;
    logic [5:0] address = word[61:56];
    logic [31:0] value = word[31:0];
    logic [9:0] apply_slot = word[55:46];
    resp = '{default: 0};
    resp.address = address;
    resp.hs_cycle = at;
    resp.not_before = at;
    resp.not_after = NEVER;
    if (word[63:62] == KIND_CFG_WRITE) begin
      resp.write = 1;
      if (!reg_known(address)) begin
        resp.error = 1;
      end else if (address == REG_LANE_STATUS) begin
        resp.error = 1;
        resp.check_value = 1;
        resp.value = lane_status();
        resp.value_alt = resp.value;
      end else if (!value_legal(address, value) || (address == REG_SLOT_LENGTH && tl_loaded &&
                   (slot_diff(apply_slot, slot_at(at)) == 0 || slot_diff(apply_slot, slot_at(at + ACCEPT_LAG)) >= 512))) begin
        resp.error = 1;
        resp.check_value = 1;
        resp.value = reg_cur[address];
        resp.value_alt = resp.value;
      end else begin
        resp.check_value = 1;
        resp.value = value;
        case (address)
          REG_SLOT_NOW: begin
            tl_load(at, value);
            tl_slack_open = 1;
          end
          REG_SLOT_LENGTH: begin
            if (tl_loaded) begin
              tl_change_pending = 1;
              tl_change_slot = apply_slot;
              tl_change_len = value;
              resp.not_before = slot_start(apply_slot) + LAG_LO;
              resp.not_after = slot_start(apply_slot) + 4 * value;
            end else begin
              tl_len = value;
            end
          end
          REG_ECC_INJECT: begin
            ecc_inject_pending = value[14:0];
            ecc_inject_armed = value[6] || value[14];
          end
          REG_ECC_COUNT: begin
            resp.value = 0;
            ecc_corrected = 0;
            ecc_uncorrectable = 0;
          end
          REG_DROP_COUNT: begin
            resp.value = 0;
            drop_reports = 0;
          end
          default: ;
        endcase
        resp.value_alt = resp.value;
        if (address != REG_SLOT_NOW && address != REG_ECC_COUNT && address != REG_DROP_COUNT) begin
          reg_lo[address] = reg_lo[address] < value ? reg_lo[address] : value;
          reg_hi[address] = reg_hi[address] > value ? reg_hi[address] : value;
          reg_pending[address] = 1;
          reg_cur[address] = value;
        end
      end
    end else begin
      resp.write = 0;
      if (!reg_known(address)) begin
        resp.error = 1;
        resp.check_value = 1;
        resp.value = 0;
        resp.value_alt = 0;
      end else begin
        resp.check_value = 1;
        case (address)
          REG_SLOT_NOW: begin
            // the design's boundaries trail the bench's by the SLOT_NOW execution slack
            resp.value = slot_at(at + ACCEPT_LAG);
            resp.value_alt = slot_at(at - (tl_slack_open ? 0 : tl_slack));
            resp.check_value = tl_loaded;
          end
          REG_ECC_COUNT: begin
            resp.value[31:16] = saturate16(ecc_uncorrectable);
            resp.value[15:0] = saturate16(ecc_corrected);
          end
          REG_DROP_COUNT: resp.value = saturate16(drop_reports);
          REG_LANE_STATUS: resp.value = lane_status();
          default: resp.value = reg_cur[address];
        endcase
        if (address != REG_SLOT_NOW) begin
          resp.value_alt = resp.value;
        end
      end
    end
    if (!model_mode) begin
      resp_q.push_back(resp);
    end
  endfunction

  // a response settles a register write for the DRAM model
  function automatic void config_settled(logic [5:0] address, longint at);
    if (address == REG_SLOT_NOW && tl_slack_open) begin
      tl_slack_open = 0;
      tl_slack = at - tl_anchor_cycle;
      tl_prev_until = at + EGRESS_LAG;
    end
    if (reg_pending[address]) begin
      reg_pending[address] = 0;
      reg_lo[address] = reg_cur[address];
      reg_hi[address] = reg_cur[address];
    end
  endfunction

  logic [27:0] bad_kind_fields[$];

  function automatic void raw_handshake(logic [63:0] word, longint at);
    if (word[63:62] == KIND_RESERVED) begin
      bad_kind_pending++;
      bad_kind_fields.push_back({word[61:52], word[30:13]});
    end
  endfunction

  // core reset: everything inside the slice is lost, configuration returns to reset values
  function automatic void core_reset_begin(longint at);
    core_in_reset = 1;
    core_reset_assert = at;
    core_resets++;
    for (int i = 0; i < recs.size(); i++) begin
      if (recs[i].state == REC_SENT) begin
        recs[i].lost_ok = 1;
        recs[i].dead_after = at + RESET_TOL;
      end
    end
  endfunction

  // called once the reset has reached every output
  function automatic void core_reset_effective();
    for (int i = 0; i < recs.size(); i++) begin
      if (recs[i].state == REC_SENT) begin
        recs[i].lost_ok = 1;
        recs[i].state = REC_DONE;
        recs[i].outcome = 0;
        outstanding--;
      end
    end
    resp_q.delete();
    bad_kind_pending = 0;
    bad_kind_fields.delete();
    pc_arrivals[0] = 0;
    pc_arrivals[1] = 0;
    reset_registers();
    tl_loaded = 0;
    tl_change_pending = 0;
    tl_len = RST_SLOT_LENGTH;
    tl_slack = 0;
    tl_slack_open = 0;
    ecc_inject_armed = 0;
    ecc_corrected = 0;
    ecc_uncorrectable = 0;
    drop_reports = 0;
    for (int lane = 0; lane < 2; lane++) begin
      lane_event_state[lane] = 0;
      watchdog_episodes[lane] = 0;
    end
  endfunction

  function automatic void core_reset_end(longint at);
    core_in_reset = 0;
    core_reset_release = at;
    expect_reset_done = 1;
  endfunction

  function automatic void record_done(int id, int outcome, longint at);
    logic [20:0] key;
    recs[id].state = REC_DONE;
    recs[id].outcome = outcome;
    recs[id].out_cycle = at;
    outstanding--;
    key = addr_key(recs[id].pc, recs[id].bank, recs[id].row, recs[id].col);
    if (addr_owner.exists(key) && addr_owner[key] == id) begin
      addr_owner.delete(key);
      if (outcome == OUT_BUNDLE && addr_free[recs[id].pc].size() < 64) begin
        addr_free[recs[id].pc].push_back(key);
      end
      if (outcome == OUT_DROP && recs[id].ecc != 2) begin
        dropped_addr[key] = id;
      end
    end
  endfunction

  function automatic string rec_text(int id);
    string text;
    text = $sformatf("meta %0d slot %0d pc %0d bank %0d row %0d col %0d (group %0d", recs[id].meta, recs[id].slot,
                     recs[id].pc, recs[id].bank, recs[id].row, recs[id].col, recs[id].group);
    if (recs[id].inject != 0) begin
      text = {text, $sformatf(", ECC_INJECT 0x%0h", recs[id].inject)};
    end
    return {text, ")"};
  endfunction

  // model-case expectations
  typedef struct {
    byte kind;
    logic [9:0] slot;
    logic [17:0] meta;
    logic [31:0] value;
    logic [5:0] address;
    bit error;
    bit write;
    longint at;
  } expect_t;

  expect_t model_expect[$];
  expect_t model_seen[$];

  function automatic void model_saw(byte kind, logic [9:0] slot, logic [17:0] meta, logic [31:0] value,
                                    logic [5:0] address, bit error, bit write, longint at);
    expect_t entry;
    entry.kind = kind;
    entry.slot = slot;
    entry.meta = meta;
    entry.value = value;
    entry.address = address;
    entry.error = error;
    entry.write = write;
    entry.at = at;
    model_seen.push_back(entry);
  endfunction

endpackage
