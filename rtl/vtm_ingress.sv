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
  logic beat_last;
  logic [TAG_BITS-1:0] beat_tag;
  logic [BEAT_BITS-1:0] beat_payload;
  logic bundle_arrive;
  logic beat_arrive;
  logic beat_cut;
  logic signed [5:0] credit;
  logic signed [5:0] credit_next;

  assign bundle_arrive = in_desc_valid && in_desc_ready && in_desc_word[63:62] == KIND_BUNDLE;
  assign beat_arrive = in_data_valid && in_data_ready;

  // data input register, two beats deep
  // in_data_ready is raised only against credit from bundle descriptors already taken, so a core reset cannot
  // lose beats whose descriptor the shaper still holds
  logic [1:0] beat_count;
  logic [1:0] beat_count_next;
  logic [1 + TAG_BITS + BEAT_BITS - 1:0] beat_head;
  logic [1 + TAG_BITS + BEAT_BITS - 1:0] beat_spare;

  assign beat_count_next = beat_count + 2'(beat_arrive) - 2'(beat_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= '0;
      beat_count <= 2'd0;
      in_data_ready <= 1'b0;
    end else begin
      credit <= credit_next;
      beat_count <= beat_count_next;
      in_data_ready <= beat_count_next != 2'd2 && credit_next > 6'sd0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pop) begin
      if (beat_count == 2'd2) begin
        beat_head <= beat_spare;
      end else begin
        beat_head <= {in_data_last, in_data_tag, in_data_payload};
      end
    end else if (beat_arrive && beat_count == 2'd0) begin
      beat_head <= {in_data_last, in_data_tag, in_data_payload};
    end
    if (beat_arrive && beat_count == 2'd1 && !beat_pop) begin
      beat_spare <= {in_data_last, in_data_tag, in_data_payload};
    end
  end

  assign beat_valid = beat_count != 2'd0;
  assign {beat_last, beat_tag, beat_payload} = beat_head;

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
  logic tag_check;
  logic [TAG_BITS-1:0] tag_delta;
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

  // pairing and realignment
  assign tag_delta = beat_tag - head_tag;
  assign tag_check = head_valid && head_kind == KIND_BUNDLE && !data_busy && beat_valid;
  assign pair = tag_check && tag_delta == '0;
  assign tag_drop = tag_check && tag_delta != '0 && !tag_delta[TAG_BITS-1] && report_room;
  assign beat_behind = tag_check && tag_delta[TAG_BITS-1];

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
  assign beat_cut = beat_take && beat_last && beat_index != 3'd7;

  // beat credit
  // a beat discarded as behind gives its credit back, and a descriptor dropped as ahead or a bundle cut short by
  // in_data_last takes back what its beats did not use
  always_comb begin
    credit_next = credit;
    if (bundle_arrive) begin
      credit_next = credit_next + 6'sd8;
    end
    if (beat_arrive) begin
      credit_next = credit_next - 6'sd1;
    end
    if (beat_behind) begin
      credit_next = credit_next + 6'sd1;
    end
    if (tag_drop) begin
      credit_next = credit_next - 6'sd8;
    end
    if (beat_cut) begin
      credit_next = credit_next - signed'({3'd0, ~beat_index});
    end
  end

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
