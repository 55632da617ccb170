`timescale 1ns/1ps

module vtm_scheduler_tb;
  import vtm_pkg::*;

  localparam int DEPTH = 32;
  localparam int LOOKAHEAD = 12;
  localparam int LEAD_SLOTS = 14;
  localparam int MAX_BUNDLES = 8192;
  localparam longint FAR = -100000;

  // reference timing, the reset values of the configuration
  localparam int T_RCD = RST_T_RCD;
  localparam int T_RP = RST_T_RP;
  localparam int T_RAS = RST_T_RAS;
  localparam int T_RC = RST_T_RC;
  localparam int T_WR = RST_T_WR;
  localparam int T_RRD = RST_T_RRD;
  localparam int T_FAW = RST_T_FAW;
  localparam int RL = RST_READ_LATENCY;
  localparam int WL = RST_WRITE_LATENCY;
  localparam int T_WTR = RST_T_WTR;
  localparam int T_RTW = RST_T_RTW;
  localparam int T_REFI = RST_T_REFI;
  localparam int T_RFC_AB = RST_T_RFC_AB;
  localparam int T_RFC_PB = RST_T_RFC_PB;

  logic clk;
  logic rst;

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // run options
  int refresh_mode;
  int slot_length;
  int bundle_count;
  int reset_at;
  int lane_down_at;
  int lane_down_length;
  int late_percent;
  int run_cycles;

  cfg_t cfg;
  logic [SLOT_BITS-1:0] slot_now;
  logic slot_start;
  logic [1:0] lane_up;

  // calendar side
  logic [BUCKETS-1:0] win_push_valid;
  logic [BUCKETS-1:0][63:0] win_push_code;
  logic [SLOT_BITS-1:0] win_push_slot;
  logic [6:0] win_free;

  // write buffer side
  logic [WB_ENTRIES-1:0] wb_pending;
  logic [WB_ENTRIES-1:0][SLOT_BITS+1:0] wb_owner;
  logic [1:0] wq_valid;
  logic [1:0][ENTRY_BITS-1:0] wq_entry;
  logic [1:0][BANK_BITS-1:0] wq_bank;
  logic [1:0][ROW_BITS-1:0] wq_row;
  logic [1:0][BUNDLE_COL_BITS-1:0] wq_col;
  logic [1:0] wq_pop;
  logic wr_issue_valid;
  logic wr_issue_pc;
  logic [ENTRY_BITS-1:0] wr_issue_entry;
  logic [2:0] wr_issue_beat;
  logic wr_issue_last;

  // reorder buffer side
  logic rob_alloc_ready;
  logic [ENTRY_BITS-1:0] rob_alloc_entry;
  logic rob_alloc_take;
  logic [SLOT_BITS-1:0] rob_alloc_slot;
  logic [META_BITS-1:0] rob_alloc_meta;
  logic [1:0] rd_issue_valid;
  logic [1:0][ENTRY_BITS-1:0] rd_issue_entry;
  logic [1:0][2:0] rd_issue_beat;

  // window and picker
  logic [1:0] cand_valid;
  logic [1:0][ENTRY_BITS-1:0] cand_index;
  logic [1:0][BANK_BITS-1:0] cand_bank;
  logic [1:0][ROW_BITS-1:0] cand_row;
  logic [1:0][BUNDLE_COL_BITS-1:0] cand_col;
  logic [1:0][SLOT_BITS-1:0] cand_slot;
  logic [1:0][META_BITS-1:0] cand_meta;
  logic [1:0] read_work;
  logic [1:0][BANKS-1:0] bank_soon;
  logic [1:0] take_valid;
  logic [1:0][ENTRY_BITS-1:0] take_index;
  logic [1:0] return_valid;
  logic [1:0][ENTRY_BITS-1:0] return_index;
  logic start_valid;
  logic [ENTRY_BITS-1:0] start_index;
  logic win_rpt_valid;
  logic win_rpt_ready;
  report_t win_rpt;
  logic ecc_corrected_pulse;
  logic ecc_uncorrectable_pulse;
  logic win_drop_pulse;

  // pins
  logic [1:0] cmd_valid;
  logic [1:0][3:0] cmd_op;
  logic [1:0][BANK_BITS-1:0] cmd_bank;
  logic [1:0][ROW_BITS-1:0] cmd_row;
  logic [1:0][COL_BITS-1:0] cmd_col;

  vtm_window #(
    .WINDOW_DEPTH(DEPTH)
  ) dut_window (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .slot_now(slot_now),
    .win_push_valid(win_push_valid),
    .win_push_code(win_push_code),
    .win_push_slot(win_push_slot),
    .win_free(win_free),
    .wb_pending(wb_pending),
    .wb_owner(wb_owner),
    .wr_issue_valid(wr_issue_valid),
    .wr_issue_last(wr_issue_last),
    .wr_issue_entry(wr_issue_entry),
    .lane_up(lane_up),
    .bank_soon(bank_soon),
    .cand_valid(cand_valid),
    .cand_index(cand_index),
    .cand_bank(cand_bank),
    .cand_row(cand_row),
    .cand_col(cand_col),
    .cand_slot(cand_slot),
    .cand_meta(cand_meta),
    .read_work(read_work),
    .take_valid(take_valid),
    .take_index(take_index),
    .return_valid(return_valid),
    .return_index(return_index),
    .start_valid(start_valid),
    .start_index(start_index),
    .win_rpt_valid(win_rpt_valid),
    .win_rpt_ready(win_rpt_ready),
    .win_rpt(win_rpt),
    .ecc_corrected_pulse(ecc_corrected_pulse),
    .ecc_uncorrectable_pulse(ecc_uncorrectable_pulse),
    .win_drop_pulse(win_drop_pulse)
  );

  vtm_picker dut_picker (
    .clk(clk),
    .rst(rst),
    .cfg(cfg),
    .slot_now(slot_now),
    .slot_start(slot_start),
    .lane_up(lane_up),
    .cand_valid(cand_valid),
    .cand_index(cand_index),
    .cand_bank(cand_bank),
    .cand_row(cand_row),
    .cand_col(cand_col),
    .cand_slot(cand_slot),
    .cand_meta(cand_meta),
    .read_work(read_work),
    .bank_soon(bank_soon),
    .take_valid(take_valid),
    .take_index(take_index),
    .return_valid(return_valid),
    .return_index(return_index),
    .start_valid(start_valid),
    .start_index(start_index),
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
    .rob_alloc_ready(rob_alloc_ready),
    .rob_alloc_entry(rob_alloc_entry),
    .rob_alloc_take(rob_alloc_take),
    .rob_alloc_slot(rob_alloc_slot),
    .rob_alloc_meta(rob_alloc_meta),
    .rd_issue_valid(rd_issue_valid),
    .rd_issue_entry(rd_issue_entry),
    .rd_issue_beat(rd_issue_beat),
    .phy_cmd0_valid(cmd_valid[0]),
    .phy_cmd0_op(cmd_op[0]),
    .phy_cmd0_bank(cmd_bank[0]),
    .phy_cmd0_row(cmd_row[0]),
    .phy_cmd0_col(cmd_col[0]),
    .phy_cmd1_valid(cmd_valid[1]),
    .phy_cmd1_op(cmd_op[1]),
    .phy_cmd1_bank(cmd_bank[1]),
    .phy_cmd1_row(cmd_row[1]),
    .phy_cmd1_col(cmd_col[1])
  );

  // (64,57) code of the contract, written independently of the RTL encoder
  function automatic logic [63:0] encode(input logic [56:0] data);
    logic [63:0] code;
    int index;
    code = '0;
    index = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        code[position] = data[index];
        index++;
      end
    end
    for (int k = 0; k < 6; k++) begin
      logic parity;
      parity = 1'b0;
      for (int position = 1; position < 64; position++) begin
        if (((position >> k) & 1) == 1 && position != (1 << k)) begin
          parity = parity ^ code[position];
        end
      end
      code[1 << k] = parity;
    end
    code[0] = ^code[63:1];
    return code;
  endfunction

  // error accounting
  int errors;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // bundles
  localparam int OUT_NONE = 0;
  localparam int OUT_READ = 1;
  localparam int OUT_LATE = 2;
  localparam int OUT_LANE = 3;
  localparam int OUT_ECC = 4;
  localparam int OUT_LOST = 5;
  localparam int OUT_CUT = 6;

  int b_pc [MAX_BUNDLES];
  int b_bank [MAX_BUNDLES];
  int b_row [MAX_BUNDLES];
  int b_col [MAX_BUNDLES];
  int b_slot [MAX_BUNDLES];
  int b_bucket [MAX_BUNDLES];
  int b_wb [MAX_BUNDLES];
  int b_ecc [MAX_BUNDLES];
  int b_outcome [MAX_BUNDLES];
  longint b_created [MAX_BUNDLES];
  longint b_written [MAX_BUNDLES];
  longint b_read [MAX_BUNDLES];
  bit b_pushed [MAX_BUNDLES];
  int next_id;

  longint cycle;

  // calendar model
  bit cal_valid [1024][4];
  int cal_id [1024][4];
  int fetch_slot;
  int late_queue [$];

  // write buffer model
  int wb_free_list [$];
  int wb_bundle [WB_ENTRIES];
  longint wb_ready_at [WB_ENTRIES];
  longint wb_release_at [WB_ENTRIES];
  int wq_fifo [2][$];
  int wq_popped [2][$];
  int wr_beat_next [2];
  bit clear_pending_next;
  int clear_pending_entry;

  // reorder buffer model
  int rob_free_list [$];
  int rob_bundle [ROB_ENTRIES];
  int rob_beat_next [ROB_ENTRIES];
  longint rob_release_at [ROB_ENTRIES];

  // DRAM model
  longint act_time [2][BANKS];
  longint pre_time [2][BANKS];
  longint refpb_time [2][BANKS];
  longint last_col_write [2][BANKS];
  bit bank_open [2][BANKS];
  int open_row [2][BANKS];
  int burst_beat [2][BANKS];
  int burst_base [2][BANKS];
  bit burst_write [2][BANKS];
  longint refab_time [2];
  longint act_history [2][4];
  int act_history_next [2];
  longint last_act [2];
  longint last_wr [2];
  longint last_rd [2];
  longint last_wr_any;
  longint refresh_origin;
  longint refresh_next;
  int refresh_debt [2];
  int refreshes [2];
  int rotation_expected [2];
  bit need_prea [2];
  int need_refab [2];
  int written_by [longint];
  int max_owed;

  // expected column commands from the issue ports
  bit expect_valid [2];
  bit expect_write [2];
  bit expect_last [2];
  int expect_bank [2];
  int expect_col [2];
  int expect_bundle [2];

  // figures
  int reads_done;
  int writes_done;
  int late_reports;
  int lane_reports;
  int ecc_reports;
  int corrected_pulses;
  int uncorrectable_pulses;
  int drop_pulses;
  int max_occupancy;
  longint steady_first;
  longint steady_last;
  int steady_reads;
  longint latency_sum;
  int latency_count;
  bit traffic_on;
  longint traffic_resume;
  // start-up sequence: PREA, eight REFab, then the first ACT about 3,050 cycles after reset
  localparam int START_UP = 3300;
  bit lane_up_last;

  function automatic longint location(input int pc, input int bank, input int row, input int col);
    return (longint'(pc) << 24) | (longint'(bank) << 20) | (longint'(row) << 4) | longint'(col);
  endfunction

  // DRAM command checks at the pins
  task automatic check_command(input int pc, input logic [3:0] op, input int bank, input int row, input int col);
    longint t;
    t = cycle;
    if (refresh_origin < 0) begin
      refresh_origin = t;
      refresh_next = t + ((refresh_mode == 1) ? T_REFI / 16 : T_REFI);
    end
    case (op)
      OP_ACT: begin
        if (need_prea[pc] || need_refab[pc]) fail($sformatf("pc%0d ACT before the reset sequence", pc));
        if (bank_open[pc][bank]) fail($sformatf("pc%0d ACT to open bank %0d", pc, bank));
        if (t < pre_time[pc][bank] + T_RP) fail($sformatf("pc%0d ACT bank %0d tRP", pc, bank));
        if (t < act_time[pc][bank] + T_RC) fail($sformatf("pc%0d ACT bank %0d tRC", pc, bank));
        if (t < last_act[pc] + T_RRD) fail($sformatf("pc%0d ACT tRRD", pc));
        if (t < act_history[pc][act_history_next[pc]] + T_FAW) fail($sformatf("pc%0d ACT tFAW", pc));
        if (t < refab_time[pc] + T_RFC_AB) fail($sformatf("pc%0d ACT during REFab", pc));
        if (t < refpb_time[pc][bank] + T_RFC_PB) fail($sformatf("pc%0d ACT bank %0d during REFpb", pc, bank));
        bank_open[pc][bank] = 1'b1;
        open_row[pc][bank] = row;
        act_time[pc][bank] = t;
        last_act[pc] = t;
        act_history[pc][act_history_next[pc]] = t;
        act_history_next[pc] = (act_history_next[pc] + 1) % 4;
        burst_beat[pc][bank] = 0;
      end
      OP_RD, OP_RDA, OP_WR, OP_WRA: begin
        bit write;
        bit last;
        write = op == OP_WR || op == OP_WRA;
        last = op == OP_RDA || op == OP_WRA;
        if (!bank_open[pc][bank]) fail($sformatf("pc%0d column to closed bank %0d", pc, bank));
        if (t < act_time[pc][bank] + T_RCD) fail($sformatf("pc%0d column bank %0d tRCD", pc, bank));
        if (burst_beat[pc][bank] == 0) begin
          burst_base[pc][bank] = col / 8;
          burst_write[pc][bank] = write;
        end
        if (col != burst_base[pc][bank] * 8 + burst_beat[pc][bank]) fail($sformatf("pc%0d bank %0d column %0d out of order", pc, bank, col));
        if (write != burst_write[pc][bank]) fail($sformatf("pc%0d bank %0d mixed burst", pc, bank));
        if (last != (burst_beat[pc][bank] == 7)) fail($sformatf("pc%0d bank %0d auto-precharge on beat %0d", pc, bank, burst_beat[pc][bank]));
        burst_beat[pc][bank]++;
        if (write) begin
          if (t < last_rd[pc] + T_RTW) fail($sformatf("pc%0d WR tRTW", pc));
          if (t == last_wr_any) fail("two WR in one cycle");
          last_wr[pc] = t;
          last_wr_any = t;
          last_col_write[pc][bank] = t;
        end else begin
          if (t < last_wr[pc] + WL + 1 + T_WTR) fail($sformatf("pc%0d RD tWTR", pc));
          if (t - last_rd[1 - pc] < 3) fail($sformatf("pc%0d RD within two cycles of the other lane", pc));
          last_rd[pc] = t;
        end
        if (!expect_valid[pc]) begin
          if (!rst && !reset_now) fail($sformatf("pc%0d column command without an issue", pc));
        end else begin
          if (expect_write[pc] != write || expect_bank[pc] != bank || expect_col[pc] != col || expect_last[pc] != last) fail($sformatf("pc%0d column command differs from its issue", pc));
          if (open_row[pc][bank] != b_row[expect_bundle[pc]] || b_bank[expect_bundle[pc]] != bank || b_pc[expect_bundle[pc]] != pc) fail($sformatf("pc%0d bundle %0d at the wrong address", pc, expect_bundle[pc]));
          if (trace != 0 && cycle < longint'(trace) && last) $display("%0d bundle %0d %s done pc%0d bank %0d row %0d", cycle, expect_bundle[pc], write ? "write" : "read", pc, bank, open_row[pc][bank]);
          if (write && last) begin
            written_by[location(pc, bank, open_row[pc][bank], col / 8)] = expect_bundle[pc];
          end
          if (!write && (col % 8) == 0) begin
            if (!written_by.exists(location(pc, bank, open_row[pc][bank], col / 8)) || written_by[location(pc, bank, open_row[pc][bank], col / 8)] != expect_bundle[pc]) fail($sformatf("bundle %0d (pc%0d bank %0d row %0d col %0d) read before its write, location holds %0d", expect_bundle[pc], pc, bank, open_row[pc][bank], col / 8, written_by.exists(location(pc, bank, open_row[pc][bank], col / 8)) ? written_by[location(pc, bank, open_row[pc][bank], col / 8)] : -1));
          end
        end
        if (last) begin
          bank_open[pc][bank] = 1'b0;
          if (write) begin
            pre_time[pc][bank] = (t + WL + 1 + T_WR > act_time[pc][bank] + T_RAS) ? t + WL + 1 + T_WR : act_time[pc][bank] + T_RAS;
          end else begin
            pre_time[pc][bank] = (t > act_time[pc][bank] + T_RAS) ? t : act_time[pc][bank] + T_RAS;
          end
        end
      end
      OP_PRE: begin
        if (!bank_open[pc][bank]) fail($sformatf("pc%0d PRE to closed bank %0d", pc, bank));
        if (t < act_time[pc][bank] + T_RAS) fail($sformatf("pc%0d PRE bank %0d tRAS", pc, bank));
        if (t < last_col_write[pc][bank] + WL + 1 + T_WR) fail($sformatf("pc%0d PRE bank %0d tWR", pc, bank));
        bank_open[pc][bank] = 1'b0;
        pre_time[pc][bank] = t;
      end
      OP_PREA: begin
        for (int b = 0; b < BANKS; b++) begin
          if (bank_open[pc][b]) begin
            if (t < act_time[pc][b] + T_RAS) fail($sformatf("pc%0d PREA bank %0d tRAS", pc, b));
            if (t < last_col_write[pc][b] + WL + 1 + T_WR) fail($sformatf("pc%0d PREA bank %0d tWR", pc, b));
            bank_open[pc][b] = 1'b0;
            pre_time[pc][b] = t;
          end
        end
        // a refresh started before a core reset keeps running through it
        if (t < refab_time[pc] + T_RFC_AB) fail($sformatf("pc%0d PREA during REFab", pc));
        for (int b = 0; b < BANKS; b++) begin
          if (t < refpb_time[pc][b] + T_RFC_PB) fail($sformatf("pc%0d PREA during REFpb of bank %0d", pc, b));
        end
        need_prea[pc] = 1'b0;
      end
      OP_REFAB: begin
        if (need_prea[pc]) fail($sformatf("pc%0d REFab before PREA after reset", pc));
        for (int b = 0; b < BANKS; b++) begin
          if (bank_open[pc][b] || t < pre_time[pc][b] + T_RP || t < refpb_time[pc][b] + T_RFC_PB) fail($sformatf("pc%0d REFab with bank %0d busy", pc, b));
        end
        if (t < refab_time[pc] + T_RFC_AB) fail($sformatf("pc%0d REFab during REFab", pc));
        refab_time[pc] = t;
        // an all-bank refresh refreshes every bank, so in per-bank mode it counts as a whole rotation
        refreshes[pc] += (refresh_mode == 1) ? BANKS : 1;
        refresh_paid(pc, (refresh_mode == 1) ? BANKS : 1);
        if (trace != 0) $display("%0d pc%0d REFab", t, pc);
        rotation_expected[pc] = 0;
        if (need_refab[pc] != 0) need_refab[pc]--;
      end
      OP_REFPB: begin
        if (need_prea[pc] || need_refab[pc]) fail($sformatf("pc%0d REFpb before the reset sequence", pc));
        if (bank_open[pc][bank] || t < pre_time[pc][bank] + T_RP || t < refpb_time[pc][bank] + T_RFC_PB || t < refab_time[pc] + T_RFC_AB) fail($sformatf("pc%0d REFpb bank %0d busy", pc, bank));
        if (bank != rotation_expected[pc]) fail($sformatf("pc%0d REFpb bank %0d out of rotation", pc, bank));
        rotation_expected[pc] = (rotation_expected[pc] + 1) % BANKS;
        refpb_time[pc][bank] = t;
        refreshes[pc]++;
        refresh_paid(pc, 1);
      end
      default: begin
        fail($sformatf("pc%0d unknown op %0d", pc, op));
      end
    endcase
  endtask

  function automatic int pick_bank(input int pc, input int previous);
    int bank;
    bank = $urandom_range(0, BANKS - 1);
    while (bank == previous) begin
      bank = $urandom_range(0, BANKS - 1);
    end
    return bank;
  endfunction

  int last_bank [2];

  // create one bundle: write buffer entry, descriptor into the calendar or the window
  task automatic create_bundle(input int lead);
    int id;
    int slot;
    int bucket;
    id = next_id;
    slot = (int'(slot_now) + lead) % 1024;
    bucket = -1;
    for (int tries = 0; tries < 8 && bucket < 0; tries++) begin
      for (int k = 0; k < 4 && bucket < 0; k++) begin
        if (!cal_valid[slot][k] && !slot_used(slot, k)) begin
          bucket = k;
        end
      end
      if (bucket < 0) begin
        slot = (slot + 1) % 1024;
      end
    end
    if (bucket < 0 || wb_free_list.size() == 0) begin
      return;
    end
    next_id++;
    b_pc[id] = id % 2;
    b_bank[id] = (last_bank[b_pc[id]] + 5) % BANKS;
    last_bank[b_pc[id]] = b_bank[id];
    b_row[id] = $urandom_range(0, 16383);
    b_col[id] = $urandom_range(0, 3);
    b_slot[id] = slot;
    b_bucket[id] = bucket;
    b_wb[id] = wb_free_list.pop_front();
    b_ecc[id] = (id % 37 == 5) ? 1 : ((id % 101 == 7) ? 2 : 0);
    b_outcome[id] = OUT_NONE;
    b_created[id] = cycle;
    b_pushed[id] = 1'b0;
    slot_bucket_taken[slot][bucket] = 1'b1;
    wb_bundle[b_wb[id]] = id;
    wb_ready_at[b_wb[id]] = cycle + 10;
    wb_pending[b_wb[id]] <= 1'b1;
    wb_owner[b_wb[id]] <= {SLOT_BITS'(slot), 2'(bucket)};
    if (trace != 0 && cycle < longint'(trace)) $display("%0d create %0d pc%0d bank %0d row %0d slot %0d bucket %0d wb %0d", cycle, id, b_pc[id], b_bank[id], b_row[id], slot, bucket, b_wb[id]);
    if (slot_fetched(slot)) begin
      late_queue.push_back(id);
    end else begin
      cal_valid[slot][bucket] = 1'b1;
      cal_id[slot][bucket] = id;
    end
  endtask

  // a bucket stays taken until the slot is fetched
  bit slot_bucket_taken [1024][4];

  function automatic bit slot_used(input int slot, input int bucket);
    return slot_bucket_taken[slot][bucket];
  endfunction

  function automatic bit slot_fetched(input int slot);
    int distance;
    int fetch_distance;
    distance = (slot - int'(slot_now) + 1024) % 1024;
    fetch_distance = (fetch_slot - int'(slot_now) + 1024) % 1024;
    return fetch_distance < 512 && distance < fetch_distance;
  endfunction

  function automatic logic [63:0] descriptor_code(input int id);
    desc_t desc;
    logic [63:0] code;
    int first;
    int second;
    desc.spare = '0;
    desc.wb_entry = ENTRY_BITS'(b_wb[id]);
    desc.meta = META_BITS'(id);
    desc.col = BUNDLE_COL_BITS'(b_col[id]);
    desc.row = ROW_BITS'(b_row[id]);
    desc.bank = BANK_BITS'(b_bank[id]);
    desc.pc = 1'(b_pc[id]);
    desc.slot = SLOT_BITS'(b_slot[id]);
    code = encode(desc);
    first = id % 64;
    second = (id * 7 + 3) % 64;
    if (second == first) begin
      second = (second + 1) % 64;
    end
    if (b_ecc[id] >= 1) begin
      code[first] = !code[first];
    end
    if (b_ecc[id] == 2) begin
      code[second] = !code[second];
    end
    return code;
  endfunction

  task automatic reset_models();
    for (int id = 0; id < next_id; id++) begin
      if (b_outcome[id] == OUT_NONE) begin
        b_outcome[id] = OUT_LOST;
      end
    end
    for (int s = 0; s < 1024; s++) begin
      for (int k = 0; k < 4; k++) begin
        cal_valid[s][k] = 1'b0;
        slot_bucket_taken[s][k] = 1'b0;
      end
    end
    late_queue.delete();
    wb_free_list.delete();
    for (int w = 0; w < WB_ENTRIES; w++) begin
      wb_free_list.push_back(w);
      wb_ready_at[w] = -1;
      wb_release_at[w] = -1;
    end
    for (int p = 0; p < 2; p++) begin
      wq_fifo[p].delete();
      wq_popped[p].delete();
      wr_beat_next[p] = 0;
      expect_valid[p] = 1'b0;
    end
    rob_free_list.delete();
    for (int r = 0; r < ROB_ENTRIES; r++) begin
      rob_free_list.push_back(r);
      rob_bundle[r] = -1;
      rob_release_at[r] = -1;
    end
    fetch_slot = (int'(slot_now) + 1) % 1024;
  endtask

  initial begin
    if (!$value$plusargs("refresh=%d", refresh_mode)) refresh_mode = 0;
    if (!$value$plusargs("slot=%d", slot_length)) slot_length = RST_SLOT_LENGTH;
    if (!$value$plusargs("bundles=%d", bundle_count)) bundle_count = 1500;
    if (!$value$plusargs("reset=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("lanedown=%d", lane_down_at)) lane_down_at = 0;
    if (!$value$plusargs("late=%d", late_percent)) late_percent = 5;
    if (!$value$plusargs("trace=%d", trace)) trace = 0;
    in_flight = 0;
    lane_down_length = 600;
    run_cycles = START_UP + bundle_count * slot_length / 4 + 3000 + ((reset_at != 0) ? START_UP : 0);
  end

  // configuration: reference set
  always_comb begin
    cfg.slot_length = 10'(slot_length);
    cfg.lookahead = 4'(LOOKAHEAD);
    cfg.refresh_per_bank = refresh_mode[0];
    cfg.t_refi = 12'(T_REFI);
    cfg.t_rfc_ab = 9'(T_RFC_AB);
    cfg.t_rfc_pb = 9'(T_RFC_PB);
    cfg.t_rcd = 6'(T_RCD);
    cfg.t_rp = 6'(T_RP);
    cfg.t_ras = 6'(T_RAS);
    cfg.t_rc = 7'(T_RC);
    cfg.t_wr = 6'(T_WR);
    cfg.t_rrd = 4'(T_RRD);
    cfg.t_faw = 6'(T_FAW);
    cfg.read_latency = 6'(RL);
    cfg.write_latency = 5'(WL);
    cfg.t_wtr = 5'(T_WTR);
    cfg.t_rtw = 6'(T_RTW);
  end

  int slot_phase;
  int gen_phase;
  bit reset_now;
  longint reset_end;

  initial begin
    errors = 0;
    cycle = 0;
    next_id = 0;
    rst = 1'b1;
    slot_now = '0;
    slot_start = 1'b0;
    slot_phase = 0;
    gen_phase = 0;
    lane_up = 2'b11;
    lane_up_last = 1'b1;
    win_push_valid = '0;
    win_push_code = '0;
    win_push_slot = '0;
    wb_pending = '0;
    wb_owner = '0;
    wq_valid = '0;
    rob_alloc_ready = 1'b0;
    rob_alloc_entry = '0;
    win_rpt_ready = 1'b1;
    refresh_origin = -1;
    last_wr_any = FAR;
    max_owed = 0;
    traffic_on = 1'b0;
    traffic_resume = START_UP;
    reset_end = 8;
    steady_first = -1;
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        act_time[p][b] = FAR;
        pre_time[p][b] = FAR;
        refpb_time[p][b] = FAR;
        last_col_write[p][b] = FAR;
        bank_open[p][b] = 1'b0;
        burst_beat[p][b] = 0;
      end
      refab_time[p] = FAR;
      for (int k = 0; k < 4; k++) begin
        act_history[p][k] = FAR;
      end
      act_history_next[p] = 0;
      last_act[p] = FAR;
      last_wr[p] = FAR;
      last_rd[p] = FAR;
      refreshes[p] = 0;
      refresh_debt[p] = 0;
      rotation_expected[p] = 0;
      need_prea[p] = 1'b1;
      need_refab[p] = 8;
      last_bank[p] = 0;
    end
    reset_models();
  end

  // one clock of the whole bench
  always @(posedge clk) begin
    cycle <= cycle + 1;

    // reset, at the start and once in mid-traffic
    if (cycle == reset_end) begin
      rst <= 1'b0;
      need_prea[0] = 1'b1;
      need_prea[1] = 1'b1;
      need_refab[0] = 8;
      need_refab[1] = 8;
    end
    if (reset_at != 0 && cycle == longint'(reset_at)) begin
      rst <= 1'b1;
      reset_now = 1'b1;
      reset_end = cycle + 8;
      reset_models();
      wb_pending <= '0;
      wq_valid <= '0;
      rob_alloc_ready <= 1'b0;
      win_push_valid <= '0;
      traffic_resume = cycle + START_UP;
      traffic_on = 1'b0;
    end

    // slot time base
    slot_start <= 1'b0;
    if (slot_phase == slot_length - 1) begin
      slot_phase <= 0;
      slot_now <= slot_now + 10'd1;
      slot_start <= 1'b1;
      for (int k = 0; k < 4; k++) begin
        slot_bucket_taken[(int'(slot_now) + 1000) % 1024][k] = 1'b0;
      end
    end else begin
      slot_phase <= slot_phase + 1;
    end

    // lane episode
    if (lane_down_at != 0 && cycle == longint'(lane_down_at)) begin
      lane_up[1] <= 1'b0;
    end
    if (lane_down_at != 0 && cycle == longint'(lane_down_at + lane_down_length)) begin
      lane_up[1] <= 1'b1;
    end
    lane_up_last <= lane_up[1];

    // the DRAM sees every command, also those still leaving in the cycles after reset is asserted
    for (int p = 0; p < 2; p++) begin
      if (cmd_valid[p]) begin
        check_command(p, cmd_op[p], int'(cmd_bank[p]), int'(cmd_row[p]), int'(cmd_col[p]));
      end
    end
    if (rst && cycle > reset_end - 5) begin
      for (int p = 0; p < 2; p++) begin
        if (cmd_valid[p]) fail("command during reset");
      end
    end

    if (!rst && !reset_now) begin
      check_pins();
      write_buffer_step();
      reorder_step();
      report_step();
      calendar_step();
      owed_check();
      if (cycle == traffic_resume && next_id < bundle_count) begin
        traffic_on = 1'b1;
      end
      if (traffic_on) begin
        gen_phase = gen_phase + 4;
        if (gen_phase >= slot_length) begin
          gen_phase = gen_phase - slot_length;
          create_bundle(($urandom_range(0, 99) < late_percent) ? 3 : LEAD_SLOTS);
          if (next_id >= bundle_count) begin
            traffic_on = 1'b0;
          end
        end
      end
      if (int'(win_free) > DEPTH) fail($sformatf("window free count %0d", win_free));
      if (DEPTH - int'(win_free) > max_occupancy) begin
        max_occupancy = DEPTH - int'(win_free);
      end
    end
    reset_now = 1'b0;

    if (cycle > longint'(run_cycles)) begin
      finish_run();
    end
  end

  // issue ports against the pins one cycle later
  int trace;

  task automatic check_pins();
    if (trace != 0 && cycle < longint'(trace)) begin
      for (int p = 0; p < 2; p++) begin
        if (cmd_valid[p]) $display("%0d pc%0d op %0d bank %0d row %0d col %0d", cycle, p, cmd_op[p], cmd_bank[p], cmd_row[p], cmd_col[p]);
      end
    end

    for (int p = 0; p < 2; p++) begin
      if (!cmd_valid[p] && expect_valid[p]) begin
        fail($sformatf("pc%0d issued column missing at the pins", p));
      end
      expect_valid[p] = 1'b0;
    end

    // issues of this cycle are due at the pins next cycle
    if (wr_issue_valid) begin
      int p;
      int id;
      p = int'(wr_issue_pc);
      id = wb_bundle[wr_issue_entry];
      if (wq_popped[p].size() == 0 || wq_popped[p][0] != int'(wr_issue_entry)) fail($sformatf("pc%0d write of entry %0d out of order", p, wr_issue_entry));
      if (int'(wr_issue_beat) != wr_beat_next[p]) fail($sformatf("pc%0d write beat %0d, expected %0d", p, wr_issue_beat, wr_beat_next[p]));
      expect_valid[p] = 1'b1;
      expect_write[p] = 1'b1;
      expect_last[p] = wr_issue_last;
      expect_bank[p] = b_bank[id];
      expect_col[p] = b_col[id] * 8 + int'(wr_issue_beat);
      expect_bundle[p] = id;
      wr_beat_next[p] = (wr_beat_next[p] + 1) % 8;
      if (wr_issue_last != (wr_issue_beat == 3'd7)) fail("write last flag");
      if (wr_issue_last) begin
        void'(wq_popped[p].pop_front());
        b_written[id] = cycle;
        writes_done++;
        wb_release_at[wr_issue_entry] = cycle + WL + 4;
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (rd_issue_valid[p]) begin
        int r;
        int id;
        r = int'(rd_issue_entry[p]);
        id = rob_bundle[r];
        if (id < 0) begin
          fail($sformatf("pc%0d read to unallocated reorder entry %0d", p, r));
        end else begin
          if (b_pc[id] != p) fail($sformatf("bundle %0d read on the wrong lane", id));
          if (int'(rd_issue_beat[p]) != rob_beat_next[r]) fail($sformatf("bundle %0d read beat %0d, expected %0d", id, rd_issue_beat[p], rob_beat_next[r]));
          if (expect_valid[p]) fail($sformatf("pc%0d read and write issued together", p));
          if (p == 1 && !lane_up_last) fail("read issued on a lane that was down");
          expect_valid[p] = 1'b1;
          expect_write[p] = 1'b0;
          expect_last[p] = rd_issue_beat[p] == 3'd7;
          expect_bank[p] = b_bank[id];
          expect_col[p] = b_col[id] * 8 + int'(rd_issue_beat[p]);
          expect_bundle[p] = id;
          rob_beat_next[r]++;
          if (rob_beat_next[r] == 8) begin
            b_read[id] = cycle;
            if (b_outcome[id] != OUT_NONE) fail($sformatf("bundle %0d read after its outcome %0d", id, b_outcome[id]));
            b_outcome[id] = OUT_READ;
            reads_done++;
            rob_release_at[r] = cycle + 40;
            if (cycle > 3000 && cycle < longint'(run_cycles) - 3000) begin
              if (steady_first < 0) steady_first = cycle;
              steady_last = cycle;
              steady_reads++;
            end
            latency_sum += cycle - b_written[id];
            latency_count++;
          end
        end
      end
    end
  endtask

  task automatic write_buffer_step();
    // queue heads, refilled like the write buffer's
    for (int p = 0; p < 2; p++) begin
      if (wq_pop[p]) begin
        if (!wq_valid[p]) fail($sformatf("pc%0d pop of an empty write queue", p));
        wq_popped[p].push_back(int'(wq_entry[p]));
      end
      if (!wq_valid[p] || wq_pop[p]) begin
        if (wq_fifo[p].size() != 0) begin
          int w;
          w = wq_fifo[p].pop_front();
          wq_valid[p] <= 1'b1;
          wq_entry[p] <= ENTRY_BITS'(w);
          wq_bank[p] <= BANK_BITS'(b_bank[wb_bundle[w]]);
          wq_row[p] <= ROW_BITS'(b_row[wb_bundle[w]]);
          wq_col[p] <= BUNDLE_COL_BITS'(b_col[wb_bundle[w]]);
        end else begin
          wq_valid[p] <= 1'b0;
        end
      end
    end
    for (int w = 0; w < WB_ENTRIES; w++) begin
      if (wb_ready_at[w] == cycle) begin
        wq_fifo[b_pc[wb_bundle[w]]].push_back(w);
        wb_ready_at[w] = -1;
      end
      if (wb_release_at[w] == cycle) begin
        wb_free_list.push_back(w);
        wb_release_at[w] = -1;
      end
    end
    // pending clears one cycle after the registered last write, as in the write buffer
    if (clear_pending_next) begin
      wb_pending[clear_pending_entry] <= 1'b0;
    end
    clear_pending_next = wr_issue_valid && wr_issue_last;
    clear_pending_entry = int'(wr_issue_entry);
  endtask

  task automatic reorder_step();
    if (rob_alloc_take) begin
      int id;
      if (!rob_alloc_ready) fail("reorder take without an offer");
      id = int'(rob_alloc_meta);
      if (id >= next_id) begin
        fail("reorder take for an unknown bundle");
      end else begin
        if (int'(rob_alloc_slot) != b_slot[id]) fail($sformatf("bundle %0d allocated with slot %0d", id, rob_alloc_slot));
        if (((int'(rob_alloc_slot) - int'(slot_now) + 1024) % 1024) >= 512) fail($sformatf("bundle %0d allocated after its slot", id));
        rob_bundle[rob_alloc_entry] = id;
        rob_beat_next[rob_alloc_entry] = 0;
      end
    end
    for (int r = 0; r < ROB_ENTRIES; r++) begin
      if (rob_release_at[r] == cycle) begin
        rob_bundle[r] = -1;
        rob_release_at[r] = -1;
        rob_free_list.push_back(r);
      end
    end
    // reads cut by a lane going down are lost in flight
    if (lane_up[1] && !lane_up_last) begin
      for (int r = 0; r < ROB_ENTRIES; r++) begin
        if (rob_bundle[r] >= 0 && rob_beat_next[r] < 8 && rob_release_at[r] < 0 && b_pc[rob_bundle[r]] == 1 && rob_beat_next[r] > 0) begin
          b_outcome[rob_bundle[r]] = OUT_CUT;
          rob_release_at[r] = cycle + 2;
        end
      end
    end
    if (!rob_alloc_ready || rob_alloc_take) begin
      if (rob_free_list.size() != 0) begin
        rob_alloc_ready <= 1'b1;
        rob_alloc_entry <= ENTRY_BITS'(rob_free_list.pop_front());
      end else begin
        rob_alloc_ready <= 1'b0;
      end
    end
  endtask

  task automatic report_step();
    if (win_rpt_valid && win_rpt_ready) begin
      int id;
      if (win_rpt.kind == EG_DROP) begin
        bit found;
        found = 1'b0;
        if (win_rpt.data[3:0] != RSN_ECC_DOUBLE || win_rpt.meta != '0 || !win_rpt.error) fail("drop report format");
        for (int k = 0; k < next_id && !found; k++) begin
          if (b_ecc[k] == 2 && b_outcome[k] == OUT_NONE && b_slot[k] == int'(win_rpt.slot)) begin
            b_outcome[k] = OUT_ECC;
            found = 1'b1;
          end
        end
        if (!found) fail($sformatf("unexpected ECC drop for slot %0d", win_rpt.slot));
        ecc_reports++;
      end else if (win_rpt.kind == EG_BUNDLE && win_rpt.error) begin
        id = int'(win_rpt.meta);
        if (id >= next_id) begin
          fail("report for an unknown bundle");
        end else begin
          if (b_outcome[id] != OUT_NONE) fail($sformatf("bundle %0d reported after outcome %0d", id, b_outcome[id]));
          if (int'(win_rpt.slot) != b_slot[id]) fail($sformatf("bundle %0d reported with slot %0d", id, win_rpt.slot));
          if (win_rpt.data[3:0] == RSN_LATE) begin
            b_outcome[id] = OUT_LATE;
            late_reports++;
          end else if (win_rpt.data[3:0] == RSN_LANE_DOWN) begin
            if (b_pc[id] != 1 || lane_down_at == 0) fail($sformatf("bundle %0d reported lane down", id));
            b_outcome[id] = OUT_LANE;
            lane_reports++;
          end else begin
            fail("release reason");
          end
        end
      end else begin
        fail("report kind");
      end
    end
    win_rpt_ready <= $urandom_range(0, 3) != 0;
    if (ecc_corrected_pulse) corrected_pulses++;
    if (ecc_uncorrectable_pulse) uncorrectable_pulses++;
    if (win_drop_pulse) drop_pulses++;
  endtask

  // fetches in slot order while the window has room for four, late inserts one at a time
  int in_flight;

  task automatic calendar_step();
    int distance;
    int room;
    logic [BUCKETS-1:0] mask;
    win_push_valid <= '0;
    room = int'(win_free) - in_flight;
    in_flight = 0;
    distance = (fetch_slot - int'(slot_now) + 1024) % 1024;
    if ((distance <= LOOKAHEAD || distance >= 512) && room >= 4) begin
      mask = '0;
      for (int k = 0; k < 4; k++) begin
        if (cal_valid[fetch_slot][k]) begin
          int id;
          id = cal_id[fetch_slot][k];
          mask[k] = 1'b1;
          win_push_code[k] <= descriptor_code(id);
          b_pushed[id] = 1'b1;
          cal_valid[fetch_slot][k] = 1'b0;
        end
      end
      win_push_valid <= mask;
      in_flight = $countones(mask);
      win_push_slot <= SLOT_BITS'(fetch_slot);
      fetch_slot = (fetch_slot + 1) % 1024;
    end else if (late_queue.size() != 0 && room >= 1) begin
      int id;
      id = late_queue.pop_front();
      win_push_valid <= BUCKETS'(1 << b_bucket[id]);
      in_flight = 1;
      win_push_code[b_bucket[id]] <= descriptor_code(id);
      win_push_slot <= SLOT_BITS'(b_slot[id]);
      b_pushed[id] = 1'b1;
    end
  endtask

  // the DRAM's refresh debt, kept through a core reset; refreshes beyond it are pulled in, at most
  // eight, and the debt is checked once the start-up refresh has been paid
  function automatic void refresh_paid(input int pc, input int count);
    refresh_debt[pc] -= count;
    if (refresh_debt[pc] < -8) refresh_debt[pc] = -8;
  endfunction

  task automatic owed_check();
    int interval;
    if (refresh_origin < 0) begin
      return;
    end
    interval = (refresh_mode == 1) ? T_REFI / 16 : T_REFI;
    while (cycle >= refresh_next) begin
      refresh_debt[0]++;
      refresh_debt[1]++;
      refresh_next += interval;
    end
    for (int p = 0; p < 2; p++) begin
      if (need_refab[p] != 0) continue;
      if (refresh_debt[p] > max_owed) max_owed = refresh_debt[p];
      if (refresh_debt[p] > 8) begin
        fail($sformatf("pc%0d owes %0d refreshes", p, refresh_debt[p]));
        refresh_debt[p] = 8;
      end
    end
  endtask

  task automatic finish_run();
    int counts [7];
    int expected_corrected;
    for (int k = 0; k < 7; k++) counts[k] = 0;
    expected_corrected = 0;
    for (int id = 0; id < next_id; id++) begin
      counts[b_outcome[id]]++;
      if (b_outcome[id] == OUT_NONE) begin
        fail($sformatf("bundle %0d (pc%0d slot %0d ecc %0d) has no outcome", id, b_pc[id], b_slot[id], b_ecc[id]));
      end
      if (b_ecc[id] == 2 && b_outcome[id] != OUT_ECC && b_outcome[id] != OUT_LOST) fail($sformatf("bundle %0d with two flips not dropped", id));
      if (b_ecc[id] == 1 && b_pushed[id] && b_outcome[id] != OUT_LOST) expected_corrected++;
      if (b_outcome[id] == OUT_LATE && lane_down_at == 0 && b_slot[id] >= 0 && late_percent == 0) fail($sformatf("bundle %0d late", id));
    end
    if (reset_at == 0 && corrected_pulses != expected_corrected) fail($sformatf("%0d corrected pulses, expected %0d", corrected_pulses, expected_corrected));
    if (uncorrectable_pulses != ecc_reports || drop_pulses != ecc_reports) fail("uncorrectable or drop pulses differ from the drop reports");
    if (reset_at == 0 && lane_down_at == 0 && counts[OUT_LATE] != 0) fail($sformatf("%0d bundles late", counts[OUT_LATE]));
    $display("bundles %0d: read %0d, late %0d, lane down %0d, cut %0d, ecc drop %0d, lost to reset %0d", next_id, counts[OUT_READ], counts[OUT_LATE], counts[OUT_LANE], counts[OUT_CUT], counts[OUT_ECC], counts[OUT_LOST]);
    $display("writes %0d, corrected pulses %0d, max window occupancy %0d, max refreshes owed %0d, refreshes %0d/%0d", writes_done, corrected_pulses, max_occupancy, max_owed, refreshes[0], refreshes[1]);
    if (steady_reads > 1) begin
      $display("steady reads %0d over %0d cycles: %0.2f cycles per bundle, mean write-to-read %0d cycles", steady_reads, steady_last - steady_first, real'(steady_last - steady_first) / real'(steady_reads - 1), latency_sum / latency_count);
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL with %0d errors", errors);
    end
    $finish;
  endtask

endmodule
