module vtm_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync
);

  // the reset is applied synchronously, since the scan flops have no reset pin
  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_async_n;
    stage2_n <= stage1_n;
  end

  assign rst_sync = ~stage2_n;

endmodule
