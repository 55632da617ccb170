module vtm_lane_core
  import vtm_pkg::*;
#(
  parameter logic LANE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  cfg_t cfg,

  // lane reset and elastic-buffer write side, asynchronous
  input  logic rst_rd_n,
  input  logic [EB_DEPTH-1:0][BEAT_BITS-1:0] eb_storage,
  input  logic [3:0] eb_wr_ptr_gray,
  input  logic write_side_ready,
  input  logic reset_echo,
  output logic reset_request,

  // reads issued on this pseudo-channel
  input  logic rd_issue_valid,
  input  logic [ENTRY_BITS-1:0] rd_issue_entry,
  input  logic [2:0] rd_issue_beat,

  // lane status
  output logic lane_up,
  output logic watchdog_pulse,

  // beats into the reorder buffer
  output logic beat_valid,
  input  logic beat_ready,
  output logic [ENTRY_BITS-1:0] beat_entry,
  output logic [2:0] beat_index,
  output logic [BEAT_BITS-1:0] beat_data,

  // bundles lost with the lane
  output logic err_valid,
  output logic [ENTRY_BITS-1:0] err_entry,

  // lane events
  output logic lane_rpt_valid,
  input  logic lane_rpt_ready,
  output report_t lane_rpt
);

  localparam int QUEUE_DEPTH = 64;
  localparam int QUEUE_BITS = 6;
  localparam int LINE_LENGTH = 79;
  localparam logic [6:0] SETTLE_MARGIN = 7'd12;
  localparam logic [6:0] WATCHDOG_MARGIN = 7'd15;

  typedef enum logic [2:0] {
    WAIT_LOW,
    WAIT_HIGH,
    SETTLE,
    UP,
    STUCK
  } lane_state_t;

  lane_state_t state;
  logic lane_rst;
  logic [3:0] write_gray;
  logic write_ready;
  logic write_echo;
  logic reset_proven;
  logic reading;
  logic watchdog;
  logic going_up;
  logic going_down;
  logic [6:0] settle_count;
  logic [1:0] down_age;

  logic [3:0] read_ptr;
  logic [3:0] read_ptr_next;
  logic [3:0] read_gray;
  logic [EB_DEPTH-1:0] read_select;
  logic available;
  logic advance;
  logic taken;

  logic issue_valid_q;
  logic [ENTRY_BITS-1:0] issue_entry_q;
  logic [2:0] issue_beat_q;
  logic push;
  logic [ENTRY_BITS+2:0] queue_store [QUEUE_DEPTH];
  logic [QUEUE_BITS:0] queue_head_ptr;
  logic [QUEUE_BITS:0] queue_tail_ptr;
  logic stored;
  logic refill;
  logic from_store;
  logic bypass;
  logic store_push;
  logic queue_full;
  logic overflow;
  logic head_valid;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [2:0] head_beat;

  logic [LINE_LENGTH-1:0] issue_line;
  logic [6:0] tap_index;
  logic [LINE_LENGTH-1:0] tap_select;
  logic tap;
  logic line_end;
  logic [7:0] balance;

  logic [ROB_ENTRIES-1:0] in_flight;
  logic in_flight_any;
  logic drain;
  logic drain_found;
  logic [ENTRY_BITS-1:0] drain_entry;

  logic [1:0] events_pending;
  logic [1:0] event_slot;
  logic [2:0] event_up;
  logic event_push;
  logic event_sent;

  // crossings into the core clock
  vtm_reset_sync u_lane_reset (
    .clk(clk),
    .rst_async_n(rst_rd_n),
    .rst_sync(lane_rst)
  );

  vtm_sync #(
    .WIDTH(4)
  ) u_pointer_sync (
    .clk(clk),
    .async_in(eb_wr_ptr_gray),
    .sync_out(write_gray)
  );

  vtm_sync #(
    .WIDTH(1)
  ) u_ready_sync (
    .clk(clk),
    .async_in(write_side_ready),
    .sync_out(write_ready)
  );

  vtm_sync #(
    .WIDTH(1)
  ) u_echo_sync (
    .clk(clk),
    .async_in(reset_echo),
    .sync_out(write_echo)
  );

  // reset handshake
  // the write side raises its echo only as it leaves reset_hold, which it enters after eight clocked cycles of
  // its reset, and its pointers are cleared in that cycle. the request rises a few cycles after the core's own
  // reset once the echo has been seen low, and a later high echo shows that the write side was reset with its
  // clock running after the core saw the reset. an echo left high never completes this.
  logic echo_low_seen;
  logic [2:0] request_wait;

  always_ff @(posedge clk) begin
    if (rst || lane_rst) begin
      reset_request <= 1'b0;
      echo_low_seen <= 1'b0;
      request_wait <= 3'd4;
    end else begin
      if (!write_echo) begin
        echo_low_seen <= 1'b1;
      end
      if (request_wait != 3'd0) begin
        request_wait <= request_wait - 3'd1;
      end else if (echo_low_seen) begin
        reset_request <= 1'b1;
      end
    end
  end

  assign reset_proven = reset_request & echo_low_seen & write_echo;

  // lane state
  assign in_flight_any = |in_flight;
  // a read that finds the expected-beat queue full is treated as a lost beat
  assign watchdog = (state == UP) & ((~balance[7] & (|balance[6:0])) | overflow);
  assign going_up = (state == SETTLE) & write_ready & reset_proven & (settle_count == 7'd0) & ~in_flight_any
                  & ~lane_rst;
  assign going_down = (state == UP) & (lane_rst | ~write_ready | watchdog);

  // a lane reset already seen on the write side skips the wait for its low ready
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_LOW;
    end else if (lane_rst && write_ready) begin
      state <= WAIT_LOW;
    end else if (lane_rst) begin
      state <= WAIT_HIGH;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!write_ready) begin
            state <= WAIT_HIGH;
          end
        end
        WAIT_HIGH: begin
          if (write_ready && reset_proven) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (!write_ready || !reset_proven) begin
            state <= WAIT_HIGH;
          end else if (going_up) begin
            state <= UP;
          end
        end
        UP: begin
          if (!write_ready) begin
            state <= WAIT_HIGH;
          end else if (watchdog) begin
            state <= STUCK;
          end
        end
        STUCK: begin
          state <= STUCK;
        end
        default: begin
          state <= WAIT_LOW;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state != SETTLE) begin
      settle_count <= {1'b0, cfg.read_latency} + SETTLE_MARGIN;
    end else if (settle_count != 7'd0) begin
      settle_count <= settle_count - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == UP) begin
      down_age <= 2'd0;
    end else if (down_age != 2'd3) begin
      down_age <= down_age + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_up <= 1'b0;
      watchdog_pulse <= 1'b0;
    end else begin
      lane_up <= going_up | ((state == UP) & ~going_down);
      watchdog_pulse <= (state == UP) & watchdog & ~lane_rst & write_ready;
    end
  end

  // read pointer, held at zero until the write side has left reset
  assign reading = (state == SETTLE) | (state == UP) | (state == STUCK);
  assign available = reading & (write_gray != read_gray);
  assign beat_valid = available & head_valid & (state == UP);
  assign taken = beat_valid & beat_ready;
  assign advance = available & (~beat_valid | beat_ready);
  assign read_ptr_next = read_ptr + 4'd1;

  always_ff @(posedge clk) begin
    if (rst || !reading) begin
      read_ptr <= '0;
      read_gray <= '0;
      read_select <= EB_DEPTH'(1);
    end else if (advance) begin
      read_ptr <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
      read_select <= {read_select[EB_DEPTH-2:0], read_select[EB_DEPTH-1]};
    end
  end

  // read mux, its select is a cycle ahead
  always_comb begin
    beat_data = '0;
    for (int i = 0; i < EB_DEPTH; i++) begin
      beat_data = beat_data | (eb_storage[i] & {BEAT_BITS{read_select[i]}});
    end
  end

  assign beat_entry = head_entry;
  assign beat_index = head_beat;

  // expected beats in read order
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= rd_issue_valid;
    end
    issue_entry_q <= rd_issue_entry;
    issue_beat_q <= rd_issue_beat;
  end

  assign push = issue_valid_q & (state == UP);
  assign stored = queue_head_ptr != queue_tail_ptr;
  assign refill = ~head_valid | taken;
  assign from_store = refill & stored;
  assign bypass = refill & ~stored & push;
  assign store_push = push & ~bypass;
  assign queue_full = (queue_tail_ptr[QUEUE_BITS] != queue_head_ptr[QUEUE_BITS])
                    & (queue_tail_ptr[QUEUE_BITS-1:0] == queue_head_ptr[QUEUE_BITS-1:0]);
  assign overflow = store_push & queue_full;

  always_ff @(posedge clk) begin
    if (rst || state != UP) begin
      queue_head_ptr <= '0;
      queue_tail_ptr <= '0;
      head_valid <= 1'b0;
    end else begin
      if (store_push && !queue_full) begin
        queue_tail_ptr <= queue_tail_ptr + 1'b1;
      end
      if (from_store) begin
        queue_head_ptr <= queue_head_ptr + 1'b1;
      end
      if (refill) begin
        head_valid <= stored | push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_push && !queue_full) begin
      queue_store[queue_tail_ptr[QUEUE_BITS-1:0]] <= {issue_entry_q, issue_beat_q};
    end
    if (from_store) begin
      {head_entry, head_beat} <= queue_store[queue_head_ptr[QUEUE_BITS-1:0]];
    end else if (bypass) begin
      head_entry <= issue_entry_q;
      head_beat <= issue_beat_q;
    end
  end

  // watchdog: reads whose deadline has passed, less beats taken
  // a read is counted once, at its deadline; the bit leaves the line there, so a
  // larger READ_LATENCY cannot count it again, and one that a smaller value has
  // already passed is counted at the end of the line
  assign tap_index = {1'b0, cfg.read_latency} + WATCHDOG_MARGIN;

  always_comb begin
    tap_select = '0;
    tap_select[tap_index] = 1'b1;
  end

  assign tap = |(issue_line & tap_select);
  assign line_end = issue_line[LINE_LENGTH-1] & ~tap_select[LINE_LENGTH-1];

  always_ff @(posedge clk) begin
    if (rst || state != UP) begin
      issue_line <= '0;
      balance <= '0;
    end else begin
      issue_line <= {issue_line[LINE_LENGTH-2:0] & ~tap_select[LINE_LENGTH-2:0], push};
      balance <= balance + {7'd0, tap} + {7'd0, line_end} - {7'd0, taken};
    end
  end

  // bundles in flight, reported one a cycle once the lane is down
  // and the picker can no longer issue on it
  assign drain = (state != UP) & (down_age == 2'd3) & drain_found;

  vtm_first_set u_drain_pick (
    .request(in_flight),
    .found(drain_found),
    .index(drain_entry)
  );

  for (genvar e = 0; e < ROB_ENTRIES; e++) begin : g_in_flight
    logic set;
    logic clear;

    assign set = issue_valid_q & (issue_entry_q == ENTRY_BITS'(e));
    assign clear = (taken & (head_beat == 3'd7) & (head_entry == ENTRY_BITS'(e)))
                 | (drain & (drain_entry == ENTRY_BITS'(e)));

    always_ff @(posedge clk) begin
      if (rst) begin
        in_flight[e] <= 1'b0;
      end else begin
        in_flight[e] <= (in_flight[e] | set) & ~clear;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= drain;
    end
    err_entry <= drain_entry;
  end

  // lane events, each queued with its kind
  assign event_push = going_up | going_down;
  assign event_sent = lane_rpt_valid & lane_rpt_ready;
  assign lane_rpt_valid = events_pending != 2'd0;
  assign event_slot = events_pending - {1'b0, event_sent};

  always_ff @(posedge clk) begin
    if (rst) begin
      events_pending <= 2'd0;
    end else begin
      events_pending <= events_pending + {1'b0, event_push} - {1'b0, event_sent};
    end
  end

  always_ff @(posedge clk) begin
    if (event_sent) begin
      event_up <= {1'b0, event_up[2:1]};
    end
    if (event_push) begin
      event_up[event_slot] <= going_up;
    end
  end

  always_comb begin
    lane_rpt = '0;
    lane_rpt.kind = EG_EVENT;
    lane_rpt.data[8] = LANE;
    lane_rpt.data[3:0] = event_up[0] ? EVT_LANE_UP : EVT_LANE_DOWN;
  end

  // checks
  events_room: assert property (@(posedge clk) disable iff (rst)
    !((going_up || going_down) && events_pending == 2'd3 && !event_sent));

endmodule
