module vtm_bank_timers
  import vtm_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // loads, each one less than the timing it stands for
  input  logic [6:0] trc_m1,
  input  logic [5:0] tras_m1,
  input  logic [5:0] trp,
  input  logic [5:0] trp_m1,
  input  logic [8:0] rfc_ab_m1,
  input  logic [8:0] rfc_pb_m1,
  input  logic [6:0] close_extra,

  // commands and events of this cycle, one-hot by bank
  input  logic [BANKS-1:0] act,
  input  logic [BANKS-1:0] close,
  input  logic [8:0] close_wait,
  input  logic [BANKS-1:0] auto_pre,
  input  logic [BANKS-1:0] reopen,
  input  logic [BANKS-1:0] mark_pre,
  input  logic [BANKS-1:0] pre,
  input  logic prea,
  input  logic refab,
  input  logic [BANKS-1:0] refpb,

  // timers and flags, registered
  output logic [BANKS-1:0][8:0] act_wait,
  output logic [BANKS-1:0][6:0] pre_wait,
  output logic [BANKS-1:0] act_ok,
  output logic [BANKS-1:0] act_soon,
  output logic [BANKS-1:0] pre_ok,
  output logic [BANKS-1:0] need_pre
);

  logic [BANKS-1:0] open;

  // a count of n means the command may be issued n cycles from now
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic event_any;
    logic stretch;
    logic act_wait_small;
    logic close_pending;
    logic [2:0] auto_pre_age;
    logic [8:0] act_wait_next;
    logic [9:0] act_wait_stretched;
    logic [6:0] pre_wait_next;

    // a close stays open to a stretch until six cycles after its auto-precharge, which reaches
    // the pins two cycles after issue, since close_extra follows a timing write by three cycles;
    // waits for tRC, tRFC and the reset time stand for commands already issued and are kept
    assign stretch = close_extra != 7'd0 && close_pending && act_wait[bank] != 9'd0;
    assign event_any = refab | act[bank] | refpb[bank] | close[bank] | pre[bank] | prea | reopen[bank] | mark_pre[bank] | stretch;
    assign act_wait_next = (act_wait[bank] == 9'd0) ? 9'd0 : act_wait[bank] - 9'd1;
    assign pre_wait_next = (pre_wait[bank] == 7'd0) ? 7'd0 : pre_wait[bank] - 7'd1;
    assign act_wait_stretched = {1'b0, act_wait_next} + {3'b000, close_extra};

    always_ff @(posedge clk) begin
      if (rst) begin
        act_wait[bank] <= '1;
        pre_wait[bank] <= '1;
        act_ok[bank] <= 1'b0;
        act_soon[bank] <= 1'b0;
        pre_ok[bank] <= 1'b0;
        need_pre[bank] <= 1'b0;
        open[bank] <= 1'b0;
        act_wait_small <= 1'b0;
        close_pending <= 1'b0;
        auto_pre_age <= '0;
      end else begin
        // activate wait: tRC, tRP after the precharge, tRFC
        if (refab) begin
          act_wait[bank] <= rfc_ab_m1;
        end else if (act[bank]) begin
          act_wait[bank] <= {2'b00, trc_m1};
        end else if (refpb[bank]) begin
          act_wait[bank] <= rfc_pb_m1;
        end else if (close[bank]) begin
          act_wait[bank] <= close_wait;
        end else if ((pre[bank] || prea) && act_wait_small) begin
          act_wait[bank] <= {3'b000, trp_m1};
        end else if (stretch) begin
          act_wait[bank] <= act_wait_stretched[9] ? 9'h1ff : act_wait_stretched[8:0];
        end else begin
          act_wait[bank] <= act_wait_next;
        end

        // close still open to a stretch
        if (close[bank]) begin
          close_pending <= 1'b1;
          auto_pre_age <= '0;
        end else if (refab || act[bank] || refpb[bank] || reopen[bank] || pre[bank] || prea) begin
          close_pending <= 1'b0;
          auto_pre_age <= '0;
        end else if (auto_pre[bank]) begin
          auto_pre_age <= 3'd1;
        end else if (auto_pre_age == 3'd6) begin
          close_pending <= 1'b0;
          auto_pre_age <= '0;
        end else if (auto_pre_age != 3'd0) begin
          auto_pre_age <= auto_pre_age + 3'd1;
        end

        // precharge wait: tRAS
        if (act[bank]) begin
          pre_wait[bank] <= {1'b0, tras_m1};
        end else begin
          pre_wait[bank] <= pre_wait_next;
        end

        if (act[bank] || reopen[bank]) begin
          open[bank] <= 1'b1;
        end else if (close[bank] || pre[bank] || prea) begin
          open[bank] <= 1'b0;
        end

        if (mark_pre[bank]) begin
          need_pre[bank] <= 1'b1;
        end else if (pre[bank] || prea) begin
          need_pre[bank] <= 1'b0;
        end

        // flags for the next cycle; any event holds them off for one cycle
        act_ok[bank] <= !event_any && act_wait[bank] <= 9'd1 && !open[bank];
        act_soon[bank] <= !event_any && act_wait[bank] <= 9'd4 && !open[bank];
        pre_ok[bank] <= !act[bank] && pre_wait[bank] <= 7'd1;

        // one cycle old at its use, which is safe because no load reaches a bank in the cycle before its precharge
        act_wait_small <= act_wait[bank] <= {3'b000, trp};
      end
    end
  end

endmodule
