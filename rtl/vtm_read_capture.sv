module vtm_read_capture
  import vtm_pkg::*;
(
  input  logic rclk,
  input  logic rst_rd_n,
  input  logic rst_core_n,
  input  logic scan_en,
  input  logic phy_rd_valid,
  input  logic [BEAT_BITS-1:0] phy_rd_data,
  output logic [EB_DEPTH-1:0][BEAT_BITS-1:0] eb_storage,
  output logic [3:0] eb_wr_ptr_gray,
  output logic write_side_ready,
  input  logic reset_request,
  output logic reset_echo
);

  logic lane_rst;
  logic core_rst;
  logic write_rst;
  logic request;
  logic [BEAT_BITS-1:0] capture_data;
  logic capture_valid;
  logic write;
  logic [3:0] write_ptr;
  logic [3:0] write_ptr_next;
  logic [EB_DEPTH-1:0] entry_write;
  logic [EB_DEPTH-1:0] entry_clk;

  // write-side reset, lane or core
  vtm_reset_sync u_lane_reset (
    .clk(rclk),
    .rst_async_n(rst_rd_n),
    .rst_sync(lane_rst)
  );

  vtm_reset_sync u_core_reset (
    .clk(rclk),
    .rst_async_n(rst_core_n),
    .rst_sync(core_rst)
  );

  // reset echo, with the write side held in reset after a reset of eight cycles or more until the core's
  // request rises
  logic [6:0] reset_age;
  logic reset_hold;

  vtm_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(rclk),
    .async_in(reset_request),
    .sync_out(request)
  );

  always_ff @(posedge rclk) begin
    if (lane_rst || core_rst) begin
      reset_age <= {reset_age[5:0], 1'b1};
      reset_hold <= reset_age[6];
      reset_echo <= 1'b0;
    end else begin
      reset_age <= '0;
      if (reset_hold && request) begin
        reset_hold <= 1'b0;
        reset_echo <= 1'b1;
      end
    end
  end

  assign write_rst = lane_rst | core_rst | reset_hold;

  // capture registers, straight from the pins
  always_ff @(posedge rclk) begin
    capture_data <= phy_rd_data;
    capture_valid <= phy_rd_valid;
  end

  // write pointer, binary and gray
  assign write = capture_valid & ~write_rst;
  assign write_ptr_next = write_ptr + 4'd1;

  always_ff @(posedge rclk) begin
    if (write_rst) begin
      write_ptr <= '0;
      eb_wr_ptr_gray <= '0;
      write_side_ready <= 1'b0;
    end else begin
      write_side_ready <= 1'b1;
      if (write) begin
        write_ptr <= write_ptr_next;
        eb_wr_ptr_gray <= write_ptr_next ^ (write_ptr_next >> 1);
      end
    end
  end

  // elastic buffer, one clock gate per entry
  for (genvar i = 0; i < EB_DEPTH; i++) begin : g_entry
    assign entry_write[i] = write & (write_ptr[2:0] == 3'(i));

    vtm_icg u_icg (
      .clk(rclk),
      .enable(entry_write[i]),
      .scan_en(scan_en),
      .gclk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      eb_storage[i] <= capture_data;
    end
  end

endmodule
