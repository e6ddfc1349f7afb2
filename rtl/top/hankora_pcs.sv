// Hankora-PCS top level

`include "hankora_config.svh"

module hankora_pcs #(
  parameter int LANES = `HANKORA_LANES
) (
  // core clock and reset
  input  logic        clk_core,
  input  logic        rst_core_n,

  // PHY clocks and resets, one set a quad
  input  logic        pma_pcie_0,
  input  logic        pma_kr_0,
  input  logic        rst_pma_n_0,
  input  logic        pma_pcie_1,
  input  logic        pma_kr_1,
  input  logic        rst_pma_n_1,
  input  logic        pma_pcie_2,
  input  logic        pma_kr_2,
  input  logic        rst_pma_n_2,
  input  logic        pma_pcie_3,
  input  logic        pma_kr_3,
  input  logic        rst_pma_n_3,

  // lane 0
  input  logic [15:0] phy_rx_data_0,
  output logic [15:0] phy_tx_data_0,
  output logic [63:0] core_rx_data_0,
  output logic [1:0]  core_rx_header_0,
  output logic        core_rx_start_0,
  output logic        core_rx_valid_0,
  input  logic [63:0] core_tx_data_0,
  input  logic [1:0]  core_tx_header_0,
  input  logic        core_tx_start_0,
  input  logic        core_tx_valid_0,
  output logic        core_tx_ready_0,

  // lane 1
  input  logic [15:0] phy_rx_data_1,
  output logic [15:0] phy_tx_data_1,
  output logic [63:0] core_rx_data_1,
  output logic [1:0]  core_rx_header_1,
  output logic        core_rx_start_1,
  output logic        core_rx_valid_1,
  input  logic [63:0] core_tx_data_1,
  input  logic [1:0]  core_tx_header_1,
  input  logic        core_tx_start_1,
  input  logic        core_tx_valid_1,
  output logic        core_tx_ready_1,

  // lane 2
  input  logic [15:0] phy_rx_data_2,
  output logic [15:0] phy_tx_data_2,
  output logic [63:0] core_rx_data_2,
  output logic [1:0]  core_rx_header_2,
  output logic        core_rx_start_2,
  output logic        core_rx_valid_2,
  input  logic [63:0] core_tx_data_2,
  input  logic [1:0]  core_tx_header_2,
  input  logic        core_tx_start_2,
  input  logic        core_tx_valid_2,
  output logic        core_tx_ready_2,

  // lane 3
  input  logic [15:0] phy_rx_data_3,
  output logic [15:0] phy_tx_data_3,
  output logic [63:0] core_rx_data_3,
  output logic [1:0]  core_rx_header_3,
  output logic        core_rx_start_3,
  output logic        core_rx_valid_3,
  input  logic [63:0] core_tx_data_3,
  input  logic [1:0]  core_tx_header_3,
  input  logic        core_tx_start_3,
  input  logic        core_tx_valid_3,
  output logic        core_tx_ready_3,

  // lane 4
  input  logic [15:0] phy_rx_data_4,
  output logic [15:0] phy_tx_data_4,
  output logic [63:0] core_rx_data_4,
  output logic [1:0]  core_rx_header_4,
  output logic        core_rx_start_4,
  output logic        core_rx_valid_4,
  input  logic [63:0] core_tx_data_4,
  input  logic [1:0]  core_tx_header_4,
  input  logic        core_tx_start_4,
  input  logic        core_tx_valid_4,
  output logic        core_tx_ready_4,

  // lane 5
  input  logic [15:0] phy_rx_data_5,
  output logic [15:0] phy_tx_data_5,
  output logic [63:0] core_rx_data_5,
  output logic [1:0]  core_rx_header_5,
  output logic        core_rx_start_5,
  output logic        core_rx_valid_5,
  input  logic [63:0] core_tx_data_5,
  input  logic [1:0]  core_tx_header_5,
  input  logic        core_tx_start_5,
  input  logic        core_tx_valid_5,
  output logic        core_tx_ready_5,

  // lane 6
  input  logic [15:0] phy_rx_data_6,
  output logic [15:0] phy_tx_data_6,
  output logic [63:0] core_rx_data_6,
  output logic [1:0]  core_rx_header_6,
  output logic        core_rx_start_6,
  output logic        core_rx_valid_6,
  input  logic [63:0] core_tx_data_6,
  input  logic [1:0]  core_tx_header_6,
  input  logic        core_tx_start_6,
  input  logic        core_tx_valid_6,
  output logic        core_tx_ready_6,

  // lane 7
  input  logic [15:0] phy_rx_data_7,
  output logic [15:0] phy_tx_data_7,
  output logic [63:0] core_rx_data_7,
  output logic [1:0]  core_rx_header_7,
  output logic        core_rx_start_7,
  output logic        core_rx_valid_7,
  input  logic [63:0] core_tx_data_7,
  input  logic [1:0]  core_tx_header_7,
  input  logic        core_tx_start_7,
  input  logic        core_tx_valid_7,
  output logic        core_tx_ready_7,

`ifdef HANKORA_HAS_LANE2

  // lane 8
  input  logic [15:0] phy_rx_data_8,
  output logic [15:0] phy_tx_data_8,
  output logic [63:0] core_rx_data_8,
  output logic [1:0]  core_rx_header_8,
  output logic        core_rx_start_8,
  output logic        core_rx_valid_8,
  input  logic [63:0] core_tx_data_8,
  input  logic [1:0]  core_tx_header_8,
  input  logic        core_tx_start_8,
  input  logic        core_tx_valid_8,
  output logic        core_tx_ready_8,

  // lane 9
  input  logic [15:0] phy_rx_data_9,
  output logic [15:0] phy_tx_data_9,
  output logic [63:0] core_rx_data_9,
  output logic [1:0]  core_rx_header_9,
  output logic        core_rx_start_9,
  output logic        core_rx_valid_9,
  input  logic [63:0] core_tx_data_9,
  input  logic [1:0]  core_tx_header_9,
  input  logic        core_tx_start_9,
  input  logic        core_tx_valid_9,
  output logic        core_tx_ready_9,

  // lane 10
  input  logic [15:0] phy_rx_data_10,
  output logic [15:0] phy_tx_data_10,
  output logic [63:0] core_rx_data_10,
  output logic [1:0]  core_rx_header_10,
  output logic        core_rx_start_10,
  output logic        core_rx_valid_10,
  input  logic [63:0] core_tx_data_10,
  input  logic [1:0]  core_tx_header_10,
  input  logic        core_tx_start_10,
  input  logic        core_tx_valid_10,
  output logic        core_tx_ready_10,

  // lane 11
  input  logic [15:0] phy_rx_data_11,
  output logic [15:0] phy_tx_data_11,
  output logic [63:0] core_rx_data_11,
  output logic [1:0]  core_rx_header_11,
  output logic        core_rx_start_11,
  output logic        core_rx_valid_11,
  input  logic [63:0] core_tx_data_11,
  input  logic [1:0]  core_tx_header_11,
  input  logic        core_tx_start_11,
  input  logic        core_tx_valid_11,
  output logic        core_tx_ready_11,
`endif

`ifdef HANKORA_HAS_LANE3

  // lane 12
  input  logic [15:0] phy_rx_data_12,
  output logic [15:0] phy_tx_data_12,
  output logic [63:0] core_rx_data_12,
  output logic [1:0]  core_rx_header_12,
  output logic        core_rx_start_12,
  output logic        core_rx_valid_12,
  input  logic [63:0] core_tx_data_12,
  input  logic [1:0]  core_tx_header_12,
  input  logic        core_tx_start_12,
  input  logic        core_tx_valid_12,
  output logic        core_tx_ready_12,

  // lane 13
  input  logic [15:0] phy_rx_data_13,
  output logic [15:0] phy_tx_data_13,
  output logic [63:0] core_rx_data_13,
  output logic [1:0]  core_rx_header_13,
  output logic        core_rx_start_13,
  output logic        core_rx_valid_13,
  input  logic [63:0] core_tx_data_13,
  input  logic [1:0]  core_tx_header_13,
  input  logic        core_tx_start_13,
  input  logic        core_tx_valid_13,
  output logic        core_tx_ready_13,

  // lane 14
  input  logic [15:0] phy_rx_data_14,
  output logic [15:0] phy_tx_data_14,
  output logic [63:0] core_rx_data_14,
  output logic [1:0]  core_rx_header_14,
  output logic        core_rx_start_14,
  output logic        core_rx_valid_14,
  input  logic [63:0] core_tx_data_14,
  input  logic [1:0]  core_tx_header_14,
  input  logic        core_tx_start_14,
  input  logic        core_tx_valid_14,
  output logic        core_tx_ready_14,

  // lane 15
  input  logic [15:0] phy_rx_data_15,
  output logic [15:0] phy_tx_data_15,
  output logic [63:0] core_rx_data_15,
  output logic [1:0]  core_rx_header_15,
  output logic        core_rx_start_15,
  output logic        core_rx_valid_15,
  input  logic [63:0] core_tx_data_15,
  input  logic [1:0]  core_tx_header_15,
  input  logic        core_tx_start_15,
  input  logic        core_tx_valid_15,
  output logic        core_tx_ready_15,
`endif

  // register block, AXI4-Lite on clk_cfg
  output logic        clk_cfg_out,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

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
  input  logic        scan_in_12,
  input  logic        scan_in_13,
  input  logic        scan_in_14,
  input  logic        scan_in_15,
  input  logic        scan_in_16,
  input  logic        scan_in_17,
  input  logic        scan_in_18,
  input  logic        scan_in_19,
  input  logic        scan_in_20,
  input  logic        scan_in_21,
  input  logic        scan_in_22,
  input  logic        scan_in_23,
  input  logic        scan_in_24,
  input  logic        scan_in_25,
  input  logic        scan_in_26,
  input  logic        scan_in_27,
  input  logic        scan_in_28,
  input  logic        scan_in_29,
  input  logic        scan_in_30,
  input  logic        scan_in_31,
  input  logic        scan_in_32,
  input  logic        scan_in_33,
  input  logic        scan_in_34,
  input  logic        scan_in_35,
  input  logic        scan_in_36,
  input  logic        scan_in_37,
  input  logic        scan_in_38,
  input  logic        scan_in_39,
  input  logic        scan_in_40,
  input  logic        scan_in_41,
  input  logic        scan_in_42,
  input  logic        scan_in_43,
  input  logic        scan_in_44,
  input  logic        scan_in_45,
  input  logic        scan_in_46,
  input  logic        scan_in_47,
  input  logic        scan_in_48,
  input  logic        scan_in_49,
  input  logic        scan_in_50,
  input  logic        scan_in_51,
  input  logic        scan_in_52,
  input  logic        scan_in_53,
  input  logic        scan_in_54,
  input  logic        scan_in_55,
  input  logic        scan_in_56,
  input  logic        scan_in_57,
  input  logic        scan_in_58,
  input  logic        scan_in_59,
  input  logic        scan_in_60,
  input  logic        scan_in_61,
  input  logic        scan_in_62,
  input  logic        scan_in_63,
  input  logic        scan_in_64,
  input  logic        scan_in_65,
  input  logic        scan_in_66,
  input  logic        scan_in_67,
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
  output logic        scan_out_11,
  output logic        scan_out_12,
  output logic        scan_out_13,
  output logic        scan_out_14,
  output logic        scan_out_15,
  output logic        scan_out_16,
  output logic        scan_out_17,
  output logic        scan_out_18,
  output logic        scan_out_19,
  output logic        scan_out_20,
  output logic        scan_out_21,
  output logic        scan_out_22,
  output logic        scan_out_23,
  output logic        scan_out_24,
  output logic        scan_out_25,
  output logic        scan_out_26,
  output logic        scan_out_27,
  output logic        scan_out_28,
  output logic        scan_out_29,
  output logic        scan_out_30,
  output logic        scan_out_31,
  output logic        scan_out_32,
  output logic        scan_out_33,
  output logic        scan_out_34,
  output logic        scan_out_35,
  output logic        scan_out_36,
  output logic        scan_out_37,
  output logic        scan_out_38,
  output logic        scan_out_39,
  output logic        scan_out_40,
  output logic        scan_out_41,
  output logic        scan_out_42,
  output logic        scan_out_43,
  output logic        scan_out_44,
  output logic        scan_out_45,
  output logic        scan_out_46,
  output logic        scan_out_47,
  output logic        scan_out_48,
  output logic        scan_out_49,
  output logic        scan_out_50,
  output logic        scan_out_51,
  output logic        scan_out_52,
  output logic        scan_out_53,
  output logic        scan_out_54,
  output logic        scan_out_55,
  output logic        scan_out_56,
  output logic        scan_out_57,
  output logic        scan_out_58,
  output logic        scan_out_59,
  output logic        scan_out_60,
  output logic        scan_out_61,
  output logic        scan_out_62,
  output logic        scan_out_63,
  output logic        scan_out_64,
  output logic        scan_out_65,
  output logic        scan_out_66,
  output logic        scan_out_67
);

  localparam int LANE_COUNT = 4 * LANES;

  // clocks and resets
  logic clk_core_root;
  logic clk_cfg_divided;
  logic cfg_phase;
  logic clk_cfg_root;
  logic rst_n_core;
  logic rst_n_cfg;
  logic rst_n_to_cfg;
  logic rst_core;
  logic rst_cfg;
  logic [LANE_COUNT-1:0] lane_rst;

  // lane ports by lane number
  logic [LANE_COUNT-1:0][15:0] phy_rx_data;
  logic [LANE_COUNT-1:0][15:0] phy_tx_data;
  logic [LANE_COUNT-1:0][63:0] port_rx_data;
  logic [LANE_COUNT-1:0][1:0]  port_rx_header;
  logic [LANE_COUNT-1:0]       port_rx_start;
  logic [LANE_COUNT-1:0]       port_rx_valid;
  logic [LANE_COUNT-1:0]       port_rx_valid_open;
  logic [LANE_COUNT-1:0][63:0] port_tx_data;
  logic [LANE_COUNT-1:0][1:0]  port_tx_header;
  logic [LANE_COUNT-1:0]       port_tx_start;
  logic [LANE_COUNT-1:0]       port_tx_valid;
  logic [LANE_COUNT-1:0]       port_tx_ready;

  // quad pins
  logic [3:0]                  quad_rst_n;
  logic [3:0]                  quad_rate_kr;
  logic [3:0]                  quad_rate_is_kr;
  logic [3:0]                  quad_rate_busy;
  logic [LANE_COUNT-1:0]       quad_block_lock;
  logic [LANE_COUNT-1:0][63:0] quad_rx_data;
  logic [LANE_COUNT-1:0][1:0]  quad_rx_header;
  logic [LANE_COUNT-1:0]       quad_rx_start;
  logic [LANE_COUNT-1:0]       quad_rx_valid;
  logic [LANE_COUNT-1:0]       quad_rx_skp;
  logic [LANE_COUNT-1:0]       quad_rx_last;
  logic [LANE_COUNT-1:0][31:0] quad_rx_syndrome;
  logic [LANE_COUNT-1:0][63:0] quad_tx_data;
  logic [LANE_COUNT-1:0][1:0]  quad_tx_header;
  logic [LANE_COUNT-1:0]       quad_tx_start;
  logic [LANE_COUNT-1:0]       quad_tx_valid;
  logic [LANE_COUNT-1:0]       quad_tx_ready;

  // first row
  logic [3:0]                  first_rate_is_kr;
  logic [3:0]                  first_rate_busy;
  logic [LANE_COUNT-1:0]       first_block_lock;
  logic [LANE_COUNT-1:0]       first_rx_valid;
  logic [LANE_COUNT-1:0][63:0] first_rx_data;
  logic [LANE_COUNT-1:0][1:0]  first_rx_header;
  logic [LANE_COUNT-1:0]       first_rx_start;
  logic [LANE_COUNT-1:0]       first_rx_skp;
  logic [LANE_COUNT-1:0]       first_rx_last;
  logic [LANE_COUNT-1:0][31:0] first_rx_syndrome;
  logic [LANE_COUNT-1:0]       first_tx_ready;

  // steering registers
  logic [LANE_COUNT-1:0]       steer_rx_valid;
  logic [LANE_COUNT-1:0][63:0] steer_rx_data;
  logic [LANE_COUNT-1:0][1:0]  steer_rx_header;
  logic [LANE_COUNT-1:0]       steer_rx_start;
  logic [LANE_COUNT-1:0]       steer_rx_skp;
  logic [LANE_COUNT-1:0]       steer_rx_last;
  logic [LANE_COUNT-1:0][31:0] steer_rx_syndrome;
  logic [LANE_COUNT-1:0]       steer_tx_ready;

  // core transmit port registers
  logic [LANE_COUNT-1:0]       tx_port_ready;
  logic [LANE_COUNT-1:0]       tx_port_valid;
  logic [LANE_COUNT-1:0][63:0] tx_port_data;
  logic [LANE_COUNT-1:0][1:0]  tx_port_header;
  logic [LANE_COUNT-1:0]       tx_port_start;

  // lane control
  logic [LANE_COUNT-1:0]       lane_clear;
  logic [LANE_COUNT-1:0][1:0]  steer_select;
  logic [LANE_COUNT-1:0]       kr_mode;
  logic [LANE_COUNT-1:0][2:0]  rx_seed_index;
  logic [LANE_COUNT-1:0][2:0]  tx_seed_index;
  logic [LANE_COUNT-1:0][1:0]  lane_link;
  logic [3:0]                  link_active;
  logic [3:0]                  link_locked;
  logic [3:0]                  link_deskewed;
  logic [LANE_COUNT-1:0]       tx_enable;
  logic [LANE_COUNT-1:0]       tx_kr_mode;

  // receive lanes
  logic [LANE_COUNT-1:0]       ring_eieos;
  logic [LANE_COUNT-1:0]       head_valid;
  logic [LANE_COUNT-1:0]       head_skp;
  logic [LANE_COUNT-1:0]       pop;
  logic [LANE_COUNT-1:0]       drop;
  logic [LANE_COUNT-1:0]       overflow;
  logic [LANE_COUNT-1:0]       fec_corrected;
  logic [LANE_COUNT-1:0]       fec_uncorrectable;
  logic [LANE_COUNT-1:0][15:0] corrected_count;
  logic [LANE_COUNT-1:0][15:0] uncorrectable_count;

  // register block
  logic [3:0]                  control_rate_kr;
  logic [2:0]                  control_bifurcation;
  logic [3:0]                  control_reverse;
  logic [LANE_COUNT-1:0]       corrected_clear;
  logic [LANE_COUNT-1:0]       uncorrectable_clear;

  // clk_core root
  hankora_clock_mux u_clk_core_mux (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_core_root)
  );

  hankora_reset_sync u_rst_core_sync (
    .clk       (clk_core_root),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n_core)
  );

  // clk_cfg root
  hankora_clock_div u_clk_div (
    .clk     (clk_core_root),
    .rst_n   (rst_n_core),
    .clk_out (clk_cfg_divided),
    .phase   (cfg_phase)
  );

  hankora_clock_mux u_clk_cfg_mux (
    .clk_func  (clk_cfg_divided),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_cfg_root)
  );

  assign clk_cfg_out = clk_cfg_root;

  // Assert the clk_cfg reset with the clk_core synchronizer and release it
  // one clk_core edge later, at the edge where the divider sets its phase,
  // which never carries a clk_cfg edge. The release is then seen alike in
  // simulation and on the layout.
  always_ff @(posedge clk_core_root) begin
    rst_n_to_cfg <= rst_n_core;
  end

  hankora_reset_sync u_rst_cfg_sync (
    .clk       (clk_cfg_root),
    .rst_n_in  (rst_n_core && rst_n_to_cfg),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n_cfg)
  );

  // register the domain resets
  // Keep clk_core logic in reset until the clk_cfg registers have taken their
  // reset values, so that it never acts on an old CONTROL.
  always_ff @(posedge clk_cfg_root) begin
    rst_cfg <= !rst_n_cfg;
  end

  always_ff @(posedge clk_core_root) begin
    rst_core <= !rst_n_core || !rst_n_cfg || rst_cfg;
  end

  // Give every lane column its own copy of the core reset, so that no
  // single register drives the whole band. Each copy takes the same value
  // as rst_core in every cycle.
  always_ff @(posedge clk_core_root) begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      lane_rst[lane] <= !rst_n_core || !rst_n_cfg || rst_cfg;
    end
  end

  // pack the lane ports
  assign phy_rx_data[0] = phy_rx_data_0;
  assign phy_tx_data_0 = phy_tx_data[0];
  assign core_rx_data_0 = port_rx_data[0];
  assign core_rx_header_0 = port_rx_header[0];
  assign core_rx_start_0 = port_rx_start[0];
  assign core_rx_valid_0 = port_rx_valid_open[0];
  assign port_tx_data[0] = core_tx_data_0;
  assign port_tx_header[0] = core_tx_header_0;
  assign port_tx_start[0] = core_tx_start_0;
  assign port_tx_valid[0] = core_tx_valid_0;
  assign core_tx_ready_0 = port_tx_ready[0];

  assign phy_rx_data[1] = phy_rx_data_1;
  assign phy_tx_data_1 = phy_tx_data[1];
  assign core_rx_data_1 = port_rx_data[1];
  assign core_rx_header_1 = port_rx_header[1];
  assign core_rx_start_1 = port_rx_start[1];
  assign core_rx_valid_1 = port_rx_valid_open[1];
  assign port_tx_data[1] = core_tx_data_1;
  assign port_tx_header[1] = core_tx_header_1;
  assign port_tx_start[1] = core_tx_start_1;
  assign port_tx_valid[1] = core_tx_valid_1;
  assign core_tx_ready_1 = port_tx_ready[1];

  assign phy_rx_data[2] = phy_rx_data_2;
  assign phy_tx_data_2 = phy_tx_data[2];
  assign core_rx_data_2 = port_rx_data[2];
  assign core_rx_header_2 = port_rx_header[2];
  assign core_rx_start_2 = port_rx_start[2];
  assign core_rx_valid_2 = port_rx_valid_open[2];
  assign port_tx_data[2] = core_tx_data_2;
  assign port_tx_header[2] = core_tx_header_2;
  assign port_tx_start[2] = core_tx_start_2;
  assign port_tx_valid[2] = core_tx_valid_2;
  assign core_tx_ready_2 = port_tx_ready[2];

  assign phy_rx_data[3] = phy_rx_data_3;
  assign phy_tx_data_3 = phy_tx_data[3];
  assign core_rx_data_3 = port_rx_data[3];
  assign core_rx_header_3 = port_rx_header[3];
  assign core_rx_start_3 = port_rx_start[3];
  assign core_rx_valid_3 = port_rx_valid_open[3];
  assign port_tx_data[3] = core_tx_data_3;
  assign port_tx_header[3] = core_tx_header_3;
  assign port_tx_start[3] = core_tx_start_3;
  assign port_tx_valid[3] = core_tx_valid_3;
  assign core_tx_ready_3 = port_tx_ready[3];

  assign phy_rx_data[4] = phy_rx_data_4;
  assign phy_tx_data_4 = phy_tx_data[4];
  assign core_rx_data_4 = port_rx_data[4];
  assign core_rx_header_4 = port_rx_header[4];
  assign core_rx_start_4 = port_rx_start[4];
  assign core_rx_valid_4 = port_rx_valid_open[4];
  assign port_tx_data[4] = core_tx_data_4;
  assign port_tx_header[4] = core_tx_header_4;
  assign port_tx_start[4] = core_tx_start_4;
  assign port_tx_valid[4] = core_tx_valid_4;
  assign core_tx_ready_4 = port_tx_ready[4];

  assign phy_rx_data[5] = phy_rx_data_5;
  assign phy_tx_data_5 = phy_tx_data[5];
  assign core_rx_data_5 = port_rx_data[5];
  assign core_rx_header_5 = port_rx_header[5];
  assign core_rx_start_5 = port_rx_start[5];
  assign core_rx_valid_5 = port_rx_valid_open[5];
  assign port_tx_data[5] = core_tx_data_5;
  assign port_tx_header[5] = core_tx_header_5;
  assign port_tx_start[5] = core_tx_start_5;
  assign port_tx_valid[5] = core_tx_valid_5;
  assign core_tx_ready_5 = port_tx_ready[5];

  assign phy_rx_data[6] = phy_rx_data_6;
  assign phy_tx_data_6 = phy_tx_data[6];
  assign core_rx_data_6 = port_rx_data[6];
  assign core_rx_header_6 = port_rx_header[6];
  assign core_rx_start_6 = port_rx_start[6];
  assign core_rx_valid_6 = port_rx_valid_open[6];
  assign port_tx_data[6] = core_tx_data_6;
  assign port_tx_header[6] = core_tx_header_6;
  assign port_tx_start[6] = core_tx_start_6;
  assign port_tx_valid[6] = core_tx_valid_6;
  assign core_tx_ready_6 = port_tx_ready[6];

  assign phy_rx_data[7] = phy_rx_data_7;
  assign phy_tx_data_7 = phy_tx_data[7];
  assign core_rx_data_7 = port_rx_data[7];
  assign core_rx_header_7 = port_rx_header[7];
  assign core_rx_start_7 = port_rx_start[7];
  assign core_rx_valid_7 = port_rx_valid_open[7];
  assign port_tx_data[7] = core_tx_data_7;
  assign port_tx_header[7] = core_tx_header_7;
  assign port_tx_start[7] = core_tx_start_7;
  assign port_tx_valid[7] = core_tx_valid_7;
  assign core_tx_ready_7 = port_tx_ready[7];

