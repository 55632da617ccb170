module vtm_window
  import vtm_pkg::*;
#(
  parameter int WINDOW_DEPTH = 32
) (
  input  logic clk,
  input  logic rst,

  input  logic [SLOT_BITS-1:0] slot_now,

  // calendar pushes
  input  logic [BUCKETS-1:0] win_push_valid,
  input  logic [BUCKETS-1:0][63:0] win_push_code,
  input  logic [SLOT_BITS-1:0] win_push_slot,
  output logic [6:0] win_free,

  // write buffer state
  input  logic [WB_ENTRIES-1:0] wb_pending,
  input  logic [WB_ENTRIES-1:0][SLOT_BITS+1:0] wb_owner,

  // write commands as the picker hands them to the write buffer
  input  logic wr_issue_valid,
  input  logic wr_issue_last,
  input  logic [ENTRY_BITS-1:0] wr_issue_entry,

  input  logic [1:0] lane_up,

  // picker
  input  logic [1:0][BANKS-1:0] bank_soon,
  output logic [1:0] cand_valid,
  output logic [1:0][ENTRY_BITS-1:0] cand_index,
  output logic [1:0][BANK_BITS-1:0] cand_bank,
  output logic [1:0][ROW_BITS-1:0] cand_row,
  output logic [1:0][BUNDLE_COL_BITS-1:0] cand_col,
  output logic [1:0][SLOT_BITS-1:0] cand_slot,
  output logic [1:0][META_BITS-1:0] cand_meta,
  output logic [1:0] read_work,
  input  logic [1:0] take_valid,
  input  logic [1:0][ENTRY_BITS-1:0] take_index,
  input  logic [1:0] return_valid,
  input  logic [1:0][ENTRY_BITS-1:0] return_index,
  input  logic start_valid,
  input  logic [ENTRY_BITS-1:0] start_index,

  // reports and counters
  output logic win_rpt_valid,
  input  logic win_rpt_ready,
  output report_t win_rpt,
  output logic ecc_corrected_pulse,
  output logic ecc_uncorrectable_pulse,
  output logic win_drop_pulse
);

  localparam int DEPTH = WINDOW_DEPTH;
  localparam logic [1:0] REASON_ECC = 2'd0;
  localparam logic [1:0] REASON_LATE = 2'd1;
  localparam logic [1:0] REASON_LANE = 2'd2;

  function automatic logic [ENTRY_BITS-1:0] ring_add(input logic [ENTRY_BITS-1:0] base, input logic [2:0] step);
    logic [ENTRY_BITS:0] sum;
    sum = {1'b0, base} + {4'b0000, step};
    if (sum >= 7'(DEPTH)) begin
      sum = sum - 7'(DEPTH);
    end
    return sum[ENTRY_BITS-1:0];
  endfunction

  function automatic logic [DEPTH-1:0] one_hot_entry(input logic [ENTRY_BITS-1:0] index);
    logic [DEPTH-1:0] result;
    result = '0;
    result[index] = 1'b1;
    return result;
  endfunction

  // entry storage
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_held;
  logic [DEPTH-1:0] entry_taken;
  logic [DEPTH-1:0] entry_report;
  logic [DEPTH-1:0][1:0] entry_reason;
  logic [DEPTH-1:0] entry_passed;
  logic [DEPTH-1:0] entry_due;
  logic [DEPTH-1:0][SLOT_BITS-1:0] entry_slot;
  logic [DEPTH-1:0] entry_pc;
  logic [DEPTH-1:0][BANK_BITS-1:0] entry_bank;
  logic [DEPTH-1:0][ROW_BITS-1:0] entry_row;
  logic [DEPTH-1:0][BUNDLE_COL_BITS-1:0] entry_col;
  logic [DEPTH-1:0][META_BITS-1:0] entry_meta;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_wb;

  logic [1:0] lane_up_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_up_seen <= '0;
    end else begin
      lane_up_seen <= lane_up;
    end
  end

  // stage 1: push registers
  logic [BUCKETS-1:0] push_valid;
  logic [BUCKETS-1:0][63:0] push_code;
  logic [SLOT_BITS-1:0] push_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= '0;
    end else begin
      push_valid <= win_push_valid;
    end
    push_code <= win_push_code;
    push_slot <= win_push_slot;
  end

  // free entries, a ring of indices
  logic [DEPTH-1:0][ENTRY_BITS-1:0] free_list;
  logic [ENTRY_BITS-1:0] free_head;
  logic [ENTRY_BITS-1:0] free_tail;
  logic [BUCKETS-1:0][2:0] push_rank;
  logic [2:0] push_count;
  logic [BUCKETS-1:0][ENTRY_BITS-1:0] free_offer;
  logic [BUCKETS-1:0][ENTRY_BITS-1:0] push_entry;

  assign push_rank[0] = 3'd0;
  assign push_rank[1] = {2'b00, push_valid[0]};
  assign push_rank[2] = push_rank[1] + {2'b00, push_valid[1]};
  assign push_rank[3] = push_rank[2] + {2'b00, push_valid[2]};
  assign push_count = push_rank[3] + {2'b00, push_valid[3]};

  for (genvar lane = 0; lane < BUCKETS; lane++) begin : g_offer
    assign free_offer[lane] = free_list[ring_add(free_head, 3'(lane))];
    assign push_entry[lane] = free_offer[push_rank[lane][1:0]];
  end

  // stage 2: decode
  logic [BUCKETS-1:0] decode_valid;
  logic [BUCKETS-1:0][56:0] decode_data;
  logic [BUCKETS-1:0] decode_corrected;
  logic [BUCKETS-1:0] decode_uncorrectable;
  logic [BUCKETS-1:0][ENTRY_BITS-1:0] decode_entry;
  logic [SLOT_BITS-1:0] decode_slot;

  for (genvar lane = 0; lane < BUCKETS; lane++) begin : g_decode
    logic [56:0] data;
    logic corrected;
    logic uncorrectable;

    vtm_secded_decode u_decode (
      .code(push_code[lane]),
      .data(data),
      .corrected(corrected),
      .uncorrectable(uncorrectable)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        decode_valid[lane] <= 1'b0;
      end else begin
        decode_valid[lane] <= push_valid[lane];
      end
      decode_data[lane] <= data;
      decode_corrected[lane] <= corrected;
      decode_uncorrectable[lane] <= uncorrectable;
      decode_entry[lane] <= push_entry[lane];
    end
  end

  always_ff @(posedge clk) begin
    decode_slot <= push_slot;
  end

  // stage 3: hold check against the write buffer, then the entry write
  logic [2:0] done_valid;
  logic [2:0][ENTRY_BITS-1:0] done_entry;

  assign done_valid[0] = wr_issue_valid && wr_issue_last;
  assign done_entry[0] = wr_issue_entry;

  // the write buffer's pending bit trails the last write by up to two cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid[2:1] <= '0;
    end else begin
      done_valid[2:1] <= done_valid[1:0];
    end
    done_entry[2:1] <= done_entry[1:0];
  end

  desc_t [BUCKETS-1:0] lane_desc;
  logic [BUCKETS-1:0] lane_held;
  logic [BUCKETS-1:0] lane_write;
  logic [SLOT_BITS-1:0] decode_distance;
  logic decode_passed;
  logic decode_due;
  logic [2:0] corrected_count;

  assign decode_distance = decode_slot - slot_now;
  assign decode_passed = decode_distance[SLOT_BITS-1];
  assign decode_due = decode_distance == '0;
  assign corrected_count = {2'b00, lane_write[0] && decode_corrected[0]} + {2'b00, lane_write[1] && decode_corrected[1]} + {2'b00, lane_write[2] && decode_corrected[2]} + {2'b00, lane_write[3] && decode_corrected[3]};

  for (genvar lane = 0; lane < BUCKETS; lane++) begin : g_hold
    logic owner_match;
    logic recent_done;

    assign lane_desc[lane] = decode_data[lane];
    assign lane_write[lane] = decode_valid[lane] && !decode_uncorrectable[lane];
    assign owner_match = wb_owner[lane_desc[lane].wb_entry] == {decode_slot, 2'(lane)};
    assign recent_done = (done_valid[0] && done_entry[0] == lane_desc[lane].wb_entry) || (done_valid[1] && done_entry[1] == lane_desc[lane].wb_entry) || (done_valid[2] && done_entry[2] == lane_desc[lane].wb_entry);
    assign lane_held[lane] = wb_pending[lane_desc[lane].wb_entry] && owner_match && !recent_done;
  end

  // per-entry state
  logic [DEPTH-1:0] written;
  logic [DEPTH-1:0][1:0] written_lane;
  logic [DEPTH-1:0] take_hit;
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] report_set;
  logic [DEPTH-1:0] report_free;
  logic [DEPTH-1:0] start_free;
  logic [1:0][DEPTH-1:0] eligible;
  logic [1:0][DEPTH-1:0] selected;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [BUCKETS-1:0] hit;
    logic [SLOT_BITS-1:0] distance;
    logic channel;
    logic candidate;
    logic returned;

    for (genvar lane = 0; lane < BUCKETS; lane++) begin : g_hit
      assign hit[lane] = decode_valid[lane] && decode_entry[lane] == ENTRY_BITS'(entry);
    end

    assign written[entry] = |hit;
    assign written_lane[entry] = {hit[3] || hit[2], hit[3] || hit[1]};
    assign channel = entry_pc[entry];
    assign distance = entry_slot[entry] - slot_now;
    assign take_hit[entry] = take_valid[channel] && take_index[channel] == ENTRY_BITS'(entry);
    assign returned = return_valid[channel] && return_index[channel] == ENTRY_BITS'(entry);
    assign start_free[entry] = start_valid && start_index == ENTRY_BITS'(entry);
    assign candidate = cand_valid[channel] && cand_index[channel] == ENTRY_BITS'(entry);
    assign ready[entry] = entry_valid[entry] && !entry_held[entry] && !entry_taken[entry] && !entry_report[entry] && !entry_passed[entry];

    // an entry that the picker may be taking this cycle is not released
    assign report_set[entry] = entry_valid[entry] && !entry_taken[entry] && !entry_report[entry] && !take_hit[entry] && !candidate && (entry_passed[entry] || (entry_due[entry] && !lane_up_seen[channel]));

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[entry] <= 1'b0;
        entry_held[entry] <= 1'b0;
        entry_taken[entry] <= 1'b0;
        entry_report[entry] <= 1'b0;
      end else if (written[entry]) begin
        entry_valid[entry] <= 1'b1;
        entry_held[entry] <= |(hit & lane_held & ~decode_uncorrectable);
        entry_taken[entry] <= 1'b0;
        entry_report[entry] <= |(hit & decode_uncorrectable);
      end else begin
        if (start_free[entry] || report_free[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
        if (done_valid[0] && done_entry[0] == entry_wb[entry]) begin
          entry_held[entry] <= 1'b0;
        end
        if (take_hit[entry]) begin
          entry_taken[entry] <= 1'b1;
        end else if (returned || start_free[entry]) begin
          entry_taken[entry] <= 1'b0;
        end
        if (report_free[entry]) begin
          entry_report[entry] <= 1'b0;
        end else if (report_set[entry]) begin
          entry_report[entry] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (written[entry]) begin
        entry_passed[entry] <= decode_passed;
        entry_due[entry] <= decode_due;
        entry_slot[entry] <= decode_slot;
        entry_reason[entry] <= REASON_ECC;
        entry_pc[entry] <= lane_desc[written_lane[entry]].pc;
        entry_bank[entry] <= lane_desc[written_lane[entry]].bank;
        entry_row[entry] <= lane_desc[written_lane[entry]].row;
        entry_col[entry] <= lane_desc[written_lane[entry]].col;
        entry_meta[entry] <= lane_desc[written_lane[entry]].meta;
        entry_wb[entry] <= lane_desc[written_lane[entry]].wb_entry;
      end else begin
        entry_passed[entry] <= distance[SLOT_BITS-1];
        entry_due[entry] <= distance == '0;
        if (report_set[entry]) begin
          entry_reason[entry] <= lane_up_seen[channel] ? REASON_LATE : REASON_LANE;
        end
      end
    end

    // reads that may go next, by channel, among banks that are ready or nearly so
    for (genvar pc = 0; pc < 2; pc++) begin : g_eligible
      always_ff @(posedge clk) begin
        if (rst) begin
          eligible[pc][entry] <= 1'b0;
        end else begin
          eligible[pc][entry] <= ready[entry] && !take_hit[entry] && channel == 1'(pc) && bank_soon[pc][entry_bank[entry]] && lane_up_seen[pc];
        end
      end
    end
  end

  // age order: older[a][b] for a < b says entry a goes before entry b, ties by arrival
  logic [DEPTH-1:0][DEPTH-1:0] older;
  logic [DEPTH-1:0] slot_not_after;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_slot_order
    logic [SLOT_BITS-1:0] difference;

    assign difference = entry_slot[entry] - decode_slot;
    assign slot_not_after[entry] = difference[SLOT_BITS-1] || difference == '0;
  end

  for (genvar a = 0; a < DEPTH; a++) begin : g_age_row
    for (genvar b = a + 1; b < DEPTH; b++) begin : g_age_column
      always_ff @(posedge clk) begin
        if (written[a] && written[b]) begin
          older[a][b] <= written_lane[a] < written_lane[b];
        end else if (written[b]) begin
          older[a][b] <= slot_not_after[a];
        end else if (written[a]) begin
          older[a][b] <= !slot_not_after[b];
        end
      end
    end
  end

  // oldest eligible entry per channel: no older eligible entry exists
  for (genvar pc = 0; pc < 2; pc++) begin : g_select
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry_select
      logic [DEPTH-1:0] blockers;

      for (genvar other = 0; other < DEPTH; other++) begin : g_blocker
        if (other < entry) begin : g_before
          assign blockers[other] = eligible[pc][other] && older[other][entry];
        end else if (other > entry) begin : g_after
          assign blockers[other] = eligible[pc][other] && !older[entry][other];
        end else begin : g_self
          assign blockers[other] = 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          selected[pc][entry] <= 1'b0;
        end else begin
          selected[pc][entry] <= eligible[pc][entry] && !(|blockers);
        end
      end
    end
  end

  // registered candidates; held off for three cycles after an entry of the channel is released
  logic [1:0][1:0] cand_hold;

  for (genvar pc = 0; pc < 2; pc++) begin : g_candidate
    logic [ENTRY_BITS-1:0] index;
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0] row;
    logic [BUNDLE_COL_BITS-1:0] col;
    logic [SLOT_BITS-1:0] slot;
    logic [META_BITS-1:0] meta;
    logic released;

    always_comb begin
      index = '0;
      bank = '0;
      row = '0;
      col = '0;
      slot = '0;
      meta = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (selected[pc][entry]) begin
          index = index | ENTRY_BITS'(entry);
          bank = bank | entry_bank[entry];
          row = row | entry_row[entry];
          col = col | entry_col[entry];
          slot = slot | entry_slot[entry];
          meta = meta | entry_meta[entry];
        end
      end
    end

    assign released = |(report_set & (pc == 0 ? ~entry_pc : entry_pc));

    always_ff @(posedge clk) begin
      if (rst) begin
        cand_valid[pc] <= 1'b0;
        cand_hold[pc] <= 2'd0;
        read_work[pc] <= 1'b0;
      end else begin
        cand_valid[pc] <= |selected[pc] && cand_hold[pc] == 2'd0 && !released;
        if (released) begin
          cand_hold[pc] <= 2'd3;
        end else if (cand_hold[pc] != 2'd0) begin
          cand_hold[pc] <= cand_hold[pc] - 2'd1;
        end
        read_work[pc] <= |(ready & (pc == 0 ? ~entry_pc : entry_pc)) && lane_up_seen[pc];
      end
      cand_index[pc] <= index;
      cand_bank[pc] <= bank;
      cand_row[pc] <= row;
      cand_col[pc] <= col;
      cand_slot[pc] <= slot;
      cand_meta[pc] <= meta;
    end
  end

  // reports: choose the lowest pending entry, build the word, wait for egress
  logic [DEPTH-1:0] report_pending;
  logic [DEPTH-1:0] report_pick;
  logic report_pick_valid;
  logic [ENTRY_BITS-1:0] report_index;
  logic report_ecc;
  logic report_done;

  assign report_pending = entry_valid & entry_report;
  assign report_done = win_rpt_valid && win_rpt_ready;
  assign report_free = report_done ? one_hot_entry(report_index) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      report_pick_valid <= 1'b0;
      win_rpt_valid <= 1'b0;
      ecc_uncorrectable_pulse <= 1'b0;
      win_drop_pulse <= 1'b0;
    end else begin
      if (!report_pick_valid && !win_rpt_valid) begin
        report_pick_valid <= |report_pending;
      end else if (report_pick_valid && !win_rpt_valid) begin
        report_pick_valid <= 1'b0;
      end
      if (report_pick_valid && !win_rpt_valid) begin
        win_rpt_valid <= 1'b1;
      end else if (report_done) begin
        win_rpt_valid <= 1'b0;
      end
      ecc_uncorrectable_pulse <= report_done && report_ecc;
      win_drop_pulse <= report_done && report_ecc;
    end
  end

  always_ff @(posedge clk) begin
    if (!report_pick_valid && !win_rpt_valid) begin
      report_pick <= report_pending & ~(report_pending - 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (report_pick_valid && !win_rpt_valid) begin
      logic [ENTRY_BITS-1:0] index;
      logic [SLOT_BITS-1:0] slot;
      logic [META_BITS-1:0] meta;
      logic [1:0] reason;
      index = '0;
      slot = '0;
      meta = '0;
      reason = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (report_pick[entry]) begin
          index = index | ENTRY_BITS'(entry);
          slot = slot | entry_slot[entry];
          meta = meta | entry_meta[entry];
          reason = reason | entry_reason[entry];
        end
      end
      report_index <= index;
      report_ecc <= reason == REASON_ECC;
      win_rpt.error <= 1'b1;
      win_rpt.slot <= slot;
      if (reason == REASON_ECC) begin
        win_rpt.kind <= EG_DROP;
        win_rpt.meta <= '0;
        win_rpt.data <= {36'd0, RSN_ECC_DOUBLE};
      end else begin
        win_rpt.kind <= EG_BUNDLE;
        win_rpt.meta <= meta;
        win_rpt.data <= {36'd0, (reason == REASON_LANE) ? RSN_LANE_DOWN : RSN_LATE};
      end
    end
  end

  // corrected descriptors, one pulse each
  logic [3:0] corrected_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_pending <= '0;
      ecc_corrected_pulse <= 1'b0;
    end else begin
      corrected_pending <= corrected_pending + {1'b0, corrected_count} - {3'b000, corrected_pending != 4'd0};
      ecc_corrected_pulse <= corrected_pending != 4'd0;
    end
  end

  // free list: up to four entries leave and two return each cycle
  logic [1:0] free_return_count;

  assign free_return_count = {1'b0, start_valid} + {1'b0, report_done};

  always_ff @(posedge clk) begin
    if (rst) begin
      free_head <= '0;
      free_tail <= '0;
      win_free <= 7'(DEPTH);
      for (int entry = 0; entry < DEPTH; entry++) begin
        free_list[entry] <= ENTRY_BITS'(entry);
      end
    end else begin
      free_head <= ring_add(free_head, push_count);
      free_tail <= ring_add(free_tail, {1'b0, free_return_count});
      if (start_valid) begin
        free_list[free_tail] <= start_index;
      end
      if (report_done) begin
        free_list[start_valid ? ring_add(free_tail, 3'd1) : free_tail] <= report_index;
      end
      win_free <= win_free - 7'(win_push_valid[0]) - 7'(win_push_valid[1]) - 7'(win_push_valid[2]) - 7'(win_push_valid[3]) + 7'(free_return_count);
    end
  end

endmodule
