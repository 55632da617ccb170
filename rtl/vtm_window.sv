module vtm_window
  import vtm_pkg::*;
#(
  parameter int WINDOW_DEPTH = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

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
  logic [DEPTH-1:0] entry_near;

  logic [1:0] lane_up_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_up_seen <= '0;
    end else begin
      lane_up_seen <= lane_up;
    end
  end

  // push registers: up to four descriptors a cycle, one lane per bucket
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

  // fetch edge: the farthest slot pushed so far; late insertions lie behind it
  logic [SLOT_BITS-1:0] edge_slot;
  logic [SLOT_BITS-1:0] edge_distance;
  logic [SLOT_BITS-1:0] push_distance;
  logic [3:0] edge_rank;

  assign edge_distance = edge_slot - slot_now;
  assign push_distance = push_slot - slot_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_slot <= slot_now;
    end else if (|push_valid && !push_distance[SLOT_BITS-1] && (edge_distance[SLOT_BITS-1] || push_distance > edge_distance)) begin
      edge_slot <= push_slot;
    end
    if (edge_distance[SLOT_BITS-1]) begin
      edge_rank <= '0;
    end else if (edge_distance[SLOT_BITS-2:4] != '0) begin
      edge_rank <= 4'hf;
    end else begin
      edge_rank <= edge_distance[3:0];
    end
  end

  // allocation: the valid lanes in bucket order take the lowest, the highest, the second lowest
  // and the second highest vacant entries; entries taken last cycle are still being written
  logic [BUCKETS-1:0][DEPTH-1:0] write_one_hot;
  logic [DEPTH-1:0] writing;
  logic [DEPTH-1:0] vacant;
  logic [DEPTH-1:0] vacant_reversed;
  logic [DEPTH-1:0] lowest;
  logic [DEPTH-1:0] highest;
  logic [DEPTH-1:0] second_lowest;
  logic [DEPTH-1:0] second_highest;
  logic [DEPTH-1:0] remaining_low;
  logic [DEPTH-1:0] remaining_high;
  logic [BUCKETS-1:0][DEPTH-1:0] offer;
  logic [BUCKETS-1:0][1:0] push_rank;
  logic [6:0] free_count;

  function automatic logic [DEPTH-1:0] reverse(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] result;
    for (int index = 0; index < DEPTH; index++) begin
      result[index] = bits[DEPTH - 1 - index];
    end
    return result;
  endfunction

  assign writing = write_one_hot[0] | write_one_hot[1] | write_one_hot[2] | write_one_hot[3];
  assign vacant = ~entry_valid & ~writing;
  assign vacant_reversed = reverse(vacant);
  assign lowest = vacant & ~(vacant - 1'b1);
  assign highest = reverse(vacant_reversed & ~(vacant_reversed - 1'b1));
  assign remaining_low = vacant & ~lowest & ~highest;
  assign second_lowest = remaining_low & ~(remaining_low - 1'b1);
  assign remaining_high = reverse(remaining_low & ~second_lowest);
  assign second_highest = reverse(remaining_high & ~(remaining_high - 1'b1));
  assign offer[0] = lowest;
  assign offer[1] = highest;
  assign offer[2] = second_lowest;
  assign offer[3] = second_highest;

  assign push_rank[0] = 2'd0;
  assign push_rank[1] = {1'b0, push_valid[0]};
  assign push_rank[2] = {1'b0, push_valid[0]} + {1'b0, push_valid[1]};
  assign push_rank[3] = {1'b0, push_valid[0]} + {1'b0, push_valid[1]} + {1'b0, push_valid[2]};

  // decode, one decoder per lane
  logic [BUCKETS-1:0] write_valid;
  desc_t [BUCKETS-1:0] write_desc;
  logic [BUCKETS-1:0] write_corrected;
  logic [BUCKETS-1:0] write_uncorrectable;
  logic [SLOT_BITS-1:0] write_slot;

  for (genvar lane = 0; lane < BUCKETS; lane++) begin : g_decode
    logic [56:0] decoded;
    logic corrected;
    logic uncorrectable;

    vtm_secded_decode u_decode (
      .code(push_code[lane]),
      .data(decoded),
      .corrected(corrected),
      .uncorrectable(uncorrectable)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        write_valid[lane] <= 1'b0;
        write_one_hot[lane] <= '0;
      end else begin
        write_valid[lane] <= push_valid[lane];
        write_one_hot[lane] <= push_valid[lane] ? offer[push_rank[lane]] : '0;
      end
      write_desc[lane] <= decoded;
      write_corrected[lane] <= corrected;
      write_uncorrectable[lane] <= uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= push_slot;
  end

  // hold check against the write buffer; its pending bit trails the last write by up to two
  // cycles. All lanes share the slot, so the owner slots are compared once for every entry.
  logic [2:0] done_valid;
  logic [2:0][ENTRY_BITS-1:0] done_entry;
  logic [WB_ENTRIES-1:0] owner_slot_match;
  logic [BUCKETS-1:0] write_held;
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

  for (genvar wb = 0; wb < WB_ENTRIES; wb++) begin : g_owner
    assign owner_slot_match[wb] = wb_pending[wb] && wb_owner[wb][SLOT_BITS+1:2] == write_slot;
  end

  for (genvar lane = 0; lane < BUCKETS; lane++) begin : g_hold
    logic [ENTRY_BITS-1:0] wb;
    logic recent_done;

    assign wb = write_desc[lane].wb_entry;
    assign recent_done = (done_valid[0] && done_entry[0] == wb) || (done_valid[1] && done_entry[1] == wb) || (done_valid[2] && done_entry[2] == wb);
    assign write_held[lane] = owner_slot_match[wb] && wb_owner[wb][1:0] == 2'(lane) && !recent_done && !write_uncorrectable[lane];
  end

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
  logic [DEPTH-1:0] pending;
  logic [DEPTH-1:0] report_set;
  logic [DEPTH-1:0] report_free;
  logic [DEPTH-1:0] start_free;
  logic [1:0][DEPTH-1:0] eligible;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [SLOT_BITS-1:0] distance;
    logic channel;
    logic candidate;
    logic returned;

    logic [BUCKETS-1:0] hit;
    desc_t desc;

    for (genvar lane = 0; lane < BUCKETS; lane++) begin : g_hit
      assign hit[lane] = write_one_hot[lane][entry];
    end

    always_comb begin
      desc = '0;
      for (int lane = 0; lane < BUCKETS; lane++) begin
        if (hit[lane]) begin
          desc = desc | write_desc[lane];
        end
      end
    end

    assign written[entry] = |hit;
    assign channel = entry_pc[entry];
    assign distance = entry_slot[entry] - slot_now;
    assign take_hit[entry] = take_one_hot[channel][entry];
    assign returned = return_one_hot[channel][entry];
    assign start_free[entry] = start_one_hot[entry];
    assign candidate = candidate_one_hot[channel][entry];
    assign pending[entry] = entry_valid[entry] && !entry_taken[entry] && !entry_report[entry];
    assign ready[entry] = pending[entry] && !entry_held[entry] && !entry_passed[entry];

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
        entry_held[entry] <= |(hit & write_held);
        entry_taken[entry] <= 1'b0;
        entry_report[entry] <= |(hit & write_uncorrectable);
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

    // the descriptor fields are written only on entry, through a clock gate instead of a hold
    // multiplexer on every bit
    logic entry_clk;

    vtm_icg u_icg (
      .clk(clk),
      .enable(written[entry]),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_slot[entry] <= write_slot;
      entry_pc[entry] <= desc.pc;
      entry_bank[entry] <= desc.bank;
      entry_row[entry] <= desc.row;
      entry_col[entry] <= desc.col;
      entry_meta[entry] <= desc.meta;
      entry_wb[entry] <= desc.wb_entry;
    end

    always_ff @(posedge clk) begin
      if (written[entry]) begin
        entry_passed[entry] <= write_passed;
        entry_due[entry] <= write_due;
        entry_rank[entry] <= (write_distance[SLOT_BITS-1:3] == '0) ? write_distance[2:0] : 3'd7;
        entry_near[entry] <= write_distance[SLOT_BITS-1] || (write_distance[SLOT_BITS-2:4] == '0 && write_distance[3:0] < edge_rank);
        entry_reason[entry] <= REASON_ECC;
      end else begin
        entry_passed[entry] <= distance[SLOT_BITS-1];
        entry_due[entry] <= distance == '0;
        entry_rank[entry] <= (distance[SLOT_BITS-1:3] == '0) ? distance[2:0] : 3'd7;
        entry_near[entry] <= distance[SLOT_BITS-1] || (distance[SLOT_BITS-2:4] == '0 && distance[3:0] < edge_rank);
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
        // reads behind the fetch edge, or waiting for their write, which a refresh now would delay
        read_work[pc] <= |(pending & (entry_near | entry_held) & (pc == 0 ? ~entry_pc : entry_pc)) && lane_up_seen[pc];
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
  logic [3:0] corrected_pending;
  logic [2:0] corrected_now;

  assign corrected_now = count_lanes(write_valid & write_corrected & ~write_uncorrectable);

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_pending <= '0;
      ecc_corrected_pulse <= 1'b0;
    end else begin
      corrected_pending <= corrected_pending + {1'b0, corrected_now} - {3'd0, corrected_pending != 4'd0};
      ecc_corrected_pulse <= corrected_pending != 4'd0;
    end
  end

  // free entries, counted when a push arrives and when an entry is freed
  logic [1:0] free_return_count;

  assign free_return_count = {1'b0, start_valid} + {1'b0, report_done};

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 7'(DEPTH);
    end else begin
      free_count <= free_count - {4'd0, count_lanes(win_push_valid)} + {5'd0, free_return_count};
    end
  end

  assign win_free = free_count;

endmodule
