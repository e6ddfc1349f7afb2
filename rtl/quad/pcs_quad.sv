// Quad partition

`include "hankora_config.svh"

module pcs_quad #(
  parameter int LANES = `HANKORA_LANES
) (
  // clocks and resets
  input  logic        pma_pcie,
  input  logic        pma_kr,
  input  logic        rst_pma_n,
  input  logic        clk_core,
  input  logic        core_rst_n,

  // quad control and status, clk_core
  input  logic        rate_kr,
  input  logic [LANES-1:0] tx_enable,
  input  logic [3*LANES-1:0] tx_seed_index,
  output logic        rate_is_kr,
  output logic        rate_busy,
  output logic [LANES-1:0] block_lock,

  // lane 0, PHY side
  input  logic [15:0] phy_rx_data_0,
  output logic [15:0] phy_tx_data_0,

  // lane 0, core side
  output logic [63:0] core_rx_data_0,
  output logic [1:0]  core_rx_header_0,
  output logic        core_rx_start_0,
  output logic        core_rx_valid_0,
  output logic        core_rx_skp_0,
  output logic        core_rx_last_0,
  output logic [31:0] core_rx_syndrome_0,
  input  logic [63:0] core_tx_data_0,
  input  logic [1:0]  core_tx_header_0,
  input  logic        core_tx_start_0,
  input  logic        core_tx_valid_0,
  output logic        core_tx_ready_0,

  // lane 1, PHY side
  input  logic [15:0] phy_rx_data_1,
  output logic [15:0] phy_tx_data_1,

  // lane 1, core side
  output logic [63:0] core_rx_data_1,
  output logic [1:0]  core_rx_header_1,
  output logic        core_rx_start_1,
  output logic        core_rx_valid_1,
  output logic        core_rx_skp_1,
  output logic        core_rx_last_1,
  output logic [31:0] core_rx_syndrome_1,
  input  logic [63:0] core_tx_data_1,
  input  logic [1:0]  core_tx_header_1,
  input  logic        core_tx_start_1,
  input  logic        core_tx_valid_1,
  output logic        core_tx_ready_1,

`ifdef HANKORA_HAS_LANE2
  // lane 2, PHY side
  input  logic [15:0] phy_rx_data_2,
  output logic [15:0] phy_tx_data_2,

  // lane 2, core side
  output logic [63:0] core_rx_data_2,
  output logic [1:0]  core_rx_header_2,
  output logic        core_rx_start_2,
  output logic        core_rx_valid_2,
  output logic        core_rx_skp_2,
  output logic        core_rx_last_2,
  output logic [31:0] core_rx_syndrome_2,
  input  logic [63:0] core_tx_data_2,
  input  logic [1:0]  core_tx_header_2,
  input  logic        core_tx_start_2,
  input  logic        core_tx_valid_2,
  output logic        core_tx_ready_2,
`endif

`ifdef HANKORA_HAS_LANE3
  // lane 3, PHY side
  input  logic [15:0] phy_rx_data_3,
  output logic [15:0] phy_tx_data_3,

  // lane 3, core side
  output logic [63:0] core_rx_data_3,
  output logic [1:0]  core_rx_header_3,
  output logic        core_rx_start_3,
  output logic        core_rx_valid_3,
  output logic        core_rx_skp_3,
  output logic        core_rx_last_3,
  output logic [31:0] core_rx_syndrome_3,
  input  logic [63:0] core_tx_data_3,
  input  logic [1:0]  core_tx_header_3,
  input  logic        core_tx_start_3,
  input  logic        core_tx_valid_3,
  output logic        core_tx_ready_3,
`endif

  // test
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        scan_in_0,
  input  logic        scan_in_1,
  input  logic        scan_in_2,
  input  logic        scan_in_3,
  input  logic        scan_in_4,
  input  logic        scan_in_5,
  input  logic        scan_in_6,
  input  logic        scan_in_7,
  input  logic        scan_in_8,
  input  logic        scan_in_9,
  input  logic        scan_in_10,
  input  logic        scan_in_11,
  output logic        scan_out_0,
  output logic        scan_out_1,
  output logic        scan_out_2,
  output logic        scan_out_3,
  output logic        scan_out_4,
  output logic        scan_out_5,
  output logic        scan_out_6,
  output logic        scan_out_7,
  output logic        scan_out_8,
  output logic        scan_out_9,
  output logic        scan_out_10,
  output logic        scan_out_11
);

endmodule
