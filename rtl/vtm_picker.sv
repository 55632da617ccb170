module vtm_picker
  import vtm_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // configuration and time base
  input  cfg_t cfg,
  input  logic [SLOT_BITS-1:0] slot_now,
  input  logic slot_start,

  input  logic [1:0] lane_up,

  // window
  input  logic [1:0] cand_valid,
  input  logic [1:0][ENTRY_BITS-1:0] cand_index,
  input  logic [1:0][BANK_BITS-1:0] cand_bank,
  input  logic [1:0][ROW_BITS-1:0] cand_row,
  input  logic [1:0][BUNDLE_COL_BITS-1:0] cand_col,
  input  logic [1:0][SLOT_BITS-1:0] cand_slot,
  input  logic [1:0][META_BITS-1:0] cand_meta,
  input  logic [1:0] read_work,
  output logic [1:0][BANKS-1:0] bank_soon,
  output logic [1:0] take_valid,
  output logic [1:0][ENTRY_BITS-1:0] take_index,
  output logic [1:0] return_valid,
  output logic [1:0][ENTRY_BITS-1:0] return_index,
  output logic start_valid,
  output logic [ENTRY_BITS-1:0] start_index,

  // write buffer
  input  logic [1:0] wq_valid,
  input  logic [1:0][ENTRY_BITS-1:0] wq_entry,
  input  logic [1:0][BANK_BITS-1:0] wq_bank,
  input  logic [1:0][ROW_BITS-1:0] wq_row,
  input  logic [1:0][BUNDLE_COL_BITS-1:0] wq_col,
  output logic [1:0] wq_pop,
  output logic wr_issue_valid,
  output logic wr_issue_pc,
  output logic [ENTRY_BITS-1:0] wr_issue_entry,
  output logic [2:0] wr_issue_beat,
  output logic wr_issue_last,

  // reorder buffer
  input  logic rob_alloc_ready,
  input  logic [ENTRY_BITS-1:0] rob_alloc_entry,
  output logic rob_alloc_take,
  output logic [SLOT_BITS-1:0] rob_alloc_slot,
  output logic [META_BITS-1:0] rob_alloc_meta,

  // read lanes
  output logic [1:0] rd_issue_valid,
  output logic [1:0][ENTRY_BITS-1:0] rd_issue_entry,
  output logic [1:0][2:0] rd_issue_beat,

  // PHY commands
  output logic phy_cmd0_valid,
  output logic [3:0] phy_cmd0_op,
  output logic [BANK_BITS-1:0] phy_cmd0_bank,
  output logic [ROW_BITS-1:0] phy_cmd0_row,
  output logic [COL_BITS-1:0] phy_cmd0_col,
  output logic phy_cmd1_valid,
  output logic [3:0] phy_cmd1_op,
  output logic [BANK_BITS-1:0] phy_cmd1_bank,
  output logic [ROW_BITS-1:0] phy_cmd1_row,
  output logic [COL_BITS-1:0] phy_cmd1_col
);

  // activates on one channel are at least this far apart, so the window's
  // candidate has dropped a taken entry before the next activate
  localparam int ACT_GAP = 4;

  function automatic logic [5:0] less_one6(input logic [5:0] value);
    return (value == 6'd0) ? 6'd0 : value - 6'd1;
  endfunction

  // timing loads, registered off the command loop
  logic refresh_per_bank;
  logic [11:0] refresh_interval_m1;
  logic [6:0] trc_m1;
  logic [5:0] tras_m1;
  logic [5:0] trp;
  logic [5:0] trp_m1;
  logic [5:0] trcd_m1;
  logic [8:0] rfc_ab_m1;
  logic [8:0] rfc_pb_m1;
  logic [3:0] act_gap_m1;
  logic [5:0] faw_m1;
  logic [5:0] wtr_load;
  logic [5:0] rtw_m1;
  logic [6:0] write_close;

  always_ff @(posedge clk) begin
    refresh_per_bank <= cfg.refresh_per_bank;
    if (cfg.refresh_per_bank) begin
      refresh_interval_m1 <= (cfg.t_refi[11:4] == 8'd0) ? 12'd0 : {4'd0, cfg.t_refi[11:4] - 8'd1};
    end else begin
      refresh_interval_m1 <= (cfg.t_refi == 12'd0) ? 12'd0 : cfg.t_refi - 12'd1;
    end
    trc_m1 <= (cfg.t_rc == 7'd0) ? 7'd0 : cfg.t_rc - 7'd1;
    tras_m1 <= less_one6(cfg.t_ras);
    trp <= cfg.t_rp;
    trp_m1 <= less_one6(cfg.t_rp);
    trcd_m1 <= less_one6(cfg.t_rcd);
    rfc_ab_m1 <= (cfg.t_rfc_ab == 9'd0) ? 9'd0 : cfg.t_rfc_ab - 9'd1;
    rfc_pb_m1 <= (cfg.t_rfc_pb == 9'd0) ? 9'd0 : cfg.t_rfc_pb - 9'd1;
    act_gap_m1 <= (cfg.t_rrd > 4'(ACT_GAP)) ? cfg.t_rrd - 4'd1 : 4'(ACT_GAP - 1);
    faw_m1 <= less_one6(cfg.t_faw);
    wtr_load <= {1'b0, cfg.write_latency} + {1'b0, cfg.t_wtr};
    rtw_m1 <= less_one6(cfg.t_rtw);
    write_close <= {2'b00, cfg.write_latency} + {1'b0, cfg.t_wr} + 7'd8;
  end

  // a bank's reopen time is set when its burst starts, but the DRAM takes tRP and tWR when the
  // auto-precharge is issued, so a rise of either stretches the activate wait of each close whose
  // auto-precharge may meet it, three cycles on, when the loads of later closes carry the new value
  logic [5:0] trp_seen;
  logic [6:0] write_close_seen;
  logic [6:0] close_rise;
  logic [6:0] close_extra;

  always_ff @(posedge clk) begin
    trp_seen <= trp;
    write_close_seen <= write_close;
    if (rst) begin
      close_rise <= '0;
      close_extra <= '0;
    end else begin
      if (trp > trp_seen) begin
        close_rise <= {1'b0, trp - trp_seen};
      end else if (write_close > write_close_seen) begin
        close_rise <= write_close - write_close_seen;
      end else begin
        close_rise <= '0;
      end
      close_extra <= close_rise;
    end
  end

  // slots a read must lie ahead for an all-bank refresh to start before it: the smallest count
  // whose length covers tRFCab, the activate and the read return, found one step per cycle; a
  // read just fetched lies LOOKAHEAD slots ahead
  localparam int REFRESH_MARGIN = 22;

  logic [9:0] slot_length_seen;
  logic [3:0] refresh_count;
  logic [13:0] refresh_span;
  logic [13:0] refresh_need;
  logic [3:0] refresh_slots;
  logic refresh_edge_ok;

  always_ff @(posedge clk) begin
    slot_length_seen <= cfg.slot_length;
    refresh_need <= {5'd0, cfg.t_rfc_ab} + {8'd0, cfg.t_rcd} + {8'd0, cfg.read_latency} + 14'(REFRESH_MARGIN);
    if (rst || cfg.slot_length != slot_length_seen) begin
      refresh_count <= '0;
      refresh_span <= '0;
    end else if (refresh_span < refresh_need && refresh_count != 4'hf) begin
      refresh_count <= refresh_count + 4'd1;
      refresh_span <= refresh_span + {4'd0, cfg.slot_length};
    end else if (refresh_count != 4'd0 && refresh_span - {4'd0, cfg.slot_length} >= refresh_need) begin
      refresh_count <= refresh_count - 4'd1;
      refresh_span <= refresh_span - {4'd0, cfg.slot_length};
    end
    refresh_slots <= (refresh_span < refresh_need) ? 4'hf : refresh_count;
    refresh_edge_ok <= refresh_slots <= cfg.lookahead;
  end

  // a latency change waits until the bursts issued under the old value are done
  logic [4:0] write_latency_seen;
  logic [5:0] read_latency_seen;
  logic [5:0] write_hold_count;
  logic [6:0] read_hold_count;
  logic write_hold;
  logic read_hold;

  always_ff @(posedge clk) begin
    write_latency_seen <= cfg.write_latency;
    read_latency_seen <= cfg.read_latency;
    if (rst) begin
      write_hold_count <= '0;
      read_hold_count <= '0;
    end else begin
      if (cfg.write_latency != write_latency_seen) begin
        write_hold_count <= 6'd48;
      end else if (write_hold_count != 6'd0) begin
        write_hold_count <= write_hold_count - 6'd1;
      end
      if (cfg.read_latency != read_latency_seen) begin
        read_hold_count <= 7'd80;
      end else if (read_hold_count != 7'd0) begin
        read_hold_count <= read_hold_count - 7'd1;
      end
    end
  end

  assign write_hold = write_hold_count != 6'd0;
  assign read_hold = read_hold_count != 7'd0;

  // channel roles: in phase 0 channel 0 writes while channel 1 reads, in phase 1 the reverse;
  // the phase turns when both channels have finished their round
  logic phase;
  logic [1:0] role_write;
  logic [1:0] has_write;
  logic [1:0] has_read;
  logic [1:0] round_full;
  logic [1:0] blocked;
  logic [1:0] refreshing;
  logic [1:0] refresh_claim;
  logic [1:0] read_first;
  logic [1:0] read_urgent;
  logic [1:0] role_done;
  logic [1:0] next_role_work;
  logic [1:0] turn_wait;
  logic turn;

  assign role_write = phase ? 2'b10 : 2'b01;

  for (genvar channel = 0; channel < 2; channel++) begin : g_role
    assign role_done[channel] = blocked[channel] || round_full[channel] || (role_write[channel] ? !has_write[channel] || read_first[channel] : !has_read[channel]);
    assign next_role_work[channel] = !blocked[channel] && (role_write[channel] ? has_read[channel] : has_write[channel]);
  end

  // a channel back from an all-bank refresh, or with a read close to its slot, takes the read
  // role at once unless the reading channel is in the same position
  assign turn = (&role_done || (|(read_urgent & role_write) && !(|(read_urgent & ~role_write)))) && |next_role_work && turn_wait == 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
      turn_wait <= 2'd3;
    end else begin
      if (turn) begin
        phase <= !phase;
        turn_wait <= 2'd3;
      end else if (turn_wait != 2'd0) begin
        turn_wait <= turn_wait - 2'd1;
      end
    end
  end

  // per-channel schedulers
  logic [1:0] want_read_start;
  logic [1:0] want_write_start;
  logic [1:0] grant_read_start;
  logic [1:0] grant_write_start;
  logic [1:0] take;
  logic [1:0][ENTRY_BITS-1:0] take_entry;
  logic [1:0] release_entry;
  logic [1:0][ENTRY_BITS-1:0] release_index;
  logic [1:0] give_back;
  logic [1:0][ENTRY_BITS-1:0] give_back_index;
  logic [1:0][SLOT_BITS-1:0] start_slot;
  logic [1:0][META_BITS-1:0] start_meta;
  logic [1:0] cmd_valid;
  logic [1:0][3:0] cmd_op;
  logic [1:0][BANK_BITS-1:0] cmd_bank;
  logic [1:0][ROW_BITS-1:0] cmd_row;
  logic [1:0][COL_BITS-1:0] cmd_col;
  logic [1:0] cmd_read;
  logic [1:0] cmd_write;
  logic [1:0] cmd_last;
  logic [1:0][ENTRY_BITS-1:0] cmd_entry;
  logic [1:0][2:0] cmd_beat;

  // the shared buses alternate between the channels when both ask
  logic write_turn;
  logic read_turn;

  assign grant_write_start[0] = want_write_start[0] && (!want_write_start[1] || !write_turn);
  assign grant_write_start[1] = want_write_start[1] && (!want_write_start[0] || write_turn);
  assign grant_read_start[0] = want_read_start[0] && (!want_read_start[1] || !read_turn);
  assign grant_read_start[1] = want_read_start[1] && (!want_read_start[0] || read_turn);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_turn <= 1'b0;
      read_turn <= 1'b0;
    end else begin
      if (&want_write_start) begin
        write_turn <= !write_turn;
      end
      if (&want_read_start) begin
        read_turn <= !read_turn;
      end
    end
  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    vtm_pc_scheduler #(
      .CHANNEL(channel)
    ) u_scheduler (
      .clk(clk),
      .rst(rst),
      .refresh_per_bank(refresh_per_bank),
      .refresh_interval_m1(refresh_interval_m1),
      .trc_m1(trc_m1),
      .tras_m1(tras_m1),
      .trp(trp),
      .trp_m1(trp_m1),
      .trcd_m1(trcd_m1),
      .rfc_ab_m1(rfc_ab_m1),
      .rfc_pb_m1(rfc_pb_m1),
      .refresh_edge_ok(refresh_edge_ok),
      .act_gap_m1(act_gap_m1),
      .faw_m1(faw_m1),
      .wtr_load(wtr_load),
      .rtw_m1(rtw_m1),
      .write_close(write_close),
      .close_extra(close_extra),
      .read_hold(read_hold),
      .write_hold(write_hold),
      .slot_now(slot_now),
      .slot_start(slot_start),
      .role_write(role_write[channel]),
      .turn(turn),
      .has_write(has_write[channel]),
      .has_read(has_read[channel]),
      .round_full(round_full[channel]),
      .blocked(blocked[channel]),
      .refreshing(refreshing[channel]),
      .read_first(read_first[channel]),
      .read_urgent(read_urgent[channel]),
      .other_refreshing(refreshing[1 - channel]),
      .refresh_claim(refresh_claim[channel]),
      .other_due(refresh_claim[1 - channel]),
      .lane_up(lane_up[channel]),
      .cand_valid(cand_valid[channel]),
      .cand_index(cand_index[channel]),
      .cand_bank(cand_bank[channel]),
      .cand_row(cand_row[channel]),
      .cand_col(cand_col[channel]),
      .cand_slot(cand_slot[channel]),
      .cand_meta(cand_meta[channel]),
      .read_work(read_work[channel]),
      .bank_soon(bank_soon[channel]),
      .take(take[channel]),
      .take_index(take_entry[channel]),
      .release_entry(release_entry[channel]),
      .release_index(release_index[channel]),
      .give_back(give_back[channel]),
      .give_back_index(give_back_index[channel]),
      .wq_valid(wq_valid[channel]),
      .wq_entry(wq_entry[channel]),
      .wq_bank(wq_bank[channel]),
      .wq_row(wq_row[channel]),
      .wq_col(wq_col[channel]),
      .wq_pop(wq_pop[channel]),
      .rob_ready(rob_alloc_ready),
      .rob_entry(rob_alloc_entry),
      .start_slot(start_slot[channel]),
      .start_meta(start_meta[channel]),
      .want_read_start(want_read_start[channel]),
      .want_write_start(want_write_start[channel]),
      .grant_read_start(grant_read_start[channel]),
      .grant_write_start(grant_write_start[channel]),
      .other_read_start(grant_read_start[1 - channel]),
      .other_write_start(grant_write_start[1 - channel]),
      .cmd_valid(cmd_valid[channel]),
      .cmd_op(cmd_op[channel]),
      .cmd_bank(cmd_bank[channel]),
      .cmd_row(cmd_row[channel]),
      .cmd_col(cmd_col[channel]),
      .cmd_read(cmd_read[channel]),
      .cmd_write(cmd_write[channel]),
      .cmd_last(cmd_last[channel]),
      .cmd_entry(cmd_entry[channel]),
      .cmd_beat(cmd_beat[channel])
    );
  end

  // reorder buffer allocation with the first read of a bundle
  assign rob_alloc_take = |grant_read_start;
  assign rob_alloc_slot = grant_read_start[1] ? start_slot[1] : start_slot[0];
  assign rob_alloc_meta = grant_read_start[1] ? start_meta[1] : start_meta[0];

  // issue stage: one cycle ahead of the pins
  logic [1:0] issue_valid;
  logic [1:0][3:0] issue_op;
  logic [1:0][BANK_BITS-1:0] issue_bank;
  logic [1:0][ROW_BITS-1:0] issue_row;
  logic [1:0][COL_BITS-1:0] issue_col;
  logic [1:0] issue_write;
  logic [1:0] issue_last;
  logic [1:0][ENTRY_BITS-1:0] issue_entry;
  logic [1:0][2:0] issue_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= '0;
      rd_issue_valid <= '0;
      issue_write <= '0;
      take_valid <= '0;
      return_valid <= '0;
      start_valid <= 1'b0;
    end else begin
      issue_valid <= cmd_valid;
      rd_issue_valid <= cmd_read;
      issue_write <= cmd_write;
      take_valid <= take;
      return_valid <= give_back;
      start_valid <= |release_entry;
    end
    issue_op <= cmd_op;
    issue_bank <= cmd_bank;
    issue_row <= cmd_row;
    issue_col <= cmd_col;
    issue_last <= cmd_last;
    issue_entry <= cmd_entry;
    issue_beat <= cmd_beat;
    take_index <= take_entry;
    return_index <= give_back_index;
    start_index <= release_entry[1] ? release_index[1] : release_index[0];
  end

  assign rd_issue_entry = issue_entry;
  assign rd_issue_beat = issue_beat;
  assign wr_issue_valid = |issue_write;
  assign wr_issue_pc = issue_write[1];
  assign wr_issue_entry = issue_write[1] ? issue_entry[1] : issue_entry[0];
  assign wr_issue_beat = issue_write[1] ? issue_beat[1] : issue_beat[0];
  assign wr_issue_last = issue_write[1] ? issue_last[1] : issue_last[0];

  // command registers at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      phy_cmd0_valid <= 1'b0;
      phy_cmd1_valid <= 1'b0;
    end else begin
      phy_cmd0_valid <= issue_valid[0];
      phy_cmd1_valid <= issue_valid[1];
    end
    phy_cmd0_op <= issue_op[0];
    phy_cmd0_bank <= issue_bank[0];
    phy_cmd0_row <= issue_row[0];
    phy_cmd0_col <= issue_col[0];
    phy_cmd1_op <= issue_op[1];
    phy_cmd1_bank <= issue_bank[1];
    phy_cmd1_row <= issue_row[1];
    phy_cmd1_col <= issue_col[1];
  end

endmodule
