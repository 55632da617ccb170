module vtm_pc_scheduler
  import vtm_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic clk,
  input  logic rst,

  // timing set, prepared by the picker
  input  logic refresh_per_bank,
  input  logic [11:0] refresh_interval_m1,
  input  logic [6:0] trc_m1,
  input  logic [5:0] tras_m1,
  input  logic [5:0] trp,
  input  logic [5:0] trp_m1,
  input  logic [5:0] trcd_m1,
  input  logic [8:0] rfc_ab_m1,
  input  logic [8:0] rfc_pb_m1,
  input  logic refresh_edge_ok,
  input  logic [3:0] act_gap_m1,
  input  logic [5:0] faw_m1,
  input  logic [5:0] wtr_load,
  input  logic [5:0] rtw_m1,
  input  logic [6:0] write_close,
  input  logic [6:0] close_extra,
  input  logic read_hold,
  input  logic write_hold,

  // time base
  input  logic [SLOT_BITS-1:0] slot_now,
  input  logic slot_start,

  // rounds
  input  logic role_write,
  input  logic turn,
  output logic has_write,
  output logic has_read,
  output logic round_full,
  output logic blocked,
  output logic refreshing,
  output logic read_first,
  output logic read_urgent,
  input  logic other_refreshing,
  output logic refresh_claim,
  input  logic other_due,

  input  logic lane_up,

  // window candidate and entry handshakes
  input  logic cand_valid,
  input  logic [ENTRY_BITS-1:0] cand_index,
  input  logic [BANK_BITS-1:0] cand_bank,
  input  logic [ROW_BITS-1:0] cand_row,
  input  logic [BUNDLE_COL_BITS-1:0] cand_col,
  input  logic [SLOT_BITS-1:0] cand_slot,
  input  logic [META_BITS-1:0] cand_meta,
  input  logic read_work,
  output logic [BANKS-1:0] bank_soon,
  output logic take,
  output logic [ENTRY_BITS-1:0] take_index,
  output logic release_entry,
  output logic [ENTRY_BITS-1:0] release_index,
  output logic give_back,
  output logic [ENTRY_BITS-1:0] give_back_index,

  // write queue head
  input  logic wq_valid,
  input  logic [ENTRY_BITS-1:0] wq_entry,
  input  logic [BANK_BITS-1:0] wq_bank,
  input  logic [ROW_BITS-1:0] wq_row,
  input  logic [BUNDLE_COL_BITS-1:0] wq_col,
  output logic wq_pop,

  // reorder buffer offer
  input  logic rob_ready,
  input  logic [ENTRY_BITS-1:0] rob_entry,
  output logic [SLOT_BITS-1:0] start_slot,
  output logic [META_BITS-1:0] start_meta,

  // shared buses
  output logic want_read_start,
  output logic want_write_start,
  input  logic grant_read_start,
  input  logic grant_write_start,
  input  logic other_read_start,
  input  logic other_write_start,

  // command of this cycle
  output logic cmd_valid,
  output logic [3:0] cmd_op,
  output logic [BANK_BITS-1:0] cmd_bank,
  output logic [ROW_BITS-1:0] cmd_row,
  output logic [COL_BITS-1:0] cmd_col,
  output logic cmd_read,
  output logic cmd_write,
  output logic cmd_last,
  output logic [ENTRY_BITS-1:0] cmd_entry,
  output logic [2:0] cmd_beat
);

  localparam int CONTEXTS = 4;
  localparam int ROUND_MAX = 8;
  localparam int STALL_LIMIT = 24;
  localparam logic [3:0] REFRESH_LIMIT = 4'd8;
  localparam logic [3:0] REFRESH_FORCE = 4'd8;
  localparam logic [7:0] WRITE_AGE_LIMIT = 8'd72;
  localparam logic [SLOT_BITS-1:0] NEAR_SLOTS = SLOT_BITS'(1);
  localparam logic [11:0] REFRESH_LEAD = 12'd1024;
  localparam logic [11:0] REFRESH_DRAIN = 12'd192;
  localparam logic [3:0] REFRESH_EARLY = 4'd6;

  typedef enum logic [1:0] {
    INIT_PRECHARGE,
    INIT_REFRESH,
    RUN
  } phase_t;

  phase_t state;
  logic run;
  logic [3:0] init_refreshes;

  // bank timers
  logic [BANKS-1:0] bank_act;
  logic [BANKS-1:0] bank_close;
  logic [BANKS-1:0] bank_auto_pre;
  logic [BANKS-1:0] bank_reopen;
  logic [BANKS-1:0] bank_mark_pre;
  logic [BANKS-1:0] bank_pre;
  logic [BANKS-1:0] bank_refpb;
  logic bank_prea;
  logic bank_refab;
  logic [8:0] close_wait;
  logic [BANKS-1:0][8:0] act_wait;
  logic [BANKS-1:0][6:0] pre_wait;
  logic [BANKS-1:0] act_ok;
  logic [BANKS-1:0] act_soon;
  logic [BANKS-1:0] pre_ok;
  logic [BANKS-1:0] need_pre;

  vtm_bank_timers u_banks (
    .clk(clk),
    .rst(rst),
    .trc_m1(trc_m1),
    .tras_m1(tras_m1),
    .trp(trp),
    .trp_m1(trp_m1),
    .rfc_ab_m1(rfc_ab_m1),
    .rfc_pb_m1(rfc_pb_m1),
    .close_extra(close_extra),
    .act(bank_act),
    .close(bank_close),
    .close_wait(close_wait),
    .auto_pre(bank_auto_pre),
    .reopen(bank_reopen),
    .mark_pre(bank_mark_pre),
    .pre(bank_pre),
    .prea(bank_prea),
    .refab(bank_refab),
    .refpb(bank_refpb),
    .act_wait(act_wait),
    .pre_wait(pre_wait),
    .act_ok(act_ok),
    .act_soon(act_soon),
    .pre_ok(pre_ok),
    .need_pre(need_pre)
  );

  function automatic logic [BANKS-1:0] one_hot(input logic [BANK_BITS-1:0] bank);
    logic [BANKS-1:0] result;
    result = '0;
    result[bank] = 1'b1;
    return result;
  endfunction

  logic act_write;

  // write queue head, registered here and ignored briefly after a pop; the pop itself leaves
  // from a register, since the head it names stays put until the write buffer sees it
  logic head_valid;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [BANK_BITS-1:0] head_bank;
  logic [ROW_BITS-1:0] head_row;
  logic [BUNDLE_COL_BITS-1:0] head_col;
  logic [1:0] pop_hold;
  logic store_fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      pop_hold <= 2'd0;
      wq_pop <= 1'b0;
    end else begin
      head_valid <= wq_valid;
      wq_pop <= store_fill;
      if (store_fill) begin
        pop_hold <= 2'd3;
      end else if (pop_hold != 2'd0) begin
        pop_hold <= pop_hold - 2'd1;
      end
    end
    head_entry <= wq_entry;
    head_bank <= wq_bank;
    head_row <= wq_row;
    head_col <= wq_col;
  end

  // write store: the queue head moves into a few slots kept in arrival order, and the oldest
  // whose bank is nearly ready is activated, so a bank under refresh or tRC holds up only its
  // own bundle
  localparam int STORE = 4;

  logic [STORE-1:0] store_valid;
  logic [STORE-1:0][ENTRY_BITS-1:0] store_entry;
  logic [STORE-1:0][BANK_BITS-1:0] store_bank;
  logic [STORE-1:0][ROW_BITS-1:0] store_row;
  logic [STORE-1:0][BUNDLE_COL_BITS-1:0] store_col;
  logic [STORE-1:0] store_soon;
  logic [STORE-1:0] store_keep;
  logic [STORE-1:0] store_next_valid;
  logic [STORE-1:0][ENTRY_BITS-1:0] store_next_entry;
  logic [STORE-1:0][BANK_BITS-1:0] store_next_bank;
  logic [STORE-1:0][ROW_BITS-1:0] store_next_row;
  logic [STORE-1:0][BUNDLE_COL_BITS-1:0] store_next_col;
  logic [STORE-1:0] store_take;
  logic store_any;
  logic store_rotation;
  logic [BANKS-1:0] bank_soon_raw;
  logic [STORE-1:0] pick_one_hot;

  // the pick is registered, so it is dropped for a cycle whenever the store changes under it
  logic pick_valid;
  logic [STORE-1:0] pick_slot;
  logic [ENTRY_BITS-1:0] pick_entry;
  logic [BANK_BITS-1:0] pick_bank;
  logic [ROW_BITS-1:0] pick_row;
  logic [BUNDLE_COL_BITS-1:0] pick_col;
  logic write_ready;

  assign store_any = |store_valid;
  assign store_fill = head_valid && pop_hold == 2'd0 && !store_valid[STORE-1];
  assign store_take = act_write ? pick_slot : '0;
  assign write_ready = pick_valid;

  for (genvar slot = 0; slot < STORE; slot++) begin : g_store_soon
    assign store_soon[slot] = store_valid[slot] && bank_soon_raw[store_bank[slot]];
  end

  assign pick_one_hot = store_soon & ~(store_soon - 1'b1);

  // compaction: a slot keeps its bundle or takes the one above it when a slot below is taken,
  // and the head fills the first slot left empty
  always_comb begin
    logic [2:0] count;
    store_next_valid = '0;
    store_next_entry = store_entry;
    store_next_bank = store_bank;
    store_next_row = store_row;
    store_next_col = store_col;
    count = '0;
    for (int slot = 0; slot < STORE; slot++) begin
      store_keep[slot] = store_valid[slot] && !store_take[slot];
    end
    for (int slot = 0; slot < STORE; slot++) begin
      if (store_keep[slot]) begin
        store_next_valid[count] = 1'b1;
        store_next_entry[count] = store_entry[slot];
        store_next_bank[count] = store_bank[slot];
        store_next_row[count] = store_row[slot];
        store_next_col[count] = store_col[slot];
        count = count + 3'd1;
      end
    end
    if (store_fill && count < 3'(STORE)) begin
      store_next_valid[count] = 1'b1;
      store_next_entry[count] = head_entry;
      store_next_bank[count] = head_bank;
      store_next_row[count] = head_row;
      store_next_col[count] = head_col;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid <= '0;
      pick_valid <= 1'b0;
      pick_slot <= '0;
    end else begin
      store_valid <= store_next_valid;
      pick_valid <= |pick_one_hot && !act_write && !store_fill;
      pick_slot <= pick_one_hot;
    end
    store_entry <= store_next_entry;
    store_bank <= store_next_bank;
    store_row <= store_next_row;
    store_col <= store_next_col;
    for (int slot = 0; slot < STORE; slot++) begin
      if (pick_one_hot[slot]) begin
        pick_entry <= store_entry[slot];
        pick_bank <= store_bank[slot];
        pick_row <= store_row[slot];
        pick_col <= store_col[slot];
      end
    end
  end

  // activated bundles waiting for their burst, in activate order
  logic [CONTEXTS-1:0] ctx_write;
  logic [CONTEXTS-1:0][BANK_BITS-1:0] ctx_bank;
  logic [CONTEXTS-1:0][BUNDLE_COL_BITS-1:0] ctx_col;
  logic [CONTEXTS-1:0][ENTRY_BITS-1:0] ctx_entry;
  logic [CONTEXTS-1:0][SLOT_BITS-1:0] ctx_slot;
  logic [CONTEXTS-1:0][META_BITS-1:0] ctx_meta;
  logic [CONTEXTS-1:0][5:0] ctx_rcd;
  logic [CONTEXTS-1:0] ctx_rcd_ok;
  logic [CONTEXTS-1:0] ctx_passed;
  logic [1:0] ctx_head;
  logic [1:0] ctx_tail;
  logic [2:0] ctx_count;
  logic [1:0] head_age;

  logic first_write;
  logic [BANK_BITS-1:0] first_bank;
  logic [BUNDLE_COL_BITS-1:0] first_col;
  logic [ENTRY_BITS-1:0] first_entry;
  logic first_rcd_ok;
  logic first_passed;
  logic first_valid;
  logic ctx_full;

  assign first_write = ctx_write[ctx_head];
  assign first_bank = ctx_bank[ctx_head];
  assign first_col = ctx_col[ctx_head];
  assign first_entry = ctx_entry[ctx_head];
  assign first_rcd_ok = ctx_rcd_ok[ctx_head];
  assign first_passed = ctx_passed[ctx_head];
  assign first_valid = ctx_count != 3'd0;
  assign ctx_full = ctx_count == 3'(CONTEXTS);
  assign start_slot = ctx_slot[ctx_head];
  assign start_meta = ctx_meta[ctx_head];

  // precharge bound of the first bundle's bank, two cycles old at its use
  logic [8:0] first_act_wait;
  logic [6:0] first_pre_bound;
  logic [6:0] close_floor;

  assign close_floor = first_write ? write_close : 7'd7;

  always_ff @(posedge clk) begin
    first_act_wait <= act_wait[first_bank];
    if (pre_wait[first_bank] > close_floor) begin
      first_pre_bound <= pre_wait[first_bank];
    end else begin
      first_pre_bound <= close_floor;
    end
  end

  logic [8:0] close_by_pre;

  assign close_by_pre = {2'b00, first_pre_bound} + {3'b000, trp};

  always_ff @(posedge clk) begin
    if (close_by_pre > first_act_wait) begin
      close_wait <= close_by_pre;
    end else begin
      close_wait <= first_act_wait;
    end
  end

  // column burst in progress
  logic engine_busy;
  logic [2:0] engine_beat;
  logic engine_write;
  logic [BANK_BITS-1:0] engine_bank;
  logic [BUNDLE_COL_BITS-1:0] engine_col;
  logic [ENTRY_BITS-1:0] engine_entry;
  logic engine_cut;
  logic engine_issue;

  assign engine_cut = engine_busy && !engine_write && !lane_up;
  assign engine_issue = engine_busy && !engine_cut;

  // command spacing, registered ready flags
  logic [3:0] rrd_wait;
  logic rrd_ok;
  logic [3:0][5:0] faw_wait;
  logic [3:0] faw_oldest;
  logic faw_ok;
  logic [5:0] wtr_wait;
  logic wtr_ok;
  logic [5:0] rtw_wait;
  logic rtw_ok;
  logic [3:0] read_bus_wait;
  logic read_bus_ok;
  logic [3:0] write_bus_wait;
  logic write_bus_ok;

  // refresh
  logic [11:0] refresh_tick;
  logic [3:0] owed;
  logic [BANK_BITS-1:0] rotation;
  logic [8:0] refab_busy;
  logic refresh_force;
  logic refresh_late;
  logic refresh_urgent;
  logic [1:0] refresh_hold;
  logic [1:0] act_hold;
  logic [BANKS-1:0] recent_act;
  logic [BANKS-1:0] last_act;
  logic refpb_urgent;
  logic refab_want;
  logic refpb_want;
  logic act_block_all;
  logic [BANKS-1:0] act_block_bank;
  logic refresh_due;
  logic refresh_clear;
  logic claim_turn;
  logic [SLOT_BITS-1:0] cand_distance;
  logic read_near;
  logic [2:0] cand_seen;
  logic [5:0] read_bank_age;
  logic [BANKS-1:0] read_banks;
  logic [BANKS-1:0] read_banks_last;
  logic [7:0] write_quiet;
  logic [2:0] read_settle;

  // pending precharge of a bank left open
  logic [BANKS-1:0] pre_pick;
  logic pre_pick_valid;
  logic pre_last;

  // round and the kind of bundle activated now; a channel whose own role has no work
  // takes the other kind rather than stand idle
  logic [3:0] round_count;
  logic [4:0] stall_count;
  logic mode_write;

  // choice of this cycle
  logic burst_start;
  logic read_start;
  logic write_start;
  logic abandon;
  logic act_common;
  logic act_read_ready;
  logic act_write_ready;
  logic act_first;
  logic burst_ready;
  logic act_read;
  logic act_any;
  logic pre_issue;
  logic prea_issue;
  logic refab_issue;
  logic refpb_issue;
  logic [BANKS-1:0] act_ready;

  assign run = state == RUN;
  assign act_ready = act_ok & ~act_block_bank;

  // an activate goes ahead of a burst while fewer than three bundles are activated, so the
  // activates stay far enough ahead of their bursts to hide tRCD
  assign act_first = act_read_ready || act_write_ready;
  assign burst_ready = run && first_valid && !engine_busy && first_rcd_ok && head_age[1] && !(act_first && ctx_count <= 3'd2) && !refpb_urgent;
  assign want_read_start = burst_ready && !first_write && lane_up && wtr_ok && read_bus_ok && !first_passed && rob_ready && !read_hold && !slot_start;
  assign want_write_start = burst_ready && first_write && rtw_ok && write_bus_ok && !write_hold;
  assign read_start = grant_read_start;
  assign write_start = grant_write_start;
  assign burst_start = read_start || write_start;

  // a read left waiting on a lane that went down, or past its slot, goes back to the window
  assign abandon = first_valid && !first_write && (!lane_up || first_passed) && head_age[1];

  assign act_common = run && !engine_busy && rrd_ok && faw_ok && !ctx_full && !act_block_all && !refpb_urgent;
  assign act_read_ready = act_common && !mode_write && cand_valid && lane_up && act_ready[cand_bank];
  assign act_write_ready = act_common && mode_write && write_ready && act_ready[pick_bank];
  assign act_read = act_read_ready && !burst_start;
  assign act_write = act_write_ready && !burst_start;
  assign act_any = act_read || act_write;

  assign pre_issue = run && !engine_busy && !burst_start && !act_any && !refpb_urgent && pre_pick_valid && !pre_last;
  // a refresh started just before a core reset may still be running, with a tRFC as long as the
  // register allows, so PREA waits until every activate timer, loaded with that maximum, has run out
  assign prea_issue = state == INIT_PRECHARGE && &act_ok && refresh_hold == 2'd0;
  assign refab_issue = (state == INIT_REFRESH && &act_ok && refresh_hold == 2'd0) || (run && refab_want && refresh_due && !engine_busy && !burst_start && !act_any && !pre_issue && refresh_hold == 2'd0 && act_hold == 2'd0);
  // a per-bank refresh at its limit goes ahead of bursts and activates; it only waits for an
  // activate of its own bank in the last two cycles, which its registered idle flag has missed
  assign refpb_urgent = run && refresh_per_bank && refresh_force && refpb_want && !engine_busy && refresh_hold == 2'd0 && !recent_act[rotation];
  assign refpb_issue = refpb_urgent || (run && refpb_want && !engine_busy && !burst_start && !act_any && !pre_issue && refresh_hold == 2'd0 && act_hold == 2'd0);

  // window and write queue handshakes
  assign take = act_read;
  assign take_index = cand_index;
  assign release_entry = read_start;
  assign release_index = first_entry;
  assign give_back = abandon;
  assign give_back_index = first_entry;

  // bank events
  assign bank_act = (act_read ? one_hot(cand_bank) : '0) | (act_write ? one_hot(pick_bank) : '0);
  assign bank_close = burst_start ? one_hot(first_bank) : '0;
  assign bank_auto_pre = (engine_issue && engine_beat == 3'd7) ? one_hot(engine_bank) : '0;
  assign bank_reopen = engine_cut ? one_hot(engine_bank) : '0;
  assign bank_mark_pre = (engine_cut ? one_hot(engine_bank) : '0) | (abandon ? one_hot(first_bank) : '0);
  assign bank_pre = pre_issue ? pre_pick : '0;
  assign bank_prea = prea_issue;
  assign bank_refab = refab_issue;
  assign bank_refpb = refpb_issue ? one_hot(rotation) : '0;

  // command fields
  always_comb begin
    cmd_valid = 1'b1;
    cmd_op = OP_NOP;
    cmd_bank = '0;
    cmd_row = '0;
    cmd_col = '0;
    cmd_read = 1'b0;
    cmd_write = 1'b0;
    cmd_last = 1'b0;
    cmd_entry = '0;
    cmd_beat = '0;
    if (engine_issue) begin
      cmd_bank = engine_bank;
      cmd_col = {engine_col, engine_beat};
      cmd_entry = engine_entry;
      cmd_beat = engine_beat;
      cmd_last = engine_beat == 3'd7;
      cmd_read = !engine_write;
      cmd_write = engine_write;
      if (engine_write) begin
        cmd_op = cmd_last ? OP_WRA : OP_WR;
      end else begin
        cmd_op = cmd_last ? OP_RDA : OP_RD;
      end
    end else if (burst_start) begin
      cmd_bank = first_bank;
      cmd_col = {first_col, 3'd0};
      cmd_entry = first_write ? first_entry : rob_entry;
      cmd_read = !first_write;
      cmd_write = first_write;
      cmd_op = first_write ? OP_WR : OP_RD;
    end else if (act_read) begin
      cmd_op = OP_ACT;
      cmd_bank = cand_bank;
      cmd_row = cand_row;
    end else if (act_write) begin
      cmd_op = OP_ACT;
      cmd_bank = pick_bank;
      cmd_row = pick_row;
    end else if (pre_issue) begin
      cmd_op = OP_PRE;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (pre_pick[bank]) begin
          cmd_bank = BANK_BITS'(bank);
        end
      end
    end else if (prea_issue) begin
      cmd_op = OP_PREA;
    end else if (refab_issue) begin
      cmd_op = OP_REFAB;
    end else if (refpb_issue) begin
      cmd_op = OP_REFPB;
      cmd_bank = rotation;
    end else begin
      cmd_valid = 1'b0;
    end
  end

  // start-up sequence after a core reset: PREA, then nine REFab back to back, which pay the
  // largest debt the DRAM may carry through the reset and the interval it has under way
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= INIT_PRECHARGE;
      init_refreshes <= '0;
    end else if (prea_issue) begin
      state <= INIT_REFRESH;
    end else if (state == INIT_REFRESH && refab_issue) begin
      init_refreshes <= init_refreshes + 4'd1;
      if (init_refreshes == 4'd8) begin
        state <= RUN;
      end
    end
  end

  // contexts
  logic ctx_push;
  logic ctx_pop;
  logic push_passed;
  logic [SLOT_BITS-1:0] push_distance;

  assign ctx_push = act_any;
  assign ctx_pop = burst_start || abandon;
  assign push_distance = cand_slot - slot_now;
  assign push_passed = act_read && push_distance[SLOT_BITS-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_head <= '0;
      ctx_tail <= '0;
      ctx_count <= '0;
      head_age <= '0;
    end else begin
      if (ctx_push) begin
        ctx_tail <= ctx_tail + 2'd1;
      end
      if (ctx_pop) begin
        ctx_head <= ctx_head + 2'd1;
      end
      if (ctx_push && !ctx_pop) begin
        ctx_count <= ctx_count + 3'd1;
      end else if (ctx_pop && !ctx_push) begin
        ctx_count <= ctx_count - 3'd1;
      end
      if (ctx_pop || (ctx_push && !first_valid)) begin
        head_age <= 2'd0;
      end else if (!head_age[1]) begin
        head_age <= head_age + 2'd1;
      end
    end
  end

  for (genvar position = 0; position < CONTEXTS; position++) begin : g_context
    logic load;
    logic [SLOT_BITS-1:0] distance;

    assign load = ctx_push && ctx_tail == 2'(position);
    assign distance = ctx_slot[position] - slot_now;

    always_ff @(posedge clk) begin
      if (load) begin
        ctx_write[position] <= act_write;
        ctx_bank[position] <= act_write ? pick_bank : cand_bank;
        ctx_col[position] <= act_write ? pick_col : cand_col;
        ctx_entry[position] <= act_write ? pick_entry : cand_index;
        ctx_slot[position] <= cand_slot;
        ctx_meta[position] <= cand_meta;
        ctx_rcd[position] <= trcd_m1;
        ctx_rcd_ok[position] <= trcd_m1 == 6'd0;
        ctx_passed[position] <= push_passed;
      end else begin
        if (ctx_rcd[position] != 6'd0) begin
          ctx_rcd[position] <= ctx_rcd[position] - 6'd1;
        end
        ctx_rcd_ok[position] <= ctx_rcd[position] <= 6'd1;
        ctx_passed[position] <= !ctx_write[position] && distance[SLOT_BITS-1];
      end
    end
  end

  // burst engine
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_busy <= 1'b0;
    end else if (burst_start) begin
      engine_busy <= 1'b1;
    end else if (engine_cut || (engine_issue && engine_beat == 3'd7)) begin
      engine_busy <= 1'b0;
    end
    if (burst_start) begin
      engine_beat <= 3'd1;
      engine_write <= first_write;
      engine_bank <= first_bank;
      engine_col <= first_col;
      engine_entry <= first_write ? first_entry : rob_entry;
    end else if (engine_issue) begin
      engine_beat <= engine_beat + 3'd1;
    end
  end

  // spacing counters
  logic column_read;
  logic column_write;

  assign column_read = cmd_read;
  assign column_write = cmd_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      rrd_wait <= '1;
      rrd_ok <= 1'b0;
      faw_wait <= '1;
      faw_oldest <= 4'b0001;
      faw_ok <= 1'b0;
      wtr_wait <= '1;
      wtr_ok <= 1'b0;
      rtw_wait <= '1;
      rtw_ok <= 1'b0;
      read_bus_wait <= '1;
      read_bus_ok <= 1'b0;
      write_bus_wait <= '1;
      write_bus_ok <= 1'b0;
    end else begin
      if (act_any) begin
        rrd_wait <= act_gap_m1;
        rrd_ok <= 1'b0;
      end else begin
        if (rrd_wait != 4'd0) begin
          rrd_wait <= rrd_wait - 4'd1;
        end
        rrd_ok <= rrd_wait <= 4'd1;
      end

      // four-activate window: the oldest of the last four activates
      for (int index = 0; index < 4; index++) begin
        if (act_any && faw_oldest[index]) begin
          faw_wait[index] <= faw_m1;
        end else if (faw_wait[index] != 6'd0) begin
          faw_wait[index] <= faw_wait[index] - 6'd1;
        end
      end
      if (act_any) begin
        faw_oldest <= {faw_oldest[2:0], faw_oldest[3]};
        faw_ok <= (faw_oldest[0] && faw_wait[1] <= 6'd1) || (faw_oldest[1] && faw_wait[2] <= 6'd1) || (faw_oldest[2] && faw_wait[3] <= 6'd1) || (faw_oldest[3] && faw_wait[0] <= 6'd1);
      end else begin
        faw_ok <= (faw_oldest[0] && faw_wait[0] <= 6'd1) || (faw_oldest[1] && faw_wait[1] <= 6'd1) || (faw_oldest[2] && faw_wait[2] <= 6'd1) || (faw_oldest[3] && faw_wait[3] <= 6'd1);
      end

      if (column_write) begin
        wtr_wait <= wtr_load;
        wtr_ok <= wtr_load == 6'd0;
      end else begin
        if (wtr_wait != 6'd0) begin
          wtr_wait <= wtr_wait - 6'd1;
        end
        wtr_ok <= wtr_wait <= 6'd1;
      end

      if (column_read) begin
        rtw_wait <= rtw_m1;
        rtw_ok <= rtw_m1 == 6'd0;
      end else begin
        if (rtw_wait != 6'd0) begin
          rtw_wait <= rtw_wait - 6'd1;
        end
        rtw_ok <= rtw_wait <= 6'd1;
      end

      // the other lane's burst plus two idle cycles, and the other channel's write burst
      if (other_read_start) begin
        read_bus_wait <= 4'd9;
        read_bus_ok <= 1'b0;
      end else begin
        if (read_bus_wait != 4'd0) begin
          read_bus_wait <= read_bus_wait - 4'd1;
        end
        read_bus_ok <= read_bus_wait <= 4'd1;
      end

      if (other_write_start) begin
        write_bus_wait <= 4'd7;
        write_bus_ok <= 1'b0;
      end else begin
        if (write_bus_wait != 4'd0) begin
          write_bus_wait <= write_bus_wait - 4'd1;
        end
        write_bus_ok <= write_bus_wait <= 4'd1;
      end
    end
  end

  // explicit precharge, lowest bank first
  always_ff @(posedge clk) begin
    if (rst) begin
      pre_pick <= '0;
      pre_pick_valid <= 1'b0;
      pre_last <= 1'b0;
    end else begin
      pre_pick <= (need_pre & pre_ok) & ~((need_pre & pre_ok) - 16'd1);
      pre_pick_valid <= |(need_pre & pre_ok);
      pre_last <= pre_issue;
    end
  end

  // refresh owed, counted from the interval timer
  logic refresh_tick_due;
  logic mode_seen;
  logic refresh_issued;
  logic channel_idle;

  assign refresh_tick_due = refresh_tick == 12'd0;
  assign refresh_issued = refab_issue || refpb_issue;
  assign refresh_clear = !read_work && (refresh_edge_ok || !has_read) && write_quiet <= WRITE_AGE_LIMIT;
  assign refresh_claim = refresh_due;
  assign channel_idle = !head_valid && !store_any && !read_work && !has_read && !first_valid && !engine_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_tick <= (CHANNEL == 0) ? 12'(RST_T_REFI - 1) : 12'(RST_T_REFI / 2);
      // the DRAM's refresh debt survives a core reset and is unknown, so it is taken at the limit,
      // and the DRAM's interval under way, which can end before this counter's first tick, as one
      // more. The start-up refreshes pay both.
      owed <= REFRESH_LIMIT + 4'd1;
      rotation <= '0;
      refab_busy <= '0;
      refresh_force <= 1'b0;
      refresh_late <= 1'b0;
      refresh_urgent <= 1'b0;
      refresh_hold <= 2'd0;
      act_hold <= 2'd0;
      last_act <= '0;
      recent_act <= '0;
      refab_want <= 1'b0;
      refpb_want <= 1'b0;
      refresh_due <= 1'b0;
      claim_turn <= 1'b0;
      read_first <= 1'b0;
      read_urgent <= 1'b0;
      read_near <= 1'b0;
      write_quiet <= '0;
      read_settle <= '0;
      act_block_all <= 1'b0;
      act_block_bank <= '0;
      mode_seen <= refresh_per_bank;
    end else begin
      // a change of refresh mode restarts the count in the new unit, ticking at once so the
      // count stays ahead of the DRAM's
      mode_seen <= refresh_per_bank;
      if (refresh_per_bank != mode_seen) begin
        refresh_tick <= '0;
      end else if (refresh_tick_due) begin
        refresh_tick <= refresh_interval_m1;
      // a shorter interval takes effect at once. The DRAM finishes the interval under way at the old
      // length and then ticks at the new one, so a tick left further off than one new interval
      // would let the DRAM owe one more than the count.
      end else if (refresh_tick > refresh_interval_m1) begin
        refresh_tick <= refresh_interval_m1;
      end else begin
        refresh_tick <= refresh_tick - 12'd1;
      end
      // an all-bank refresh of the start-up sequence refreshes every bank, which clears a per-bank debt
      if (refresh_per_bank != mode_seen) begin
        owed <= run ? 4'd0 : REFRESH_LIMIT;
      end else if (state == INIT_REFRESH && refab_issue && refresh_per_bank) begin
        owed <= {3'd0, refresh_tick_due};
      end else if (refresh_tick_due && !refresh_issued && owed != 4'd15) begin
        owed <= owed + 4'd1;
      end else if (refresh_issued && !refresh_tick_due && owed != 4'd0) begin
        owed <= owed - 4'd1;
      end
      if (refpb_issue) begin
        rotation <= rotation + 4'd1;
      end
      if (refab_issue) begin
        refab_busy <= rfc_ab_m1;
      end else if (refab_busy != 9'd0) begin
        refab_busy <= refab_busy - 9'd1;
      end
      refresh_force <= owed >= REFRESH_FORCE;
      // at the limit an all-bank refresh may wait for a clear moment until the interval is nearly
      // over, then drains the channel regardless
      refresh_late <= owed > REFRESH_FORCE || (owed == REFRESH_FORCE && refresh_tick <= REFRESH_LEAD);
      refresh_urgent <= owed > REFRESH_FORCE || (owed == REFRESH_FORCE && refresh_tick <= REFRESH_DRAIN);

      // a refresh waits after an activate or refresh until the registered idle flags have
      // caught up with it
      if (refresh_issued) begin
        refresh_hold <= 2'd2;
      end else if (refresh_hold != 2'd0) begin
        refresh_hold <= refresh_hold - 2'd1;
      end
      if (act_any) begin
        act_hold <= 2'd3;
      end else if (act_hold != 2'd0) begin
        act_hold <= act_hold - 2'd1;
      end
      last_act <= bank_act;
      recent_act <= bank_act | last_act;

      // every queued write arrived after the queue was last seen empty
      if (!head_valid && !store_any) begin
        write_quiet <= '0;
      end else if (write_quiet != 8'hff) begin
        write_quiet <= write_quiet + 8'd1;
      end

      // an all-bank refresh drains the channel, and starts, only while the window holds no read of
      // this channel behind the fetch edge and none waiting for its write, and the write queue has
      // been empty lately. The channels take turns to start an early refresh, so the two never
      // start one together.
      claim_turn <= !claim_turn;
      refresh_due <= !refresh_per_bank && run && owed != 4'd0 && !refab_issue && (refresh_urgent || (refresh_late && refresh_clear) || (!other_refreshing && !other_due && claim_turn == 1'(CHANNEL) && owed >= REFRESH_EARLY && (refresh_clear || channel_idle)));
      // the window offers no candidate until the banks come out of the refresh, so the read
      // preference outlasts the refresh by a few cycles
      if (refab_busy != 9'd0) begin
        read_settle <= 3'd7;
      end else if (read_settle != 3'd0) begin
        read_settle <= read_settle - 3'd1;
      end
      // the preference lasts for one read round
      if (refab_issue) begin
        read_first <= 1'b1;
      end else if (refab_busy == 9'd0 && read_settle == 3'd0 && ((turn && !role_write) || !has_read)) begin
        read_first <= 1'b0;
      end
      // a read due in the next slot ends a write round
      read_near <= cand_valid && lane_up && !cand_distance[SLOT_BITS-1] && cand_distance <= NEAR_SLOTS;
      read_urgent <= (read_first && !refab_issue && refab_busy == 9'd0) || read_near;
      refab_want <= !refresh_per_bank && refresh_due && &act_ok && !first_valid && !engine_busy;
      refpb_want <= refresh_per_bank && owed != 4'd0 && act_ok[rotation] && (refresh_force || (!(head_valid && head_bank == rotation) && !store_rotation && !(cand_valid && cand_bank == rotation) && !read_banks[rotation] && !read_banks_last[rotation]));
      act_block_all <= refresh_due;
      act_block_bank <= (refresh_force && refresh_per_bank) ? one_hot(rotation) : '0;
    end
  end

  assign cand_distance = cand_slot - slot_now;

  // rounds: the picker gives each channel the direction of its round. A round also counts as
  // finished when it lets activate slots pass for a while (its next bank is refreshing, say).
  // reads first after a refresh, since they have waited through it
  assign mode_write = role_write && !read_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_count <= '0;
    end else if (turn || act_any) begin
      stall_count <= '0;
    end else if (act_common && !burst_start && stall_count != 5'(STALL_LIMIT)) begin
      stall_count <= stall_count + 5'd1;
    end
  end

  // banks of the reads offered lately, over two periods of 64 cycles; the window offers one read
  // at a time, so a per-bank refresh checks this record rather than the candidate alone
  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank_age <= '0;
      read_banks <= '0;
      read_banks_last <= '0;
    end else begin
      read_bank_age <= read_bank_age + 6'd1;
      if (read_bank_age == '1) begin
        read_banks <= cand_valid ? one_hot(cand_bank) : '0;
        read_banks_last <= read_banks;
      end else if (cand_valid) begin
        read_banks <= read_banks | one_hot(cand_bank);
      end
    end
  end

  // the candidate drops for a few cycles after every take, so a read counts as available for a while
  always_ff @(posedge clk) begin
    if (rst) begin
      cand_seen <= '0;
    end else if (cand_valid) begin
      cand_seen <= 3'd7;
    end else if (cand_seen != 3'd0) begin
      cand_seen <= cand_seen - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      round_count <= '0;
      has_write <= 1'b0;
      has_read <= 1'b0;
      round_full <= 1'b0;
      blocked <= 1'b1;
      refreshing <= 1'b0;
    end else begin
      if (turn) begin
        round_count <= '0;
      end else if (act_any && round_count != 4'(ROUND_MAX)) begin
        round_count <= round_count + 4'd1;
      end
      has_write <= head_valid || store_any;
      // a channel just back from a refresh claims read work until its candidates reappear
      has_read <= ((cand_valid || cand_seen != 3'd0) || (read_first && read_settle != 3'd0)) && lane_up;
      round_full <= round_count == 4'(ROUND_MAX) || stall_count == 5'(STALL_LIMIT);
      blocked <= !run || act_block_all || refab_busy != 9'd0;
      refreshing <= refab_busy != 9'd0;
    end
  end

  always_comb begin
    store_rotation = 1'b0;
    for (int slot = 0; slot < STORE; slot++) begin
      if (store_valid[slot] && store_bank[slot] == rotation) begin
        store_rotation = 1'b1;
      end
    end
  end

  assign bank_soon_raw = act_soon & ~act_block_bank;

  // banks the window may choose from
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_soon <= '0;
    end else begin
      bank_soon <= bank_soon_raw;
    end
  end

endmodule
