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

  logic               rate_clk;
  logic               control_rst;
  logic               core_hold;
  logic               core_rst;
  logic               rate_rst;
  logic               fifo_rate_rst;
  logic               raise_allow;
  logic               switch_done;
  logic               pcie_enable;
  logic               kr_enable;
  logic               pcie_enable_sync;
  logic               kr_enable_sync;
  logic               rate_kr_in;
  logic [LANES-1:0]   tx_enable_in;
  logic [3*LANES-1:0] tx_seed_index_in;
  logic [LANES-1:0]   lane_block_lock;

  // Per-lane buses
  logic [15:0] phy_rx_data [LANES];
  logic [15:0] phy_tx_data [LANES];
  logic [63:0] rx_data [LANES];
  logic [1:0]  rx_header [LANES];
  logic        rx_start [LANES];
  logic        rx_valid [LANES];
  logic        rx_skp [LANES];
  logic        rx_last [LANES];
  logic [31:0] rx_syndrome [LANES];
  logic [63:0] tx_data [LANES];
  logic [1:0]  tx_header [LANES];
  logic        tx_start_bit [LANES];
  logic        tx_valid [LANES];
  logic        tx_ready [LANES];

  // Register the control inputs
  always_ff @(posedge clk_core) begin
    rate_kr_in       <= rate_kr;
    tx_enable_in     <= tx_enable;
    tx_seed_index_in <= tx_seed_index;
  end

  // Resets
  pcs_quad_reset u_reset (
    .clk_core      (clk_core),
    .rate_clk      (rate_clk),
    .core_rst_n    (core_rst_n),
    .rst_pma_n     (rst_pma_n),
    .scan_mode     (scan_mode),
    .switch_done   (switch_done),
    .raise_allow   (raise_allow),
    .control_rst   (control_rst),
    .core_hold     (core_hold),
    .core_rst      (core_rst),
    .rate_rst      (rate_rst),
    .fifo_rate_rst (fifo_rate_rst),
    .rate_busy     (rate_busy)
  );

  // Rate clock switch
  pcs_rate_control u_rate_control (
    .clk              (clk_core),
    .rst              (control_rst),
    .rate_kr          (rate_kr_in),
    .raise_allow      (raise_allow),
    .pcie_enable_sync (pcie_enable_sync),
    .kr_enable_sync   (kr_enable_sync),
    .pcie_enable      (pcie_enable),
    .kr_enable        (kr_enable),
    .rate_is_kr       (rate_is_kr),
    .switch_done      (switch_done)
  );

  pcs_rate_switch u_rate_switch (
    .pma_pcie         (pma_pcie),
    .pma_kr           (pma_kr),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .pcie_enable      (pcie_enable),
    .kr_enable        (kr_enable),
    .pcie_enable_sync (pcie_enable_sync),
    .kr_enable_sync   (kr_enable_sync),
    .rate_clk         (rate_clk)
  );

  // Crossing of the block lock bits
  hankora_sync #(
    .WIDTH (LANES)
  ) u_sync_block_lock (
    .clk (clk_core),
    .d   (lane_block_lock),
    .q   (block_lock)
  );

  // Lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        kr_mode;
    logic [2:0]  seed_index;
    logic        tx_start;
    logic        tx_held;
    logic        tx_rst;
    logic        word_valid;
    logic [63:0] word_data;
    logic [1:0]  word_header;
    logic        word_start;
    logic        word_skp;
    logic        word_last;
    logic [31:0] word_syndrome;
    logic        fifo_read;
    logic        fifo_valid;
    logic [4:0]  fifo_count;
    logic [63:0] fifo_data;
    logic [1:0]  fifo_header;
    logic        fifo_start;

    // Quasi-static settings on the rate clock, one copy a lane. rate_is_kr
    // changes only while both legs are off, and the seed only while the lane
    // is held, ahead of the start bit's two-stage synchronizer. A register
    // therefore never samples a change in a cycle that the rate logic uses.
    always_ff @(posedge rate_clk) begin
      kr_mode    <= rate_is_kr;
      seed_index <= tx_seed_index_in[3*l +: 3];
    end

    pcs_rx_lane u_rx_lane (
      .clk           (rate_clk),
      .rst           (rate_rst),
      .kr_mode       (kr_mode),
      .scan_en       (scan_en),
      .phy_data      (phy_rx_data[l]),
      .word_valid    (word_valid),
      .word_data     (word_data),
      .word_header   (word_header),
      .word_start    (word_start),
      .word_skp      (word_skp),
      .word_last     (word_last),
      .word_syndrome (word_syndrome),
      .block_lock    (lane_block_lock[l])
    );

    pcs_rx_fifo u_rx_fifo (
      .scan_en       (scan_en),
      .rate_clk      (rate_clk),
      .rate_rst      (fifo_rate_rst),
      .write_stop    (rate_rst),
      .word_valid    (word_valid),
      .word_data     (word_data),
      .word_header   (word_header),
      .word_start    (word_start),
      .word_skp      (word_skp),
      .word_last     (word_last),
      .word_syndrome (word_syndrome),
      .clk_core      (clk_core),
      .core_rst      (core_rst),
      .read_stop     (core_hold),
      .core_valid    (rx_valid[l]),
      .core_data     (rx_data[l]),
      .core_header   (rx_header[l]),
      .core_start    (rx_start[l]),
      .core_skp      (rx_skp[l]),
      .core_last     (rx_last[l]),
      .core_syndrome (rx_syndrome[l])
    );

    // Hold the lane while it is not started, from registers of its own,
    // because the reset reaches every register of the lane. rst_pma_n alone
    // resets the lane but only stops its FIFO read pointer.
    always_ff @(posedge rate_clk) begin
      tx_held <= !tx_start;
      tx_rst <= rate_rst || !tx_start;
    end

    pcs_tx_fifo u_tx_fifo (
      .scan_en     (scan_en),
      .clk_core    (clk_core),
      .core_rst    (core_rst),
      .core_hold   (core_hold),
      .enable      (tx_enable_in[l]),
      .core_data   (tx_data[l]),
      .core_header (tx_header[l]),
      .core_start  (tx_start_bit[l]),
      .core_valid  (tx_valid[l]),
      .core_ready  (tx_ready[l]),
      .rate_clk    (rate_clk),
      .rate_rst    (fifo_rate_rst),
      .rate_stop   (rate_rst),
      .lane_held   (tx_held),
      .lane_rst    (tx_rst),
      .start       (tx_start),
      .fifo_read   (fifo_read),
      .fifo_valid  (fifo_valid),
      .fifo_count  (fifo_count),
      .fifo_data   (fifo_data),
      .fifo_header (fifo_header),
      .fifo_start  (fifo_start)
    );

    pcs_tx_lane u_tx_lane (
      .clk         (rate_clk),
      .rst         (tx_rst),
      .kr_mode     (kr_mode),
      .scan_en     (scan_en),
      .seed_index  (seed_index),
      .fifo_valid  (fifo_valid),
      .fifo_count  (fifo_count),
      .fifo_data   (fifo_data),
      .fifo_header (fifo_header),
      .fifo_start  (fifo_start),
      .fifo_read   (fifo_read),
      .phy_data    (phy_tx_data[l])
    );
  end

  // Lane 0 ports
  assign phy_rx_data[0]     = phy_rx_data_0;
  assign phy_tx_data_0      = phy_tx_data[0];
  assign core_rx_data_0     = rx_data[0];
  assign core_rx_header_0   = rx_header[0];
  assign core_rx_start_0    = rx_start[0];
  assign core_rx_valid_0    = rx_valid[0];
  assign core_rx_skp_0      = rx_skp[0];
  assign core_rx_last_0     = rx_last[0];
  assign core_rx_syndrome_0 = rx_syndrome[0];
  assign tx_data[0]         = core_tx_data_0;
  assign tx_header[0]       = core_tx_header_0;
  assign tx_start_bit[0]    = core_tx_start_0;
  assign tx_valid[0]        = core_tx_valid_0;
  assign core_tx_ready_0    = tx_ready[0];

  // Lane 1 ports
  assign phy_rx_data[1]     = phy_rx_data_1;
  assign phy_tx_data_1      = phy_tx_data[1];
  assign core_rx_data_1     = rx_data[1];
  assign core_rx_header_1   = rx_header[1];
  assign core_rx_start_1    = rx_start[1];
  assign core_rx_valid_1    = rx_valid[1];
  assign core_rx_skp_1      = rx_skp[1];
  assign core_rx_last_1     = rx_last[1];
  assign core_rx_syndrome_1 = rx_syndrome[1];
  assign tx_data[1]         = core_tx_data_1;
  assign tx_header[1]       = core_tx_header_1;
  assign tx_start_bit[1]    = core_tx_start_1;
  assign tx_valid[1]        = core_tx_valid_1;
  assign core_tx_ready_1    = tx_ready[1];

