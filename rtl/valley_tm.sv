module valley_tm
  import vtm_pkg::*;
#(
  parameter int WINDOW_DEPTH = 32
) (
  // core clock and reset
  input  logic clk_core,
  input  logic rst_core_n,

  // descriptors and configuration packets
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

  // egress
  output logic eg_valid,
  output logic eg_last,
  output logic [1:0] eg_kind,
  output logic eg_error,
  output logic [SLOT_BITS-1:0] eg_slot,
  output logic [META_BITS-1:0] eg_meta,
  output logic [BEAT_BITS-1:0] eg_data,

  // pseudo-channel 0 commands
  output logic phy_cmd0_valid,
  output logic [3:0] phy_cmd0_op,
  output logic [BANK_BITS-1:0] phy_cmd0_bank,
  output logic [ROW_BITS-1:0] phy_cmd0_row,
  output logic [COL_BITS-1:0] phy_cmd0_col,

  // pseudo-channel 1 commands
  output logic phy_cmd1_valid,
  output logic [3:0] phy_cmd1_op,
  output logic [BANK_BITS-1:0] phy_cmd1_bank,
  output logic [ROW_BITS-1:0] phy_cmd1_row,
  output logic [COL_BITS-1:0] phy_cmd1_col,

  // write data
  output logic phy_wr_valid,
  output logic phy_wr_pc,
  output logic [BEAT_BITS-1:0] phy_wr_data,

  // read lane 0
  input  logic rclk0,
  input  logic rst_rd0_n,
  input  logic phy_rd0_valid,
  input  logic [BEAT_BITS-1:0] phy_rd0_data,

  // read lane 1
  input  logic rclk1,
  input  logic rst_rd1_n,
  input  logic phy_rd1_valid,
  input  logic [BEAT_BITS-1:0] phy_rd1_data,

  // scan
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // core reset
  logic rst;

  vtm_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .rst_sync(rst)
  );

  // configuration and time base
  cfg_t cfg;
  logic [SLOT_BITS-1:0] slot_now;
  logic slot_loaded;
  logic slot_start;
  logic cfg_valid;
  logic cfg_ready;
  logic cfg_write;
  logic [5:0] cfg_addr;
  logic [SLOT_BITS-1:0] cfg_apply_slot;
  logic [31:0] cfg_wdata;
  logic [14:0] ecc_inject;
  logic ecc_inject_used;
  logic ecc_corrected_pulse;
  logic ecc_uncorrectable_pulse;
  logic drop_pulse;
  logic win_drop_pulse;
  logic [1:0] lane_up;
  logic [1:0] watchdog_pulse;
  logic cfg_rpt_valid;
  logic cfg_rpt_ready;
  report_t cfg_rpt;

  // enqueue
  logic enq_valid;
  logic enq_ready;
  logic enq_full;
  logic [1:0] enq_bucket;
  logic [SLOT_BITS-1:0] enq_slot;
  logic [63:0] enq_code;
  logic ing_rpt_valid;
  logic ing_rpt_ready;
  report_t ing_rpt;

  // write buffer
  logic wb_alloc_ready;
  logic [ENTRY_BITS-1:0] wb_alloc_entry;
  logic wb_alloc_take;
  logic wb_bundle_valid;
  logic [ENTRY_BITS-1:0] wb_bundle_entry;
  logic wb_bundle_pc;
  logic [BANK_BITS-1:0] wb_bundle_bank;
  logic [ROW_BITS-1:0] wb_bundle_row;
  logic [BUNDLE_COL_BITS-1:0] wb_bundle_col;
  logic [SLOT_BITS-1:0] wb_bundle_slot;
  logic [1:0] wb_bundle_bucket;
  logic wb_beat_valid;
  logic wb_beat_ready;
  logic [ENTRY_BITS-1:0] wb_beat_entry;
  logic [2:0] wb_beat_index;
  logic [BEAT_BITS-1:0] wb_beat_data;
  logic [WB_ENTRIES-1:0] wb_pending;
  logic [WB_ENTRIES-1:0][11:0] wb_owner;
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

  // window
  logic [6:0] win_free;
  logic [BUCKETS-1:0] win_push_valid;
  logic [BUCKETS-1:0][63:0] win_push_code;
  logic [SLOT_BITS-1:0] win_push_slot;
  logic win_rpt_valid;
  logic win_rpt_ready;
  report_t win_rpt;

  // window to picker
  logic [1:0][BANKS-1:0] bank_soon;
  logic [1:0] cand_valid;
  logic [1:0][ENTRY_BITS-1:0] cand_index;
  logic [1:0][BANK_BITS-1:0] cand_bank;
  logic [1:0][ROW_BITS-1:0] cand_row;
  logic [1:0][BUNDLE_COL_BITS-1:0] cand_col;
  logic [1:0][SLOT_BITS-1:0] cand_slot;
  logic [1:0][META_BITS-1:0] cand_meta;
  logic [1:0] read_work;
  logic [1:0] take_valid;
  logic [1:0][ENTRY_BITS-1:0] take_index;
  logic [1:0] return_valid;
  logic [1:0][ENTRY_BITS-1:0] return_index;
  logic start_valid;
  logic [ENTRY_BITS-1:0] start_index;

  // reads
  logic rob_alloc_ready;
  logic [ENTRY_BITS-1:0] rob_alloc_entry;
  logic rob_alloc_take;
  logic [SLOT_BITS-1:0] rob_alloc_slot;
  logic [META_BITS-1:0] rob_alloc_meta;
  logic [1:0] rd_issue_valid;
  logic [1:0][ENTRY_BITS-1:0] rd_issue_entry;
  logic [1:0][2:0] rd_issue_beat;

  // lanes
  logic [1:0][EB_DEPTH-1:0][BEAT_BITS-1:0] eb_storage;
  logic [1:0][3:0] eb_wr_ptr_gray;
  logic [1:0] write_side_ready;
  logic [1:0] reset_request;
  logic [1:0] reset_echo;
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

  // release
  logic rel_valid;
  logic rel_last;
  logic rel_error;
  logic [3:0] rel_reason;
  logic [SLOT_BITS-1:0] rel_slot;
  logic [META_BITS-1:0] rel_meta;
  logic [BEAT_BITS-1:0] rel_data;
  logic rel_in_bundle;

  // configuration and time base
  vtm_config u_config (
    .clk(clk_core),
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
    .win_drop_pulse(win_drop_pulse),
    .lane_up(lane_up),
    .watchdog_pulse(watchdog_pulse),
    .cfg(cfg),
    .slot_now(slot_now),
    .slot_loaded(slot_loaded),
    .slot_start(slot_start),
    .cfg_rpt_valid(cfg_rpt_valid),
    .cfg_rpt_ready(cfg_rpt_ready),
    .cfg_rpt(cfg_rpt)
  );

  // ingress
  vtm_ingress u_ingress (
    .clk(clk_core),
    .rst(rst),
    .in_desc_valid(in_desc_valid),
    .in_desc_ready(in_desc_ready),
    .in_desc_word(in_desc_word),
    .in_desc_tag(in_desc_tag),
    .in_data_valid(in_data_valid),
    .in_data_ready(in_data_ready),
    .in_data_last(in_data_last),
    .in_data_tag(in_data_tag),
    .in_data_payload(in_data_payload),
    .slot_now(slot_now),
    .slot_loaded(slot_loaded),
    .slot_start(slot_start),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_apply_slot(cfg_apply_slot),
    .cfg_wdata(cfg_wdata),
    .ecc_inject(ecc_inject),
    .ecc_inject_used(ecc_inject_used),
    .enq_valid(enq_valid),
    .enq_slot(enq_slot),
    .enq_code(enq_code),
    .enq_ready(enq_ready),
    .enq_full(enq_full),
    .enq_bucket(enq_bucket),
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
    .ing_rpt_valid(ing_rpt_valid),
    .ing_rpt_ready(ing_rpt_ready),
    .ing_rpt(ing_rpt),
    .drop_pulse(drop_pulse)
  );

  // calendar wheel
  vtm_calendar u_calendar (
    .clk(clk_core),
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

  // write buffer
  vtm_write_buffer u_write_buffer (
    .clk(clk_core),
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

  // lookahead window
  vtm_window #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_window (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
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

  // picker
  vtm_picker u_picker (
    .clk(clk_core),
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
    .phy_cmd0_valid(phy_cmd0_valid),
    .phy_cmd0_op(phy_cmd0_op),
    .phy_cmd0_bank(phy_cmd0_bank),
    .phy_cmd0_row(phy_cmd0_row),
    .phy_cmd0_col(phy_cmd0_col),
    .phy_cmd1_valid(phy_cmd1_valid),
    .phy_cmd1_op(phy_cmd1_op),
    .phy_cmd1_bank(phy_cmd1_bank),
    .phy_cmd1_row(phy_cmd1_row),
    .phy_cmd1_col(phy_cmd1_col)
  );

  // read capture, one per lane in its own clock domain
  vtm_read_capture u_capture0 (
    .rclk(rclk0),
    .rst_rd_n(rst_rd0_n),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .phy_rd_valid(phy_rd0_valid),
    .phy_rd_data(phy_rd0_data),
    .eb_storage(eb_storage[0]),
    .eb_wr_ptr_gray(eb_wr_ptr_gray[0]),
    .write_side_ready(write_side_ready[0]),
    .reset_request(reset_request[0]),
    .reset_echo(reset_echo[0])
  );

  vtm_read_capture u_capture1 (
    .rclk(rclk1),
    .rst_rd_n(rst_rd1_n),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .phy_rd_valid(phy_rd1_valid),
    .phy_rd_data(phy_rd1_data),
    .eb_storage(eb_storage[1]),
    .eb_wr_ptr_gray(eb_wr_ptr_gray[1]),
    .write_side_ready(write_side_ready[1]),
    .reset_request(reset_request[1]),
    .reset_echo(reset_echo[1])
  );

  // core side of each lane
  vtm_lane_core #(
    .LANE(1'b0)
  ) u_lane0 (
    .clk(clk_core),
    .rst(rst),
    .cfg(cfg),
    .rst_rd_n(rst_rd0_n),
    .eb_storage(eb_storage[0]),
    .eb_wr_ptr_gray(eb_wr_ptr_gray[0]),
    .write_side_ready(write_side_ready[0]),
    .reset_echo(reset_echo[0]),
    .reset_request(reset_request[0]),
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
    .clk(clk_core),
    .rst(rst),
    .cfg(cfg),
    .rst_rd_n(rst_rd1_n),
    .eb_storage(eb_storage[1]),
    .eb_wr_ptr_gray(eb_wr_ptr_gray[1]),
    .write_side_ready(write_side_ready[1]),
    .reset_echo(reset_echo[1]),
    .reset_request(reset_request[1]),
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

  // reorder buffer and release
  vtm_reorder_buffer u_reorder (
    .clk(clk_core),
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

  // egress
  vtm_egress u_egress (
    .clk(clk_core),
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

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
