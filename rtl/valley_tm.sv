module valley_tm
  import vtm_pkg::*;
#(
  parameter int WINDOW_DEPTH = 32
) (
  // core clock and reset
  input  logic clk_core,
  input  logic rst_core_n,

  // descriptors and configuration packets
  input  logic in_desc_valid,
  output logic in_desc_ready,
  input  logic [63:0] in_desc_word,
  input  logic [TAG_BITS-1:0] in_desc_tag,

  // frame data
  input  logic in_data_valid,
  output logic in_data_ready,
  input  logic in_data_last,
  input  logic [TAG_BITS-1:0] in_data_tag,
  input  logic [BEAT_BITS-1:0] in_data_payload,

  // egress
  output logic eg_valid,
  output logic eg_last,
  output logic [1:0] eg_kind,
  output logic eg_error,
  output logic [SLOT_BITS-1:0] eg_slot,
  output logic [META_BITS-1:0] eg_meta,
  output logic [BEAT_BITS-1:0] eg_data,

  // pseudo-channel 0 commands
  output logic phy_cmd0_valid,
  output logic [3:0] phy_cmd0_op,
  output logic [BANK_BITS-1:0] phy_cmd0_bank,
  output logic [ROW_BITS-1:0] phy_cmd0_row,
  output logic [COL_BITS-1:0] phy_cmd0_col,

  // pseudo-channel 1 commands
  output logic phy_cmd1_valid,
  output logic [3:0] phy_cmd1_op,
  output logic [BANK_BITS-1:0] phy_cmd1_bank,
  output logic [ROW_BITS-1:0] phy_cmd1_row,
  output logic [COL_BITS-1:0] phy_cmd1_col,

  // write data
  output logic phy_wr_valid,
  output logic phy_wr_pc,
  output logic [BEAT_BITS-1:0] phy_wr_data,

  // read lane 0
  input  logic rclk0,
  input  logic rst_rd0_n,
  input  logic phy_rd0_valid,
  input  logic [BEAT_BITS-1:0] phy_rd0_data,

  // read lane 1
  input  logic rclk1,
  input  logic rst_rd1_n,
  input  logic phy_rd1_valid,
  input  logic [BEAT_BITS-1:0] phy_rd1_data,

  // scan
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
