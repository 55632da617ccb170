module vtm_calendar
  import vtm_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // time base
  input  logic [SLOT_BITS-1:0] slot_now,
  input  logic slot_start,
  input  logic slot_loaded,
  input  logic [3:0] lookahead,

  // enqueue from ingress
  input  logic enq_valid,
  input  logic [SLOT_BITS-1:0] enq_slot,
  input  logic [63:0] enq_code,
  output logic enq_ready,
  output logic enq_full,
  output logic [1:0] enq_bucket,

  // pushes into the window
  output logic [BUCKETS-1:0] win_push_valid,
  output logic [BUCKETS-1:0][63:0] win_push_code,
  output logic [SLOT_BITS-1:0] win_push_slot,
  input  logic [6:0] win_free
);

  localparam int INDEX_BITS = SLOT_BITS - 1;

  logic [WHEEL_SLOTS-1:0][2:0] fill;
  logic [SLOT_BITS-1:0] fetch_slot;
  logic [SLOT_BITS-1:0] clear_slot;
  logic was_loaded;

  // enqueue lookup, registered for the slot that ingress presents
  logic [SLOT_BITS-1:0] look_slot;
  logic [2:0] look_fill;
  logic look_fetched;
  logic look_hazard;
  logic look_fresh;

  // wheel write, one cycle after acceptance
  logic write_valid;
  logic write_half;
  logic [1:0] write_bucket;
  logic [7:0] write_address;
  logic [63:0] write_code;

  // late insertion push
  logic late_valid;
  logic [1:0] late_bucket;
  logic [SLOT_BITS-1:0] late_slot;
  logic [63:0] late_code;

  // fetch
  logic fetch_ready;
  logic fetch_read;
  logic read_valid;
  logic read_half;
  logic [2:0] read_fill;
  logic [SLOT_BITS-1:0] read_slot;

  // clear sweep
  logic clear_ready;
  logic clear_go;

  // window room; a push is assumed counted in win_free at most three cycles later
  logic [2:0] push_now;
  logic [2:0] push_last;
  logic [2:0] push_before;
  logic [4:0] in_flight;
  logic late_room;
  logic fetch_room;

  logic accept;
  logic realign;

  // the first load after reset places the pointers; later loads leave them where they are
  assign realign = slot_start && !was_loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      was_loaded <= 1'b0;
    end else begin
      was_loaded <= slot_loaded;
    end
  end

  // enqueue decision
  assign accept = enq_valid && enq_ready && !enq_full;
  assign enq_full = look_fill[2];
  assign enq_bucket = look_fill[1:0];
  // a full slot is answered as soon as the lookup is current; otherwise a fetch goes first
  assign enq_ready = look_fresh && !slot_start && !look_hazard
                     && (enq_full || (!fetch_ready && (!look_fetched || late_room)));

  // ingress presents a slot a cycle before it asks and holds it, so the lookup is always its own
  always_ff @(posedge clk) begin
    if (!rst && enq_valid) begin
      assert (look_slot == enq_slot);
    end
  end

  logic [SLOT_BITS-1:0] enq_from_fetch;
  logic [SLOT_BITS-1:0] enq_from_clear;

  assign enq_from_fetch = enq_slot - fetch_slot;
  assign enq_from_clear = enq_slot - clear_slot;

  always_ff @(posedge clk) begin
    look_slot <= enq_slot;
    look_fill <= fill[enq_slot[INDEX_BITS-1:0]];
    look_fetched <= enq_from_fetch[SLOT_BITS-1];
    look_hazard <= enq_from_clear[SLOT_BITS-1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      look_fresh <= 1'b0;
    end else begin
      look_fresh <= !(accept || clear_go || fetch_read || realign);
    end
  end

  // fill counts
  always_ff @(posedge clk) begin
    for (int index = 0; index < WHEEL_SLOTS; index++) begin
      if (rst) begin
        fill[index] <= 3'd0;
      end else if (accept && look_slot[INDEX_BITS-1:0] == INDEX_BITS'(index)) begin
        fill[index] <= look_fill + 3'd1;
      end else if (clear_go && clear_slot[INDEX_BITS-1:0] == INDEX_BITS'(index)) begin
        fill[index] <= 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      late_valid <= 1'b0;
    end else begin
      write_valid <= accept && !look_fetched;
      late_valid <= accept && look_fetched;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_half <= look_slot[INDEX_BITS-1];
      write_bucket <= look_fill[1:0];
      write_address <= look_slot[7:0];
      write_code <= enq_code;
      late_bucket <= look_fill[1:0];
      late_slot <= look_slot;
      late_code <= enq_code;
    end
  end

  // fetch engine: slots in order, up to lookahead ahead, with room for four pushes
  logic [SLOT_BITS-1:0] fetch_distance;
  logic [SLOT_BITS-1:0] fetch_from_clear;
  logic fetch_eligible;

  assign fetch_distance = fetch_slot - slot_now;
  assign fetch_from_clear = fetch_slot - clear_slot;
  assign fetch_eligible = slot_loaded && (fetch_distance <= 10'(lookahead) || fetch_distance[SLOT_BITS-1])
                          && !fetch_from_clear[SLOT_BITS-1];

  // a wheel write pending from the last acceptance goes first and the fetch reads a cycle later
  assign fetch_read = fetch_ready && !write_valid;

  // room for a late push is judged a cycle early, counting the pushes that may happen meanwhile
  assign in_flight = 5'(push_now) + 5'(push_last) + 5'(push_before);
  assign fetch_room = 7'(in_flight) + (fetch_read ? 7'd4 : 7'd0) + 7'd5 <= win_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_room <= 1'b0;
    end else begin
      late_room <= 7'(in_flight) + (fetch_read ? 7'd4 : 7'd0) + 7'd1 <= win_free;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_ready <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      fetch_ready <= fetch_eligible && fetch_room && !fetch_read && !realign;
      read_valid <= fetch_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_slot <= '0;
    end else if (realign) begin
      fetch_slot <= slot_now;
    end else if (fetch_read) begin
      fetch_slot <= fetch_slot + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_read) begin
      read_half <= fetch_slot[INDEX_BITS-1];
      read_slot <= fetch_slot;
      read_fill <= fill[fetch_slot[INDEX_BITS-1:0]];
    end
  end

  // clear sweep: a slot's counts go once it has both ended and been fetched
  logic [SLOT_BITS-1:0] now_from_clear;
  logic clear_ended;
  logic clear_fetched;

  assign now_from_clear = slot_now - clear_slot;
  assign clear_ended = now_from_clear != '0 && !now_from_clear[SLOT_BITS-1];
  assign clear_fetched = fetch_from_clear != '0 && !fetch_from_clear[SLOT_BITS-1];
  assign clear_go = clear_ready && !slot_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_ready <= 1'b0;
      clear_slot <= '0;
    end else begin
      clear_ready <= slot_loaded && clear_ended && clear_fetched && !clear_go && !realign;
      if (realign) begin
        clear_slot <= slot_now;
      end else if (clear_go) begin
        clear_slot <= clear_slot + 10'd1;
      end
    end
  end

  // window pushes
  logic [BUCKETS-1:0][63:0] read_data_low;
  logic [BUCKETS-1:0][63:0] read_data_high;

  always_comb begin
    win_push_valid = '0;
    win_push_slot = late_slot;
    if (read_valid) begin
      win_push_slot = read_slot;
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        win_push_valid[bucket] = read_fill > 3'(bucket);
      end
    end else if (late_valid) begin
      win_push_valid[late_bucket] = 1'b1;
    end
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      if (!read_valid) begin
        win_push_code[bucket] = late_code;
      end else if (read_half) begin
        win_push_code[bucket] = read_data_high[bucket];
      end else begin
        win_push_code[bucket] = read_data_low[bucket];
      end
    end
  end

  assign push_now = read_valid ? read_fill : 3'(late_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      push_last <= '0;
      push_before <= '0;
    end else begin
      push_last <= push_now;
      push_before <= push_last;
    end
  end

  // wheel storage: bucket b in two SRAMs, slot bit 8 selects
  for (genvar bucket = 0; bucket < BUCKETS; bucket++) begin : g_bucket
    logic write_low;
    logic write_high;

    assign write_low = write_valid && write_bucket == 2'(bucket) && !write_half;
    assign write_high = write_valid && write_bucket == 2'(bucket) && write_half;

    vtm_sram_256x64 u_low (
      .clk(clk),
      .enable(write_low || (fetch_read && !fetch_slot[INDEX_BITS-1])),
      .write(write_low),
      .address(write_valid ? write_address : fetch_slot[7:0]),
      .write_data(write_code),
      .read_data(read_data_low[bucket])
    );

    vtm_sram_256x64 u_high (
      .clk(clk),
      .enable(write_high || (fetch_read && fetch_slot[INDEX_BITS-1])),
      .write(write_high),
      .address(write_valid ? write_address : fetch_slot[7:0]),
      .write_data(write_code),
      .read_data(read_data_high[bucket])
    );
  end

endmodule