`ifdef HANKORA_HAS_LANE2
  assign phy_rx_data[8] = phy_rx_data_8;
  assign phy_tx_data_8 = phy_tx_data[8];
  assign core_rx_data_8 = port_rx_data[8];
  assign core_rx_header_8 = port_rx_header[8];
  assign core_rx_start_8 = port_rx_start[8];
  assign core_rx_valid_8 = port_rx_valid_open[8];
  assign port_tx_data[8] = core_tx_data_8;
  assign port_tx_header[8] = core_tx_header_8;
  assign port_tx_start[8] = core_tx_start_8;
  assign port_tx_valid[8] = core_tx_valid_8;
  assign core_tx_ready_8 = port_tx_ready[8];

  assign phy_rx_data[9] = phy_rx_data_9;
  assign phy_tx_data_9 = phy_tx_data[9];
  assign core_rx_data_9 = port_rx_data[9];
  assign core_rx_header_9 = port_rx_header[9];
  assign core_rx_start_9 = port_rx_start[9];
  assign core_rx_valid_9 = port_rx_valid_open[9];
  assign port_tx_data[9] = core_tx_data_9;
  assign port_tx_header[9] = core_tx_header_9;
  assign port_tx_start[9] = core_tx_start_9;
  assign port_tx_valid[9] = core_tx_valid_9;
  assign core_tx_ready_9 = port_tx_ready[9];

  assign phy_rx_data[10] = phy_rx_data_10;
  assign phy_tx_data_10 = phy_tx_data[10];
  assign core_rx_data_10 = port_rx_data[10];
  assign core_rx_header_10 = port_rx_header[10];
  assign core_rx_start_10 = port_rx_start[10];
  assign core_rx_valid_10 = port_rx_valid_open[10];
  assign port_tx_data[10] = core_tx_data_10;
  assign port_tx_header[10] = core_tx_header_10;
  assign port_tx_start[10] = core_tx_start_10;
  assign port_tx_valid[10] = core_tx_valid_10;
  assign core_tx_ready_10 = port_tx_ready[10];

  assign phy_rx_data[11] = phy_rx_data_11;
  assign phy_tx_data_11 = phy_tx_data[11];
  assign core_rx_data_11 = port_rx_data[11];
  assign core_rx_header_11 = port_rx_header[11];
  assign core_rx_start_11 = port_rx_start[11];
  assign core_rx_valid_11 = port_rx_valid_open[11];
  assign port_tx_data[11] = core_tx_data_11;
  assign port_tx_header[11] = core_tx_header_11;
  assign port_tx_start[11] = core_tx_start_11;
  assign port_tx_valid[11] = core_tx_valid_11;
  assign core_tx_ready_11 = port_tx_ready[11];
`endif

