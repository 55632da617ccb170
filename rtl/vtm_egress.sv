module vtm_egress
  import vtm_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // release port of the reorder buffer
  input  logic rel_valid,
  input  logic rel_last,
  input  logic rel_error,
  input  logic [3:0] rel_reason,
  input  logic [SLOT_BITS-1:0] rel_slot,
  input  logic [META_BITS-1:0] rel_meta,
  input  logic [BEAT_BITS-1:0] rel_data,
  input  logic rel_in_bundle,

  // report sources
  input  logic cfg_rpt_valid,
  output logic cfg_rpt_ready,
  input  report_t cfg_rpt,
  input  logic ing_rpt_valid,
  output logic ing_rpt_ready,
  input  report_t ing_rpt,
  input  logic win_rpt_valid,
  output logic win_rpt_ready,
  input  report_t win_rpt,
  input  logic [1:0] lane_rpt_valid,
  output logic [1:0] lane_rpt_ready,
  input  report_t [1:0] lane_rpt,

  // egress pins
  output logic eg_valid,
  output logic eg_last,
  output logic [1:0] eg_kind,
  output logic eg_error,
  output logic [SLOT_BITS-1:0] eg_slot,
  output logic [META_BITS-1:0] eg_meta,
  output logic [BEAT_BITS-1:0] eg_data
);

  localparam int SOURCES = 5;
  localparam int QUEUE_DEPTH = 4;

  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0] source_grant;
  report_t source_report [SOURCES];
  logic [SOURCES-1:0] last_grant;
  logic [SOURCES-1:0] rotated_first;
  logic [SOURCES-1:0] plain_first;
  logic [SOURCES-1:0] above_last;
  report_t push_report;
  logic push;

  report_t queue_store [QUEUE_DEPTH];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic queue_room;
  logic pop;

  logic reset_done_pending;
  report_t outgoing;
  logic send_report;
  logic send_beat;
  logic send_error;

  // sources, one taken a cycle in rotation
  assign source_valid = {lane_rpt_valid[1], lane_rpt_valid[0], win_rpt_valid, ing_rpt_valid, cfg_rpt_valid};
  assign source_report[0] = cfg_rpt;
  assign source_report[1] = ing_rpt;
  assign source_report[2] = win_rpt;
  assign source_report[3] = lane_rpt[0];
  assign source_report[4] = lane_rpt[1];

  always_comb begin
    above_last = '0;
    for (int i = 1; i < SOURCES; i++) begin
      above_last[i] = above_last[i-1] | last_grant[i-1];
    end
  end

  always_comb begin
    rotated_first = '0;
    plain_first = '0;
    for (int i = SOURCES - 1; i >= 0; i--) begin
      if (source_valid[i] && above_last[i]) begin
        rotated_first = '0;
        rotated_first[i] = 1'b1;
      end
      if (source_valid[i]) begin
        plain_first = '0;
        plain_first[i] = 1'b1;
      end
    end
  end

  assign queue_room = queue_count != 3'(QUEUE_DEPTH);
  assign source_grant = queue_room ? ((|rotated_first) ? rotated_first : plain_first) : '0;
  assign push = |source_grant;

  assign cfg_rpt_ready = source_grant[0];
  assign ing_rpt_ready = source_grant[1];
  assign win_rpt_ready = source_grant[2];
  assign lane_rpt_ready = source_grant[4:3];

  always_comb begin
    push_report = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (source_grant[i]) begin
        push_report = source_report[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= SOURCES'(1);
    end else if (push) begin
      last_grant <= source_grant;
    end
  end

  // report queue
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_store[queue_tail] <= push_report;
    end
  end

  // bundle words first, reports only between bundles
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_done_pending <= 1'b1;
    end else if (send_report) begin
      reset_done_pending <= 1'b0;
    end
  end

  always_comb begin
    if (reset_done_pending) begin
      outgoing = '0;
      outgoing.kind = EG_EVENT;
      outgoing.data[3:0] = EVT_RESET_DONE;
    end else begin
      outgoing = queue_store[queue_head];
    end
  end

  assign send_report = ~rel_valid & ~rel_in_bundle & (reset_done_pending | (queue_count != 3'd0));
  assign pop = send_report & ~reset_done_pending;
  assign send_beat = rel_valid & ~rel_error;
  assign send_error = rel_valid & rel_error;

  // output registers at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      eg_valid <= 1'b0;
      eg_last <= 1'b0;
      eg_kind <= '0;
      eg_error <= 1'b0;
    end else begin
      eg_valid <= rel_valid | send_report;
      eg_last <= rel_valid ? rel_last : send_report;
      eg_kind <= send_report ? outgoing.kind : EG_BUNDLE;
      eg_error <= (rel_valid & rel_error) | (send_report & outgoing.error);
    end
    eg_slot <= (rel_slot & {SLOT_BITS{rel_valid}}) | (outgoing.slot & {SLOT_BITS{send_report}});
    eg_meta <= (rel_meta & {META_BITS{rel_valid}}) | (outgoing.meta & {META_BITS{send_report}});
    eg_data[BEAT_BITS-1:40] <= rel_data[BEAT_BITS-1:40] & {(BEAT_BITS-40){send_beat}};
    eg_data[39:4] <= (rel_data[39:4] & {36{send_beat}}) | (outgoing.data[39:4] & {36{send_report}});
    eg_data[3:0] <= (rel_data[3:0] & {4{send_beat}}) | (rel_reason & {4{send_error}})
                  | (outgoing.data[3:0] & {4{send_report}});
  end

endmodule
