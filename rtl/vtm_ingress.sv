module vtm_ingress
  import vtm_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // descriptor bus
  input  logic in_desc_valid,
  output logic in_desc_ready,
  input  logic [63:0] in_desc_word,
  input  logic [TAG_BITS-1:0] in_desc_tag,

  // frame data
  input  logic in_data_valid,
  output logic in_data_ready,
  input  logic in_data_last,
  input  logic [TAG_BITS-1:0] in_data_tag,
  input  logic [BEAT_BITS-1:0] in_data_payload,

  // time base
  input  logic [SLOT_BITS-1:0] slot_now,
  input  logic slot_loaded,
  input  logic slot_start,

  // configuration packets
  output logic cfg_valid,
  input  logic cfg_ready,
  output logic cfg_write,
  output logic [5:0] cfg_addr,
  output logic [SLOT_BITS-1:0] cfg_apply_slot,
  output logic [31:0] cfg_wdata,
  input  logic [14:0] ecc_inject,
  output logic ecc_inject_used,

  // calendar
  output logic enq_valid,
  output logic [SLOT_BITS-1:0] enq_slot,
  output logic [63:0] enq_code,
  input  logic enq_ready,
  input  logic enq_full,
  input  logic [1:0] enq_bucket,

  // write buffer
  input  logic wb_alloc_ready,
  input  logic [ENTRY_BITS-1:0] wb_alloc_entry,
  output logic wb_alloc_take,
  output logic wb_bundle_valid,
  output logic [ENTRY_BITS-1:0] wb_bundle_entry,
  output logic wb_bundle_pc,
  output logic [BANK_BITS-1:0] wb_bundle_bank,
  output logic [ROW_BITS-1:0] wb_bundle_row,
  output logic [BUNDLE_COL_BITS-1:0] wb_bundle_col,
  output logic [SLOT_BITS-1:0] wb_bundle_slot,
  output logic [1:0] wb_bundle_bucket,
  output logic wb_beat_valid,
  input  logic wb_beat_ready,
  output logic [ENTRY_BITS-1:0] wb_beat_entry,
  output logic [2:0] wb_beat_index,
  output logic [BEAT_BITS-1:0] wb_beat_data,

  // drop reports
  output logic ing_rpt_valid,
  input  logic ing_rpt_ready,
  output report_t ing_rpt,
  output logic drop_pulse
);

  // input registers at the pins
  logic head_valid;
  logic head_pop;
  logic [63:0] head_word;
  logic [TAG_BITS-1:0] head_tag;

  vtm_skid_buffer #(
    .WIDTH(64 + TAG_BITS)
  ) u_desc_input (
    .clk(clk),
    .rst(rst),
    .in_valid(in_desc_valid),
    .in_ready(in_desc_ready),
    .in_data({in_desc_tag, in_desc_word}),
    .out_valid(head_valid),
    .out_ready(head_pop),
    .out_data({head_tag, head_word})
  );

  logic beat_valid;
  logic beat_pop;
  logic beat_first;
  logic beat_discard;
  logic beat_last;
  logic [BEAT_BITS-1:0] beat_payload;
  logic beat_arrive;

  assign beat_arrive = in_data_valid && in_data_ready;

  // framing at the pins
  // a bundle's first beat is taken only once its tag has been compared on in_data_ with the bundle descriptor at
  // the head, and the rest of the bundle follows up to in_data_last, so no beat is taken before its own descriptor
  logic open;
  logic open_next;
  logic [2:0] open_count;
  logic open_discard;
  logic take_first;
  logic take_discard;
  logic arrive_first;
  logic arrive_discard;
  logic first_pending;

  assign arrive_first = beat_arrive && !open && take_first;
  assign arrive_discard = open ? open_discard : take_discard;
  assign open_next = beat_arrive ? !(in_data_last || (open && open_count == 3'd7)) : open;

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      open_count <= 3'd0;
      open_discard <= 1'b0;
    end else if (beat_arrive) begin
      open <= open_next;
      open_count <= open ? open_count + 3'd1 : 3'd1;
      open_discard <= arrive_discard;
    end
  end

  // data input register, three beats deep
  // the third entry covers the cycle of the registered ready while the first beat's descriptor is decided
  logic [1:0] beat_count;
  logic [1:0] beat_count_next;
  logic [1:0] beat_slot;
  logic [3 + BEAT_BITS - 1:0] beat_in;
  logic [3 + BEAT_BITS - 1:0] beat_head;
  logic [3 + BEAT_BITS - 1:0] beat_second;
  logic [3 + BEAT_BITS - 1:0] beat_third;

  assign beat_in = {arrive_first, arrive_discard, in_data_last, in_data_payload};
  assign beat_count_next = beat_count + 2'(beat_arrive) - 2'(beat_pop);
  assign beat_slot = beat_count - 2'(beat_pop);

  always_ff @(posedge clk) begin
    if (beat_arrive && beat_slot == 2'd0) begin
      beat_head <= beat_in;
    end else if (beat_pop) begin
      beat_head <= beat_second;
    end
    if (beat_arrive && beat_slot == 2'd1) begin
      beat_second <= beat_in;
    end else if (beat_pop) begin
      beat_second <= beat_third;
    end
    if (beat_arrive && beat_slot == 2'd2) begin
      beat_third <= beat_in;
    end
  end

  assign beat_valid = beat_count != 2'd0;
  assign {beat_first, beat_discard, beat_last, beat_payload} = beat_head;

  // descriptor fields at the head
  logic [1:0] head_kind;
  logic [SLOT_BITS-1:0] head_slot;
  logic [META_BITS-1:0] head_meta;

  assign head_kind = head_word[63:62];
  assign head_slot = head_word[61:52];
  assign head_meta = head_word[30:13];

  // decision stage
  logic decide_valid;
  logic [SLOT_BITS-1:0] decide_slot;
  logic decide_pc;
  logic [BANK_BITS-1:0] decide_bank;
  logic [ROW_BITS-1:0] decide_row;
  logic [BUNDLE_COL_BITS-1:0] decide_col;
  logic [META_BITS-1:0] decide_meta;
  logic [SLOT_BITS-1:0] distance;

  // data side: a paired bundle owns the beats up to its last one
  logic data_busy;
  logic data_decided;
  logic data_keep;
  logic [ENTRY_BITS-1:0] data_entry;
  logic [2:0] beat_index;

  logic report_room;

  // head of the descriptor bus
  logic cfg_head;
  logic bad_drop;
  logic [TAG_BITS-1:0] tag_delta;
  logic tag_check;
  logic tag_equal;
  logic tag_behind;
  logic pair;
  logic tag_drop;
  logic beat_behind;

  // configuration packets wait only for the descriptor ahead of them to be decided
  assign cfg_head = head_valid && (head_kind == KIND_CFG_WRITE || head_kind == KIND_CFG_READ);
  assign cfg_valid = cfg_head && !decide_valid;
  assign cfg_write = head_kind == KIND_CFG_WRITE;
  assign cfg_addr = head_word[61:56];
  assign cfg_apply_slot = head_word[55:46];
  assign cfg_wdata = head_word[31:0];

  assign bad_drop = head_valid && head_kind == KIND_RESERVED && !decide_valid && report_room;

  // first beat of the next bundle against its descriptor
  // the descriptor is the one at the head, or the one arriving when the descriptor register is empty, so that a
  // beat offered with its descriptor is taken in the next cycle. An ahead verdict is registered before it drops
  // the descriptor, to keep the pins off the descriptor and report registers; the beat is not taken, so it is
  // still on in_data_ then.
  logic target_bundle;
  logic [TAG_BITS-1:0] target_tag;
  logic tag_ahead;
  logic ahead_seen;

  assign target_bundle = head_valid ? head_kind == KIND_BUNDLE :
                         in_desc_valid && in_desc_ready && in_desc_word[63:62] == KIND_BUNDLE;
  assign target_tag = head_valid ? head_tag : in_desc_tag;
  assign tag_delta = in_data_tag - target_tag;
  assign tag_check = in_data_valid && !in_data_ready && !open && !first_pending && target_bundle;
  assign tag_equal = tag_check && tag_delta == '0;
  assign tag_behind = tag_check && tag_delta[TAG_BITS-1];
  assign tag_ahead = tag_check && tag_delta != '0 && !tag_delta[TAG_BITS-1];
  assign tag_drop = ahead_seen && !decide_valid && report_room;
  assign pair = head_valid && head_kind == KIND_BUNDLE && !data_busy && beat_valid && beat_first;
  assign beat_behind = !data_busy && beat_valid && beat_discard;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= 2'd0;
      in_data_ready <= 1'b0;
      take_first <= 1'b0;
      take_discard <= 1'b0;
      ahead_seen <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      in_data_ready <= beat_count_next != 2'd3 && (open_next || tag_equal || tag_behind);
      take_first <= tag_equal;
      take_discard <= tag_behind;
      ahead_seen <= tag_ahead && !head_pop;
      if (arrive_first) begin
        first_pending <= 1'b1;
      end else if (pair) begin
        first_pending <= 1'b0;
      end
    end
  end

  assign head_pop = (cfg_valid && cfg_ready) || bad_drop || pair || tag_drop;

  // acceptance, in the stated order; the distance is a cycle old and is ignored in a slot's first cycle
  logic candidate;
  logic no_slot;
  logic past;
  logic full_drop;
  logic accept;
  logic decide_drop;
  logic decide_done;

  assign no_slot = decide_valid && !slot_loaded;
  assign past = decide_valid && slot_loaded && !slot_start && distance[SLOT_BITS-1];
  assign candidate = decide_valid && slot_loaded && !slot_start && !distance[SLOT_BITS-1];
  assign full_drop = candidate && enq_ready && enq_full;
  assign enq_valid = candidate && wb_alloc_ready;
  assign accept = enq_valid && enq_ready && !enq_full;
  assign decide_drop = (no_slot || past || full_drop) && report_room;
  assign decide_done = accept || decide_drop;

  // the calendar looks up the next descriptor's slot while it waits at the head
  assign enq_slot = decide_valid ? decide_slot : head_slot;

  always_ff @(posedge clk) begin
    distance <= enq_slot - slot_now;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid <= 1'b0;
    end else if (pair) begin
      decide_valid <= 1'b1;
    end else if (decide_done) begin
      decide_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair) begin
      decide_slot <= head_slot;
      decide_pc <= head_word[51];
      decide_bank <= head_word[50:47];
      decide_row <= head_word[46:33];
      decide_col <= head_word[32:31];
      decide_meta <= head_meta;
    end
  end

  // descriptor code with its write-buffer entry and any injected flips
  desc_t descriptor;
  logic [63:0] clean_code;
  logic [63:0] flips;

  assign descriptor.spare = '0;
  assign descriptor.wb_entry = wb_alloc_entry;
  assign descriptor.meta = decide_meta;
  assign descriptor.col = decide_col;
  assign descriptor.row = decide_row;
  assign descriptor.bank = decide_bank;
  assign descriptor.pc = decide_pc;
  assign descriptor.slot = decide_slot;

  vtm_secded_encode u_encode (
    .data(descriptor),
    .code(clean_code)
  );

  always_comb begin
    flips = '0;
    if (ecc_inject[6]) begin
      flips[ecc_inject[5:0]] = 1'b1;
    end
    if (ecc_inject[14]) begin
      flips[ecc_inject[13:8]] = !flips[ecc_inject[13:8]];
    end
  end

  assign enq_code = clean_code ^ flips;
  assign ecc_inject_used = accept;

  // bundle to the write buffer
  assign wb_alloc_take = accept;
  assign wb_bundle_valid = accept;
  assign wb_bundle_entry = wb_alloc_entry;
  assign wb_bundle_pc = decide_pc;
  assign wb_bundle_bank = decide_bank;
  assign wb_bundle_row = decide_row;
  assign wb_bundle_col = decide_col;
  assign wb_bundle_slot = decide_slot;
  assign wb_bundle_bucket = enq_bucket;

  // beats follow the decision: written for an accepted bundle, discarded otherwise
  logic beat_take;

  assign wb_beat_valid = data_busy && data_decided && data_keep && beat_valid;
  assign wb_beat_entry = data_entry;
  assign wb_beat_index = beat_index;
  assign wb_beat_data = beat_payload;
  assign beat_take = data_busy && data_decided && beat_valid && (!data_keep || wb_beat_ready);
  assign beat_pop = beat_take || beat_behind;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_busy <= 1'b0;
      data_decided <= 1'b0;
    end else begin
      if (pair) begin
        data_busy <= 1'b1;
      end else if (beat_take && (beat_last || beat_index == 3'd7)) begin
        data_busy <= 1'b0;
      end
      if (pair) begin
        data_decided <= 1'b0;
      end else if (decide_done) begin
        data_decided <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair) begin
      beat_index <= 3'd0;
    end else if (beat_take) begin
      beat_index <= beat_index + 3'd1;
    end
    if (decide_done) begin
      data_keep <= accept;
      data_entry <= wb_alloc_entry;
    end
  end

  // drop reports
  logic report_valid;
  report_t report;
  logic [3:0] reason;

  always_comb begin
    if (bad_drop) begin
      reason = RSN_BAD_KIND;
    end else if (tag_drop) begin
      reason = RSN_TAG;
    end else if (no_slot) begin
      reason = RSN_NO_SLOT;
    end else if (past) begin
      reason = RSN_SLOT_PAST;
    end else begin
      reason = RSN_SLOT_FULL;
    end
  end

  assign report_valid = bad_drop || tag_drop || decide_drop;
  assign report.kind = EG_DROP;
  assign report.error = 1'b1;
  assign report.slot = decide_valid ? decide_slot : head_slot;
  assign report.meta = decide_valid ? decide_meta : head_meta;
  assign report.data = {36'd0, reason};
  assign drop_pulse = report_valid;

  vtm_skid_buffer #(
    .WIDTH($bits(report_t))
  ) u_reports (
    .clk(clk),
    .rst(rst),
    .in_valid(report_valid),
    .in_ready(report_room),
    .in_data(report),
    .out_valid(ing_rpt_valid),
    .out_ready(ing_rpt_ready),
    .out_data(ing_rpt)
  );

endmodule
