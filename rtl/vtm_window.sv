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

  function automatic logic [DEPTH-1:0] entry_one_hot(input logic valid, input logic [ENTRY_BITS-1:0] index);
    logic [DEPTH-1:0] result;
    result = '0;
    result[index] = valid;
    return result;
  endfunction

  function automatic logic [2:0] count_lanes(input logic [BUCKETS-1:0] lanes);
    return {2'b00, lanes[0]} + {2'b00, lanes[1]} + {2'b00, lanes[2]} + {2'b00, lanes[3]};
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
  logic [DEPTH-1:0][2:0] entry_rank;

  logic [1:0] lane_up_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_up_seen <= '0;
    end else begin
      lane_up_seen <= lane_up;
    end
  end

  // push group: one calendar push, entered one descriptor per cycle. The calendar may push
  // once more on a nonzero win_free before it sees the next value, so win_free reads zero in
  // the cycle after any push was possible and while the group has more than two descriptors
  // left; a new group then always finds at most the last descriptor of the previous one.
  logic [BUCKETS-1:0] group_valid;
  logic [BUCKETS-1:0][63:0] group_code;
  logic [SLOT_BITS-1:0] group_slot;
  logic [BUCKETS-1:0] group_next;
  logic [63:0] drain_code;
  logic drain;
  logic [1:0] drain_bucket;

  assign group_next = group_valid & ~(group_valid - 1'b1);
  assign drain = |group_valid;
  assign drain_bucket = {group_next[3] || group_next[2], group_next[3] || group_next[1]};

  always_comb begin
    drain_code = '0;
    for (int lane = 0; lane < BUCKETS; lane++) begin
      if (group_next[lane]) begin
        drain_code = drain_code | group_code[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= '0;
    end else if (|win_push_valid) begin
      group_valid <= win_push_valid;
    end else begin
      group_valid <= group_valid & ~group_next;
    end
    if (|win_push_valid) begin
      group_code <= win_push_code;
      group_slot <= win_push_slot;
    end
  end

  // allocation: the lowest entry that is neither valid nor about to be written
  logic [DEPTH-1:0] write_one_hot;
  logic [DEPTH-1:0] vacant;
  logic [DEPTH-1:0] allocate;
  logic [6:0] free_count;

  assign vacant = ~entry_valid & ~write_one_hot;
  assign allocate = vacant & ~(vacant - 1'b1);

  // decode
  logic [56:0] decoded;
  logic corrected;
  logic uncorrectable;

  vtm_secded_decode u_decode (
    .code(drain_code),
    .data(decoded),
    .corrected(corrected),
    .uncorrectable(uncorrectable)
  );

  logic write_valid;
  desc_t write_desc;
  logic write_corrected;
  logic write_uncorrectable;
  logic [SLOT_BITS-1:0] write_slot;
  logic [1:0] write_bucket;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_one_hot <= '0;
    end else begin
      write_valid <= drain;
      write_one_hot <= drain ? allocate : '0;
    end
    write_desc <= decoded;
    write_corrected <= corrected;
    write_uncorrectable <= uncorrectable;
    write_slot <= group_slot;
    write_bucket <= drain_bucket;
  end

  // hold check against the write buffer; its pending bit trails the last write by up to two cycles
  logic [2:0] done_valid;
  logic [2:0][ENTRY_BITS-1:0] done_entry;
  logic owner_match;
  logic recent_done;
  logic write_held;
  logic [SLOT_BITS-1:0] write_distance;
  logic write_passed;
  logic write_due;

  assign done_valid[0] = wr_issue_valid && wr_issue_last;
  assign done_entry[0] = wr_issue_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid[2:1] <= '0;
    end else begin
      done_valid[2:1] <= done_valid[1:0];
    end
    done_entry[2:1] <= done_entry[1:0];
  end

  assign owner_match = wb_owner[write_desc.wb_entry] == {write_slot, write_bucket};
  assign recent_done = (done_valid[0] && done_entry[0] == write_desc.wb_entry) || (done_valid[1] && done_entry[1] == write_desc.wb_entry) || (done_valid[2] && done_entry[2] == write_desc.wb_entry);
  assign write_held = wb_pending[write_desc.wb_entry] && owner_match && !recent_done && !write_uncorrectable;
  assign write_distance = write_slot - slot_now;
  assign write_passed = write_distance[SLOT_BITS-1];
  assign write_due = write_distance == '0;

  // handshakes from the picker, decoded once
  logic [1:0][DEPTH-1:0] take_one_hot;
  logic [1:0][DEPTH-1:0] return_one_hot;
  logic [1:0][DEPTH-1:0] candidate_one_hot;
  logic [DEPTH-1:0] start_one_hot;

  for (genvar pc = 0; pc < 2; pc++) begin : g_handshake
    assign take_one_hot[pc] = entry_one_hot(take_valid[pc], take_index[pc]);
    assign return_one_hot[pc] = entry_one_hot(return_valid[pc], return_index[pc]);
    assign candidate_one_hot[pc] = entry_one_hot(cand_valid[pc], cand_index[pc]);
  end

  assign start_one_hot = entry_one_hot(start_valid, start_index);

  // per-entry state
  logic [DEPTH-1:0] written;
  logic [DEPTH-1:0] take_hit;
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] report_set;
  logic [DEPTH-1:0] report_free;
  logic [DEPTH-1:0] start_free;
  logic [1:0][DEPTH-1:0] eligible;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [SLOT_BITS-1:0] distance;
    logic channel;
    logic candidate;
    logic returned;

    assign written[entry] = write_one_hot[entry];
    assign channel = entry_pc[entry];
    assign distance = entry_slot[entry] - slot_now;
    assign take_hit[entry] = take_one_hot[channel][entry];
    assign returned = return_one_hot[channel][entry];
    assign start_free[entry] = start_one_hot[entry];
    assign candidate = candidate_one_hot[channel][entry];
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
        entry_held[entry] <= write_held;
        entry_taken[entry] <= 1'b0;
        entry_report[entry] <= write_uncorrectable;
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
        entry_passed[entry] <= write_passed;
        entry_due[entry] <= write_due;
        entry_rank[entry] <= (write_distance[SLOT_BITS-1:3] == '0) ? write_distance[2:0] : 3'd7;
        entry_slot[entry] <= write_slot;
        entry_reason[entry] <= REASON_ECC;
        entry_pc[entry] <= write_desc.pc;
        entry_bank[entry] <= write_desc.bank;
        entry_row[entry] <= write_desc.row;
        entry_col[entry] <= write_desc.col;
        entry_meta[entry] <= write_desc.meta;
        entry_wb[entry] <= write_desc.wb_entry;
      end else begin
        entry_passed[entry] <= distance[SLOT_BITS-1];
        entry_due[entry] <= distance == '0;
        entry_rank[entry] <= (distance[SLOT_BITS-1:3] == '0) ? distance[2:0] : 3'd7;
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
          eligible[pc][entry] <= ready[entry] && !take_hit[entry] && !report_set[entry] && channel == 1'(pc) && bank_soon[pc][entry_bank[entry]] && lane_up_seen[pc];
        end
      end
    end
  end

  // oldest eligible entry, for the two channels in turn: eligible entries are narrowed to the
  // nearest slot by their rank (slots to go, seven or more counted as seven) over two
  // cycles, and the lowest of those is chosen
  logic turn;
  logic [DEPTH-1:0] turn_eligible;
  logic [DEPTH-1:0] rank_high;
  logic [DEPTH-1:0] rank_middle;
  logic [DEPTH-1:0] rank_low;
  logic [DEPTH-1:0] narrowed_high;
  logic [DEPTH-1:0] narrowed_middle;
  logic [DEPTH-1:0] narrowed;
  logic narrowed_channel;
  logic narrowed_clean;
  logic [DEPTH-1:0] nearest;
  logic [DEPTH-1:0] chosen;
  logic chosen_channel;
  logic chosen_clean;
  logic [1:0] released;

  assign turn_eligible = eligible[turn];

  for (genvar pc = 0; pc < 2; pc++) begin : g_released
    assign released[pc] = |(report_set & (pc == 0 ? ~entry_pc : entry_pc));
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_rank
    assign rank_high[entry] = entry_rank[entry][2];
    assign rank_middle[entry] = entry_rank[entry][1];
    assign rank_low[entry] = entry_rank[entry][0];
  end

  assign narrowed_high = (|(turn_eligible & ~rank_high)) ? turn_eligible & ~rank_high : turn_eligible;
  assign narrowed_middle = (|(narrowed_high & ~rank_middle)) ? narrowed_high & ~rank_middle : narrowed_high;
  assign nearest = (|(narrowed & ~rank_low)) ? narrowed & ~rank_low : narrowed;

  // a choice is clean when no entry of its channel was taken or released since its eligibility
  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 1'b0;
      narrowed <= '0;
      narrowed_clean <= 1'b0;
      chosen <= '0;
      chosen_clean <= 1'b0;
    end else begin
      turn <= !turn;
      narrowed <= narrowed_middle;
      narrowed_clean <= !take_valid[turn] && !released[turn];
      chosen <= nearest & ~(nearest - 1'b1);
      chosen_clean <= narrowed_clean && !take_valid[narrowed_channel] && !released[narrowed_channel];
    end
    narrowed_channel <= turn;
    chosen_channel <= narrowed_channel;
  end

  // shared field multiplexer: the chosen candidate, or a report when one is waiting
  logic [DEPTH-1:0] report_pending;
  logic [DEPTH-1:0] report_pick;
  logic report_pick_valid;
  logic report_load;
  logic [DEPTH-1:0] field_select;
  logic [ENTRY_BITS-1:0] field_index;
  logic [BANK_BITS-1:0] field_bank;
  logic [ROW_BITS-1:0] field_row;
  logic [BUNDLE_COL_BITS-1:0] field_col;
  logic [SLOT_BITS-1:0] field_slot;
  logic [META_BITS-1:0] field_meta;
  logic [1:0] field_reason;

  assign report_load = report_pick_valid && !win_rpt_valid;
  assign field_select = report_load ? report_pick : chosen;

  always_comb begin
    field_index = '0;
    field_bank = '0;
    field_row = '0;
    field_col = '0;
    field_slot = '0;
    field_meta = '0;
    field_reason = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (field_select[entry]) begin
        field_index = field_index | ENTRY_BITS'(entry);
        field_bank = field_bank | entry_bank[entry];
        field_row = field_row | entry_row[entry];
        field_col = field_col | entry_col[entry];
        field_slot = field_slot | entry_slot[entry];
        field_meta = field_meta | entry_meta[entry];
        field_reason = field_reason | entry_reason[entry];
      end
    end
  end

  // candidates; a take or a release of the channel drops its candidate until a clean choice
  for (genvar pc = 0; pc < 2; pc++) begin : g_candidate
    logic load;

    assign load = !report_load && chosen_channel == 1'(pc);

    always_ff @(posedge clk) begin
      if (rst) begin
        cand_valid[pc] <= 1'b0;
        read_work[pc] <= 1'b0;
      end else begin
        if (take_valid[pc] || released[pc]) begin
          cand_valid[pc] <= 1'b0;
        end else if (load) begin
          cand_valid[pc] <= |chosen && chosen_clean;
        end
        read_work[pc] <= |(ready & (pc == 0 ? ~entry_pc : entry_pc)) && lane_up_seen[pc];
      end
      if (load) begin
        cand_index[pc] <= field_index;
        cand_bank[pc] <= field_bank;
        cand_row[pc] <= field_row;
        cand_col[pc] <= field_col;
        cand_slot[pc] <= field_slot;
        cand_meta[pc] <= field_meta;
      end
    end
  end

  // reports: the lowest pending entry, built through the shared multiplexer
  logic [ENTRY_BITS-1:0] report_index;
  logic report_ecc;
  logic report_done;

  assign report_pending = entry_valid & entry_report;
  assign report_done = win_rpt_valid && win_rpt_ready;

  assign report_free = entry_one_hot(report_done, report_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      report_pick_valid <= 1'b0;
      win_rpt_valid <= 1'b0;
      ecc_uncorrectable_pulse <= 1'b0;
      win_drop_pulse <= 1'b0;
    end else begin
      if (!report_pick_valid && !win_rpt_valid) begin
        report_pick_valid <= |report_pending;
      end else if (report_load) begin
        report_pick_valid <= 1'b0;
      end
      if (report_load) begin
        win_rpt_valid <= 1'b1;
      end else if (report_done) begin
        win_rpt_valid <= 1'b0;
      end
      ecc_uncorrectable_pulse <= report_done && report_ecc;
      win_drop_pulse <= report_done && report_ecc;
    end
    if (!report_pick_valid && !win_rpt_valid) begin
      report_pick <= report_pending & ~(report_pending - 1'b1);
    end
    if (report_load) begin
      report_index <= field_index;
      report_ecc <= field_reason == REASON_ECC;
      win_rpt.error <= 1'b1;
      win_rpt.slot <= field_slot;
      if (field_reason == REASON_ECC) begin
        win_rpt.kind <= EG_DROP;
        win_rpt.meta <= '0;
        win_rpt.data <= {36'd0, RSN_ECC_DOUBLE};
      end else begin
        win_rpt.kind <= EG_BUNDLE;
        win_rpt.meta <= field_meta;
        win_rpt.data <= {36'd0, (field_reason == REASON_LANE) ? RSN_LANE_DOWN : RSN_LATE};
      end
    end
  end

  // corrected descriptors, one pulse each
  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_corrected_pulse <= 1'b0;
    end else begin
      ecc_corrected_pulse <= write_valid && write_corrected && !write_uncorrectable;
    end
  end

  // free entries: one leaves per cycle, up to two return
  logic [1:0] free_return_count;
  logic [2:0] group_left;

  assign free_return_count = {1'b0, start_valid} + {1'b0, report_done};
  assign group_left = (|win_push_valid) ? count_lanes(win_push_valid) : count_lanes(group_valid & ~group_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 7'(DEPTH);
      win_free <= 7'(DEPTH);
    end else begin
      free_count <= free_count - {4'd0, count_lanes(win_push_valid)} + {5'd0, free_return_count};
      win_free <= (win_free <= {4'd0, count_lanes(win_push_valid)} && group_left <= 3'd2) ? free_count - {4'd0, count_lanes(win_push_valid)} + {5'd0, free_return_count} : 7'd0;
    end
  end

endmodule