`ifdef HANKORA_HAS_LANE2
  // Lane 2 ports
  assign phy_rx_data[2]     = phy_rx_data_2;
  assign phy_tx_data_2      = phy_tx_data[2];
  assign core_rx_data_2     = rx_data[2];
  assign core_rx_header_2   = rx_header[2];
  assign core_rx_start_2    = rx_start[2];
  assign core_rx_valid_2    = rx_valid[2];
  assign core_rx_skp_2      = rx_skp[2];
  assign core_rx_last_2     = rx_last[2];
  assign core_rx_syndrome_2 = rx_syndrome[2];
  assign tx_data[2]         = core_tx_data_2;
  assign tx_header[2]       = core_tx_header_2;
  assign tx_start_bit[2]    = core_tx_start_2;
  assign tx_valid[2]        = core_tx_valid_2;
  assign core_tx_ready_2    = tx_ready[2];
`endif

`ifdef HANKORA_HAS_LANE3
  // Lane 3 ports
  assign phy_rx_data[3]     = phy_rx_data_3;
  assign phy_tx_data_3      = phy_tx_data[3];
  assign core_rx_data_3     = rx_data[3];
  assign core_rx_header_3   = rx_header[3];
  assign core_rx_start_3    = rx_start[3];
  assign core_rx_valid_3    = rx_valid[3];
  assign core_rx_skp_3      = rx_skp[3];
  assign core_rx_last_3     = rx_last[3];
  assign core_rx_syndrome_3 = rx_syndrome[3];
  assign tx_data[3]         = core_tx_data_3;
  assign tx_header[3]       = core_tx_header_3;
  assign tx_start_bit[3]    = core_tx_start_3;
  assign tx_valid[3]        = core_tx_valid_3;
  assign core_tx_ready_3    = tx_ready[3];
`endif

  // Scan chains are stitched after placement
  assign scan_out_0  = 1'b0;
  assign scan_out_1  = 1'b0;
  assign scan_out_2  = 1'b0;
  assign scan_out_3  = 1'b0;
  assign scan_out_4  = 1'b0;
  assign scan_out_5  = 1'b0;
  assign scan_out_6  = 1'b0;
  assign scan_out_7  = 1'b0;
  assign scan_out_8  = 1'b0;
  assign scan_out_9  = 1'b0;
  assign scan_out_10 = 1'b0;
  assign scan_out_11 = 1'b0;

endmodule
