module vtm_reorder_buffer
  import vtm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  cfg_t cfg,
  input  logic [SLOT_BITS-1:0] slot_now,
  input  logic slot_loaded,
  input  logic slot_start,

  // allocation by the picker
  output logic rob_alloc_ready,
  output logic [ENTRY_BITS-1:0] rob_alloc_entry,
  input  logic rob_alloc_take,
  input  logic [SLOT_BITS-1:0] rob_alloc_slot,
  input  logic [META_BITS-1:0] rob_alloc_meta,

  // beats from the two lanes
  input  logic [1:0] beat_valid,
  output logic [1:0] beat_ready,
  input  logic [1:0][ENTRY_BITS-1:0] beat_entry,
  input  logic [1:0][2:0] beat_index,
  input  logic [1:0][BEAT_BITS-1:0] beat_data,

  // bundles lost with a lane
  input  logic [1:0] err_valid,
  input  logic [1:0][ENTRY_BITS-1:0] err_entry,

  // release to egress
  output logic rel_valid,
  output logic rel_last,
  output logic rel_error,
  output logic [3:0] rel_reason,
  output logic [SLOT_BITS-1:0] rel_slot,
  output logic [META_BITS-1:0] rel_meta,
  output logic [BEAT_BITS-1:0] rel_data,
  output logic rel_in_bundle
);

  // entry state
  logic [ROB_ENTRIES-1:0] allocated;
  logic [ROB_ENTRIES-1:0] started;
  logic [ROB_ENTRIES-1:0] done;
  logic [ROB_ENTRIES-1:0] lost;
  logic [ROB_ENTRIES-1:0] late;
  logic [ROB_ENTRIES-1:0] due;
  logic [ROB_ENTRIES-1:0][3:0] written;
  logic [SLOT_BITS-1:0] entry_slot [ROB_ENTRIES];
  logic [META_BITS-1:0] entry_meta [ROB_ENTRIES];

  // allocation
  logic offer_valid;
  logic [ENTRY_BITS-1:0] offer_entry;
  logic [ROB_ENTRIES-1:0] offer_mask;
  logic alternate_found;
  logic [ENTRY_BITS-1:0] alternate_entry;
  logic take;

  // write port
  logic prefer_one;
  logic grant_one;
  logic write_valid;
  logic [ENTRY_BITS-1:0] write_entry;
  logic [2:0] write_index;
  logic [BEAT_BITS-1:0] write_data;

  // late scan
  logic [ENTRY_BITS-1:0] scan_ptr;
  logic [ENTRY_BITS-1:0] scan_entry;
  logic [SLOT_BITS-1:0] scan_slot;
  logic scan_fresh;
  logic [SLOT_BITS-1:0] scan_distance;
  logic scan_past;

  // release engine
  logic start_window;
  logic [ROB_ENTRIES-1:0] data_candidate;
  logic [ROB_ENTRIES-1:0] error_candidate;
  logic data_found;
  logic [ENTRY_BITS-1:0] data_entry;
  logic error_found;
  logic [ENTRY_BITS-1:0] error_entry;

  logic cur_active;
  logic [ENTRY_BITS-1:0] cur_entry;
  logic [2:0] cur_beat;
  logic cur_ready;
  logic cur_cut;

  logic req_valid;
  logic req_error;
  logic req_last;
  logic [ENTRY_BITS-1:0] req_entry;
  logic [2:0] req_beat;
  logic read_conflict;
  logic fire;

  logic next_valid;
  logic next_error;
  logic next_last;
  logic [ENTRY_BITS-1:0] next_entry;
  logic [2:0] next_beat;

  logic room;
  logic push;
  logic push_error;
  logic push_last;
  logic [ENTRY_BITS-1:0] push_entry;
  logic [2:0] push_beat;

  logic load_cur;
  logic load_cut;
  logic load_data_start;
  logic load_error_start;
  logic [ENTRY_BITS-1:0] start_entry;

  logic read_bank;

  // sram banks by beat parity
  logic [1:0] bank_enable;
  logic [1:0] bank_write;
  logic [1:0][7:0] bank_address;
  logic [1:0][BEAT_BITS-1:0] bank_read_data;

  // allocation port
  assign take = rob_alloc_take & offer_valid;
  assign rob_alloc_ready = offer_valid;
  assign rob_alloc_entry = offer_entry;

  always_comb begin
    offer_mask = '0;
    offer_mask[offer_entry] = offer_valid;
  end

  // the next offer is chosen before the take, so the take only selects it
  vtm_first_set u_offer_pick (
    .request(~allocated & ~offer_mask),
    .found(alternate_found),
    .index(alternate_entry)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid <= 1'b0;
    end else if (take || !offer_valid) begin
      offer_valid <= alternate_found;
    end
    if (take || !offer_valid) begin
      offer_entry <= alternate_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      entry_slot[offer_entry] <= rob_alloc_slot;
      entry_meta[offer_entry] <= rob_alloc_meta;
    end
  end

  // write port, the lane refused last cycle goes first
  assign grant_one = beat_valid[1] & ~(beat_valid[0] & ~prefer_one);
  assign beat_ready[0] = ~(beat_valid[1] & prefer_one);
  assign beat_ready[1] = ~beat_valid[0] | prefer_one;
  assign write_valid = |beat_valid;
  assign write_entry = grant_one ? beat_entry[1] : beat_entry[0];
  assign write_index = grant_one ? beat_index[1] : beat_index[0];
  assign write_data = grant_one ? beat_data[1] : beat_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_one <= 1'b0;
    end else begin
      prefer_one <= beat_valid[1] & ~grant_one;
    end
  end

  // the due flags lag slot_now by a cycle, so nothing starts in the first cycle of a slot
  assign start_window = slot_loaded & ~slot_start;

  // entry flags
  for (genvar e = 0; e < ROB_ENTRIES; e++) begin : g_entry
    logic taken_now;
    logic write_now;
    logic start_now;
    logic done_now;
    logic lost_now;
    logic late_now;
    logic free_now;

    assign taken_now = take & (offer_entry == ENTRY_BITS'(e));
    assign write_now = write_valid & (write_entry == ENTRY_BITS'(e));
    assign start_now = (load_data_start | load_error_start) & (start_entry == ENTRY_BITS'(e));
    assign done_now = fire & req_last & (req_entry == ENTRY_BITS'(e));
    assign lost_now = (err_valid[0] & (err_entry[0] == ENTRY_BITS'(e)))
                    | (err_valid[1] & (err_entry[1] == ENTRY_BITS'(e)));
    assign late_now = scan_past & (scan_entry == ENTRY_BITS'(e));
    assign free_now = allocated[e] & done[e] & (written[e][3] | lost[e]);

    always_ff @(posedge clk) begin
      if (rst) begin
        allocated[e] <= 1'b0;
      end else if (taken_now) begin
        allocated[e] <= 1'b1;
      end else if (free_now) begin
        allocated[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (taken_now) begin
        started[e] <= 1'b0;
        done[e] <= 1'b0;
        lost[e] <= 1'b0;
        late[e] <= 1'b0;
        written[e] <= 4'd0;
      end else begin
        if (start_now) begin
          started[e] <= 1'b1;
        end
        if (done_now) begin
          done[e] <= 1'b1;
        end
        if (lost_now) begin
          lost[e] <= 1'b1;
        end
        if (late_now) begin
          late[e] <= 1'b1;
        end
        if (write_now) begin
          written[e] <= written[e] + 4'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      due[e] <= slot_loaded & (entry_slot[e] == slot_now);
    end

    assign data_candidate[e] = allocated[e] & ~started[e] & ~lost[e] & ~late[e] & due[e]
                             & (written[e] != 4'd0) & start_window;
    assign error_candidate[e] = allocated[e] & ~started[e] & (late[e] | (lost[e] & due[e] & start_window));
  end

  // late scan, one entry a cycle; a take between the two stages voids the look
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_ptr <= '0;
      scan_fresh <= 1'b0;
    end else begin
      scan_ptr <= scan_ptr + 1'b1;
      scan_fresh <= ~(take & (offer_entry == scan_ptr));
    end
    scan_entry <= scan_ptr;
    scan_slot <= entry_slot[scan_ptr];
  end

  assign scan_distance = scan_slot - slot_now;
  assign scan_past = scan_fresh & slot_loaded & scan_distance[SLOT_BITS-1]
                   & allocated[scan_entry] & ~started[scan_entry];

  // candidates: bundles with a beat written, then error words
  vtm_first_set u_data_pick (
    .request(data_candidate),
    .found(data_found),
    .index(data_entry)
  );

  vtm_first_set u_error_pick (
    .request(error_candidate),
    .found(error_found),
    .index(error_entry)
  );

  // read requests queue two deep, so the release engine decides from registered state alone
  // and never waits on the lanes' write port in the same cycle; an egress read waits a cycle
  // on a bank conflict
  assign read_conflict = write_valid & (write_index[0] == req_beat[0]);
  assign fire = req_valid & (req_error | ~read_conflict);
  assign room = ~next_valid;

  // the bundle being released, beat by beat behind its writes
  assign cur_ready = written[cur_entry] > {1'b0, cur_beat};
  assign cur_cut = lost[cur_entry];

  assign load_cur = room & cur_active & cur_ready;
  assign load_cut = room & cur_active & ~cur_ready & cur_cut;
  assign load_data_start = room & ~cur_active & data_found;
  assign load_error_start = room & ~cur_active & ~data_found & error_found;
  assign start_entry = data_found ? data_entry : error_entry;

  assign push = load_cur | load_cut | load_data_start | load_error_start;
  assign push_error = load_cut | load_error_start;
  assign push_last = load_cut | load_error_start | (load_cur & (cur_beat == 3'd7));
  assign push_entry = cur_active ? cur_entry : start_entry;
  assign push_beat = cur_active ? cur_beat : 3'd0;

  // release engine
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_active <= 1'b0;
    end else begin
      if (load_cur) begin
        cur_beat <= cur_beat + 3'd1;
        cur_active <= cur_beat != 3'd7;
      end else if (load_cut) begin
        cur_active <= 1'b0;
      end else if (load_data_start) begin
        cur_active <= 1'b1;
        cur_entry <= start_entry;
        cur_beat <= 3'd1;
      end
    end
  end

  // request queue
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (next_valid) begin
        if (fire) begin
          req_valid <= 1'b1;
          next_valid <= 1'b0;
        end
      end else if (push && (!req_valid || fire)) begin
        req_valid <= 1'b1;
      end else if (push) begin
        next_valid <= 1'b1;
      end else if (fire) begin
        req_valid <= 1'b0;
      end
    end
    if (next_valid) begin
      if (fire) begin
        req_error <= next_error;
        req_last <= next_last;
        req_entry <= next_entry;
        req_beat <= next_beat;
      end
    end else if (push && (!req_valid || fire)) begin
      req_error <= push_error;
      req_last <= push_last;
      req_entry <= push_entry;
      req_beat <= push_beat;
    end
    if (push && !next_valid && req_valid && !fire) begin
      next_error <= push_error;
      next_last <= push_last;
      next_entry <= push_entry;
      next_beat <= push_beat;
    end
  end

  // release stage, aligned with the sram read data
  always_ff @(posedge clk) begin
    if (rst) begin
      rel_valid <= 1'b0;
      rel_in_bundle <= 1'b0;
    end else begin
      rel_valid <= fire;
      if (rel_valid) begin
        rel_in_bundle <= ~rel_last;
      end
    end
    rel_last <= req_last;
    rel_error <= req_error;
    rel_reason <= ~req_error ? 4'd0 : lost[req_entry] ? RSN_LANE_DOWN : RSN_LATE;
    rel_slot <= entry_slot[req_entry];
    rel_meta <= entry_meta[req_entry];
    read_bank <= req_beat[0];
  end

  assign rel_data = read_bank ? bank_read_data[1] : bank_read_data[0];

  // sram banks, writes win
  for (genvar b = 0; b < 2; b++) begin : g_bank_ports
    assign bank_write[b] = write_valid & (write_index[0] == 1'(b));
    assign bank_enable[b] = bank_write[b] | (fire & ~req_error & (req_beat[0] == 1'(b)));
    assign bank_address[b] = bank_write[b] ? {write_entry, write_index[2:1]} : {req_entry, req_beat[2:1]};
  end

  vtm_sram_256x128 u_even_low (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(write_data[127:0]),
    .read_data(bank_read_data[0][127:0])
  );

  vtm_sram_256x128 u_even_high (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(write_data[255:128]),
    .read_data(bank_read_data[0][255:128])
  );

  vtm_sram_256x128 u_odd_low (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(write_data[127:0]),
    .read_data(bank_read_data[1][127:0])
  );

  vtm_sram_256x128 u_odd_high (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(write_data[255:128]),
    .read_data(bank_read_data[1][255:128])
  );

  // checks
  beats_in_order: assert property (@(posedge clk) disable iff (rst)
    !write_valid || (allocated[write_entry] && {1'b0, write_index} == written[write_entry]));

endmodule
