module vtm_front_tb;
  import vtm_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int cycle = 0;
  int errors = 0;

  always #0.5ns clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // pins
  logic in_desc_valid = 1'b0;
  logic in_desc_ready;
  logic [63:0] in_desc_word = '0;
  logic [3:0] in_desc_tag = '0;
  logic in_data_valid = 1'b0;
  logic in_data_ready;
  logic in_data_last = 1'b0;
  logic [3:0] in_data_tag = '0;
  logic [255:0] in_data_payload = '0;
  logic phy_wr_valid;
  logic phy_wr_pc;
  logic [255:0] phy_wr_data;

  // between units
  cfg_t cfg;
  logic [9:0] slot_now;
  logic slot_loaded;
  logic slot_start;
  logic cfg_valid;
  logic cfg_ready;
  logic cfg_write;
  logic [5:0] cfg_addr;
  logic [9:0] cfg_apply_slot;
  logic [31:0] cfg_wdata;
  logic [14:0] ecc_inject;
  logic ecc_inject_used;
  logic enq_valid;
  logic [9:0] enq_slot;
  logic [63:0] enq_code;
  logic enq_ready;
  logic enq_full;
  logic [1:0] enq_bucket;
  logic wb_alloc_ready;
  logic [5:0] wb_alloc_entry;
  logic wb_alloc_take;
  logic wb_bundle_valid;
  logic [5:0] wb_bundle_entry;
  logic wb_bundle_pc;
  logic [3:0] wb_bundle_bank;
  logic [13:0] wb_bundle_row;
  logic [1:0] wb_bundle_col;
  logic [9:0] wb_bundle_slot;
  logic [1:0] wb_bundle_bucket;
  logic wb_beat_valid;
  logic wb_beat_ready;
  logic [5:0] wb_beat_entry;
  logic [2:0] wb_beat_index;
  logic [255:0] wb_beat_data;
  logic ing_rpt_valid;
  logic ing_rpt_ready = 1'b1;
  report_t ing_rpt;
  logic drop_pulse;
  logic cfg_rpt_valid;
  logic cfg_rpt_ready = 1'b1;
  report_t cfg_rpt;
  logic [3:0] win_push_valid;
  logic [3:0][63:0] win_push_code;
  logic [9:0] win_push_slot;
  logic [6:0] win_free = 7'd32;
  logic [63:0] wb_pending;
  logic [63:0][11:0] wb_owner;
  logic [1:0] wq_valid;
  logic [1:0][5:0] wq_entry;
  logic [1:0][3:0] wq_bank;
  logic [1:0][13:0] wq_row;
  logic [1:0][1:0] wq_col;
  logic [1:0] wq_pop = '0;
  logic wr_issue_valid = 1'b0;
  logic wr_issue_pc = 1'b0;
  logic [5:0] wr_issue_entry = '0;
  logic [2:0] wr_issue_beat = '0;
  logic wr_issue_last = 1'b0;
  logic ecc_corrected_pulse = 1'b0;
  logic ecc_uncorrectable_pulse = 1'b0;

  vtm_ingress u_ingress (.*);

  vtm_config u_config (
    .clk(clk),
    .rst(rst),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_apply_slot(cfg_apply_slot),
    .cfg_wdata(cfg_wdata),
    .ecc_inject(ecc_inject),
    .ecc_inject_used(ecc_inject_used),
    .ecc_corrected_pulse(ecc_corrected_pulse),
    .ecc_uncorrectable_pulse(ecc_uncorrectable_pulse),
    .drop_pulse(drop_pulse),
    .win_drop_pulse(1'b0),
    .lane_up(2'b11),
    .watchdog_pulse(2'b00),
    .cfg(cfg),
    .slot_now(slot_now),
    .slot_loaded(slot_loaded),
    .slot_start(slot_start),
    .cfg_rpt_valid(cfg_rpt_valid),
    .cfg_rpt_ready(cfg_rpt_ready),
    .cfg_rpt(cfg_rpt)
  );

  vtm_calendar u_calendar (
    .clk(clk),
    .rst(rst),
    .slot_now(slot_now),
    .slot_start(slot_start),
    .slot_loaded(slot_loaded),
    .lookahead(cfg.lookahead),
    .enq_valid(enq_valid),
    .enq_slot(enq_slot),
    .enq_code(enq_code),
    .enq_ready(enq_ready),
    .enq_full(enq_full),
    .enq_bucket(enq_bucket),
    .win_push_valid(win_push_valid),
    .win_push_code(win_push_code),
    .win_push_slot(win_push_slot),
    .win_free(win_free)
  );

  vtm_write_buffer u_write_buffer (
    .clk(clk),
    .rst(rst),
    .write_latency(cfg.write_latency),
    .wb_alloc_ready(wb_alloc_ready),
    .wb_alloc_entry(wb_alloc_entry),
    .wb_alloc_take(wb_alloc_take),
    .wb_bundle_valid(wb_bundle_valid),
    .wb_bundle_entry(wb_bundle_entry),
    .wb_bundle_pc(wb_bundle_pc),
    .wb_bundle_bank(wb_bundle_bank),
    .wb_bundle_row(wb_bundle_row),
    .wb_bundle_col(wb_bundle_col),
    .wb_bundle_slot(wb_bundle_slot),
    .wb_bundle_bucket(wb_bundle_bucket),
    .wb_beat_valid(wb_beat_valid),
    .wb_beat_ready(wb_beat_ready),
    .wb_beat_entry(wb_beat_entry),
    .wb_beat_index(wb_beat_index),
    .wb_beat_data(wb_beat_data),
    .wb_pending(wb_pending),
    .wb_owner(wb_owner),
    .wq_valid(wq_valid),
    .wq_entry(wq_entry),
    .wq_bank(wq_bank),
    .wq_row(wq_row),
    .wq_col(wq_col),
    .wq_pop(wq_pop),
    .wr_issue_valid(wr_issue_valid),
    .wr_issue_pc(wr_issue_pc),
    .wr_issue_entry(wr_issue_entry),
    .wr_issue_beat(wr_issue_beat),
    .wr_issue_last(wr_issue_last),
    .phy_wr_valid(phy_wr_valid),
    .phy_wr_pc(phy_wr_pc),
    .phy_wr_data(phy_wr_data)
  );

  // bundle contents
  function automatic logic [255:0] beat_payload(input logic [31:0] seed, input int beat);
    logic [255:0] payload;
    for (int word = 0; word < 8; word++) begin
      payload[word * 32 +: 32] = seed + 32'h01000193 * 32'(8 * beat + word);
    end
    return payload;
  endfunction

  // expected outcome of each bundle descriptor, keyed by meta
  localparam int ACCEPT = 0;

  typedef struct {
    logic [9:0] slot;
    logic pc;
    logic [3:0] bank;
    logic [13:0] row;
    logic [1:0] col;
    logic [31:0] seed;
    int outcome;
    int flips;
  } bundle_t;

  bundle_t bundles [int];
  int entry_meta [int];
  int meta_entry [int];
  int meta_bucket [int];
  int slot_fill [int];
  int pushed [int];
  int written_beats [int];
  int reported [int];

  // descriptor bus and data items
  typedef struct {
    logic [63:0] word;
    logic [3:0] tag;
  } desc_item_t;

  typedef struct {
    logic [255:0] payload;
    logic [3:0] tag;
    logic last;
  } beat_item_t;

  desc_item_t desc_queue [$];
  beat_item_t beat_queue [$];
  logic [3:0] next_tag = 4'd0;
  int next_meta = 1;

  typedef struct {
    logic [5:0] address;
    logic [31:0] value;
    logic error;
    logic write;
  } response_t;

  response_t response_queue [$];

  int pace = 0;

  always @(posedge clk) begin
    if (rst) begin
      in_desc_valid <= 1'b0;
    end else begin
      if (in_desc_valid && in_desc_ready) begin
        void'(desc_queue.pop_front());
      end
      if (desc_queue.size() > 0 && ($urandom % 8 >= 8'(pace))) begin
        in_desc_valid <= 1'b1;
        in_desc_word <= desc_queue[0].word;
        in_desc_tag <= desc_queue[0].tag;
      end else begin
        in_desc_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      in_data_valid <= 1'b0;
    end else begin
      if (in_data_valid && in_data_ready) begin
        void'(beat_queue.pop_front());
      end
      if (beat_queue.size() > 0 && ($urandom % 8 >= 8'(pace))) begin
        in_data_valid <= 1'b1;
        in_data_payload <= beat_queue[0].payload;
        in_data_tag <= beat_queue[0].tag;
        in_data_last <= beat_queue[0].last;
      end else begin
        in_data_valid <= 1'b0;
      end
    end
  end

  // the head item is popped at the handshake edge, so a held item is presented again
  // only after the queue has moved; the drivers above always present queue[0]
  task automatic send_config(input logic write, input logic [5:0] address, input logic [31:0] value,
                             input logic [9:0] apply, input logic [31:0] expect_value, input logic expect_error);
    desc_item_t item;
    response_t response;
    item.word = '0;
    item.word[63:62] = write ? KIND_CFG_WRITE : KIND_CFG_READ;
    item.word[61:56] = address;
    item.word[55:46] = apply;
    item.word[31:0] = value;
    item.tag = 4'd0;
    desc_queue.push_back(item);
    response.address = address;
    response.value = expect_value;
    response.error = expect_error;
    response.write = write;
    response_queue.push_back(response);
  endtask

  task automatic send_bundle(input logic [9:0] slot, input int outcome, input bit with_data,
                             input int behind_beats, input int flips);
    desc_item_t item;
    bundle_t bundle;
    int meta;
    meta = next_meta;
    next_meta++;
    bundle.slot = slot;
    bundle.pc = 1'($urandom);
    bundle.bank = 4'($urandom);
    bundle.row = 14'($urandom);
    bundle.col = 2'($urandom);
    bundle.seed = $urandom;
    bundle.outcome = outcome;
    bundle.flips = flips;
    bundles[meta] = bundle;
    item.word = '0;
    item.word[63:62] = KIND_BUNDLE;
    item.word[61:52] = slot;
    item.word[51] = bundle.pc;
    item.word[50:47] = bundle.bank;
    item.word[46:33] = bundle.row;
    item.word[32:31] = bundle.col;
    item.word[30:13] = 18'(meta);
    item.tag = next_tag;
    desc_queue.push_back(item);
    for (int beat = 0; beat < behind_beats; beat++) begin
      beat_item_t stale;
      stale.payload = '1;
      stale.tag = next_tag - 4'd2;
      stale.last = beat == behind_beats - 1;
      beat_queue.push_back(stale);
    end
    if (with_data) begin
      for (int beat = 0; beat < 8; beat++) begin
        beat_item_t data;
        data.payload = beat_payload(bundle.seed, beat);
        data.tag = next_tag;
        data.last = beat == 7;
        beat_queue.push_back(data);
      end
    end
    next_tag++;
  endtask

  task automatic send_reserved(input logic [9:0] slot);
    desc_item_t item;
    bundle_t bundle;
    bundle = '{default: '0};
    bundle.slot = slot;
    bundle.outcome = int'(RSN_BAD_KIND);
    bundles[next_meta] = bundle;
    item.word = '0;
    item.word[63:62] = KIND_RESERVED;
    item.word[61:52] = slot;
    item.word[30:13] = 18'(next_meta);
    item.tag = 4'd0;
    next_meta++;
    desc_queue.push_back(item);
  endtask

  // configuration responses, in order
  always @(posedge clk) begin
    if (!rst && cfg_rpt_valid && cfg_rpt_ready) begin
      if (response_queue.size() == 0) begin
        errors++;
        $display("%0d: unexpected response %h", cycle, cfg_rpt.data);
      end else begin
        response_t expected;
        expected = response_queue.pop_front();
        if (cfg_rpt.kind != EG_CFG || cfg_rpt.data[31:0] != expected.value || cfg_rpt.data[37:32] != expected.address
            || cfg_rpt.data[38] != expected.write || cfg_rpt.error != expected.error) begin
          errors++;
          $display("%0d: response addr %h value %h error %b write %b, expected addr %h value %h error %b", cycle,
                   cfg_rpt.data[37:32], cfg_rpt.data[31:0], cfg_rpt.error, cfg_rpt.data[38], expected.address,
                   expected.value, expected.error);
        end
      end
    end
  end

  // drop reports
  always @(posedge clk) begin
    if (!rst && ing_rpt_valid && ing_rpt_ready) begin
      int meta;
      meta = int'(ing_rpt.meta);
      if (!bundles.exists(meta) || bundles[meta].outcome != int'(ing_rpt.data[3:0]) || ing_rpt.kind != EG_DROP
          || !ing_rpt.error || ing_rpt.slot != bundles[meta].slot || reported.exists(meta)) begin
        errors++;
        $display("%0d: unexpected drop report meta %0d reason %0d slot %0d", cycle, meta, ing_rpt.data[3:0], ing_rpt.slot);
      end
      reported[meta] = 1;
    end
  end

  // acceptance as the write buffer sees it
  always @(posedge clk) begin
    if (!rst && wb_bundle_valid) begin
      int meta;
      meta = int'(u_ingress.decide_meta);
      if (!bundles.exists(meta) || bundles[meta].outcome != ACCEPT) begin
        errors++;
        $display("%0d: bundle meta %0d accepted against expectation", cycle, meta);
      end
      if (wb_pending[wb_bundle_entry]) begin
        errors++;
        $display("%0d: entry %0d allocated while pending", cycle, wb_bundle_entry);
      end
      entry_meta[int'(wb_bundle_entry)] = meta;
      meta_entry[meta] = int'(wb_bundle_entry);
      meta_bucket[meta] = int'(wb_bundle_bucket);
      written_beats[meta] = 0;
    end
  end

  // window stand-in: decodes every push, holds entries until their slot has ended
  logic [3:0][56:0] push_data;
  logic [3:0] push_corrected;
  logic [3:0] push_uncorrectable;
  int window_held = 0;
  bit window_block = 0;
  int block_age = 0;
  logic [9:0] held_slot [$];

  for (genvar bucket = 0; bucket < 4; bucket++) begin : g_decode
    vtm_secded_decode u_decode (
      .code(win_push_code[bucket]),
      .data(push_data[bucket]),
      .corrected(push_corrected[bucket]),
      .uncorrectable(push_uncorrectable[bucket])
    );
  end

  int pushes_seen = 0;

  always @(posedge clk) begin
    if (!rst) begin
      logic [9:0] now;
      now = slot_now;
      for (int bucket = 0; bucket < 4; bucket++) begin
        if (win_push_valid[bucket]) begin
          desc_t pushed_desc;
          int meta;
          pushed_desc = desc_t'(push_data[bucket]);
          meta = int'(pushed_desc.meta);
          pushes_seen++;
          if (!bundles.exists(meta) || bundles[meta].outcome != ACCEPT || pushed.exists(meta)) begin
            errors++;
            $display("%0d: unexpected push meta %0d", cycle, meta);
          end else begin
            bundle_t bundle;
            bundle = bundles[meta];
            if (bundle.flips != 2 && (pushed_desc.slot != bundle.slot || pushed_desc.pc != bundle.pc || pushed_desc.bank != bundle.bank
                || pushed_desc.row != bundle.row || pushed_desc.col != bundle.col || win_push_slot != bundle.slot
                || meta_entry[meta] != int'(pushed_desc.wb_entry) || meta_bucket[meta] != bucket)) begin
              errors++;
              $display("%0d: push meta %0d fields differ", cycle, meta);
            end
            if (wb_pending[pushed_desc.wb_entry] && entry_meta[int'(pushed_desc.wb_entry)] == meta
                && wb_owner[pushed_desc.wb_entry] != {bundle.slot, 2'(bucket)}) begin
              errors++;
              $display("%0d: owner of entry %0d is %h", cycle, pushed_desc.wb_entry, wb_owner[pushed_desc.wb_entry]);
            end
            if ((bundle.flips == 1) != push_corrected[bucket] || (bundle.flips == 2) != push_uncorrectable[bucket]) begin
              errors++;
              $display("%0d: push meta %0d corrected %b uncorrectable %b, %0d flips injected", cycle, meta,
                       push_corrected[bucket], push_uncorrectable[bucket], bundle.flips);
            end
          end
          pushed[meta] = 1;
          window_held++;
          held_slot.push_back(win_push_slot);
        end
      end
      if (|win_push_valid && block_age > 3) begin
        errors++;
        $display("%0d: push into a window with no room", cycle);
      end
      block_age <= window_block ? block_age + 1 : 0;
      if (window_held > 32) begin
        errors++;
        $display("%0d: window overfilled", cycle);
      end
      for (int index = held_slot.size() - 1; index >= 0; index--) begin
        logic [9:0] age;
        age = now - held_slot[index];
        if (age != 0 && !age[9]) begin
          held_slot.delete(index);
          window_held--;
        end
      end
      win_free <= window_block ? 7'd0 : 7'(32 - window_held);
    end
  end

  // fetches stay within the lookahead
  always @(posedge clk) begin
    if (!rst && |win_push_valid && u_calendar.read_valid) begin
      logic [9:0] ahead;
      ahead = win_push_slot - slot_now;
      if (!ahead[9] && ahead > 10'(cfg.lookahead)) begin
        errors++;
        $display("%0d: slot %0d fetched %0d ahead", cycle, win_push_slot, ahead);
      end
    end
  end

  // picker stand-in: pops a queue, issues eight writes, and predicts the write data
  typedef struct {
    int due;
    logic pc;
    logic [255:0] data;
  } wr_beat_t;

  wr_beat_t expected_beats [$];
  int picker_beat = -1;
  int picker_entry;
  logic picker_pc;
  logic picker_turn = 1'b0;
  int picker_gap = 0;
  bit picker_hold = 0;
  int write_latency_now = RST_WRITE_LATENCY;
  int bundles_written = 0;

  always @(posedge clk) begin
    if (rst) begin
      wq_pop <= '0;
      wr_issue_valid <= 1'b0;
      picker_beat <= -1;
    end else begin
      wq_pop <= '0;
      wr_issue_valid <= 1'b0;
      if (picker_beat >= 0 && picker_beat < 8) begin
        int meta;
        wr_beat_t beat;
        meta = entry_meta[picker_entry];
        wr_issue_valid <= 1'b1;
        wr_issue_pc <= picker_pc;
        wr_issue_entry <= 6'(picker_entry);
        wr_issue_beat <= 3'(picker_beat);
        wr_issue_last <= picker_beat == 7;
        beat.due = cycle + 1 + 1 + write_latency_now;
        beat.pc = picker_pc;
        beat.data = beat_payload(bundles[meta].seed, picker_beat);
        expected_beats.push_back(beat);
        picker_beat <= picker_beat + 1;
        if (picker_beat == 7) begin
          bundles_written++;
          picker_gap <= 2;
        end
      end else if (picker_gap > 0) begin
        picker_gap <= picker_gap - 1;
      end else if (!picker_hold && wq_valid[picker_turn] && wq_pop == '0) begin
        int meta;
        meta = entry_meta[int'(wq_entry[picker_turn])];
        if (wq_bank[picker_turn] != bundles[meta].bank || wq_row[picker_turn] != bundles[meta].row
            || wq_col[picker_turn] != bundles[meta].col || bundles[meta].pc != picker_turn
            || written_beats[meta] != 8) begin
          errors++;
          $display("%0d: write queue %0d head entry %0d differs", cycle, picker_turn, wq_entry[picker_turn]);
        end
        if (!wb_pending[wq_entry[picker_turn]]) begin
          errors++;
          $display("%0d: queued entry %0d not pending", cycle, wq_entry[picker_turn]);
        end
        wq_pop[picker_turn] <= 1'b1;
        picker_entry <= int'(wq_entry[picker_turn]);
        picker_pc <= picker_turn;
        picker_beat <= 0;
      end
      if (picker_beat < 0 || picker_beat >= 8) begin
        picker_turn <= !picker_turn;
      end
      if (picker_beat == 8) begin
        picker_beat <= -1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && wb_beat_valid && wb_beat_ready) begin
      int meta;
      meta = entry_meta[int'(wb_beat_entry)];
      if (wb_beat_index != 3'(written_beats[meta]) || wb_beat_data != beat_payload(bundles[meta].seed, written_beats[meta])) begin
        errors++;
        $display("%0d: beat %0d of meta %0d wrong", cycle, wb_beat_index, meta);
      end
      written_beats[meta] = written_beats[meta] + 1;
    end
  end

  int write_beats_seen = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (expected_beats.size() > 0 && expected_beats[0].due == cycle) begin
        wr_beat_t beat;
        beat = expected_beats.pop_front();
        if (!phy_wr_valid || phy_wr_pc != beat.pc || phy_wr_data != beat.data) begin
          errors++;
          $display("%0d: write beat missing or wrong (valid %b)", cycle, phy_wr_valid);
        end
        write_beats_seen++;
      end else if (phy_wr_valid) begin
        errors++;
        $display("%0d: write beat not expected", cycle);
      end
    end
  end

  // ready is low during reset
  always @(posedge clk) begin
    if (rst && (in_desc_ready || in_data_ready)) begin
      errors++;
      $display("%0d: ready high in reset", cycle);
    end
  end

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (desc_queue.size() == 0 && beat_queue.size() == 0 && !u_ingress.decide_valid && !u_ingress.data_busy
          && response_queue.size() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  int drops_expected = 0;

  task automatic expect_drop(input int outcome);
    if (outcome != ACCEPT) begin
      drops_expected++;
    end
  endtask

  int start_cycle;
  int accepted_total = 0;

  // an accepted bundle beyond the fourth of its slot is dropped as full
  function automatic int fill_outcome(input logic [9:0] slot, input int outcome);
    if (outcome != ACCEPT) begin
      return outcome;
    end
    if (!slot_fill.exists(int'(slot))) begin
      slot_fill[int'(slot)] = 0;
    end
    if (slot_fill[int'(slot)] == 4) begin
      return int'(RSN_SLOT_FULL);
    end
    slot_fill[int'(slot)]++;
    return ACCEPT;
  endfunction

  task automatic bundle(input logic [9:0] slot, input int requested);
    int outcome;
    outcome = fill_outcome(slot, requested);
    send_bundle(slot, outcome, 1'b1, 0, 0);
    expect_drop(outcome);
    if (outcome == ACCEPT) begin
      accepted_total++;
    end
  endtask

  task automatic hold_picker_for_latency(input int latency);
    picker_hold = 1;
    while (picker_beat >= 0 || expected_beats.size() > 0) begin
      @(posedge clk);
    end
    send_config(1'b1, REG_WRITE_LATENCY, 32'(latency), 10'd0, 32'(latency), 1'b0);
    wait_idle();
    write_latency_now = latency;
    picker_hold = 0;
  endtask

  task automatic check_all_done();
    foreach (bundles[meta]) begin
      if (bundles[meta].outcome == ACCEPT) begin
        if (!pushed.exists(meta)) begin
          errors++;
          $display("meta %0d accepted but never reached the window", meta);
        end
      end else if (!reported.exists(meta)) begin
        errors++;
        $display("meta %0d never reported (reason %0d)", meta, bundles[meta].outcome);
      end
    end
    if (bundles_written != accepted_total || write_beats_seen != 8 * accepted_total) begin
      errors++;
      $display("%0d of %0d bundles written, %0d write beats", bundles_written, accepted_total, write_beats_seen);
    end
    if (response_queue.size() != 0) begin
      errors++;
      $display("%0d responses missing", response_queue.size());
    end
  endtask

  logic [9:0] lagging_slot;
  int accepts_before;
  logic [9:0] late_target;

  function automatic bit late_target_fetched();
    logic [9:0] from_fetch;
    from_fetch = late_target - u_calendar.fetch_slot;
    return from_fetch[9];
  endfunction
  int first_accept;
  int last_accept;
  int accepts_counted = 0;

  always @(posedge clk) begin
    if (!rst && wb_bundle_valid) begin
      if (accepts_counted == 0) begin
        first_accept <= cycle;
      end
      last_accept <= cycle;
      accepts_counted <= accepts_counted + 1;
    end
  end

  initial begin
    rst = 1'b1;
    wait_cycles(10);
    rst = 1'b0;

    // reset values, and descriptors before the slot is loaded
    send_config(1'b0, REG_SLOT_LENGTH, 32'd0, 10'd0, 32'd48, 1'b0);
    send_config(1'b0, REG_LOOKAHEAD, 32'd0, 10'd0, 32'd8, 1'b0);
    send_config(1'b0, REG_WRITE_LATENCY, 32'd0, 10'd0, 32'd8, 1'b0);
    bundle(10'd5, int'(RSN_NO_SLOT));
    bundle(10'd6, int'(RSN_NO_SLOT));
    send_config(1'b1, REG_SLOT_LENGTH, 32'd300, 10'd0, 32'd300, 1'b0);
    bundle(10'd7, int'(RSN_NO_SLOT));

    // refused writes
    send_config(1'b1, REG_LOOKAHEAD, 32'd0, 10'd0, 32'd8, 1'b1);
    send_config(1'b1, REG_SLOT_LENGTH, 32'd20, 10'd0, 32'd300, 1'b1);
    send_config(1'b1, REG_T_RC, 32'd200, 10'd0, 32'(RST_T_RC), 1'b1);
    send_config(1'b1, 6'h30, 32'd1, 10'd0, 32'd0, 1'b1);
    send_config(1'b0, 6'h30, 32'd0, 10'd0, 32'd0, 1'b1);
    send_config(1'b1, REG_LANE_STATUS, 32'd1, 10'd0, 32'd3, 1'b1);
    send_config(1'b1, REG_LOOKAHEAD, 32'd2, 10'd0, 32'd2, 1'b0);

    // load the slot near the wrap of the slot number
    send_config(1'b1, REG_SLOT_NOW, 32'd1020, 10'd0, 32'd1020, 1'b0);
    send_config(1'b0, REG_SLOT_NOW, 32'd0, 10'd0, 32'd1020, 1'b0);
    wait_idle();

    // reserved kind and tag realignment
    send_reserved(10'd77);
    drops_expected++;
    send_bundle(slot_now + 10'd6, int'(RSN_TAG), 1'b0, 0, 0);
    drops_expected++;
    send_bundle(slot_now + 10'd6, fill_outcome(slot_now + 10'd6, ACCEPT), 1'b1, 3, 0);
    accepted_total++;
    bundle(slot_now + 10'd7, ACCEPT);
    wait_idle();

    // past slots, the wheel path across the wrap, and a full slot
    bundle(slot_now - 10'd3, int'(RSN_SLOT_PAST));
    bundle(slot_now - 10'd400, int'(RSN_SLOT_PAST));
    for (int count = 0; count < 5; count++) begin
      bundle(slot_now + 10'd9, ACCEPT);
    end
    wait_idle();

    // late insertion into a fetched slot, counted towards its four
    for (int count = 0; count < 5; count++) begin
      bundle(slot_now + 10'd1, ACCEPT);
    end
    wait_idle();

    // late insertion waits for room in the window
    window_block = 1;
    wait_cycles(5);
    accepts_before = accepts_counted;
    late_target = slot_now + 10'd2;
    if (!late_target_fetched() || slot_fill.exists(int'(late_target))) begin
      errors++;
      $display("slot %0d is not a fetched empty slot", late_target);
    end
    bundle(late_target, ACCEPT);
    wait_cycles(60);
    if (accepts_counted != accepts_before) begin
      errors++;
      $display("late insertion accepted with no room in the window");
    end
    window_block = 0;
    wait_idle();

    // error injection: one flip, two flips, then none
    send_config(1'b1, REG_ECC_INJECT, 32'h0045, 10'd0, 32'h0045, 1'b0);
    send_bundle(slot_now + 10'd5, fill_outcome(slot_now + 10'd5, ACCEPT), 1'b1, 0, 1);
    accepted_total++;
    send_config(1'b0, REG_ECC_INJECT, 32'd0, 10'd0, 32'd0, 1'b0);
    send_config(1'b1, REG_ECC_INJECT, 32'h4c47, 10'd0, 32'h4c47, 1'b0);
    send_bundle(slot_now + 10'd5, fill_outcome(slot_now + 10'd5, ACCEPT), 1'b1, 0, 2);
    accepted_total++;
    send_config(1'b0, REG_ECC_INJECT, 32'd0, 10'd0, 32'd0, 1'b0);
    bundle(slot_now + 10'd5, ACCEPT);
    wait_idle();

    // sustained ingress at full rate, reusing every write-buffer entry
    pace = 0;
    accepts_counted = 0;
    for (int count = 0; count < 160; count++) begin
      bundle(slot_now + 10'd12 + 10'(count / 4), ACCEPT);
    end
    wait_idle();
    $display("FIGURE ingress_cycles_per_bundle %0d.%02d", (last_accept - first_accept) / 159,
             ((last_accept - first_accept) * 100 / 159) % 100);

    // write-latency change between bursts
    hold_picker_for_latency(3);
    for (int count = 0; count < 6; count++) begin
      bundle(slot_now + 10'd4, ACCEPT);
    end
    wait_idle();
    hold_picker_for_latency(31);
    bundle(slot_now + 10'd5, ACCEPT);
    bundle(slot_now + 10'd5, ACCEPT);
    wait_idle();
    hold_picker_for_latency(8);

    // slot-length change: refused for the current slot, held until a future one
    send_config(1'b1, REG_SLOT_LENGTH, 32'd40, slot_now, 32'd300, 1'b1);
    send_config(1'b1, REG_SLOT_LENGTH, 32'd40, slot_now + 10'd2, 32'd40, 1'b0);
    send_config(1'b0, REG_SLOT_NOW, 32'd0, 10'd0, 32'(slot_now + 10'd2), 1'b0);
    bundle(slot_now + 10'd6, ACCEPT);
    wait_idle();

    // window full: fetching falls behind, and a descriptor for an index still held waits
    window_block = 1;
    wait_cycles(5);
    lagging_slot = u_calendar.fetch_slot;
    while (10'(slot_now - lagging_slot) < 10'd3 || 10'(slot_now - lagging_slot) >= 10'd512) begin
      @(posedge clk);
    end
    accepts_before = accepts_counted;
    bundle(slot_now + 10'd60, ACCEPT);
    bundle(lagging_slot + 10'd512, ACCEPT);
    wait_cycles(200);
    if (accepts_counted - accepts_before != 1) begin
      errors++;
      $display("wheel index reuse not held: %0d accepted in 200 cycles", accepts_counted - accepts_before);
    end
    window_block = 0;
    wait_idle();

    // drop count, then wait for the far slot to be fetched
    send_config(1'b0, REG_DROP_COUNT, 32'd0, 10'd0, 32'(drops_expected), 1'b0);
    send_config(1'b1, REG_DROP_COUNT, 32'd5, 10'd0, 32'd0, 1'b0);
    send_config(1'b0, REG_ECC_INJECT, 32'd0, 10'd0, 32'd0, 1'b0);
    wait_idle();
    while (10'(slot_now - lagging_slot) < 10'd514) begin
      @(posedge clk);
    end
    wait_cycles(100);
    check_all_done();
    $display("accepted %0d, drops %0d, pushes %0d, write beats %0d", accepted_total, drops_expected, pushes_seen,
             write_beats_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors %0d", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
