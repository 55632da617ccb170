module reset_xcheck_tb;
  timeunit 1ps;
  timeprecision 1ps;
  import vtm_pkg::*;

  localparam int PERIOD_PS = 1111;

  logic clk_core = 0;
  logic rst_core_n = 0;
  logic in_desc_valid = 0;
  logic in_desc_ready;
  logic [63:0] in_desc_word = '0;
  logic [TAG_BITS-1:0] in_desc_tag = '0;
  logic in_data_valid = 0;
  logic in_data_ready;
  logic in_data_last = 0;
  logic [TAG_BITS-1:0] in_data_tag = '0;
  logic [BEAT_BITS-1:0] in_data_payload = '0;
  logic eg_valid;
  logic eg_last;
  logic [1:0] eg_kind;
  logic eg_error;
  logic [SLOT_BITS-1:0] eg_slot;
  logic [META_BITS-1:0] eg_meta;
  logic [BEAT_BITS-1:0] eg_data;
  logic phy_cmd0_valid;
  logic [3:0] phy_cmd0_op;
  logic [BANK_BITS-1:0] phy_cmd0_bank;
  logic [ROW_BITS-1:0] phy_cmd0_row;
  logic [COL_BITS-1:0] phy_cmd0_col;
  logic phy_cmd1_valid;
  logic [3:0] phy_cmd1_op;
  logic [BANK_BITS-1:0] phy_cmd1_bank;
  logic [ROW_BITS-1:0] phy_cmd1_row;
  logic [COL_BITS-1:0] phy_cmd1_col;
  logic phy_wr_valid;
  logic phy_wr_pc;
  logic [BEAT_BITS-1:0] phy_wr_data;
  logic rclk0 = 0;
  logic rst_rd0_n = 0;
  logic phy_rd0_valid = 0;
  logic [BEAT_BITS-1:0] phy_rd0_data = '0;
  logic rclk1 = 0;
  logic rst_rd1_n = 0;
  logic phy_rd1_valid = 0;
  logic [BEAT_BITS-1:0] phy_rd1_data = '0;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  valley_tm dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .in_desc_valid(in_desc_valid),
    .in_desc_ready(in_desc_ready),
    .in_desc_word(in_desc_word),
    .in_desc_tag(in_desc_tag),
    .in_data_valid(in_data_valid),
    .in_data_ready(in_data_ready),
    .in_data_last(in_data_last),
    .in_data_tag(in_data_tag),
    .in_data_payload(in_data_payload),
    .eg_valid(eg_valid),
    .eg_last(eg_last),
    .eg_kind(eg_kind),
    .eg_error(eg_error),
    .eg_slot(eg_slot),
    .eg_meta(eg_meta),
    .eg_data(eg_data),
    .phy_cmd0_valid(phy_cmd0_valid),
    .phy_cmd0_op(phy_cmd0_op),
    .phy_cmd0_bank(phy_cmd0_bank),
    .phy_cmd0_row(phy_cmd0_row),
    .phy_cmd0_col(phy_cmd0_col),
    .phy_cmd1_valid(phy_cmd1_valid),
    .phy_cmd1_op(phy_cmd1_op),
    .phy_cmd1_bank(phy_cmd1_bank),
    .phy_cmd1_row(phy_cmd1_row),
    .phy_cmd1_col(phy_cmd1_col),
    .phy_wr_valid(phy_wr_valid),
    .phy_wr_pc(phy_wr_pc),
    .phy_wr_data(phy_wr_data),
    .rclk0(rclk0),
    .rst_rd0_n(rst_rd0_n),
    .phy_rd0_valid(phy_rd0_valid),
    .phy_rd0_data(phy_rd0_data),
    .rclk1(rclk1),
    .rst_rd1_n(rst_rd1_n),
    .phy_rd1_valid(phy_rd1_valid),
    .phy_rd1_data(phy_rd1_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, the read clocks at unrelated phases
  always #(PERIOD_PS / 2) clk_core = ~clk_core;

  initial begin
    #(PERIOD_PS * 37 / 100);
    forever #(PERIOD_PS / 2) rclk0 = ~rclk0;
  end

  initial begin
    #(PERIOD_PS * 71 / 100);
    forever #(PERIOD_PS / 2) rclk1 = ~rclk1;
  end

  // control outputs, sampled between core edges
  int failures = 0;
  int checked = 0;
  int egress_words = 0;
  int commands = 0;
  bit checking = 0;
  bit in_reset = 0;

  // Icarus misjudges $isunknown on some concatenations, so the reduction is used
  function automatic bit unknown(logic [15:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic fail(string what);
    failures++;
    if (failures <= 20) begin
      $display("RESET XCHECK FAIL at %0t ps: %s", $time, what);
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      checked++;
      if (unknown({in_desc_ready, in_data_ready, eg_valid, phy_cmd0_valid, phy_cmd1_valid, phy_wr_valid})) begin
        fail($sformatf("valid or ready unknown: in_desc_ready %b in_data_ready %b eg_valid %b phy_cmd0_valid %b phy_cmd1_valid %b phy_wr_valid %b",
                       in_desc_ready, in_data_ready, eg_valid, phy_cmd0_valid, phy_cmd1_valid, phy_wr_valid));
      end
      if (eg_valid === 1'b1 && unknown({eg_last, eg_kind, eg_error})) begin
        fail($sformatf("egress word with eg_last %b eg_kind %b eg_error %b", eg_last, eg_kind, eg_error));
      end
      if (phy_cmd0_valid === 1'b1 && unknown(phy_cmd0_op)) begin
        fail($sformatf("pseudo-channel 0 command with op %b", phy_cmd0_op));
      end
      if (phy_cmd1_valid === 1'b1 && unknown(phy_cmd1_op)) begin
        fail($sformatf("pseudo-channel 1 command with op %b", phy_cmd1_op));
      end
      if (phy_wr_valid === 1'b1 && unknown(phy_wr_pc)) begin
        fail("write beat with an unknown pseudo-channel");
      end
      if (in_reset && (in_desc_ready || in_data_ready || eg_valid || phy_cmd0_valid || phy_cmd1_valid || phy_wr_valid)) begin
        fail("a ready or valid is high while the core is in reset");
      end
      egress_words += (eg_valid === 1'b1);
      commands += (phy_cmd0_valid === 1'b1) + (phy_cmd1_valid === 1'b1);
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Reset synchroniser, then the output registers: the third core edge
  // after assertion clears every output.
  task automatic core_reset(int cycles);
    @(negedge clk_core);
    rst_core_n = 0;
    core_cycles(4);
    in_reset = 1;
    core_cycles(cycles - 4);
    @(negedge clk_core);
    rst_core_n = 1;
    in_reset = 0;
  endtask

  task automatic lane_reset(int lane, int cycles);
    if (lane == 0) begin
      rst_rd0_n = 0;
    end else begin
      rst_rd1_n = 0;
    end
    core_cycles(cycles);
    if (lane == 0) begin
      rst_rd0_n = 1;
    end else begin
      rst_rd1_n = 1;
    end
  endtask

  // one configuration read on the descriptor bus
  task automatic config_read(logic [5:0] address);
    @(negedge clk_core);
    in_desc_word = {KIND_CFG_READ, address, 56'd0};
    in_desc_valid = 1;
    do begin
      @(posedge clk_core);
    end while (in_desc_ready !== 1'b1);
    @(negedge clk_core);
    in_desc_valid = 0;
  endtask

  initial begin
    // power-up: every register unknown, all three resets asserted
    core_cycles(4);
    checking = 1;
    in_reset = 1;
    core_cycles(16);
    @(negedge clk_core);
    rst_core_n = 1;
    rst_rd0_n = 1;
    rst_rd1_n = 1;
    in_reset = 0;
    core_cycles(300);
    if (egress_words == 0) begin
      fail("no egress word after the first reset");
    end

    // traffic on the descriptor bus
    config_read(REG_LOOKAHEAD);
    config_read(REG_LANE_STATUS);
    core_cycles(100);

    // each reset alone
    lane_reset(0, 12);
    core_cycles(200);
    lane_reset(1, 12);
    core_cycles(200);
    core_reset(16);
    core_cycles(300);

    if (commands == 0) begin
      fail("no PHY command in the whole run");
    end
    $display("reset_xcheck: %0d cycles checked, %0d egress words, %0d commands", checked, egress_words, commands);
    if (failures == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL: %0d unknown or active control outputs", failures);
    end
    $finish;
  end

  initial begin
    #(PERIOD_PS * 5000);
    $display("RESET XCHECK FAIL: the run did not finish (a handshake never completed)");
    $finish;
  end

endmodule