`ifdef HANKORA_HAS_LANE3
  assign phy_rx_data[12] = phy_rx_data_12;
  assign phy_tx_data_12 = phy_tx_data[12];
  assign core_rx_data_12 = port_rx_data[12];
  assign core_rx_header_12 = port_rx_header[12];
  assign core_rx_start_12 = port_rx_start[12];
  assign core_rx_valid_12 = port_rx_valid_open[12];
  assign port_tx_data[12] = core_tx_data_12;
  assign port_tx_header[12] = core_tx_header_12;
  assign port_tx_start[12] = core_tx_start_12;
  assign port_tx_valid[12] = core_tx_valid_12;
  assign core_tx_ready_12 = port_tx_ready[12];

  assign phy_rx_data[13] = phy_rx_data_13;
  assign phy_tx_data_13 = phy_tx_data[13];
  assign core_rx_data_13 = port_rx_data[13];
  assign core_rx_header_13 = port_rx_header[13];
  assign core_rx_start_13 = port_rx_start[13];
  assign core_rx_valid_13 = port_rx_valid_open[13];
  assign port_tx_data[13] = core_tx_data_13;
  assign port_tx_header[13] = core_tx_header_13;
  assign port_tx_start[13] = core_tx_start_13;
  assign port_tx_valid[13] = core_tx_valid_13;
  assign core_tx_ready_13 = port_tx_ready[13];

  assign phy_rx_data[14] = phy_rx_data_14;
  assign phy_tx_data_14 = phy_tx_data[14];
  assign core_rx_data_14 = port_rx_data[14];
  assign core_rx_header_14 = port_rx_header[14];
  assign core_rx_start_14 = port_rx_start[14];
  assign core_rx_valid_14 = port_rx_valid_open[14];
  assign port_tx_data[14] = core_tx_data_14;
  assign port_tx_header[14] = core_tx_header_14;
  assign port_tx_start[14] = core_tx_start_14;
  assign port_tx_valid[14] = core_tx_valid_14;
  assign core_tx_ready_14 = port_tx_ready[14];

  assign phy_rx_data[15] = phy_rx_data_15;
  assign phy_tx_data_15 = phy_tx_data[15];
  assign core_rx_data_15 = port_rx_data[15];
  assign core_rx_header_15 = port_rx_header[15];
  assign core_rx_start_15 = port_rx_start[15];
  assign core_rx_valid_15 = port_rx_valid_open[15];
  assign port_tx_data[15] = core_tx_data_15;
  assign port_tx_header[15] = core_tx_header_15;
  assign port_tx_start[15] = core_tx_start_15;
  assign port_tx_valid[15] = core_tx_valid_15;
  assign core_tx_ready_15 = port_tx_ready[15];
`endif

  // quads
  pcs_quad u_quad_0 (
    .pma_pcie           (pma_pcie_0),
    .pma_kr             (pma_kr_0),
    .rst_pma_n          (rst_pma_n_0),
    .clk_core           (clk_core_root),
    .core_rst_n         (quad_rst_n[0]),
    .rate_kr            (quad_rate_kr[0]),
    .tx_enable          (tx_enable[0 +: LANES]),
    .tx_seed_index      (tx_seed_index[0 +: LANES]),
    .rate_is_kr         (quad_rate_is_kr[0]),
    .rate_busy          (quad_rate_busy[0]),
    .block_lock         (quad_block_lock[0 +: LANES]),
    .phy_rx_data_0      (phy_rx_data[0]),
    .phy_tx_data_0      (phy_tx_data[0]),
    .core_rx_data_0     (quad_rx_data[0]),
    .core_rx_header_0   (quad_rx_header[0]),
    .core_rx_start_0    (quad_rx_start[0]),
    .core_rx_valid_0    (quad_rx_valid[0]),
    .core_rx_skp_0      (quad_rx_skp[0]),
    .core_rx_last_0     (quad_rx_last[0]),
    .core_rx_syndrome_0 (quad_rx_syndrome[0]),
    .core_tx_data_0     (quad_tx_data[0]),
    .core_tx_header_0   (quad_tx_header[0]),
    .core_tx_start_0    (quad_tx_start[0]),
    .core_tx_valid_0    (quad_tx_valid[0]),
    .core_tx_ready_0    (quad_tx_ready[0]),
    .phy_rx_data_1      (phy_rx_data[1]),
    .phy_tx_data_1      (phy_tx_data[1]),
    .core_rx_data_1     (quad_rx_data[1]),
    .core_rx_header_1   (quad_rx_header[1]),
    .core_rx_start_1    (quad_rx_start[1]),
    .core_rx_valid_1    (quad_rx_valid[1]),
    .core_rx_skp_1      (quad_rx_skp[1]),
    .core_rx_last_1     (quad_rx_last[1]),
    .core_rx_syndrome_1 (quad_rx_syndrome[1]),
    .core_tx_data_1     (quad_tx_data[1]),
    .core_tx_header_1   (quad_tx_header[1]),
    .core_tx_start_1    (quad_tx_start[1]),
    .core_tx_valid_1    (quad_tx_valid[1]),
    .core_tx_ready_1    (quad_tx_ready[1]),
`ifdef HANKORA_HAS_LANE2
    .phy_rx_data_2      (phy_rx_data[2]),
    .phy_tx_data_2      (phy_tx_data[2]),
    .core_rx_data_2     (quad_rx_data[2]),
    .core_rx_header_2   (quad_rx_header[2]),
    .core_rx_start_2    (quad_rx_start[2]),
    .core_rx_valid_2    (quad_rx_valid[2]),
    .core_rx_skp_2      (quad_rx_skp[2]),
    .core_rx_last_2     (quad_rx_last[2]),
    .core_rx_syndrome_2 (quad_rx_syndrome[2]),
    .core_tx_data_2     (quad_tx_data[2]),
    .core_tx_header_2   (quad_tx_header[2]),
    .core_tx_start_2    (quad_tx_start[2]),
    .core_tx_valid_2    (quad_tx_valid[2]),
    .core_tx_ready_2    (quad_tx_ready[2]),
`endif
`ifdef HANKORA_HAS_LANE3
    .phy_rx_data_3      (phy_rx_data[3]),
    .phy_tx_data_3      (phy_tx_data[3]),
    .core_rx_data_3     (quad_rx_data[3]),
    .core_rx_header_3   (quad_rx_header[3]),
    .core_rx_start_3    (quad_rx_start[3]),
    .core_rx_valid_3    (quad_rx_valid[3]),
    .core_rx_skp_3      (quad_rx_skp[3]),
    .core_rx_last_3     (quad_rx_last[3]),
    .core_rx_syndrome_3 (quad_rx_syndrome[3]),
    .core_tx_data_3     (quad_tx_data[3]),
    .core_tx_header_3   (quad_tx_header[3]),
    .core_tx_start_3    (quad_tx_start[3]),
    .core_tx_valid_3    (quad_tx_valid[3]),
    .core_tx_ready_3    (quad_tx_ready[3]),
`endif
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in_0          (scan_in_20),
    .scan_in_1          (scan_in_21),
    .scan_in_2          (scan_in_22),
    .scan_in_3          (scan_in_23),
    .scan_in_4          (scan_in_24),
    .scan_in_5          (scan_in_25),
    .scan_in_6          (scan_in_26),
    .scan_in_7          (scan_in_27),
    .scan_in_8          (scan_in_28),
    .scan_in_9          (scan_in_29),
    .scan_in_10         (scan_in_30),
    .scan_in_11         (scan_in_31),
    .scan_out_0         (scan_out_20),
    .scan_out_1         (scan_out_21),
    .scan_out_2         (scan_out_22),
    .scan_out_3         (scan_out_23),
    .scan_out_4         (scan_out_24),
    .scan_out_5         (scan_out_25),
    .scan_out_6         (scan_out_26),
    .scan_out_7         (scan_out_27),
    .scan_out_8         (scan_out_28),
    .scan_out_9         (scan_out_29),
    .scan_out_10        (scan_out_30),
    .scan_out_11        (scan_out_31)
  );

  pcs_quad u_quad_1 (
    .pma_pcie           (pma_pcie_1),
    .pma_kr             (pma_kr_1),
    .rst_pma_n          (rst_pma_n_1),
    .clk_core           (clk_core_root),
    .core_rst_n         (quad_rst_n[1]),
    .rate_kr            (quad_rate_kr[1]),
    .tx_enable          (tx_enable[LANES +: LANES]),
    .tx_seed_index      (tx_seed_index[LANES +: LANES]),
    .rate_is_kr         (quad_rate_is_kr[1]),
    .rate_busy          (quad_rate_busy[1]),
    .block_lock         (quad_block_lock[LANES +: LANES]),
    .phy_rx_data_0      (phy_rx_data[LANES]),
    .phy_tx_data_0      (phy_tx_data[LANES]),
    .core_rx_data_0     (quad_rx_data[LANES]),
    .core_rx_header_0   (quad_rx_header[LANES]),
    .core_rx_start_0    (quad_rx_start[LANES]),
    .core_rx_valid_0    (quad_rx_valid[LANES]),
    .core_rx_skp_0      (quad_rx_skp[LANES]),
    .core_rx_last_0     (quad_rx_last[LANES]),
    .core_rx_syndrome_0 (quad_rx_syndrome[LANES]),
    .core_tx_data_0     (quad_tx_data[LANES]),
    .core_tx_header_0   (quad_tx_header[LANES]),
    .core_tx_start_0    (quad_tx_start[LANES]),
    .core_tx_valid_0    (quad_tx_valid[LANES]),
    .core_tx_ready_0    (quad_tx_ready[LANES]),
    .phy_rx_data_1      (phy_rx_data[LANES+1]),
    .phy_tx_data_1      (phy_tx_data[LANES+1]),
    .core_rx_data_1     (quad_rx_data[LANES+1]),
    .core_rx_header_1   (quad_rx_header[LANES+1]),
    .core_rx_start_1    (quad_rx_start[LANES+1]),
    .core_rx_valid_1    (quad_rx_valid[LANES+1]),
    .core_rx_skp_1      (quad_rx_skp[LANES+1]),
    .core_rx_last_1     (quad_rx_last[LANES+1]),
    .core_rx_syndrome_1 (quad_rx_syndrome[LANES+1]),
    .core_tx_data_1     (quad_tx_data[LANES+1]),
    .core_tx_header_1   (quad_tx_header[LANES+1]),
    .core_tx_start_1    (quad_tx_start[LANES+1]),
    .core_tx_valid_1    (quad_tx_valid[LANES+1]),
    .core_tx_ready_1    (quad_tx_ready[LANES+1]),
`ifdef HANKORA_HAS_LANE2
    .phy_rx_data_2      (phy_rx_data[LANES+2]),
    .phy_tx_data_2      (phy_tx_data[LANES+2]),
    .core_rx_data_2     (quad_rx_data[LANES+2]),
    .core_rx_header_2   (quad_rx_header[LANES+2]),
    .core_rx_start_2    (quad_rx_start[LANES+2]),
    .core_rx_valid_2    (quad_rx_valid[LANES+2]),
    .core_rx_skp_2      (quad_rx_skp[LANES+2]),
    .core_rx_last_2     (quad_rx_last[LANES+2]),
    .core_rx_syndrome_2 (quad_rx_syndrome[LANES+2]),
    .core_tx_data_2     (quad_tx_data[LANES+2]),
    .core_tx_header_2   (quad_tx_header[LANES+2]),
    .core_tx_start_2    (quad_tx_start[LANES+2]),
    .core_tx_valid_2    (quad_tx_valid[LANES+2]),
    .core_tx_ready_2    (quad_tx_ready[LANES+2]),
`endif
`ifdef HANKORA_HAS_LANE3
    .phy_rx_data_3      (phy_rx_data[LANES+3]),
    .phy_tx_data_3      (phy_tx_data[LANES+3]),
    .core_rx_data_3     (quad_rx_data[LANES+3]),
    .core_rx_header_3   (quad_rx_header[LANES+3]),
    .core_rx_start_3    (quad_rx_start[LANES+3]),
    .core_rx_valid_3    (quad_rx_valid[LANES+3]),
    .core_rx_skp_3      (quad_rx_skp[LANES+3]),
    .core_rx_last_3     (quad_rx_last[LANES+3]),
    .core_rx_syndrome_3 (quad_rx_syndrome[LANES+3]),
    .core_tx_data_3     (quad_tx_data[LANES+3]),
    .core_tx_header_3   (quad_tx_header[LANES+3]),
    .core_tx_start_3    (quad_tx_start[LANES+3]),
    .core_tx_valid_3    (quad_tx_valid[LANES+3]),
    .core_tx_ready_3    (quad_tx_ready[LANES+3]),
`endif
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in_0          (scan_in_32),
    .scan_in_1          (scan_in_33),
    .scan_in_2          (scan_in_34),
    .scan_in_3          (scan_in_35),
    .scan_in_4          (scan_in_36),
    .scan_in_5          (scan_in_37),
    .scan_in_6          (scan_in_38),
    .scan_in_7          (scan_in_39),
    .scan_in_8          (scan_in_40),
    .scan_in_9          (scan_in_41),
    .scan_in_10         (scan_in_42),
    .scan_in_11         (scan_in_43),
    .scan_out_0         (scan_out_32),
    .scan_out_1         (scan_out_33),
    .scan_out_2         (scan_out_34),
    .scan_out_3         (scan_out_35),
    .scan_out_4         (scan_out_36),
    .scan_out_5         (scan_out_37),
    .scan_out_6         (scan_out_38),
    .scan_out_7         (scan_out_39),
    .scan_out_8         (scan_out_40),
    .scan_out_9         (scan_out_41),
    .scan_out_10        (scan_out_42),
    .scan_out_11        (scan_out_43)
  );

  pcs_quad u_quad_2 (
    .pma_pcie           (pma_pcie_2),
    .pma_kr             (pma_kr_2),
    .rst_pma_n          (rst_pma_n_2),
    .clk_core           (clk_core_root),
    .core_rst_n         (quad_rst_n[2]),
    .rate_kr            (quad_rate_kr[2]),
    .tx_enable          (tx_enable[2*LANES +: LANES]),
    .tx_seed_index      (tx_seed_index[2*LANES +: LANES]),
    .rate_is_kr         (quad_rate_is_kr[2]),
    .rate_busy          (quad_rate_busy[2]),
    .block_lock         (quad_block_lock[2*LANES +: LANES]),
    .phy_rx_data_0      (phy_rx_data[2*LANES]),
    .phy_tx_data_0      (phy_tx_data[2*LANES]),
    .core_rx_data_0     (quad_rx_data[2*LANES]),
    .core_rx_header_0   (quad_rx_header[2*LANES]),
    .core_rx_start_0    (quad_rx_start[2*LANES]),
    .core_rx_valid_0    (quad_rx_valid[2*LANES]),
    .core_rx_skp_0      (quad_rx_skp[2*LANES]),
    .core_rx_last_0     (quad_rx_last[2*LANES]),
    .core_rx_syndrome_0 (quad_rx_syndrome[2*LANES]),
    .core_tx_data_0     (quad_tx_data[2*LANES]),
    .core_tx_header_0   (quad_tx_header[2*LANES]),
    .core_tx_start_0    (quad_tx_start[2*LANES]),
    .core_tx_valid_0    (quad_tx_valid[2*LANES]),
    .core_tx_ready_0    (quad_tx_ready[2*LANES]),
    .phy_rx_data_1      (phy_rx_data[2*LANES+1]),
    .phy_tx_data_1      (phy_tx_data[2*LANES+1]),
    .core_rx_data_1     (quad_rx_data[2*LANES+1]),
    .core_rx_header_1   (quad_rx_header[2*LANES+1]),
    .core_rx_start_1    (quad_rx_start[2*LANES+1]),
    .core_rx_valid_1    (quad_rx_valid[2*LANES+1]),
    .core_rx_skp_1      (quad_rx_skp[2*LANES+1]),
    .core_rx_last_1     (quad_rx_last[2*LANES+1]),
    .core_rx_syndrome_1 (quad_rx_syndrome[2*LANES+1]),
    .core_tx_data_1     (quad_tx_data[2*LANES+1]),
    .core_tx_header_1   (quad_tx_header[2*LANES+1]),
    .core_tx_start_1    (quad_tx_start[2*LANES+1]),
    .core_tx_valid_1    (quad_tx_valid[2*LANES+1]),
    .core_tx_ready_1    (quad_tx_ready[2*LANES+1]),
`ifdef HANKORA_HAS_LANE2
    .phy_rx_data_2      (phy_rx_data[2*LANES+2]),
    .phy_tx_data_2      (phy_tx_data[2*LANES+2]),
    .core_rx_data_2     (quad_rx_data[2*LANES+2]),
    .core_rx_header_2   (quad_rx_header[2*LANES+2]),
    .core_rx_start_2    (quad_rx_start[2*LANES+2]),
    .core_rx_valid_2    (quad_rx_valid[2*LANES+2]),
    .core_rx_skp_2      (quad_rx_skp[2*LANES+2]),
    .core_rx_last_2     (quad_rx_last[2*LANES+2]),
    .core_rx_syndrome_2 (quad_rx_syndrome[2*LANES+2]),
    .core_tx_data_2     (quad_tx_data[2*LANES+2]),
    .core_tx_header_2   (quad_tx_header[2*LANES+2]),
    .core_tx_start_2    (quad_tx_start[2*LANES+2]),
    .core_tx_valid_2    (quad_tx_valid[2*LANES+2]),
    .core_tx_ready_2    (quad_tx_ready[2*LANES+2]),
`endif
`ifdef HANKORA_HAS_LANE3
    .phy_rx_data_3      (phy_rx_data[2*LANES+3]),
    .phy_tx_data_3      (phy_tx_data[2*LANES+3]),
    .core_rx_data_3     (quad_rx_data[2*LANES+3]),
    .core_rx_header_3   (quad_rx_header[2*LANES+3]),
    .core_rx_start_3    (quad_rx_start[2*LANES+3]),
    .core_rx_valid_3    (quad_rx_valid[2*LANES+3]),
    .core_rx_skp_3      (quad_rx_skp[2*LANES+3]),
    .core_rx_last_3     (quad_rx_last[2*LANES+3]),
    .core_rx_syndrome_3 (quad_rx_syndrome[2*LANES+3]),
    .core_tx_data_3     (quad_tx_data[2*LANES+3]),
    .core_tx_header_3   (quad_tx_header[2*LANES+3]),
    .core_tx_start_3    (quad_tx_start[2*LANES+3]),
    .core_tx_valid_3    (quad_tx_valid[2*LANES+3]),
    .core_tx_ready_3    (quad_tx_ready[2*LANES+3]),
`endif
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in_0          (scan_in_44),
    .scan_in_1          (scan_in_45),
    .scan_in_2          (scan_in_46),
    .scan_in_3          (scan_in_47),
    .scan_in_4          (scan_in_48),
    .scan_in_5          (scan_in_49),
    .scan_in_6          (scan_in_50),
    .scan_in_7          (scan_in_51),
    .scan_in_8          (scan_in_52),
    .scan_in_9          (scan_in_53),
    .scan_in_10         (scan_in_54),
    .scan_in_11         (scan_in_55),
    .scan_out_0         (scan_out_44),
    .scan_out_1         (scan_out_45),
    .scan_out_2         (scan_out_46),
    .scan_out_3         (scan_out_47),
    .scan_out_4         (scan_out_48),
    .scan_out_5         (scan_out_49),
    .scan_out_6         (scan_out_50),
    .scan_out_7         (scan_out_51),
    .scan_out_8         (scan_out_52),
    .scan_out_9         (scan_out_53),
    .scan_out_10        (scan_out_54),
    .scan_out_11        (scan_out_55)
  );

  pcs_quad u_quad_3 (
    .pma_pcie           (pma_pcie_3),
    .pma_kr             (pma_kr_3),
    .rst_pma_n          (rst_pma_n_3),
    .clk_core           (clk_core_root),
    .core_rst_n         (quad_rst_n[3]),
    .rate_kr            (quad_rate_kr[3]),
    .tx_enable          (tx_enable[3*LANES +: LANES]),
    .tx_seed_index      (tx_seed_index[3*LANES +: LANES]),
    .rate_is_kr         (quad_rate_is_kr[3]),
    .rate_busy          (quad_rate_busy[3]),
    .block_lock         (quad_block_lock[3*LANES +: LANES]),
    .phy_rx_data_0      (phy_rx_data[3*LANES]),
    .phy_tx_data_0      (phy_tx_data[3*LANES]),
    .core_rx_data_0     (quad_rx_data[3*LANES]),
    .core_rx_header_0   (quad_rx_header[3*LANES]),
    .core_rx_start_0    (quad_rx_start[3*LANES]),
    .core_rx_valid_0    (quad_rx_valid[3*LANES]),
    .core_rx_skp_0      (quad_rx_skp[3*LANES]),
    .core_rx_last_0     (quad_rx_last[3*LANES]),
    .core_rx_syndrome_0 (quad_rx_syndrome[3*LANES]),
    .core_tx_data_0     (quad_tx_data[3*LANES]),
    .core_tx_header_0   (quad_tx_header[3*LANES]),
    .core_tx_start_0    (quad_tx_start[3*LANES]),
    .core_tx_valid_0    (quad_tx_valid[3*LANES]),
    .core_tx_ready_0    (quad_tx_ready[3*LANES]),
    .phy_rx_data_1      (phy_rx_data[3*LANES+1]),
    .phy_tx_data_1      (phy_tx_data[3*LANES+1]),
    .core_rx_data_1     (quad_rx_data[3*LANES+1]),
    .core_rx_header_1   (quad_rx_header[3*LANES+1]),
    .core_rx_start_1    (quad_rx_start[3*LANES+1]),
    .core_rx_valid_1    (quad_rx_valid[3*LANES+1]),
    .core_rx_skp_1      (quad_rx_skp[3*LANES+1]),
    .core_rx_last_1     (quad_rx_last[3*LANES+1]),
    .core_rx_syndrome_1 (quad_rx_syndrome[3*LANES+1]),
    .core_tx_data_1     (quad_tx_data[3*LANES+1]),
    .core_tx_header_1   (quad_tx_header[3*LANES+1]),
    .core_tx_start_1    (quad_tx_start[3*LANES+1]),
    .core_tx_valid_1    (quad_tx_valid[3*LANES+1]),
    .core_tx_ready_1    (quad_tx_ready[3*LANES+1]),
`ifdef HANKORA_HAS_LANE2
    .phy_rx_data_2      (phy_rx_data[3*LANES+2]),
    .phy_tx_data_2      (phy_tx_data[3*LANES+2]),
    .core_rx_data_2     (quad_rx_data[3*LANES+2]),
    .core_rx_header_2   (quad_rx_header[3*LANES+2]),
    .core_rx_start_2    (quad_rx_start[3*LANES+2]),
    .core_rx_valid_2    (quad_rx_valid[3*LANES+2]),
    .core_rx_skp_2      (quad_rx_skp[3*LANES+2]),
    .core_rx_last_2     (quad_rx_last[3*LANES+2]),
    .core_rx_syndrome_2 (quad_rx_syndrome[3*LANES+2]),
    .core_tx_data_2     (quad_tx_data[3*LANES+2]),
    .core_tx_header_2   (quad_tx_header[3*LANES+2]),
    .core_tx_start_2    (quad_tx_start[3*LANES+2]),
    .core_tx_valid_2    (quad_tx_valid[3*LANES+2]),
    .core_tx_ready_2    (quad_tx_ready[3*LANES+2]),
`endif
`ifdef HANKORA_HAS_LANE3
    .phy_rx_data_3      (phy_rx_data[3*LANES+3]),
    .phy_tx_data_3      (phy_tx_data[3*LANES+3]),
    .core_rx_data_3     (quad_rx_data[3*LANES+3]),
    .core_rx_header_3   (quad_rx_header[3*LANES+3]),
    .core_rx_start_3    (quad_rx_start[3*LANES+3]),
    .core_rx_valid_3    (quad_rx_valid[3*LANES+3]),
    .core_rx_skp_3      (quad_rx_skp[3*LANES+3]),
    .core_rx_last_3     (quad_rx_last[3*LANES+3]),
    .core_rx_syndrome_3 (quad_rx_syndrome[3*LANES+3]),
    .core_tx_data_3     (quad_tx_data[3*LANES+3]),
    .core_tx_header_3   (quad_tx_header[3*LANES+3]),
    .core_tx_start_3    (quad_tx_start[3*LANES+3]),
    .core_tx_valid_3    (quad_tx_valid[3*LANES+3]),
    .core_tx_ready_3    (quad_tx_ready[3*LANES+3]),
`endif
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in_0          (scan_in_56),
    .scan_in_1          (scan_in_57),
    .scan_in_2          (scan_in_58),
    .scan_in_3          (scan_in_59),
    .scan_in_4          (scan_in_60),
    .scan_in_5          (scan_in_61),
    .scan_in_6          (scan_in_62),
    .scan_in_7          (scan_in_63),
    .scan_in_8          (scan_in_64),
    .scan_in_9          (scan_in_65),
    .scan_in_10         (scan_in_66),
    .scan_in_11         (scan_in_67),
    .scan_out_0         (scan_out_56),
    .scan_out_1         (scan_out_57),
    .scan_out_2         (scan_out_58),
    .scan_out_3         (scan_out_59),
    .scan_out_4         (scan_out_60),
    .scan_out_5         (scan_out_61),
    .scan_out_6         (scan_out_62),
    .scan_out_7         (scan_out_63),
    .scan_out_8         (scan_out_64),
    .scan_out_9         (scan_out_65),
    .scan_out_10        (scan_out_66),
    .scan_out_11        (scan_out_67)
  );

  // quad control registers
  always_ff @(posedge clk_core_root) begin
    quad_rst_n <= {4{!rst_core}};
    if (rst_core) begin
      quad_rate_kr <= 4'd0;
    end else begin
      quad_rate_kr <= control_rate_kr;
    end
  end

  // first row, every clk_core output of the quads
  always_ff @(posedge clk_core_root) begin
    if (rst_core) begin
      first_rate_is_kr <= 4'd0;
      first_rate_busy <= 4'd0;
      first_block_lock <= '0;
      first_rx_valid <= '0;
      first_tx_ready <= '0;
    end else begin
      first_rate_is_kr <= quad_rate_is_kr;
      first_rate_busy <= quad_rate_busy;
      first_block_lock <= quad_block_lock;
      first_rx_valid <= quad_rx_valid;
      first_tx_ready <= quad_tx_ready;
    end
  end

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_first_row
    logic        word_clk;
    logic [63:0] data_q;
    logic [1:0]  header_q;
    logic        start_q;
    logic        skp_q;
    logic        last_q;
    logic [31:0] syndrome_q;

    hankora_clock_gate u_word_gate (
      .clk         (clk_core_root),
      .enable      (quad_rx_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      data_q <= quad_rx_data[lane];
      header_q <= quad_rx_header[lane];
      start_q <= quad_rx_start[lane];
      skp_q <= quad_rx_skp[lane];
      last_q <= quad_rx_last[lane];
      syndrome_q <= quad_rx_syndrome[lane];
    end

    assign first_rx_data[lane] = data_q;
    assign first_rx_header[lane] = header_q;
    assign first_rx_start[lane] = start_q;
    assign first_rx_skp[lane] = skp_q;
    assign first_rx_last[lane] = last_q;
    assign first_rx_syndrome[lane] = syndrome_q;
  end

  // lane clear, transmit start and lane settings
  hankora_lane_control #(
    .LANES (LANES)
  ) u_lane_control (
    .clk           (clk_core_root),
    .rst           (rst_core),
    .bifurcation   (control_bifurcation),
    .reverse       (control_reverse),
    .rate_is_kr    (first_rate_is_kr),
    .rate_busy     (first_rate_busy),
    .block_lock    (first_block_lock),
    .tx_quad_valid (quad_tx_valid),
    .lane_clear    (lane_clear),
    .steer_select  (steer_select),
    .kr_mode       (kr_mode),
    .rx_seed_index (rx_seed_index),
    .tx_seed_index (tx_seed_index),
    .lane_link     (lane_link),
    .link_active   (link_active),
    .link_locked   (link_locked),
    .tx_enable     (tx_enable),
    .tx_kr_mode    (tx_kr_mode)
  );

  // receive steering
  hankora_rx_steering #(
    .LANES (LANES)
  ) u_rx_steering (
    .clk          (clk_core_root),
    .rst          (lane_rst),
    .scan_en      (scan_en),
    .steer_select (steer_select),
    .lane_clear   (lane_clear),
    .in_valid     (first_rx_valid),
    .in_data      (first_rx_data),
    .in_header    (first_rx_header),
    .in_start     (first_rx_start),
    .in_skp       (first_rx_skp),
    .in_last      (first_rx_last),
    .in_syndrome  (first_rx_syndrome),
    .out_valid    (steer_rx_valid),
    .out_data     (steer_rx_data),
    .out_header   (steer_rx_header),
    .out_start    (steer_rx_start),
    .out_skp      (steer_rx_skp),
    .out_last     (steer_rx_last),
    .out_syndrome (steer_rx_syndrome)
  );

  // receive lanes and their FEC counters
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    // Mark the first word of an EIEOS as it enters the ring, for deskew
    assign ring_eieos[lane] = steer_rx_valid[lane]
                           && steer_rx_header[lane] == 2'b01
                           && steer_rx_start[lane]
                           && !steer_rx_skp[lane]
                           && steer_rx_data[lane] == 64'hFFFF_0000_FFFF_0000;

    hankora_rx_lane u_rx_lane (
      .clk               (clk_core_root),
      .rst               (lane_rst[lane]),
      .clear             (lane_clear[lane]),
      .kr_mode           (kr_mode[lane]),
      .seed_index        (rx_seed_index[lane]),
      .scan_en           (scan_en),
      .in_valid          (steer_rx_valid[lane]),
      .in_data           (steer_rx_data[lane]),
      .in_header         (steer_rx_header[lane]),
      .in_start          (steer_rx_start[lane]),
      .in_skp            (steer_rx_skp[lane]),
      .in_last           (steer_rx_last[lane]),
      .in_syndrome       (steer_rx_syndrome[lane]),
      .head_valid        (head_valid[lane]),
      .head_skp          (head_skp[lane]),
      .pop               (pop[lane]),
      .drop              (drop[lane]),
      .overflow          (overflow[lane]),
      .out_valid         (port_rx_valid[lane]),
      .out_data          (port_rx_data[lane]),
      .out_header        (port_rx_header[lane]),
      .out_start         (port_rx_start[lane]),
      .fec_corrected     (fec_corrected[lane]),
      .fec_uncorrectable (fec_uncorrectable[lane])
    );

    hankora_event_counter u_corrected_counter (
      .clk          (clk_core_root),
      .rst          (lane_rst[lane]),
      .scan_en      (scan_en),
      .clear_toggle (corrected_clear[lane]),
      .event_pulse  (fec_corrected[lane]),
      .count        (corrected_count[lane])
    );

    hankora_event_counter u_uncorrectable_counter (
      .clk          (clk_core_root),
      .rst          (lane_rst[lane]),
      .scan_en      (scan_en),
      .clear_toggle (uncorrectable_clear[lane]),
      .event_pulse  (fec_uncorrectable[lane]),
      .count        (uncorrectable_count[lane])
    );
  end

  // link deskew
  hankora_deskew #(
    .LANES (LANES)
  ) u_deskew (
    .clk           (clk_core_root),
    .rst           (rst_core),
    .lane_clear    (lane_clear),
    .lane_link     (lane_link),
    .link_active   (link_active),
    .link_locked   (link_locked),
    .write_valid   (steer_rx_valid),
    .write_eieos   (ring_eieos),
    .head_valid    (head_valid),
    .head_skp      (head_skp),
    .overflow      (overflow),
    .pop           (pop),
    .drop          (drop),
    .link_deskewed (link_deskewed)
  );

  // core transmit port registers
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_tx_port
    logic        word_clk;
    logic [63:0] data_q;
    logic [1:0]  header_q;
    logic        start_q;
    logic        taken;
    logic        seek_start;

    assign taken = port_tx_valid[lane] && tx_port_ready[lane];

    // At PCIe rate, drop every word that the lane takes after a reset or
    // clear until the first block start, so that the second word of a block
    // split by the clear never reaches the quad or counts toward the start.
    always_ff @(posedge clk_core_root) begin
      if (lane_rst[lane] || lane_clear[lane]) begin
        seek_start <= !tx_kr_mode[lane];
      end else if (taken && port_tx_start[lane]) begin
        seek_start <= 1'b0;
      end
    end

    always_ff @(posedge clk_core_root) begin
      if (lane_rst[lane] || lane_clear[lane]) begin
        tx_port_ready[lane] <= 1'b0;
        tx_port_valid[lane] <= 1'b0;
      end else begin
        tx_port_ready[lane] <= steer_tx_ready[lane];
        tx_port_valid[lane] <= taken && (port_tx_start[lane] || !seek_start);
      end
    end

    // Load the word in every ready cycle, so that it holds until the next.
    hankora_clock_gate u_word_gate (
      .clk         (clk_core_root),
      .enable      (tx_port_ready[lane]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      data_q <= port_tx_data[lane];
      header_q <= port_tx_header[lane];
      start_q <= port_tx_start[lane];
    end

    assign tx_port_data[lane] = data_q;
    assign tx_port_header[lane] = header_q;
    assign tx_port_start[lane] = start_q;
  end

  // Close the core ports from the edge at which the lane's reset copy rises,
  // because their registers are cleared only one edge later
  assign port_tx_ready = tx_port_ready & ~lane_rst;
  assign port_rx_valid_open = port_rx_valid & ~lane_rst;

  // transmit steering
  hankora_tx_steering #(
    .LANES (LANES)
  ) u_tx_steering (
    .clk          (clk_core_root),
    .rst          (lane_rst),
    .scan_en      (scan_en),
    .steer_select (steer_select),
    .lane_clear   (lane_clear),
    .port_valid   (tx_port_valid),
    .port_data    (tx_port_data),
    .port_header  (tx_port_header),
    .port_start   (tx_port_start),
    .quad_ready   (first_tx_ready),
    .steer_ready  (steer_tx_ready),
    .quad_valid   (quad_tx_valid),
    .quad_data    (quad_tx_data),
    .quad_header  (quad_tx_header),
    .quad_start   (quad_tx_start)
  );

  // register block
  hankora_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                 (clk_cfg_root),
    .rst                 (rst_cfg),
    .rst_n_sync          (rst_n_cfg),
    .clk_core            (clk_core_root),
    .cfg_phase           (cfg_phase),
    .scan_en             (scan_en),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .control_rate_kr     (control_rate_kr),
    .control_bifurcation (control_bifurcation),
    .control_reverse     (control_reverse),
    .corrected_clear     (corrected_clear),
    .uncorrectable_clear (uncorrectable_clear),
    .status_rate_kr      (first_rate_is_kr),
    .status_busy         (first_rate_busy),
    .status_deskewed     (link_deskewed),
    .status_block_lock   (first_block_lock),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count)
  );

  // The top's own chains are stitched after placement.
  assign scan_out_0 = 1'b0;
  assign scan_out_1 = 1'b0;
  assign scan_out_2 = 1'b0;
  assign scan_out_3 = 1'b0;
  assign scan_out_4 = 1'b0;
  assign scan_out_5 = 1'b0;
  assign scan_out_6 = 1'b0;
  assign scan_out_7 = 1'b0;
  assign scan_out_8 = 1'b0;
  assign scan_out_9 = 1'b0;
  assign scan_out_10 = 1'b0;
  assign scan_out_11 = 1'b0;
  assign scan_out_12 = 1'b0;
  assign scan_out_13 = 1'b0;
  assign scan_out_14 = 1'b0;
  assign scan_out_15 = 1'b0;
  assign scan_out_16 = 1'b0;
  assign scan_out_17 = 1'b0;
  assign scan_out_18 = 1'b0;
  assign scan_out_19 = 1'b0;

endmodule
