`timescale 1ps/1ps

module vtm_read_return_tb;
  import vtm_pkg::*;

  localparam int CORE_PERIOD = 1111;
  localparam int SLOT_LENGTH = 48;
  localparam int MAX_BUNDLES = 1024;
  localparam int LATENCY_LIMIT = 11;

  localparam int ALLOW_DATA = 1;
  localparam int ALLOW_LANE_DOWN = 2;
  localparam int ALLOW_LATE = 4;

  int read_latency = 20;
  bit [1:0] phy_mute = 2'b00;

  // clocks and resets
  logic clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst;
  logic rclk0 = 1'b0;
  logic rclk1 = 1'b0;
  logic [1:0] rclk_run = 2'b11;
  logic [1:0] rst_rd_n = 2'b00;
  logic scan_en = 1'b0;

  initial begin
    forever begin
      #556;
      clk = 1'b1;
      #555;
      clk = 1'b0;
    end
  end

  // lane 0 runs at the core rate with a fixed phase, lane 1 slightly slower so its phase sweeps
  initial begin
    #237;
    forever begin
      rclk0 = rclk_run[0];
      #555;
      rclk0 = 1'b0;
      #556;
    end
  end

  initial begin
    #790;
    forever begin
      rclk1 = rclk_run[1];
      #558;
      rclk1 = 1'b0;
      #558;
    end
  end

  vtm_reset_sync u_core_reset (
    .clk(clk),
    .rst_async_n(rst_core_n),
    .rst_sync(rst)
  );

  // configuration and time base
  cfg_t cfg;
  logic [SLOT_BITS-1:0] slot_now;
  logic slot_loaded;
  logic slot_start;
  int slot_age;
  logic load_slot;
  logic [SLOT_BITS-1:0] load_value;

  always_comb begin
    cfg = '0;
    cfg.slot_length = 10'(SLOT_LENGTH);
    cfg.read_latency = 6'(read_latency);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_loaded <= 1'b0;
      slot_start <= 1'b0;
      slot_now <= '0;
      slot_age <= 0;
    end else if (load_slot) begin
      slot_loaded <= 1'b1;
      slot_start <= 1'b1;
      slot_now <= load_value;
      slot_age <= 0;
    end else if (slot_loaded && slot_age == SLOT_LENGTH - 1) begin
      slot_start <= 1'b1;
      slot_now <= slot_now + 1'b1;
      slot_age <= 0;
    end else begin
      slot_start <= 1'b0;
      slot_age <= slot_age + 1;
    end
  end

  // design under test
  logic [1:0] phy_valid;
  logic [1:0][BEAT_BITS-1:0] phy_data;
  logic [1:0][EB_DEPTH-1:0][BEAT_BITS-1:0] eb_storage;
  logic [1:0][3:0] eb_wr_ptr_gray;
  logic [1:0] write_side_ready;

  logic rob_alloc_ready;
  logic [ENTRY_BITS-1:0] rob_alloc_entry;
  logic rob_alloc_take;
  logic [SLOT_BITS-1:0] rob_alloc_slot;
  logic [META_BITS-1:0] rob_alloc_meta;
  logic [1:0] rd_issue_valid;
  logic [1:0][ENTRY_BITS-1:0] rd_issue_entry;
  logic [1:0][2:0] rd_issue_beat;

  logic [1:0] lane_up;
  logic [1:0] watchdog_pulse;
  logic [1:0] beat_valid;
  logic [1:0] beat_ready;
  logic [1:0][ENTRY_BITS-1:0] beat_entry;
  logic [1:0][2:0] beat_index;
  logic [1:0][BEAT_BITS-1:0] beat_data;
  logic [1:0] err_valid;
  logic [1:0][ENTRY_BITS-1:0] err_entry;
  logic [1:0] lane_rpt_valid;
  logic [1:0] lane_rpt_ready;
  report_t [1:0] lane_rpt;

  logic rel_valid;
  logic rel_last;
  logic rel_error;
  logic [3:0] rel_reason;
  logic [SLOT_BITS-1:0] rel_slot;
  logic [META_BITS-1:0] rel_meta;
  logic [BEAT_BITS-1:0] rel_data;
  logic rel_in_bundle;

  logic cfg_rpt_valid;
  logic cfg_rpt_ready;
  report_t cfg_rpt;
  logic ing_rpt_valid;
  logic ing_rpt_ready;
  report_t ing_rpt;
  logic win_rpt_valid;
  logic win_rpt_ready;
  report_t win_rpt;

  logic eg_valid;
  logic eg_last;
  logic [1:0] eg_kind;
  logic eg_error;
  logic [SLOT_BITS-1:0] eg_slot;
  logic [META_BITS-1:0] eg_meta;
  logic [BEAT_BITS-1:0] eg_data;

  vtm_read_capture u_capture0 (
    .rclk(rclk0),
    .rst_rd_n(rst_rd_n[0]),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .phy_rd_valid(phy_valid[0]),
    .phy_rd_data(phy_data[0]),
    .eb_storage(eb_storage[0]),
    .eb_wr_ptr_gray(eb_wr_ptr_gray[0]),
    .write_side_ready(write_side_ready[0])
  );

  vtm_read_capture u_capture1 (
    .rclk(rclk1),
    .rst_rd_n(rst_rd_n[1]),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .phy_rd_valid(phy_valid[1]),
    .phy_rd_data(phy_data[1]),
    .eb_storage(eb_storage[1]),
    .eb_wr_ptr_gray(eb_wr_ptr_gray[1]),
    .write_side_ready(write_side_ready[1])
  );

  vtm_lane_core #(
    .LANE(1'b0)
  ) u_lane0 (
    .clk(clk),
    .rst(rst),
    .cfg(cfg),
    .rst_rd_n(rst_rd_n[0]),
    .eb_storage(eb_storage[0]),
    .eb_wr_ptr_gray(eb_wr_ptr_gray[0]),
    .write_side_ready(write_side_ready[0]),
    .rd_issue_valid(rd_issue_valid[0]),
    .rd_issue_entry(rd_issue_entry[0]),
    .rd_issue_beat(rd_issue_beat[0]),
    .lane_up(lane_up[0]),
    .watchdog_pulse(watchdog_pulse[0]),
    .beat_valid(beat_valid[0]),
    .beat_ready(beat_ready[0]),
    .beat_entry(beat_entry[0]),
    .beat_index(beat_index[0]),
    .beat_data(beat_data[0]),
    .err_valid(err_valid[0]),
    .err_entry(err_entry[0]),
    .lane_rpt_valid(lane_rpt_valid[0]),
    .lane_rpt_ready(lane_rpt_ready[0]),
    .lane_rpt(lane_rpt[0])
  );

  vtm_lane_core #(
    .LANE(1'b1)
  ) u_lane1 (
    .clk(clk),
    .rst(rst),
    .cfg(cfg),
    .rst_rd_n(rst_rd_n[1]),
    .eb_storage(eb_storage[1]),
    .eb_wr_ptr_gray(eb_wr_ptr_gray[1]),
    .write_side_ready(write_side_ready[1]),
    .rd_issue_valid(rd_issue_valid[1]),
    .rd_issue_entry(rd_issue_entry[1]),
    .rd_issue_beat(rd_issue_beat[1]),
    .lane_up(lane_up[1]),
    .watchdog_pulse(watchdog_pulse[1]),
    .beat_valid(beat_valid[1]),
    .beat_ready(beat_ready[1]),
    .beat_entry(beat_entry[1]),
    .beat_index(beat_index[1]),
    .beat_data(beat_data[1]),
    .err_valid(err_valid[1]),
    .err_entry(err_entry[1]),
    .lane_rpt_valid(lane_rpt_valid[1]),
    .lane_rpt_ready(lane_rpt_ready[1]),
    .lane_rpt(lane_rpt[1])
  );

  vtm_reorder_buffer u_reorder (
    .clk(clk),
    .rst(rst),
    .cfg(cfg),
    .slot_now(slot_now),
    .slot_loaded(slot_loaded),
    .slot_start(slot_start),
    .rob_alloc_ready(rob_alloc_ready),
    .rob_alloc_entry(rob_alloc_entry),
    .rob_alloc_take(rob_alloc_take),
    .rob_alloc_slot(rob_alloc_slot),
    .rob_alloc_meta(rob_alloc_meta),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_entry(beat_entry),
    .beat_index(beat_index),
    .beat_data(beat_data),
    .err_valid(err_valid),
    .err_entry(err_entry),
    .rel_valid(rel_valid),
    .rel_last(rel_last),
    .rel_error(rel_error),
    .rel_reason(rel_reason),
    .rel_slot(rel_slot),
    .rel_meta(rel_meta),
    .rel_data(rel_data),
    .rel_in_bundle(rel_in_bundle)
  );

  vtm_egress u_egress (
    .clk(clk),
    .rst(rst),
    .rel_valid(rel_valid),
    .rel_last(rel_last),
    .rel_error(rel_error),
    .rel_reason(rel_reason),
    .rel_slot(rel_slot),
    .rel_meta(rel_meta),
    .rel_data(rel_data),
    .rel_in_bundle(rel_in_bundle),
    .cfg_rpt_valid(cfg_rpt_valid),
    .cfg_rpt_ready(cfg_rpt_ready),
    .cfg_rpt(cfg_rpt),
    .ing_rpt_valid(ing_rpt_valid),
    .ing_rpt_ready(ing_rpt_ready),
    .ing_rpt(ing_rpt),
    .win_rpt_valid(win_rpt_valid),
    .win_rpt_ready(win_rpt_ready),
    .win_rpt(win_rpt),
    .lane_rpt_valid(lane_rpt_valid),
    .lane_rpt_ready(lane_rpt_ready),
    .lane_rpt(lane_rpt),
    .eg_valid(eg_valid),
    .eg_last(eg_last),
    .eg_kind(eg_kind),
    .eg_error(eg_error),
    .eg_slot(eg_slot),
    .eg_meta(eg_meta),
    .eg_data(eg_data)
  );

  // failures
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // beat payload of bundle id, beat k
  function automatic logic [BEAT_BITS-1:0] payload(input int id, input int beat);
    logic [BEAT_BITS-1:0] value;
    for (int w = 0; w < 8; w++) begin
      value[w*32 +: 32] = 32'(id) * 32'h01000193 + 32'(beat * 8 + w) * 32'h9e3779b9 + 32'h5bd1e995;
    end
    return value;
  endfunction

  // bundle book
  int bundle_count = 0;
  int bundle_slot [MAX_BUNDLES];
  int bundle_lane [MAX_BUNDLES];
  int bundle_allow [MAX_BUNDLES];
  int bundle_beats [MAX_BUNDLES];
  bit bundle_done [MAX_BUNDLES];
  bit bundle_void [MAX_BUNDLES];
  longint launch_time [MAX_BUNDLES];
  int slot_fill [1024];

  // read issue, one bundle at a time per lane
  int request_gap [2][$];
  int request_offset [2][$];
  bit request_late [2][$];
  bit lane_busy [2];
  int lane_bundle [2];
  int lane_entry [2];
  int lane_beat [2];
  int lane_gap [2];
  int lane_wait [2];
  int last_read_cycle [2];
  int cycle = 0;
  bit lane_disturbed [2];
  int spacing = 2;
  int overlap = 0;
  bit measure [MAX_BUNDLES];

  // beats in flight at the pins, per lane
  longint phy_due [2][$];
  int phy_bundle [2][$];
  int phy_beat [2][$];

  function automatic int slot_distance(input int from_slot, input int to_slot);
    return (to_slot - from_slot) & 1023;
  endfunction

  always @(negedge clk) begin
    cycle++;
    rob_alloc_take = 1'b0;
    rob_alloc_slot = '0;
    rob_alloc_meta = '0;
    rd_issue_valid = '0;
    rd_issue_entry = '0;
    rd_issue_beat = '0;
    if (rst) begin
      for (int l = 0; l < 2; l++) begin
        lane_busy[l] = 1'b0;
        request_gap[l].delete();
        request_offset[l].delete();
        request_late[l].delete();
        phy_due[l].delete();
        phy_bundle[l].delete();
        phy_beat[l].delete();
      end
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (lane_busy[l] && !lane_up[l]) begin
          lane_busy[l] = 1'b0;
        end else if (lane_busy[l] && lane_wait[l] > 0) begin
          lane_wait[l]--;
        end else if (lane_busy[l]) begin
          rd_issue_valid[l] = 1'b1;
          rd_issue_entry[l] = ENTRY_BITS'(lane_entry[l]);
          rd_issue_beat[l] = 3'(lane_beat[l]);
          phy_due[l].push_back(longint'($time) + 556 + longint'(read_latency * CORE_PERIOD));
          phy_bundle[l].push_back(lane_bundle[l]);
          phy_beat[l].push_back(lane_beat[l]);
          last_read_cycle[l] = cycle;
          lane_beat[l]++;
          lane_wait[l] = lane_gap[l];
          if (lane_beat[l] == 8) begin
            lane_busy[l] = 1'b0;
          end
        end
      end
      for (int l = 0; l < 2; l++) begin
        int other;
        int id;
        int slot;
        bit spaced;
        other = 1 - l;
        spaced = (!lane_busy[other] && cycle - last_read_cycle[other] > spacing)
              || (l == 1 && lane_busy[other] && lane_beat[other] >= 8 - overlap);
        if (!lane_busy[l] && !rd_issue_valid[l] && request_gap[l].size() != 0 && lane_up[l] && rob_alloc_ready
            && !rob_alloc_take && spaced && slot_loaded
            && (!request_late[l][0] || slot_age >= SLOT_LENGTH - 6)) begin
          id = bundle_count;
          bundle_count++;
          slot = (int'(slot_now) + request_offset[l][0]) & 1023;
          if (request_late[l][0]) begin
            bundle_allow[id] = ALLOW_LATE;
          end else begin
            while (slot_fill[slot] >= 3 || (slot == int'(slot_now)
                   && slot_age + read_latency + 18 + 8 * slot_fill[slot] > SLOT_LENGTH)) begin
              slot = (slot + 1) & 1023;
            end
            bundle_allow[id] = ALLOW_DATA;
          end
          measure[id] = slot == int'(slot_now);
          if (lane_disturbed[l]) begin
            bundle_allow[id] = bundle_allow[id] | ALLOW_LANE_DOWN;
          end
          slot_fill[slot]++;
          bundle_slot[id] = slot;
          bundle_lane[id] = l;
          bundle_beats[id] = 0;
          bundle_done[id] = 1'b0;
          bundle_void[id] = 1'b0;
          launch_time[id] = 0;
          lane_busy[l] = 1'b1;
          lane_bundle[l] = id;
          lane_entry[l] = int'(rob_alloc_entry);
          lane_beat[l] = 1;
          lane_gap[l] = request_gap[l][0];
          lane_wait[l] = request_gap[l][0];
          request_gap[l].pop_front();
          request_offset[l].pop_front();
          request_late[l].pop_front();
          rob_alloc_take = 1'b1;
          rob_alloc_slot = SLOT_BITS'(slot);
          rob_alloc_meta = META_BITS'(id);
          rd_issue_valid[l] = 1'b1;
          rd_issue_entry[l] = rob_alloc_entry;
          rd_issue_beat[l] = 3'd0;
          phy_due[l].push_back(longint'($time) + 556 + longint'(read_latency * CORE_PERIOD));
          phy_bundle[l].push_back(id);
          phy_beat[l].push_back(0);
          last_read_cycle[l] = cycle;
        end
      end
    end
  end

  // pin model: each beat leaves on the lane clock edge nearest its due time
  longint drive_time [2];

  task automatic phy_edge(input int l, input int hold_ps);
    longint now;
    now = longint'($time);
    #(hold_ps);
    if (phy_mute[l]) begin
      phy_due[l].delete();
      phy_bundle[l].delete();
      phy_beat[l].delete();
    end
    if (phy_due[l].size() != 0 && phy_due[l][0] <= now + 555) begin
      phy_valid[l] = 1'b1;
      phy_data[l] = payload(phy_bundle[l][0], phy_beat[l][0]);
      if (phy_beat[l][0] == 0) begin
        launch_time[phy_bundle[l][0]] = now;
      end
      phy_due[l].pop_front();
      phy_bundle[l].pop_front();
      phy_beat[l].pop_front();
    end else begin
      phy_valid[l] = 1'b0;
      phy_data[l] = {8{32'hdeadbeef}};
    end
  endtask

  initial begin
    phy_valid = '0;
    phy_data = '0;
  end

  always @(posedge rclk0) begin
    phy_edge(0, 150);
  end

  always @(posedge rclk1) begin
    phy_edge(1, 450);
  end

  // report sources: configuration responses, drop reports, window words
  int source_sent [3];
  int source_limit [3];
  int source_seen [3];
  bit [2:0] source_transfer;

  always @(posedge clk) begin
    source_transfer <= {win_rpt_valid & win_rpt_ready, ing_rpt_valid & ing_rpt_ready, cfg_rpt_valid & cfg_rpt_ready};
  end

  function automatic report_t source_word(input int source, input int number);
    report_t word;
    word = '0;
    word.kind = (source == 0) ? EG_CFG : EG_DROP;
    word.error = source != 0;
    word.slot = SLOT_BITS'(source);
    word.meta = META_BITS'(number);
    word.data = {8'h00, 32'(number * 7 + source)};
    return word;
  endfunction

  always @(negedge clk) begin
    if (rst) begin
      cfg_rpt_valid = 1'b0;
      ing_rpt_valid = 1'b0;
      win_rpt_valid = 1'b0;
      for (int s = 0; s < 3; s++) begin
        source_sent[s] = source_seen[s];
      end
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (source_transfer[s]) begin
          source_sent[s]++;
        end
      end
      cfg_rpt_valid = source_sent[0] < source_limit[0] && ($urandom % 4 == 0 || cfg_rpt_valid);
      ing_rpt_valid = source_sent[1] < source_limit[1] && ($urandom % 3 == 0 || ing_rpt_valid);
      win_rpt_valid = source_sent[2] < source_limit[2] && ($urandom % 5 == 0 || win_rpt_valid);
      cfg_rpt = source_word(0, source_sent[0]);
      ing_rpt = source_word(1, source_sent[1]);
      win_rpt = source_word(2, source_sent[2]);
    end
  end

  // egress checker
  int current_bundle = -1;
  bit expect_reset_done = 1'b0;
  int max_latency = 0;
  int latency_samples = 0;
  int events [2][$];
  int expected_events [2][$];
  int data_bundles = 0;
  int error_releases = 0;
  int late_releases = 0;
  int cut_bundles = 0;
  int watchdog_count [2];
  bit reset_seen = 1'b0;
  bit overflow_seen = 1'b0;
  int first_read;
  bit reset_before = 1'b0;

  always @(negedge clk) begin
    if (rst) begin
      // registers are reset synchronously, so the first cycle of reset still shows their old state
      if (reset_seen && reset_before) begin
        if (eg_valid) begin
          fail("egress word during reset");
        end
        if (rob_alloc_ready || lane_up != 2'b00 || lane_rpt_valid != 2'b00 || beat_valid != 2'b00 || rel_valid) begin
          fail("ready or valid during reset");
        end
      end
      reset_seen = 1'b1;
      reset_before = 1'b1;
      current_bundle = -1;
      expect_reset_done = 1'b1;
    end else begin
      reset_before = 1'b0;
      if (u_lane0.overflow) begin
        overflow_seen = 1'b1;
      end
      for (int l = 0; l < 2; l++) begin
        if (watchdog_pulse[l]) begin
          watchdog_count[l]++;
        end
      end
      if (eg_valid) begin
        check_word();
      end
    end
  end

  task automatic check_word();
    int id;
    int reason;
    int distance;
    int latency;
    if (expect_reset_done) begin
      if (eg_kind != EG_EVENT || eg_data[3:0] != EVT_RESET_DONE) begin
        fail("first word after reset is not EVT_RESET_DONE");
      end
      expect_reset_done = 1'b0;
      return;
    end
    if (eg_kind != EG_BUNDLE) begin
      if (current_bundle >= 0) begin
        fail($sformatf("message inside bundle %0d", current_bundle));
      end
      if (!eg_last) begin
        fail("message without last");
      end
      if (eg_kind == EG_EVENT) begin
        if (eg_data[3:0] == EVT_RESET_DONE) begin
          fail("unexpected EVT_RESET_DONE");
        end else begin
          events[eg_data[8]].push_back(int'(eg_data[3:0]));
        end
      end else begin
        check_report();
      end
      return;
    end
    id = int'(eg_meta);
    if (id >= bundle_count || bundle_void[id] || bundle_done[id]) begin
      fail($sformatf("word for bundle %0d that is not expected", id));
      return;
    end
    if (int'(eg_slot) != bundle_slot[id]) begin
      fail($sformatf("bundle %0d slot %0d, expected %0d", id, eg_slot, bundle_slot[id]));
    end
    distance = slot_distance(bundle_slot[id], int'(slot_now));
    if (current_bundle >= 0 && current_bundle != id) begin
      fail($sformatf("bundle %0d interleaved with %0d", id, current_bundle));
    end
    if (eg_error) begin
      reason = int'(eg_data[3:0]);
      if (eg_data[BEAT_BITS-1:4] != '0 || !eg_last) begin
        fail("malformed error release");
      end
      if (reason == RSN_LANE_DOWN) begin
        if ((bundle_allow[id] & ALLOW_LANE_DOWN) == 0) begin
          fail($sformatf("bundle %0d released LANE_DOWN", id));
        end
        if (distance >= 512) begin
          fail($sformatf("bundle %0d LANE_DOWN before its slot", id));
        end
      end else if (reason == RSN_LATE) begin
        if ((bundle_allow[id] & ALLOW_LATE) == 0) begin
          fail($sformatf("bundle %0d released LATE", id));
        end
        if (distance == 0 || distance >= 512) begin
          fail($sformatf("bundle %0d LATE within or before its slot", id));
        end
        late_releases++;
      end else begin
        fail($sformatf("bundle %0d unknown reason %0d", id, reason));
      end
      if (current_bundle == id) begin
        cut_bundles++;
      end
      error_releases++;
      bundle_done[id] = 1'b1;
      current_bundle = -1;
      return;
    end
    if ((bundle_allow[id] & ALLOW_DATA) == 0) begin
      fail($sformatf("bundle %0d released with data", id));
    end
    if (eg_data != payload(id, bundle_beats[id])) begin
      fail($sformatf("bundle %0d beat %0d data mismatch", id, bundle_beats[id]));
    end
    if (bundle_beats[id] == 0) begin
      // a start in the last cycle of the slot reaches the pins three cycles later
      if (distance != 0 && !(distance == 1 && slot_age < 3)) begin
        fail($sformatf("bundle %0d starts outside its slot (distance %0d)", id, distance));
      end
      if (measure[id] && launch_time[id] != 0) begin
        latency = int'((longint'($time) - 555 - launch_time[id] + CORE_PERIOD - 1) / CORE_PERIOD);
        latency_samples++;
        if (latency > max_latency) begin
          max_latency = latency;
        end
      end
    end else if (distance > 1) begin
      fail($sformatf("bundle %0d beat %0d two slots late", id, bundle_beats[id]));
    end
    if (eg_last != (bundle_beats[id] == 7)) begin
      fail($sformatf("bundle %0d beat %0d last flag wrong", id, bundle_beats[id]));
    end
    bundle_beats[id]++;
    current_bundle = id;
    if (bundle_beats[id] == 8) begin
      bundle_done[id] = 1'b1;
      current_bundle = -1;
      data_bundles++;
    end
  endtask

  task automatic check_report();
    int source;
    source = int'(eg_slot);
    if (source > 2) begin
      fail("report from no source");
      return;
    end
    if (int'(eg_meta) != source_seen[source]) begin
      fail($sformatf("source %0d report %0d out of order, expected %0d", source, eg_meta, source_seen[source]));
    end
    if (eg_data[39:0] != source_word(source, int'(eg_meta)).data || eg_kind != source_word(source, 0).kind) begin
      fail($sformatf("source %0d report %0d corrupted", source, eg_meta));
    end
    source_seen[source] = int'(eg_meta) + 1;
  endtask

  // scenario helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic request(input int lane, input int count, input int gap, input int offset);
    for (int i = 0; i < count; i++) begin
      request_gap[lane].push_back(gap);
      request_offset[lane].push_back(offset);
      request_late[lane].push_back(1'b0);
    end
  endtask

  task automatic request_late_bundle(input int lane);
    request_gap[lane].push_back(0);
    request_offset[lane].push_back(0);
    request_late[lane].push_back(1'b1);
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (waited < limit && (request_gap[0].size() != 0 || request_gap[1].size() != 0
           || lane_busy[0] || lane_busy[1] || open_bundles() != 0)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic did not drain, %0d bundles open, requests %0d/%0d, busy %b%b, up %b",
                     open_bundles(), request_gap[0].size(), request_gap[1].size(), lane_busy[1], lane_busy[0], lane_up));
    end
  endtask

  function automatic int open_bundles();
    int count;
    count = 0;
    for (int i = 0; i < bundle_count; i++) begin
      if (!bundle_done[i] && !bundle_void[i]) begin
        count++;
      end
    end
    return count;
  endfunction

  // lane 'lane' is about to be disturbed: its unfinished bundles may end in LANE_DOWN
  task automatic allow_lane_down(input int lane);
    lane_disturbed[lane] = 1'b1;
    for (int i = 0; i < bundle_count; i++) begin
      if (bundle_lane[i] == lane && !bundle_done[i]) begin
        bundle_allow[i] = bundle_allow[i] | ALLOW_LANE_DOWN;
      end
    end
  endtask

  task automatic lane_reset(input int lane, input int cycles);
    rst_rd_n[lane] = 1'b0;
    wait_cycles(cycles);
    rst_rd_n[lane] = 1'b1;
  endtask

  task automatic wait_lane_up(input int lane, input int limit);
    int waited;
    waited = 0;
    while (!lane_up[lane] && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!lane_up[lane]) begin
      fail($sformatf("lane %0d did not come up", lane));
    end
  endtask

  task automatic check_events(input string phase);
    for (int l = 0; l < 2; l++) begin
      if (events[l] != expected_events[l]) begin
        fail($sformatf("%s: lane %0d events %p, expected %p", phase, l, events[l], expected_events[l]));
      end
    end
  endtask

  task automatic start_slots(input int first_slot);
    while (rst) begin
      @(posedge clk);
    end
    @(negedge clk);
    load_value = SLOT_BITS'(first_slot);
    load_slot = 1'b1;
    @(negedge clk);
    load_slot = 1'b0;
  endtask

  // watchdog on the whole run
  initial begin
    #(longint'(40000) * CORE_PERIOD);
    $display("ERROR: bench time-out");
    $display("BENCH FAIL");
    $finish;
  end

  // scenario
  initial begin
    load_slot = 1'b0;
    load_value = '0;
    for (int s = 0; s < 3; s++) begin
      source_limit[s] = 0;
      source_seen[s] = 0;
    end
    for (int i = 0; i < 1024; i++) begin
      slot_fill[i] = 0;
    end

    // power-up: both resets with the read clocks running
    wait_cycles(12);
    rst_rd_n = 2'b11;
    wait_cycles(3);
    rst_core_n = 1'b1;
    start_slots(100);
    wait_lane_up(0, 200);
    wait_lane_up(1, 200);
    expected_events[0].push_back(EVT_LANE_UP);
    expected_events[1].push_back(EVT_LANE_UP);

    // normal traffic on both lanes, with reports, some reads with gaps and some collisions
    source_limit[0] = 40;
    source_limit[1] = 30;
    source_limit[2] = 20;
    request(0, 6, 0, 0);
    request(1, 6, 0, 0);
    request(0, 3, 1, 1);
    request(1, 3, 2, 0);
    wait_idle(3000);
    spacing = 0;
    request(0, 6, 0, 0);
    request(1, 6, 0, 0);
    wait_idle(3000);
    spacing = 2;
    for (int i = 0; i < 3; i++) begin
      overlap = 2;
      request(0, 1, 0, 0);
      request(1, 1, 0, 0);
      wait_idle(3000);
      overlap = 0;
    end
    // read return time, one bundle at the start of a slot, lanes in turn
    for (int i = 0; i < 12; i++) begin
      while (slot_age != 1) begin
        @(posedge clk);
      end
      request(i % 2, 1, 0, 0);
      wait_idle(500);
    end
    check_events("traffic");
    $display("cycle %0d traffic: %0d bundles, read return at most %0d cycles over %0d", cycle, data_bundles, max_latency, latency_samples);

    // bundles whose data arrives after their slot ended
    request_late_bundle(0);
    request_late_bundle(1);
    request(0, 2, 0, 0);
    wait_idle(3000);
    if (late_releases != 2) begin
      fail($sformatf("%0d LATE releases, expected 2", late_releases));
    end

    // lane 0 reset while a bundle with a gap is being released and another is in flight
    request(1, 4, 0, 0);
    request(0, 1, 24, 0);
    while (!(lane_busy[0] && lane_beat[0] == 3)) begin
      @(posedge clk);
    end
    wait_cycles(20);
    allow_lane_down(0);
    lane_reset(0, 12);
    expected_events[0].push_back(EVT_LANE_DOWN);
    expected_events[0].push_back(EVT_LANE_UP);
    wait_lane_up(0, 300);
    lane_disturbed[0] = 1'b0;
    request(0, 4, 0, 0);
    wait_idle(3000);
    check_events("lane reset");
    if (cut_bundles == 0) begin
      fail("the bundle in release was not cut by the lane reset");
    end

    // lane 1 read clock stops in the middle of a burst
    request(0, 8, 0, 1);
    request(1, 2, 0, 1);
    while (!(lane_busy[1] && lane_beat[1] == 5)) begin
      @(posedge clk);
    end
    allow_lane_down(1);
    rclk_run[1] = 1'b0;
    phy_due[1].delete();
    phy_bundle[1].delete();
    phy_beat[1].delete();
    wait_cycles(read_latency + 40);
    if (lane_up[1] || watchdog_count[1] != 1) begin
      fail("watchdog did not take lane 1 down once");
    end
    wait_idle(3000);
    expected_events[1].push_back(EVT_LANE_DOWN);
    check_events("clock stop");

    // a lane reset without its clock leaves the lane down
    lane_reset(1, 20);
    wait_cycles(300);
    if (lane_up[1]) begin
      fail("lane 1 came up without its clock");
    end

    // clock back, reset again, and a read in the first cycle the lane is up
    rclk_run[1] = 1'b1;
    wait_cycles(5);
    request(1, 2, 0, 0);
    lane_reset(1, 12);
    wait_lane_up(1, 300);
    lane_disturbed[1] = 1'b0;
    expected_events[1].push_back(EVT_LANE_UP);
    wait_idle(5000);
    check_events("lane 1 back");

    // longest read latency with the DRAM silent: the expected-beat queue fills before the watchdog runs out
    read_latency = 63;
    wait_cycles(2);
    allow_lane_down(0);
    phy_mute[0] = 1'b1;
    overflow_seen = 1'b0;
    request(0, 10, 0, 3);
    while (!rd_issue_valid[0]) begin
      @(posedge clk);
    end
    first_read = cycle;
    while (lane_up[0]) begin
      @(posedge clk);
    end
    if (cycle - first_read >= read_latency + 16) begin
      fail($sformatf("lane 0 went down %0d cycles after the first read, not at the queue overflow", cycle - first_read));
    end
    if (!overflow_seen) begin
      fail("lane 0 went down before its expected-beat queue filled");
    end
    request_gap[0].delete();
    request_offset[0].delete();
    request_late[0].delete();
    wait_idle(3000);
    phy_mute[0] = 1'b0;
    read_latency = 20;
    lane_reset(0, 12);
    wait_lane_up(0, 300);
    lane_disturbed[0] = 1'b0;
    expected_events[0].push_back(EVT_LANE_DOWN);
    expected_events[0].push_back(EVT_LANE_UP);
    request(0, 2, 0, 0);
    wait_idle(3000);
    check_events("queue overflow");
    if (watchdog_count[0] != 1) begin
      fail("queue overflow not counted as a watchdog event");
    end

    // core reset in mid traffic
    request(0, 6, 0, 0);
    request(1, 6, 0, 0);
    source_limit[0] = source_limit[0] + 10;
    wait_cycles(60);
    rst_core_n = 1'b0;
    wait_cycles(10);
    for (int i = 0; i < bundle_count; i++) begin
      if (!bundle_done[i]) begin
        bundle_void[i] = 1'b1;
      end
    end
    for (int i = 0; i < 1024; i++) begin
      slot_fill[i] = 0;
    end
    for (int s = 0; s < 3; s++) begin
      source_seen[s] = 0;
      source_limit[s] = 8;
    end
    rst_core_n = 1'b1;
    for (int l = 0; l < 2; l++) begin
      expected_events[l].delete();
      events[l].delete();
      expected_events[l].push_back(EVT_LANE_UP);
    end
    wait_cycles(2);
    start_slots(700);
    request(0, 4, 0, 0);
    request(1, 4, 0, 0);
    wait_lane_up(0, 300);
    wait_lane_up(1, 300);
    wait_idle(3000);
    check_events("core reset");

    // drained: every entry free and nothing in flight
    wait_cycles(50);
    if (u_reorder.allocated != '0) begin
      fail($sformatf("reorder entries still allocated: %h", u_reorder.allocated));
    end
    if (u_lane0.in_flight != '0 || u_lane1.in_flight != '0) begin
      fail("lane still has bundles in flight");
    end
    for (int s = 0; s < 3; s++) begin
      if (source_seen[s] != source_limit[s]) begin
        fail($sformatf("source %0d: %0d reports seen of %0d", s, source_seen[s], source_limit[s]));
      end
    end
    if (max_latency > LATENCY_LIMIT) begin
      fail($sformatf("read return took %0d cycles", max_latency));
    end

    $display("bundles %0d: data %0d, error releases %0d (late %0d, cut %0d)",
             bundle_count, data_bundles, error_releases, late_releases, cut_bundles);
    $display("FIGURE read_return_cycles %0d", max_latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
