module vtm_write_buffer
  import vtm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [4:0] write_latency,

  // entry allocation
  output logic wb_alloc_ready,
  output logic [ENTRY_BITS-1:0] wb_alloc_entry,
  input  logic wb_alloc_take,

  // accepted bundle
  input  logic wb_bundle_valid,
  input  logic [ENTRY_BITS-1:0] wb_bundle_entry,
  input  logic wb_bundle_pc,
  input  logic [BANK_BITS-1:0] wb_bundle_bank,
  input  logic [ROW_BITS-1:0] wb_bundle_row,
  input  logic [BUNDLE_COL_BITS-1:0] wb_bundle_col,
  input  logic [SLOT_BITS-1:0] wb_bundle_slot,
  input  logic [1:0] wb_bundle_bucket,

  // beats from ingress
  input  logic wb_beat_valid,
  output logic wb_beat_ready,
  input  logic [ENTRY_BITS-1:0] wb_beat_entry,
  input  logic [2:0] wb_beat_index,
  input  logic [BEAT_BITS-1:0] wb_beat_data,

  // to the window
  output logic [WB_ENTRIES-1:0] wb_pending,
  output logic [WB_ENTRIES-1:0][SLOT_BITS+1:0] wb_owner,

  // write queues to the picker
  output logic [1:0] wq_valid,
  output logic [1:0][ENTRY_BITS-1:0] wq_entry,
  output logic [1:0][BANK_BITS-1:0] wq_bank,
  output logic [1:0][ROW_BITS-1:0] wq_row,
  output logic [1:0][BUNDLE_COL_BITS-1:0] wq_col,
  input  logic [1:0] wq_pop,

  // write commands from the picker
  input  logic wr_issue_valid,
  input  logic wr_issue_pc,
  input  logic [ENTRY_BITS-1:0] wr_issue_entry,
  input  logic [2:0] wr_issue_beat,
  input  logic wr_issue_last,

  // write data at the pins
  output logic phy_wr_valid,
  output logic phy_wr_pc,
  output logic [BEAT_BITS-1:0] phy_wr_data
);

  // per-entry bundle fields
  logic [WB_ENTRIES-1:0] entry_pc;
  logic [WB_ENTRIES-1:0][BANK_BITS-1:0] entry_bank;
  logic [WB_ENTRIES-1:0][ROW_BITS-1:0] entry_row;
  logic [WB_ENTRIES-1:0][BUNDLE_COL_BITS-1:0] entry_col;

  always_ff @(posedge clk) begin
    if (wb_bundle_valid) begin
      entry_pc[wb_bundle_entry] <= wb_bundle_pc;
      entry_bank[wb_bundle_entry] <= wb_bundle_bank;
      entry_row[wb_bundle_entry] <= wb_bundle_row;
      entry_col[wb_bundle_entry] <= wb_bundle_col;
      wb_owner[wb_bundle_entry] <= {wb_bundle_slot, wb_bundle_bucket};
    end
  end

  // write command delay line; position 0 is read from the SRAM this cycle
  localparam int LINE_DEPTH = 29;

  logic issue_valid;
  logic issue_pc;
  logic [ENTRY_BITS-1:0] issue_entry;
  logic [2:0] issue_beat;
  logic issue_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= wr_issue_valid;
    end
    issue_pc <= wr_issue_pc;
    issue_entry <= wr_issue_entry;
    issue_beat <= wr_issue_beat;
    issue_last <= wr_issue_last;
  end

  // pending bits
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WB_ENTRIES; entry++) begin
      if (rst) begin
        wb_pending[entry] <= 1'b0;
      end else if (wb_bundle_valid && wb_bundle_entry == ENTRY_BITS'(entry)) begin
        wb_pending[entry] <= 1'b1;
      end else if (issue_valid && issue_last && issue_entry == ENTRY_BITS'(entry)) begin
        wb_pending[entry] <= 1'b0;
      end
    end
  end

  // a command issued in cycle t is at the pins in t+1, so its beat is read in t+WL-1 and
  // leaves the output register in t+WL+1
  logic [LINE_DEPTH-1:0] line_valid;
  logic [LINE_DEPTH-1:0] line_pc;
  logic [LINE_DEPTH-1:0][ENTRY_BITS-1:0] line_entry;
  logic [LINE_DEPTH-1:0][2:0] line_beat;
  logic [LINE_DEPTH-1:0] line_last;
  logic [4:0] insert_position;

  assign insert_position = write_latency - 5'd3;

  always_ff @(posedge clk) begin
    for (int position = 0; position < LINE_DEPTH; position++) begin
      if (issue_valid && insert_position == 5'(position)) begin
        line_pc[position] <= issue_pc;
        line_entry[position] <= issue_entry;
        line_beat[position] <= issue_beat;
        line_last[position] <= issue_last;
      end else if (position < LINE_DEPTH - 1) begin
        line_pc[position] <= line_pc[position + 1];
        line_entry[position] <= line_entry[position + 1];
        line_beat[position] <= line_beat[position + 1];
        line_last[position] <= line_last[position + 1];
      end
      if (rst) begin
        line_valid[position] <= 1'b0;
      end else if (issue_valid && insert_position == 5'(position)) begin
        line_valid[position] <= 1'b1;
      end else if (position < LINE_DEPTH - 1) begin
        line_valid[position] <= line_valid[position + 1];
      end else begin
        line_valid[position] <= 1'b0;
      end
    end
  end

  // beat storage: two banks by beat parity, each two SRAMs side by side
  logic read_now;
  logic read_bank;
  logic [7:0] read_address;
  logic beat_write;
  logic [7:0] beat_address;

  assign read_now = line_valid[0];
  assign read_bank = line_beat[0][0];
  assign read_address = {line_entry[0], line_beat[0][2:1]};
  assign beat_address = {wb_beat_entry, wb_beat_index[2:1]};

  // the PHY stream cannot wait, so an ingress beat to the bank being read waits a cycle
  assign wb_beat_ready = !(read_now && read_bank == wb_beat_index[0]);
  assign beat_write = wb_beat_valid && wb_beat_ready;

  logic [1:0][BEAT_BITS-1:0] bank_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_write;
    logic bank_read;
    logic [7:0] bank_address;

    assign bank_write = beat_write && wb_beat_index[0] == 1'(bank);
    assign bank_read = read_now && read_bank == 1'(bank);
    assign bank_address = bank_read ? read_address : beat_address;

    vtm_sram_256x128 u_low (
      .clk(clk),
      .enable(bank_write || bank_read),
      .write(bank_write),
      .address(bank_address),
      .write_data(wb_beat_data[127:0]),
      .read_data(bank_data[bank][127:0])
    );

    vtm_sram_256x128 u_high (
      .clk(clk),
      .enable(bank_write || bank_read),
      .write(bank_write),
      .address(bank_address),
      .write_data(wb_beat_data[255:128]),
      .read_data(bank_data[bank][255:128])
    );
  end

  // write data leaves from registers
  logic data_valid;
  logic data_bank;
  logic data_pc;
  logic data_last;
  logic [ENTRY_BITS-1:0] data_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      phy_wr_valid <= 1'b0;
    end else begin
      data_valid <= read_now;
      phy_wr_valid <= data_valid;
    end
    data_bank <= read_bank;
    data_pc <= line_pc[0];
    data_last <= line_last[0];
    data_entry <= line_entry[0];
    phy_wr_pc <= data_pc;
    phy_wr_data <= bank_data[data_bank];
  end

  // free list; an entry returns once its last beat has been read
  logic [WB_ENTRIES-1:0] free_map;
  logic [ENTRY_BITS-1:0] first_free;
  logic any_free;

  // lowest free entry, found by a tree of pairwise choices
  logic [ENTRY_BITS:0][WB_ENTRIES-1:0] level_any;
  logic [ENTRY_BITS:0][WB_ENTRIES-1:0][ENTRY_BITS-1:0] level_index;

  always_comb begin
    level_any = '0;
    level_index = '0;
    for (int entry = 0; entry < WB_ENTRIES; entry++) begin
      level_any[0][entry] = free_map[entry];
    end
    for (int level = 1; level <= ENTRY_BITS; level++) begin
      for (int node = 0; node < (WB_ENTRIES >> level); node++) begin
        level_any[level][node] = level_any[level - 1][2 * node] || level_any[level - 1][2 * node + 1];
        if (level_any[level - 1][2 * node]) begin
          level_index[level][node] = level_index[level - 1][2 * node];
        end else begin
          level_index[level][node] = level_index[level - 1][2 * node + 1];
          level_index[level][node][level - 1] = 1'b1;
        end
      end
    end
    first_free = level_index[ENTRY_BITS][0];
    any_free = level_any[ENTRY_BITS][0];
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WB_ENTRIES; entry++) begin
      if (rst) begin
        free_map[entry] <= 1'b1;
      end else if (wb_alloc_take && wb_alloc_entry == ENTRY_BITS'(entry)) begin
        free_map[entry] <= 1'b0;
      end else if (data_valid && data_last && data_entry == ENTRY_BITS'(entry)) begin
        free_map[entry] <= 1'b1;
      end
    end
  end

  // the offered entry is recomputed from the map a cycle after each take
  always_ff @(posedge clk) begin
    if (rst || wb_alloc_take) begin
      wb_alloc_ready <= 1'b0;
    end else begin
      wb_alloc_ready <= any_free;
    end
    wb_alloc_entry <= first_free;
  end

  // write queues of complete bundles, one per pseudo-channel
  logic complete;
  logic complete_pc;

  assign complete = beat_write && wb_beat_index == 3'd7;
  assign complete_pc = entry_pc[wb_beat_entry];

  for (genvar pc = 0; pc < 2; pc++) begin : g_queue
    logic [WB_ENTRIES-1:0][ENTRY_BITS-1:0] store;
    logic [ENTRY_BITS:0] write_pointer;
    logic [ENTRY_BITS:0] read_pointer;
    logic push;
    logic stored_any;
    logic refill;
    logic [ENTRY_BITS-1:0] next_entry;

    assign push = complete && complete_pc == 1'(pc);
    assign stored_any = write_pointer != read_pointer;
    assign refill = !wq_valid[pc] || wq_pop[pc];
    assign next_entry = store[read_pointer[ENTRY_BITS-1:0]];

    always_ff @(posedge clk) begin
      if (push) begin
        store[write_pointer[ENTRY_BITS-1:0]] <= wb_beat_entry;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer <= '0;
        wq_valid[pc] <= 1'b0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 7'd1;
        end
        if (refill) begin
          wq_valid[pc] <= stored_any;
          if (stored_any) begin
            read_pointer <= read_pointer + 7'd1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (refill) begin
        wq_entry[pc] <= next_entry;
        wq_bank[pc] <= entry_bank[next_entry];
        wq_row[pc] <= entry_row[next_entry];
        wq_col[pc] <= entry_col[next_entry];
      end
    end
  end

endmodule
