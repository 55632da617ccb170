module vtm_tb_dram
  import vtm_pkg::*;
  import vtm_tb_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,

  input  logic phy_cmd0_valid,
  input  logic [3:0] phy_cmd0_op,
  input  logic [BANK_BITS-1:0] phy_cmd0_bank,
  input  logic [ROW_BITS-1:0] phy_cmd0_row,
  input  logic [COL_BITS-1:0] phy_cmd0_col,

  input  logic phy_cmd1_valid,
  input  logic [3:0] phy_cmd1_op,
  input  logic [BANK_BITS-1:0] phy_cmd1_bank,
  input  logic [ROW_BITS-1:0] phy_cmd1_row,
  input  logic [COL_BITS-1:0] phy_cmd1_col,

  input  logic phy_wr_valid,
  input  logic phy_wr_pc,
  input  logic [BEAT_BITS-1:0] phy_wr_data,

  input  logic rclk0,
  input  logic rclk1,
  output logic phy_rd0_valid,
  output logic [BEAT_BITS-1:0] phy_rd0_data,
  output logic phy_rd1_valid,
  output logic [BEAT_BITS-1:0] phy_rd1_data
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam longint LONG_AGO = -1000000;

  typedef struct {
    bit open;
    logic [13:0] row;
    longint act;
    int act_tras;
    int act_trc;
    int act_trcd;
    int columns;
    bit write;
    logic [7:0] beats;
    logic [1:0] group;
    longint pre;
    int pre_trp;
    longint wr_last;
    int wr_twr;
    int wr_wl;
    longint refpb;
    int refpb_trfc;
    longint read_deadline;
  } bank_t;

  typedef struct {
    int pc;
    int key;
    bit excused;
    bit last;
  } write_expect_t;

  typedef struct {
    longint due_ps;
    logic [255:0] data;
    int rec;
    int beat;
    longint rd_cycle;
  } lane_beat_t;

  bank_t banks[2][16];
  longint act_last[2] = '{default: 0};
  int act_last_trrd[2] = '{default: 0};
  longint act_hist[2][$];
  int act_hist_faw[2][$];
  longint refab_at[2] = '{default: 0};
  int refab_trfc[2] = '{default: 0};
  longint wr_data_end[2] = '{default: 0};
  int wr_twtr[2] = '{default: 0};
  longint rd_last[2] = '{default: 0};
  int rd_trtw[2] = '{default: 0};
  int seq_state[2] = '{default: 0};
  int startup_refabs[2] = '{default: 0};
  bit ref_started[2] = '{default: 0};
  longint ref_next[2] = '{default: 0};
  int ref_mode[2] = '{default: 0};
  int rotation[2] = '{default: 0};
  bit rotation_known[2] = '{default: 0};
  bit owed_flagged[2] = '{default: 0};
  bit debt_held[2] = '{default: 0};
  bit block_armed[2] = '{default: 0};
  logic [255:0] store[int];
  write_expect_t write_expect[longint];
  int data_bus[2][longint];
  lane_beat_t lane_q[2][$];

  bit live = 0;
  bit pin_low = 0;
  longint low_since = 0;
  longint reset_end = 0;

  function automatic longint now_ps();
    return longint'($realtime);
  endfunction

  function automatic int min2(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic longint max2(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic int store_key(int pc, logic [3:0] bank, logic [13:0] row, logic [4:0] col);
    return {pc[0], bank, row, col};
  endfunction

  function automatic string where(int pc, int bank);
    return $sformatf("pc%0d bank %0d", pc, bank);
  endfunction

  function automatic int refresh_interval();
    if (reg_cur[REG_REFRESH_MODE][0]) begin
      return int'(reg_hi[REG_T_REFI]) / 16;
    end
    return int'(reg_hi[REG_T_REFI]);
  endfunction

  function automatic bit bank_idle(int pc, int bank, longint at);
    return !banks[pc][bank].open && at >= banks[pc][bank].pre + banks[pc][bank].pre_trp &&
           at >= refab_at[pc] + refab_trfc[pc] && at >= banks[pc][bank].refpb + banks[pc][bank].refpb_trfc;
  endfunction

  function automatic string busy_text(int pc, int bank, longint at);
    if (banks[pc][bank].open) begin
      return "row open";
    end
    if (at < banks[pc][bank].pre + banks[pc][bank].pre_trp) begin
      return $sformatf("%0d cycles after precharge start, tRP %0d", at - banks[pc][bank].pre, banks[pc][bank].pre_trp);
    end
    if (at < refab_at[pc] + refab_trfc[pc]) begin
      return $sformatf("%0d cycles after REFab, tRFCab %0d", at - refab_at[pc], refab_trfc[pc]);
    end
    return $sformatf("%0d cycles after REFpb, tRFCpb %0d", at - banks[pc][bank].refpb, banks[pc][bank].refpb_trfc);
  endfunction

  initial begin
    for (int pc = 0; pc < 2; pc++) begin
      for (int bank = 0; bank < 16; bank++) begin
        banks[pc][bank] = '{default: 0};
        banks[pc][bank].act = LONG_AGO;
        banks[pc][bank].pre = LONG_AGO;
        banks[pc][bank].wr_last = LONG_AGO;
        banks[pc][bank].refpb = LONG_AGO;
        banks[pc][bank].read_deadline = NEVER;
      end
      act_last[pc] = LONG_AGO;
      act_last_trrd[pc] = 0;
      refab_at[pc] = LONG_AGO;
      refab_trfc[pc] = 0;
      wr_data_end[pc] = LONG_AGO;
      wr_twtr[pc] = 0;
      rd_last[pc] = LONG_AGO;
      rd_trtw[pc] = 0;
      seq_state[pc] = 0;
      ref_started[pc] = 0;
      ref_next[pc] = NEVER;
      ref_mode[pc] = 0;
      rotation[pc] = 0;
      rotation_known[pc] = 0;
      owed_flagged[pc] = 0;
      debt_held[pc] = 0;
      block_armed[pc] = 0;
    end
    live = 0;
    pin_low = 1;
    low_since = 0;
    phy_rd0_valid = 0;
    phy_rd0_data = '0;
    phy_rd1_valid = 0;
    phy_rd1_data = '0;
  end

  // activate
  function automatic void do_act(int pc, int bank, logic [13:0] row, longint at);
    int faw;
    int count;
    if (seq_state[pc] != 0) begin
      fail($sformatf("%s: ACT before PREA and nine REFab after core reset", where(pc, bank)));
    end
    if (banks[pc][bank].open) begin
      fail($sformatf("%s: ACT to an open bank", where(pc, bank)));
    end
    if (at < banks[pc][bank].pre + banks[pc][bank].pre_trp) begin
      fail($sformatf("%s: ACT %0d cycles after precharge start, tRP %0d", where(pc, bank),
                     at - banks[pc][bank].pre, banks[pc][bank].pre_trp));
    end
    if (at < banks[pc][bank].act + banks[pc][bank].act_trc) begin
      fail($sformatf("%s: ACT %0d cycles after the previous ACT, tRC %0d", where(pc, bank),
                     at - banks[pc][bank].act, banks[pc][bank].act_trc));
    end
    if (at < act_last[pc] + act_last_trrd[pc]) begin
      fail($sformatf("%s: ACT %0d cycles after an ACT, tRRD %0d", where(pc, bank), at - act_last[pc],
                     act_last_trrd[pc]));
    end
    count = act_hist[pc].size();
    if (count >= 4) begin
      faw = min2(act_hist_faw[pc][count-4], int'(reg_lo[REG_T_FAW]));
      if (at < act_hist[pc][count-4] + faw) begin
        fail($sformatf("%s: fifth ACT within tFAW %0d (four ACTs since cycle %0d)", where(pc, bank), faw,
                       act_hist[pc][count-4]));
      end
    end
    if (at < refab_at[pc] + refab_trfc[pc]) begin
      fail($sformatf("%s: ACT %0d cycles after REFab, tRFCab %0d", where(pc, bank), at - refab_at[pc],
                     refab_trfc[pc]));
    end
    if (at < banks[pc][bank].refpb + banks[pc][bank].refpb_trfc) begin
      fail($sformatf("%s: ACT %0d cycles after REFpb, tRFCpb %0d", where(pc, bank), at - banks[pc][bank].refpb,
                     banks[pc][bank].refpb_trfc));
    end
    act_hist[pc].push_back(at);
    act_hist_faw[pc].push_back(int'(reg_lo[REG_T_FAW]));
    if (act_hist[pc].size() > 8) begin
      void'(act_hist[pc].pop_front());
      void'(act_hist_faw[pc].pop_front());
    end
    act_last[pc] = at;
    act_last_trrd[pc] = int'(reg_lo[REG_T_RRD]);
    for (int col = 0; col < 4; col++) begin
      if (addr_owner.exists(addr_key(pc[0], bank[3:0], row, col[1:0]))) begin
        if (recs[addr_owner[addr_key(pc[0], bank[3:0], row, col[1:0])]].wra_cycle != 0) begin
          recs[addr_owner[addr_key(pc[0], bank[3:0], row, col[1:0])]].rd_act = at;
        end
      end
    end
    banks[pc][bank].open = 1;
    banks[pc][bank].row = row;
    banks[pc][bank].act = at;
    banks[pc][bank].act_tras = int'(reg_lo[REG_T_RAS]);
    banks[pc][bank].act_trc = int'(reg_lo[REG_T_RC]);
    banks[pc][bank].act_trcd = int'(reg_lo[REG_T_RCD]);
    banks[pc][bank].columns = 0;
    banks[pc][bank].beats = 0;
    banks[pc][bank].write = 0;
    banks[pc][bank].wr_last = LONG_AGO;
    banks[pc][bank].read_deadline = NEVER;
  endfunction

  // column commands
  function automatic void do_column(int pc, int bank, logic [3:0] op, logic [4:0] col, longint at);
    bit write = (op == OP_WR || op == OP_WRA);
    bit auto_pre = (op == OP_RDA || op == OP_WRA);
    int key;
    int owner;
    int rl = int'(reg_cur[REG_READ_LATENCY]);
    int wl = int'(reg_cur[REG_WRITE_LATENCY]);
    lane_beat_t beat;
    write_expect_t expect_entry;
    if (seq_state[pc] != 0) begin
      fail($sformatf("%s: column command before PREA and nine REFab after core reset", where(pc, bank)));
    end
    if (!banks[pc][bank].open) begin
      fail($sformatf("%s: %s to a bank that is not open", where(pc, bank), write ? "WR" : "RD"));
      return;
    end
    if (at < banks[pc][bank].act + banks[pc][bank].act_trcd) begin
      fail($sformatf("%s: column command %0d cycles after ACT, tRCD %0d", where(pc, bank),
                     at - banks[pc][bank].act, banks[pc][bank].act_trcd));
    end
    if (banks[pc][bank].columns == 0) begin
      banks[pc][bank].group = col[4:3];
      banks[pc][bank].write = write;
    end else begin
      if (banks[pc][bank].group != col[4:3]) begin
        fail($sformatf("%s: column %0d outside the bundle's columns %0d..%0d", where(pc, bank), col,
                       banks[pc][bank].group * 8, banks[pc][bank].group * 8 + 7));
      end
      if (banks[pc][bank].write != write) begin
        fail($sformatf("%s: reads and writes mixed in one activation", where(pc, bank)));
      end
    end
    if (banks[pc][bank].beats[col[2:0]]) begin
      fail($sformatf("%s: column %0d issued twice in one activation", where(pc, bank), col));
    end
    banks[pc][bank].beats[col[2:0]] = 1;
    banks[pc][bank].columns++;
    if (auto_pre && banks[pc][bank].columns != 8) begin
      fail($sformatf("%s: auto-precharge on column command %0d of 8", where(pc, bank), banks[pc][bank].columns));
    end
    if (!auto_pre && banks[pc][bank].columns == 8) begin
      fail($sformatf("%s: eighth column command without auto-precharge", where(pc, bank)));
    end
    key = store_key(pc, bank, banks[pc][bank].row, col);
    owner = -1;
    if (addr_owner.exists(addr_key(pc[0], bank[3:0], banks[pc][bank].row, col[4:3]))) begin
      owner = addr_owner[addr_key(pc[0], bank[3:0], banks[pc][bank].row, col[4:3])];
    end
    if (write) begin
      if (at < rd_last[pc] + rd_trtw[pc]) begin
        fail($sformatf("%s: WR %0d cycles after RD, tRTW %0d", where(pc, bank), at - rd_last[pc], rd_trtw[pc]));
      end
      if (data_bus[pc].exists(at + wl)) begin
        fail($sformatf("%s: write data at cycle %0d meets other data on the pseudo-channel bus", where(pc, bank),
                       at + wl));
      end
      data_bus[pc][at + wl] = 2;
      if (write_expect.exists(at + wl)) begin
        fail($sformatf("%s: two write beats due at phy_wr_ in cycle %0d", where(pc, bank), at + wl));
      end
      expect_entry.pc = pc;
      expect_entry.key = key;
      expect_entry.excused = pin_low;
      expect_entry.last = auto_pre;
      write_expect[at + wl] = expect_entry;
      wr_data_end[pc] = at + wl + 1;
      if (auto_pre) begin
        bundles_written++;
      end
      if (owner >= 0) begin
        recs[owner].wr_seen = 1;
        if (auto_pre) begin
          recs[owner].wra_cycle = at;
        end
      end else if (dropped_addr.exists(addr_key(pc[0], bank[3:0], banks[pc][bank].row, col[4:3]))) begin
        fail($sformatf("%s: WR to the address of %s, which got a drop report", where(pc, bank),
                       rec_text(dropped_addr[addr_key(pc[0], bank[3:0], banks[pc][bank].row, col[4:3])])));
      end
      wr_twtr[pc] = int'(reg_lo[REG_T_WTR]);
      banks[pc][bank].wr_last = at;
      banks[pc][bank].wr_twr = int'(reg_lo[REG_T_WR]);
      banks[pc][bank].wr_wl = wl;
    end else begin
      if (at < wr_data_end[pc] + wr_twtr[pc]) begin
        fail($sformatf("%s: RD %0d cycles after the end of write data, tWTR %0d", where(pc, bank),
                       at - wr_data_end[pc], wr_twtr[pc]));
      end
      if (at - rd_last[1-pc] < 3) begin
        fail($sformatf("%s: RD %0d cycles after a RD on the other pseudo-channel (needs two idle cycles)",
                       where(pc, bank), at - rd_last[1-pc]));
      end
      if (at >= rd_block_from[pc] && at < rd_block_until[pc]) begin
        fail($sformatf("%s: RD while lane %0d is down", where(pc, bank), pc));
      end
      if (data_bus[pc].exists(at + rl)) begin
        fail($sformatf("%s: read data at cycle %0d meets other data on the pseudo-channel bus", where(pc, bank),
                       at + rl));
      end
      data_bus[pc][at + rl] = 1;
      rd_last[pc] = at;
      rd_trtw[pc] = int'(reg_lo[REG_T_RTW]);
      reads_issued[pc]++;
      if (first_read_after[pc] != NEVER && at >= first_read_after[pc]) begin
        info($sformatf("first RD on pc%0d after the lane came back, %0d cycles after the bound", pc,
                       at - first_read_after[pc]));
        first_read_after[pc] = NEVER;
      end
      beat.due_ps = now_ps() + longint'(rl - 1) * period_ps;
      if (store.exists(key)) begin
        beat.data = store[key];
      end else begin
        beat.data = {8{32'hdead_beef}};
        if (!pin_low) begin
          fail($sformatf("%s: RD of row %0d column %0d, never written", where(pc, bank), banks[pc][bank].row, col));
        end
      end
      beat.rec = owner;
      beat.beat = col[2:0];
      beat.rd_cycle = at;
      lane_q[pc].push_back(beat);
      if (owner >= 0 && !pin_low && recs[owner].wra_cycle == 0) begin
        fail($sformatf("%s: RD of %s before its last WR", where(pc, bank), rec_text(owner)));
      end
      if (owner >= 0) begin
        recs[owner].rd_count++;
        if (recs[owner].rd_first == 0) begin
          recs[owner].rd_first = at;
        end
        if (auto_pre) begin
          recs[owner].rda_cycle = at;
        end
      end
    end
    if (auto_pre) begin
      if (write) begin
        banks[pc][bank].pre = max2(at + wl + 1 + banks[pc][bank].wr_twr,
                                   banks[pc][bank].act + banks[pc][bank].act_tras);
      end else begin
        banks[pc][bank].pre = max2(at, banks[pc][bank].act + banks[pc][bank].act_tras);
      end
      banks[pc][bank].pre_trp = int'(reg_lo[REG_T_RP]);
      banks[pc][bank].open = 0;
      banks[pc][bank].read_deadline = NEVER;
    end
  endfunction

  // explicit precharge
  function automatic bit precharge_allowed(int pc, int bank, longint at, string name);
    bit ok = 1;
    if (at < refab_at[pc] + refab_trfc[pc] || at < banks[pc][bank].refpb + banks[pc][bank].refpb_trfc) begin
      fail($sformatf("%s: %s while a refresh of the bank runs", where(pc, bank), name));
      ok = 0;
    end
    if (at < banks[pc][bank].act + banks[pc][bank].act_tras) begin
      fail($sformatf("%s: %s %0d cycles after ACT, tRAS %0d", where(pc, bank), name, at - banks[pc][bank].act,
                     banks[pc][bank].act_tras));
      ok = 0;
    end
    if (banks[pc][bank].write && banks[pc][bank].columns > 0 &&
        at < banks[pc][bank].wr_last + banks[pc][bank].wr_wl + 1 + banks[pc][bank].wr_twr) begin
      fail($sformatf("%s: %s %0d cycles after WR, needs WL + 1 + tWR = %0d", where(pc, bank), name,
                     at - banks[pc][bank].wr_last, banks[pc][bank].wr_wl + 1 + banks[pc][bank].wr_twr));
      ok = 0;
    end
    return ok;
  endfunction

  function automatic void do_pre(int pc, int bank, longint at);
    if (seq_state[pc] != 0) begin
      fail($sformatf("%s: PRE before PREA and nine REFab after core reset", where(pc, bank)));
    end
    if (!banks[pc][bank].open) begin
      fail($sformatf("%s: PRE to a bank that is not open", where(pc, bank)));
      return;
    end
    void'(precharge_allowed(pc, bank, at, "PRE"));
    banks[pc][bank].open = 0;
    banks[pc][bank].pre = at;
    banks[pc][bank].pre_trp = int'(reg_lo[REG_T_RP]);
    banks[pc][bank].read_deadline = NEVER;
  endfunction

  function automatic void do_prea(int pc, longint at);
    bit refreshing = 0;
    for (int bank = 0; bank < 16; bank++) begin
      if (!banks[pc][bank].open && !refreshing && (at < refab_at[pc] + refab_trfc[pc] ||
                                                   at < banks[pc][bank].refpb + banks[pc][bank].refpb_trfc)) begin
        fail($sformatf("%s: PREA while a refresh of the bank runs", where(pc, bank)));
        refreshing = 1;
      end
      if (banks[pc][bank].open) begin
        void'(precharge_allowed(pc, bank, at, "PREA"));
        banks[pc][bank].open = 0;
        banks[pc][bank].pre = at;
        banks[pc][bank].pre_trp = int'(reg_lo[REG_T_RP]);
        banks[pc][bank].read_deadline = NEVER;
      end else if (banks[pc][bank].pre > at) begin
        fail($sformatf("%s: PREA before its auto-precharge may start (cycle %0d)", where(pc, bank),
                       banks[pc][bank].pre));
      end
    end
    if (seq_state[pc] == 1) begin
      seq_state[pc] = 2;
      startup_prea[pc] = at;
    end
  endfunction

  // refresh
  function automatic void do_refab(int pc, longint at);
    for (int bank = 0; bank < 16; bank++) begin
      if (!bank_idle(pc, bank, at)) begin
        fail($sformatf("%s: REFab while the bank is not idle (%s)", where(pc, bank), busy_text(pc, bank, at)));
        break;
      end
    end
    if (seq_state[pc] == 1) begin
      fail($sformatf("pc%0d: REFab before PREA after core reset", pc));
    end
    refab_at[pc] = at;
    refab_trfc[pc] = int'(reg_lo[REG_T_RFC_AB]);
    last_refab[pc] = at;
    refab_log[pc].push_back(at);
    refresh_commands[pc]++;
    if (seq_state[pc] == 2) begin
      startup_refabs[pc]++;
      if (startup_refabs[pc] == STARTUP_REFABS) begin
        seq_state[pc] = 0;
        dram_ready[pc] = at + refab_trfc[pc];
      end
    end
    debt_held[pc] = 0;
    // every bank is refreshed, which clears a per-bank debt
    if (reg_cur[REG_REFRESH_MODE][0]) begin
      refresh_owed[pc] = refresh_owed[pc] > 0 ? 0 : refresh_owed[pc];
    end else begin
      refresh_owed[pc]--;
    end
  endfunction

  function automatic void do_refpb(int pc, int bank, longint at);
    if (seq_state[pc] != 0) begin
      fail($sformatf("%s: REFpb before PREA and nine REFab after core reset", where(pc, bank)));
    end
    if (!bank_idle(pc, bank, at)) begin
      fail($sformatf("%s: REFpb while the bank is not idle (%s)", where(pc, bank), busy_text(pc, bank, at)));
    end
    if (reg_cur[REG_REFRESH_MODE][0]) begin
      if (rotation_known[pc] && bank != rotation[pc]) begin
        fail($sformatf("%s: REFpb out of rotation, bank %0d was next", where(pc, bank), rotation[pc]));
      end
      rotation[pc] = (bank + 1) % 16;
      rotation_known[pc] = 1;
      refresh_owed[pc]--;
    end
    banks[pc][bank].refpb = at;
    banks[pc][bank].refpb_trfc = int'(reg_lo[REG_T_RFC_PB]);
    refresh_commands[pc]++;
  endfunction

  function automatic void command(int pc, logic [3:0] op, logic [3:0] bank, logic [13:0] row, logic [4:0] col,
                                  longint at);
    if (trace) begin
      $display("TRACE cycle %0d: pc%0d op %0d bank %0d row %0d col %0d", at, pc, op, bank, row, col);
    end
    case (op)
      OP_ACT: do_act(pc, bank, row, at);
      OP_RD, OP_RDA, OP_WR, OP_WRA: do_column(pc, bank, op, col, at);
      OP_PRE: do_pre(pc, bank, at);
      OP_PREA: do_prea(pc, at);
      OP_REFAB: do_refab(pc, at);
      OP_REFPB: do_refpb(pc, bank, at);
      default: fail($sformatf("pc%0d: command with unknown op %0d", pc, op));
    endcase
  endfunction

  // refresh owed, counted from the DRAM's own interval, which a core reset does not restart
  function automatic void refresh_accrual(int pc, longint at);
    if (!ref_started[pc]) begin
      return;
    end
    if (!reg_pending[REG_REFRESH_MODE] && ref_mode[pc] != reg_cur[REG_REFRESH_MODE][0]) begin
      ref_mode[pc] = reg_cur[REG_REFRESH_MODE][0];
      ref_next[pc] = at + refresh_interval();
      refresh_owed[pc] = 0;
      debt_held[pc] = 0;
      rotation_known[pc] = 0;
      owed_flagged[pc] = 0;
    end
    while (at >= ref_next[pc]) begin
      if (!debt_held[pc]) begin
        refresh_owed[pc]++;
      end
      ref_next[pc] += refresh_interval();
    end
    if (refresh_owed[pc] > 8 && !owed_flagged[pc] && !reg_pending[REG_REFRESH_MODE]) begin
      fail($sformatf("pc%0d: %0d refreshes owed, more than 8 (%s mode, DRAM interval %0d cycles under way at the %s)",
                     pc, refresh_owed[pc], ref_mode[pc] ? "per-bank" : "all-bank", refresh_phase,
                     $sformatf("end of the core reset at cycle %0d", reset_end)));
      owed_flagged[pc] = 1;
    end
    if (refresh_owed[pc] <= 8) begin
      owed_flagged[pc] = 0;
    end
  endfunction

  // banks opened for reads on a lane that is down must be precharged; 64 cycles allow for a write round
  // that holds the command bus when the timers first allow it. A bank activated but not yet read or written may
  // hold a read whose ACT was on its way to the pins when the lane went down; a write closes its own with WRA
  function automatic void lane_down_precharge(int pc, longint at);
    if (!block_armed[pc] && at >= rd_block_from[pc] && at < rd_block_until[pc]) begin
      block_armed[pc] = 1;
      for (int bank = 0; bank < 16; bank++) begin
        if (banks[pc][bank].open && (!banks[pc][bank].write || banks[pc][bank].columns == 0)) begin
          banks[pc][bank].read_deadline = max2(at, banks[pc][bank].act + banks[pc][bank].act_tras) + 64;
        end
      end
    end
    if (block_armed[pc] && (at < rd_block_from[pc] || at >= rd_block_until[pc])) begin
      block_armed[pc] = 0;
    end
    for (int bank = 0; bank < 16; bank++) begin
      if (banks[pc][bank].read_deadline != NEVER && at > banks[pc][bank].read_deadline) begin
        fail($sformatf("%s: bank opened for reads not precharged after lane %0d went down", where(pc, bank), pc));
        banks[pc][bank].read_deadline = NEVER;
      end
    end
  endfunction

  function automatic void write_bus(longint at);
    write_expect_t entry;
    if (write_expect.exists(at)) begin
      entry = write_expect[at];
      if (phy_wr_valid && phy_wr_pc == entry.pc[0]) begin
        store[entry.key] = phy_wr_data;
        if (entry.last) begin
          bundles_written_out++;
        end
      end else if (entry.excused || pin_low) begin
        store.delete(entry.key);
      end else if (phy_wr_valid) begin
        fail($sformatf("write beat at phy_wr_ for pc%0d, the WR was on pc%0d", phy_wr_pc, entry.pc));
      end else begin
        fail($sformatf("no write beat at phy_wr_ WL after the WR on pc%0d", entry.pc));
      end
      write_expect.delete(at);
    end else if (phy_wr_valid) begin
      fail($sformatf("write beat at phy_wr_ (pc%0d) with no WR command WL before", phy_wr_pc));
    end
  endfunction

  // per core cycle
  always @(posedge clk_core) begin
    longint at;
    int open_writes;
    at = cycle;
    open_writes = 0;
    if (!rst_core_n) begin
      if (!pin_low) begin
        pin_low = 1;
        low_since = at;
        foreach (write_expect[key]) begin
          write_expect[key].excused = 1;
        end
      end
    end else if (pin_low) begin
      pin_low = 0;
      live = 1;
      reset_end = at;
      // the debt carried through the reset is unknown, so the model takes the eight that postponement allows and
      // holds it there until the first start-up REFab. The DRAM's interval is refresh_phase cycles under way as
      // the reset ends.
      for (int pc = 0; pc < 2; pc++) begin
        seq_state[pc] = 1;
        startup_prea[pc] = NEVER;
        startup_refabs[pc] = 0;
        dram_ready[pc] = NEVER;
        ref_started[pc] = 1;
        ref_mode[pc] = reg_cur[REG_REFRESH_MODE][0];
        ref_next[pc] = at + refresh_interval() - refresh_phase % refresh_interval();
        refresh_owed[pc] = 8;
        debt_held[pc] = 1;
        owed_flagged[pc] = 0;
        rotation_known[pc] = 0;
      end
    end
    if (live && (!pin_low || at < low_since + RESET_TOL)) begin
      if (phy_cmd0_valid) begin
        command(0, phy_cmd0_op, phy_cmd0_bank, phy_cmd0_row, phy_cmd0_col, at);
      end
      if (phy_cmd1_valid) begin
        command(1, phy_cmd1_op, phy_cmd1_bank, phy_cmd1_row, phy_cmd1_col, at);
      end
      write_bus(at);
    end else begin
      write_expect.delete(at);
    end
    for (int pc = 0; pc < 2; pc++) begin
      if (clock_stopped[pc] && rd_block_from[pc] == NEVER && lane_q[pc].size() > 0) begin
        rd_block_from[pc] = lane_q[pc][0].rd_cycle + reg_cur[REG_READ_LATENCY] + 16 + 12;
      end
      refresh_accrual(pc, at);
      lane_down_precharge(pc, at);
      data_bus[pc].delete(at - 1);
      read_bursts_open[pc] = 0;
      for (int bank = 0; bank < 16; bank++) begin
        if (banks[pc][bank].open && banks[pc][bank].columns > 0 && banks[pc][bank].columns < 8) begin
          if (banks[pc][bank].write) begin
            open_writes++;
          end else begin
            read_bursts_open[pc]++;
          end
        end
      end
    end
    write_bursts_open = open_writes;
  end

  // read lanes: launched on the lane's rclk, unsettled between valid_min_ps and valid_max_ps after the edge
  task automatic lane_edge(int lane);
    longint edge_ps = now_ps();
    lane_beat_t beat;
    bit have = 0;
    while (lane_q[lane].size() > 0 && lane_q[lane][0].due_ps + period_ps <= edge_ps) begin
      void'(lane_q[lane].pop_front());
    end
    if (lane_q[lane].size() > 0 && lane_q[lane][0].due_ps <= edge_ps) begin
      beat = lane_q[lane].pop_front();
      have = 1;
      if (beat.beat == 0 && beat.rec >= 0) begin
        recs[beat.rec].launch_ps = edge_ps;
      end
      if (beat.rec >= 0) begin
        recs[beat.rec].beats_launched++;
        if (recs[beat.rec].beats_launched == 8) begin
          recs[beat.rec].last_launch = cycle;
        end
      end
    end
    lane_launch_beat[lane] = have ? beat.beat : -1;
    if (trace && have) begin
      $display("TRACE cycle %0d: lane %0d launches beat %0d at %0d ps", cycle, lane, beat.beat, edge_ps);
    end
    #(valid_min_ps);
    if (lane == 0) begin
      phy_rd0_valid = rand32() % 2;
      phy_rd0_data = rand256();
    end else begin
      phy_rd1_valid = rand32() % 2;
      phy_rd1_data = rand256();
    end
    #(valid_max_ps - valid_min_ps);
    if (lane == 0) begin
      phy_rd0_valid = have;
      phy_rd0_data = have ? beat.data : rand256();
    end else begin
      phy_rd1_valid = have;
      phy_rd1_data = have ? beat.data : rand256();
    end
  endtask

  initial begin
    forever begin
      @(posedge rclk0);
      lane_edge(0);
    end
  end

  initial begin
    forever begin
      @(posedge rclk1);
      lane_edge(1);
    end
  end

endmodule
