module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 33;
  localparam real PERIOD_NS = 10.0;

  logic scan_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic in_desc_ready;
  logic in_data_ready;
  logic eg_valid;
  logic eg_last;
  logic [1:0] eg_kind;
  logic eg_error;
  logic [9:0] eg_slot;
  logic [17:0] eg_meta;
  logic [255:0] eg_data;
  logic phy_cmd0_valid;
  logic [3:0] phy_cmd0_op;
  logic [3:0] phy_cmd0_bank;
  logic [13:0] phy_cmd0_row;
  logic [4:0] phy_cmd0_col;
  logic phy_cmd1_valid;
  logic [3:0] phy_cmd1_op;
  logic [3:0] phy_cmd1_bank;
  logic [13:0] phy_cmd1_row;
  logic [4:0] phy_cmd1_col;
  logic phy_wr_valid;
  logic phy_wr_pc;
  logic [255:0] phy_wr_data;

  // shift mode: one scan clock on all three clock ports, scan_en high,
  // resets and functional inputs idle
  valley_tm dut (
    .clk_core(scan_clk),
    .rst_core_n(1'b1),
    .in_desc_valid(1'b0),
    .in_desc_ready(in_desc_ready),
    .in_desc_word(64'd0),
    .in_desc_tag(4'd0),
    .in_data_valid(1'b0),
    .in_data_ready(in_data_ready),
    .in_data_last(1'b0),
    .in_data_tag(4'd0),
    .in_data_payload(256'd0),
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
    .rclk0(scan_clk),
    .rst_rd0_n(1'b1),
    .phy_rd0_valid(1'b0),
    .phy_rd0_data(256'd0),
    .rclk1(scan_clk),
    .rst_rd1_n(1'b1),
    .phy_rd1_valid(1'b0),
    .phy_rd1_data(256'd0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2) scan_clk = ~scan_clk;

  // Each falling edge takes what the chains show, applies the next random bit
  // to every chain and prints both, so a chain of N flops returns the bit
  // applied in cycle k in cycle k + N. The script compares the two columns.
  int cycles = 1600;
  logic [CHAINS-1:0] shown;
  int seed = 1;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      shown = scan_out;
      scan_in = CHAINS'({$urandom(), $urandom()});
      $display("shift %0d %b %b", cycle, shown, scan_in);
    end
    $display("shift done");
    $finish;
  end

endmodule
