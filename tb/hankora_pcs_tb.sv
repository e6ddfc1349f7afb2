// Hankora-PCS top-level testbench

module hankora_pcs_tb;

  import hankora_model_pkg::*;
  import hankora_tb_pkg::*;

  localparam int SCAN_CHAINS = 68;
  localparam real KR_PERIOD = 1.5515;

  // Clocks and resets
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [3:0]  pma_pcie = '0;
  logic [3:0]  pma_kr = '0;
  logic [3:0]  rst_pma_n = '0;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_in [SCAN_CHAINS] = '{default: 1'b0};
  logic        scan_out [SCAN_CHAINS];

  // Lane ports
  logic [15:0] phy_rx [LANE_COUNT];
  logic [15:0] phy_tx [LANE_COUNT];
  logic [63:0] rx_data [LANE_COUNT];
  logic [1:0]  rx_header [LANE_COUNT];
  logic        rx_start [LANE_COUNT];
  logic        rx_valid [LANE_COUNT];
  logic [63:0] tx_data [LANE_COUNT];
  logic [1:0]  tx_header [LANE_COUNT];
  logic        tx_start [LANE_COUNT];
  logic        tx_valid [LANE_COUNT];

  // Scripted controller words, which take the core transmit ports over from
  // the controller model while script_transmit is high
  logic        script_transmit = 1'b0;
  logic [67:0] script_port [LANE_COUNT] = '{default: '0};
  logic        script_offered [LANE_COUNT] = '{default: 1'b0};
  logic [63:0] model_tx_data [LANE_COUNT];
  logic [1:0]  model_tx_header [LANE_COUNT];
  logic        model_tx_start [LANE_COUNT];
  logic        model_tx_valid [LANE_COUNT];
  logic        tx_ready [LANE_COUNT];

  // Register port
  logic        clk_cfg_out;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  // Core clock at the period given on the command line. Edge times are
  // counted from zero, so that rounding to the time precision leaves the
  // mean period exact. The core ports are sampled just before each rising
  // edge, where the outputs of the last cycle have settled and nothing has
  // reacted to the edge yet, so that an asynchronous reset between two
  // edges is judged as the design sees it.
  initial begin
    real period;
    longint half;
    period = 0.7407;
    if ($value$plusargs("period_ns=%f", period)) begin
      $display("clk_core period %0.4f ns", period);
    end
    core_period = period;
    half = 0;
    forever begin
      half++;
      #(half * core_period / 2.0 - $realtime);
      if (!clk_core) begin
        check_receive_alignment();
        sample_core_ports();
        sample_register_port();
      end
      clk_core = ~clk_core;
    end
  end

  // PHY word clocks, one pair a quad, at fixed phase offsets. Every quad
  // takes a new PCIe period at the same rising edge of the phase grid, so
  // the phases between the quads of a link hold.
  for (genvar q = 0; q < 4; q++) begin : g_quad_clock
    initial begin
      real period;
      realtime origin;
      longint half;
      #(0.001);
      #(pcie_phase[q]);
      period = pcie_period;
      origin = 0.001;
      half = 0;
      forever begin
        half++;
        #(origin + pcie_phase[q] + half * period / 2.0 - $realtime);
        pma_pcie[q] = ~pma_pcie[q];
        if (pma_pcie[q] && pcie_period != period && origin + half * period / 2.0 >= pcie_period_from) begin
          origin = origin + half * period / 2.0;
          half = 0;
          period = pcie_period;
        end
      end
    end

    initial begin
      longint half;
      #(0.001);
      #(kr_phase[q]);
      half = 0;
      forever begin
        half++;
        #(0.001 + kr_phase[q] + half * KR_PERIOD / 2.0 - $realtime);
        pma_kr[q] = ~pma_kr[q];
      end
    end
  end

  // Design under test
  hankora_pcs dut (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .pma_pcie_0           (pma_pcie[0]),
    .pma_kr_0             (pma_kr[0]),
    .rst_pma_n_0          (rst_pma_n[0]),
    .pma_pcie_1           (pma_pcie[1]),
    .pma_kr_1             (pma_kr[1]),
    .rst_pma_n_1          (rst_pma_n[1]),
    .pma_pcie_2           (pma_pcie[2]),
    .pma_kr_2             (pma_kr[2]),
    .rst_pma_n_2          (rst_pma_n[2]),
    .pma_pcie_3           (pma_pcie[3]),
    .pma_kr_3             (pma_kr[3]),
    .rst_pma_n_3          (rst_pma_n[3]),
    .phy_rx_data_0        (phy_rx[0]),
    .phy_tx_data_0        (phy_tx[0]),
    .core_rx_data_0       (rx_data[0]),
    .core_rx_header_0     (rx_header[0]),
    .core_rx_start_0      (rx_start[0]),
    .core_rx_valid_0      (rx_valid[0]),
    .core_tx_data_0       (tx_data[0]),
    .core_tx_header_0     (tx_header[0]),
    .core_tx_start_0      (tx_start[0]),
    .core_tx_valid_0      (tx_valid[0]),
    .core_tx_ready_0      (tx_ready[0]),
    .phy_rx_data_1        (phy_rx[1]),
    .phy_tx_data_1        (phy_tx[1]),
    .core_rx_data_1       (rx_data[1]),
    .core_rx_header_1     (rx_header[1]),
    .core_rx_start_1      (rx_start[1]),
    .core_rx_valid_1      (rx_valid[1]),
    .core_tx_data_1       (tx_data[1]),
    .core_tx_header_1     (tx_header[1]),
    .core_tx_start_1      (tx_start[1]),
    .core_tx_valid_1      (tx_valid[1]),
    .core_tx_ready_1      (tx_ready[1]),
    .phy_rx_data_2        (phy_rx[2]),
    .phy_tx_data_2        (phy_tx[2]),
    .core_rx_data_2       (rx_data[2]),
    .core_rx_header_2     (rx_header[2]),
    .core_rx_start_2      (rx_start[2]),
    .core_rx_valid_2      (rx_valid[2]),
    .core_tx_data_2       (tx_data[2]),
    .core_tx_header_2     (tx_header[2]),
    .core_tx_start_2      (tx_start[2]),
    .core_tx_valid_2      (tx_valid[2]),
    .core_tx_ready_2      (tx_ready[2]),
    .phy_rx_data_3        (phy_rx[3]),
    .phy_tx_data_3        (phy_tx[3]),
    .core_rx_data_3       (rx_data[3]),
    .core_rx_header_3     (rx_header[3]),
    .core_rx_start_3      (rx_start[3]),
    .core_rx_valid_3      (rx_valid[3]),
    .core_tx_data_3       (tx_data[3]),
    .core_tx_header_3     (tx_header[3]),
    .core_tx_start_3      (tx_start[3]),
    .core_tx_valid_3      (tx_valid[3]),
    .core_tx_ready_3      (tx_ready[3]),
    .phy_rx_data_4        (phy_rx[4]),
    .phy_tx_data_4        (phy_tx[4]),
    .core_rx_data_4       (rx_data[4]),
    .core_rx_header_4     (rx_header[4]),
    .core_rx_start_4      (rx_start[4]),
    .core_rx_valid_4      (rx_valid[4]),
    .core_tx_data_4       (tx_data[4]),
    .core_tx_header_4     (tx_header[4]),
    .core_tx_start_4      (tx_start[4]),
    .core_tx_valid_4      (tx_valid[4]),
    .core_tx_ready_4      (tx_ready[4]),
    .phy_rx_data_5        (phy_rx[5]),
    .phy_tx_data_5        (phy_tx[5]),
    .core_rx_data_5       (rx_data[5]),
    .core_rx_header_5     (rx_header[5]),
    .core_rx_start_5      (rx_start[5]),
    .core_rx_valid_5      (rx_valid[5]),
    .core_tx_data_5       (tx_data[5]),
    .core_tx_header_5     (tx_header[5]),
    .core_tx_start_5      (tx_start[5]),
    .core_tx_valid_5      (tx_valid[5]),
    .core_tx_ready_5      (tx_ready[5]),
    .phy_rx_data_6        (phy_rx[6]),
    .phy_tx_data_6        (phy_tx[6]),
    .core_rx_data_6       (rx_data[6]),
    .core_rx_header_6     (rx_header[6]),
    .core_rx_start_6      (rx_start[6]),
    .core_rx_valid_6      (rx_valid[6]),
    .core_tx_data_6       (tx_data[6]),
    .core_tx_header_6     (tx_header[6]),
    .core_tx_start_6      (tx_start[6]),
    .core_tx_valid_6      (tx_valid[6]),
    .core_tx_ready_6      (tx_ready[6]),
    .phy_rx_data_7        (phy_rx[7]),
    .phy_tx_data_7        (phy_tx[7]),
    .core_rx_data_7       (rx_data[7]),
    .core_rx_header_7     (rx_header[7]),
    .core_rx_start_7      (rx_start[7]),
    .core_rx_valid_7      (rx_valid[7]),
    .core_tx_data_7       (tx_data[7]),
    .core_tx_header_7     (tx_header[7]),
    .core_tx_start_7      (tx_start[7]),
    .core_tx_valid_7      (tx_valid[7]),
    .core_tx_ready_7      (tx_ready[7]),
    .phy_rx_data_8        (phy_rx[8]),
    .phy_tx_data_8        (phy_tx[8]),
    .core_rx_data_8       (rx_data[8]),
    .core_rx_header_8     (rx_header[8]),
    .core_rx_start_8      (rx_start[8]),
    .core_rx_valid_8      (rx_valid[8]),
    .core_tx_data_8       (tx_data[8]),
    .core_tx_header_8     (tx_header[8]),
    .core_tx_start_8      (tx_start[8]),
    .core_tx_valid_8      (tx_valid[8]),
    .core_tx_ready_8      (tx_ready[8]),
    .phy_rx_data_9        (phy_rx[9]),
    .phy_tx_data_9        (phy_tx[9]),
    .core_rx_data_9       (rx_data[9]),
    .core_rx_header_9     (rx_header[9]),
    .core_rx_start_9      (rx_start[9]),
    .core_rx_valid_9      (rx_valid[9]),
    .core_tx_data_9       (tx_data[9]),
    .core_tx_header_9     (tx_header[9]),
    .core_tx_start_9      (tx_start[9]),
    .core_tx_valid_9      (tx_valid[9]),
    .core_tx_ready_9      (tx_ready[9]),
    .phy_rx_data_10       (phy_rx[10]),
    .phy_tx_data_10       (phy_tx[10]),
    .core_rx_data_10      (rx_data[10]),
    .core_rx_header_10    (rx_header[10]),
    .core_rx_start_10     (rx_start[10]),
    .core_rx_valid_10     (rx_valid[10]),
    .core_tx_data_10      (tx_data[10]),
    .core_tx_header_10    (tx_header[10]),
    .core_tx_start_10     (tx_start[10]),
    .core_tx_valid_10     (tx_valid[10]),
    .core_tx_ready_10     (tx_ready[10]),
    .phy_rx_data_11       (phy_rx[11]),
    .phy_tx_data_11       (phy_tx[11]),
    .core_rx_data_11      (rx_data[11]),
    .core_rx_header_11    (rx_header[11]),
    .core_rx_start_11     (rx_start[11]),
    .core_rx_valid_11     (rx_valid[11]),
    .core_tx_data_11      (tx_data[11]),
    .core_tx_header_11    (tx_header[11]),
    .core_tx_start_11     (tx_start[11]),
    .core_tx_valid_11     (tx_valid[11]),
    .core_tx_ready_11     (tx_ready[11]),
    .phy_rx_data_12       (phy_rx[12]),
    .phy_tx_data_12       (phy_tx[12]),
    .core_rx_data_12      (rx_data[12]),
    .core_rx_header_12    (rx_header[12]),
    .core_rx_start_12     (rx_start[12]),
    .core_rx_valid_12     (rx_valid[12]),
    .core_tx_data_12      (tx_data[12]),
    .core_tx_header_12    (tx_header[12]),
    .core_tx_start_12     (tx_start[12]),
    .core_tx_valid_12     (tx_valid[12]),
    .core_tx_ready_12     (tx_ready[12]),
    .phy_rx_data_13       (phy_rx[13]),
    .phy_tx_data_13       (phy_tx[13]),
    .core_rx_data_13      (rx_data[13]),
    .core_rx_header_13    (rx_header[13]),
    .core_rx_start_13     (rx_start[13]),
    .core_rx_valid_13     (rx_valid[13]),
    .core_tx_data_13      (tx_data[13]),
    .core_tx_header_13    (tx_header[13]),
    .core_tx_start_13     (tx_start[13]),
    .core_tx_valid_13     (tx_valid[13]),
    .core_tx_ready_13     (tx_ready[13]),
    .phy_rx_data_14       (phy_rx[14]),
    .phy_tx_data_14       (phy_tx[14]),
    .core_rx_data_14      (rx_data[14]),
    .core_rx_header_14    (rx_header[14]),
    .core_rx_start_14     (rx_start[14]),
    .core_rx_valid_14     (rx_valid[14]),
    .core_tx_data_14      (tx_data[14]),
    .core_tx_header_14    (tx_header[14]),
    .core_tx_start_14     (tx_start[14]),
    .core_tx_valid_14     (tx_valid[14]),
    .core_tx_ready_14     (tx_ready[14]),
    .phy_rx_data_15       (phy_rx[15]),
    .phy_tx_data_15       (phy_tx[15]),
    .core_rx_data_15      (rx_data[15]),
    .core_rx_header_15    (rx_header[15]),
    .core_rx_start_15     (rx_start[15]),
    .core_rx_valid_15     (rx_valid[15]),
    .core_tx_data_15      (tx_data[15]),
    .core_tx_header_15    (tx_header[15]),
    .core_tx_start_15     (tx_start[15]),
    .core_tx_valid_15     (tx_valid[15]),
    .core_tx_ready_15     (tx_ready[15]),
    .clk_cfg_out          (clk_cfg_out),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .scan_clk             (scan_clk),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .scan_in_0            (scan_in[0]),
    .scan_in_1            (scan_in[1]),
    .scan_in_2            (scan_in[2]),
    .scan_in_3            (scan_in[3]),
    .scan_in_4            (scan_in[4]),
    .scan_in_5            (scan_in[5]),
    .scan_in_6            (scan_in[6]),
    .scan_in_7            (scan_in[7]),
    .scan_in_8            (scan_in[8]),
    .scan_in_9            (scan_in[9]),
    .scan_in_10           (scan_in[10]),
    .scan_in_11           (scan_in[11]),
    .scan_in_12           (scan_in[12]),
    .scan_in_13           (scan_in[13]),
    .scan_in_14           (scan_in[14]),
    .scan_in_15           (scan_in[15]),
    .scan_in_16           (scan_in[16]),
    .scan_in_17           (scan_in[17]),
    .scan_in_18           (scan_in[18]),
    .scan_in_19           (scan_in[19]),
    .scan_in_20           (scan_in[20]),
    .scan_in_21           (scan_in[21]),
    .scan_in_22           (scan_in[22]),
    .scan_in_23           (scan_in[23]),
    .scan_in_24           (scan_in[24]),
    .scan_in_25           (scan_in[25]),
    .scan_in_26           (scan_in[26]),
    .scan_in_27           (scan_in[27]),
    .scan_in_28           (scan_in[28]),
    .scan_in_29           (scan_in[29]),
    .scan_in_30           (scan_in[30]),
    .scan_in_31           (scan_in[31]),
    .scan_in_32           (scan_in[32]),
    .scan_in_33           (scan_in[33]),
    .scan_in_34           (scan_in[34]),
    .scan_in_35           (scan_in[35]),
    .scan_in_36           (scan_in[36]),
    .scan_in_37           (scan_in[37]),
    .scan_in_38           (scan_in[38]),
    .scan_in_39           (scan_in[39]),
    .scan_in_40           (scan_in[40]),
    .scan_in_41           (scan_in[41]),
    .scan_in_42           (scan_in[42]),
    .scan_in_43           (scan_in[43]),
    .scan_in_44           (scan_in[44]),
    .scan_in_45           (scan_in[45]),
    .scan_in_46           (scan_in[46]),
    .scan_in_47           (scan_in[47]),
    .scan_in_48           (scan_in[48]),
    .scan_in_49           (scan_in[49]),
    .scan_in_50           (scan_in[50]),
    .scan_in_51           (scan_in[51]),
    .scan_in_52           (scan_in[52]),
    .scan_in_53           (scan_in[53]),
    .scan_in_54           (scan_in[54]),
    .scan_in_55           (scan_in[55]),
    .scan_in_56           (scan_in[56]),
    .scan_in_57           (scan_in[57]),
    .scan_in_58           (scan_in[58]),
    .scan_in_59           (scan_in[59]),
    .scan_in_60           (scan_in[60]),
    .scan_in_61           (scan_in[61]),
    .scan_in_62           (scan_in[62]),
    .scan_in_63           (scan_in[63]),
    .scan_in_64           (scan_in[64]),
    .scan_in_65           (scan_in[65]),
    .scan_in_66           (scan_in[66]),
    .scan_in_67           (scan_in[67]),
    .scan_out_0           (scan_out[0]),
    .scan_out_1           (scan_out[1]),
    .scan_out_2           (scan_out[2]),
    .scan_out_3           (scan_out[3]),
    .scan_out_4           (scan_out[4]),
    .scan_out_5           (scan_out[5]),
    .scan_out_6           (scan_out[6]),
    .scan_out_7           (scan_out[7]),
    .scan_out_8           (scan_out[8]),
    .scan_out_9           (scan_out[9]),
    .scan_out_10          (scan_out[10]),
    .scan_out_11          (scan_out[11]),
    .scan_out_12          (scan_out[12]),
    .scan_out_13          (scan_out[13]),
    .scan_out_14          (scan_out[14]),
    .scan_out_15          (scan_out[15]),
    .scan_out_16          (scan_out[16]),
    .scan_out_17          (scan_out[17]),
    .scan_out_18          (scan_out[18]),
    .scan_out_19          (scan_out[19]),
    .scan_out_20          (scan_out[20]),
    .scan_out_21          (scan_out[21]),
    .scan_out_22          (scan_out[22]),
    .scan_out_23          (scan_out[23]),
    .scan_out_24          (scan_out[24]),
    .scan_out_25          (scan_out[25]),
    .scan_out_26          (scan_out[26]),
    .scan_out_27          (scan_out[27]),
    .scan_out_28          (scan_out[28]),
    .scan_out_29          (scan_out[29]),
    .scan_out_30          (scan_out[30]),
    .scan_out_31          (scan_out[31]),
    .scan_out_32          (scan_out[32]),
    .scan_out_33          (scan_out[33]),
    .scan_out_34          (scan_out[34]),
    .scan_out_35          (scan_out[35]),
    .scan_out_36          (scan_out[36]),
    .scan_out_37          (scan_out[37]),
    .scan_out_38          (scan_out[38]),
    .scan_out_39          (scan_out[39]),
    .scan_out_40          (scan_out[40]),
    .scan_out_41          (scan_out[41]),
    .scan_out_42          (scan_out[42]),
    .scan_out_43          (scan_out[43]),
    .scan_out_44          (scan_out[44]),
    .scan_out_45          (scan_out[45]),
    .scan_out_46          (scan_out[46]),
    .scan_out_47          (scan_out[47]),
    .scan_out_48          (scan_out[48]),
    .scan_out_49          (scan_out[49]),
    .scan_out_50          (scan_out[50]),
    .scan_out_51          (scan_out[51]),
    .scan_out_52          (scan_out[52]),
    .scan_out_53          (scan_out[53]),
    .scan_out_54          (scan_out[54]),
    .scan_out_55          (scan_out[55]),
    .scan_out_56          (scan_out[56]),
    .scan_out_57          (scan_out[57]),
    .scan_out_58          (scan_out[58]),
    .scan_out_59          (scan_out[59]),
    .scan_out_60          (scan_out[60]),
    .scan_out_61          (scan_out[61]),
    .scan_out_62          (scan_out[62]),
    .scan_out_63          (scan_out[63]),
    .scan_out_64          (scan_out[64]),
    .scan_out_65          (scan_out[65]),
    .scan_out_66          (scan_out[66]),
    .scan_out_67          (scan_out[67])
  );

  // Lane models
  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_lane
    hankora_tb_phy_lane #(
      .LANE (l)
    ) u_phy (
      .pma_pcie    (pma_pcie[l / LANES_PER_QUAD]),
      .pma_kr      (pma_kr[l / LANES_PER_QUAD]),
      .rst_core_n  (rst_core_n),
      .rst_pma_n   (rst_pma_n[l / LANES_PER_QUAD]),
      .phy_rx_data (phy_rx[l]),
      .phy_tx_data (phy_tx[l])
    );

    hankora_tb_core_lane #(
      .LANE (l)
    ) u_core (
      .clk_core       (clk_core),
      .core_tx_data   (model_tx_data[l]),
      .core_tx_header (model_tx_header[l]),
      .core_tx_start  (model_tx_start[l]),
      .core_tx_valid  (model_tx_valid[l]),
      .core_tx_ready  (tx_ready[l])
    );

    // Pick the controller model or the script
    assign tx_valid[l] = script_transmit ? script_port[l][67] : model_tx_valid[l];
    assign tx_start[l] = script_transmit ? script_port[l][66] : model_tx_start[l];
    assign tx_header[l] = script_transmit ? script_port[l][65:64] : model_tx_header[l];
    assign tx_data[l] = script_transmit ? script_port[l][63:0] : model_tx_data[l];
  end

  hankora_tb_axi_master u_axi (
    .clk     (clk_cfg_out),
    .awaddr  (s_axi_awaddr),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .bresp   (s_axi_bresp),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .araddr  (s_axi_araddr),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready)
  );

`ifdef HANKORA_RATE_MONITOR
  // Rate clock monitors at the output of each quad's rate switch. The
  // quad's netlist is flat, so there the switch's OR cell has an escaped
  // name.
`ifdef HANKORA_QUAD_NETLIST
`define HANKORA_SWITCH_PIN(quad, pin) dut.quad.\u_rate_switch.u_or.u_or3 .pin
`else
`define HANKORA_SWITCH_PIN(quad, pin) dut.quad.u_rate_switch.u_or.u_or3.pin
`endif
  logic        rate_monitor_armed = 1'b0;

  hankora_tb_rate_monitor #(
    .QUAD (0)
  ) u_rate_monitor_0 (
    .armed      (rate_monitor_armed),
    .rate_clk   (`HANKORA_SWITCH_PIN(u_quad_0, Y)),
    .pcie_leg   (`HANKORA_SWITCH_PIN(u_quad_0, A)),
    .kr_leg     (`HANKORA_SWITCH_PIN(u_quad_0, B)),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg_out),
    .awaddr     (s_axi_awaddr),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .wdata      (s_axi_wdata),
    .wstrb      (s_axi_wstrb),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready)
  );

  hankora_tb_rate_monitor #(
    .QUAD (1)
  ) u_rate_monitor_1 (
    .armed      (rate_monitor_armed),
    .rate_clk   (`HANKORA_SWITCH_PIN(u_quad_1, Y)),
    .pcie_leg   (`HANKORA_SWITCH_PIN(u_quad_1, A)),
    .kr_leg     (`HANKORA_SWITCH_PIN(u_quad_1, B)),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg_out),
    .awaddr     (s_axi_awaddr),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .wdata      (s_axi_wdata),
    .wstrb      (s_axi_wstrb),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready)
  );

  hankora_tb_rate_monitor #(
    .QUAD (2)
  ) u_rate_monitor_2 (
    .armed      (rate_monitor_armed),
    .rate_clk   (`HANKORA_SWITCH_PIN(u_quad_2, Y)),
    .pcie_leg   (`HANKORA_SWITCH_PIN(u_quad_2, A)),
    .kr_leg     (`HANKORA_SWITCH_PIN(u_quad_2, B)),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg_out),
    .awaddr     (s_axi_awaddr),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .wdata      (s_axi_wdata),
    .wstrb      (s_axi_wstrb),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready)
  );

  hankora_tb_rate_monitor #(
    .QUAD (3)
  ) u_rate_monitor_3 (
    .armed      (rate_monitor_armed),
    .rate_clk   (`HANKORA_SWITCH_PIN(u_quad_3, Y)),
    .pcie_leg   (`HANKORA_SWITCH_PIN(u_quad_3, A)),
    .kr_leg     (`HANKORA_SWITCH_PIN(u_quad_3, B)),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg_out),
    .awaddr     (s_axi_awaddr),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .wdata      (s_axi_wdata),
    .wstrb      (s_axi_wstrb),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready)
  );
`undef HANKORA_SWITCH_PIN
`endif

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BLOCK_LOCK = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4850_4353;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // PHY words between a CONTROL write or the end of a quad reset and the
  // first FEC block. The lock hunt starts when the switch ends, and every
  // word of lead beyond that costs one block time of hunting, while a block
  // that starts before the hunt costs 131. The values follow the RTL's
  // switch times with a few words to spare: a switch right after the
  // resets ends about four words after the write, one under traffic, which
  // first drains the quad, about eight, and the full switch after a quad
  // reset about fifteen words after rst_pma_n rises. A run can move them
  // all with +kr_lead_shift=N.
  localparam int KR_LEAD_IDLE = 5;
  localparam int KR_LEAD_TRAFFIC = 10;
  localparam int KR_LEAD_RESET = 17;
  int          kr_lead_shift = 0;
  int          kr_reset_lead = KR_LEAD_RESET;

  // Core cycles between a CONTROL write and the lane clear
  localparam int CLEAR_GRACE_CYCLES = 40;

  function automatic logic [11:0] corrected_address(int lane);
    return 12'h040 + 12'(4 * lane);
  endfunction

  function automatic logic [11:0] uncorrectable_address(int lane);
    return 12'h080 + 12'(4 * lane);
  endfunction

  string       test_name = "workload";
  logic [31:0] control_value = '0;

  // Port samples at the rising edge of clk_core. Ready of a port fed by a
  // quad falls within eight cycles of the quad's rst_pma_n falling and stays
  // low through the drain and reset that follow. The core logic takes its
  // reset at the first edge after rst_core_n falls, so ready must be low
  // from the second.
  localparam int READY_DROP_CYCLES = 8;
  int          core_low_edges = 0;

  function automatic void sample_core_ports();
    int physical;
    longint since;
    core_cycle++;
    core_low_edges = rst_core_n ? 0 : core_low_edges + 1;
    for (int l = 0; l < LANE_COUNT; l++) begin
      physical = steer_lane(l, bifurcation, reversal, rate_kr);
      edge_ready[l] = tx_ready[l];
      edge_valid[l] = model_tx_valid[l];
      since = core_cycle - quad_reset_fall[physical / LANES_PER_QUAD];
      edge_in_reset[l] = core_low_edges > 1 || (since > READY_DROP_CYCLES &&
                                         (since <= READY_DROP_CYCLES + 8 || !rst_pma_n[physical / LANES_PER_QUAD]));
      edge_rx_valid[l] = rx_valid[l];
      edge_rx_data[l] = rx_data[l];
      edge_rx_header[l] = rx_header[l];
      edge_rx_start[l] = rx_start[l];
    end
  endfunction

  // The lanes of a PCIe link deliver each block in the same cycle. This
  // runs at the next edge, after the lane models have placed the words.
  function automatic void check_receive_alignment();
    int first;
    if (!checks_armed) begin
      return;
    end
    for (int l = 0; l < LANE_COUNT; l++) begin
      first = first_lane_of_link(l);
      if (!rate_kr[l / LANES_PER_QUAD] && l != first && rx_delivered[l] && rx_delivered[first] &&
          $realtime > rx_grace_until[l]) begin
        if (edge_rx_valid[l] !== edge_rx_valid[first]) begin
          report_error($sformatf("lane %0d valid %b but lane %0d of its link valid %b",
                                 l, edge_rx_valid[l], first, edge_rx_valid[first]), "receive alignment");
        end else if (edge_rx_valid[l] && rx_index[l] != rx_index[first]) begin
          report_error($sformatf("lane %0d delivers block %0d with lane %0d at block %0d",
                                 l, rx_index[l], first, rx_index[first]), "receive alignment");
        end
      end
    end
  endfunction

  // Register port at each rising edge of clk_cfg, counted from the release
  // of rst_core_n
  int          cfg_edges = 0;
  int          cfg_low_edges = 0;
  logic        trace_register_port = 1'b0;
  int          first_access_edge = 0;
  logic        core_reset_seen = 1'b0;

  // The register port is sampled before every rising edge of clk_core, and
  // judged one edge later, once clk_cfg_out shows whether that edge raised
  // clk_cfg. The divider may hold clk_cfg for a cycle around a reset.
  logic        cfg_before = 1'b1;
  logic        cfg_rst_n = 1'b0;
  logic        cfg_any_ready = 1'b0;
  logic        cfg_any_transfer = 1'b0;
  logic [5:0]  cfg_handshake = '0;

  function automatic void sample_register_port();
    if (cfg_before === 1'b0 && clk_cfg_out === 1'b1) begin
      judge_register_edge();
    end

    // clk_cfg keeps running through a reset
    if (checks_armed && !rst_core_n && !cfg_rst_n && !$isunknown({cfg_before, clk_cfg_out}) &&
        clk_cfg_out === cfg_before) begin
      report_error("clk_cfg_out stopped while rst_core_n is low", "reset");
    end
    cfg_before = clk_cfg_out;
    cfg_rst_n = rst_core_n;
    cfg_any_ready = s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1;
    cfg_any_transfer = (s_axi_awvalid && s_axi_awready === 1'b1) || (s_axi_wvalid && s_axi_wready === 1'b1) ||
                       (s_axi_arvalid && s_axi_arready === 1'b1);
    cfg_handshake = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_awvalid, s_axi_wvalid, s_axi_arvalid};
  endfunction

  function automatic void judge_register_edge();
    cfg_edges = cfg_rst_n ? cfg_edges + 1 : 0;
    cfg_low_edges = cfg_rst_n ? 0 : cfg_low_edges + 1;
    if (trace_register_port && cfg_edges < 8) begin
      $display("%0.3f ns: clk_cfg edge %0d, rst_core_n %b, ready %b, valid %b", $realtime - core_period, cfg_edges,
               cfg_rst_n, cfg_handshake[5:3], cfg_handshake[2:0]);
    end
    if (!checks_armed || !core_reset_seen) begin
      return;
    end
    if (cfg_low_edges > 1 && cfg_any_ready) begin
      report_error("register port ready while rst_core_n is low", "reset");
    end else if (cfg_rst_n && cfg_any_ready && cfg_edges < 4) begin
      report_error($sformatf("register port ready at clk_cfg edge %0d after the reset", cfg_edges), "reset");
    end
    if (cfg_rst_n && cfg_any_transfer && first_access_edge == 0) begin
      first_access_edge = cfg_edges;
    end
  endfunction

  // The forwarded register clock must run once the core reset has acted
  initial begin
    wait (checks_armed);
    repeat (16) @(posedge clk_core);
    if ($isunknown(clk_cfg_out)) begin
      report_error("clk_cfg_out is unknown 16 core cycles into the reset", "unknown");
    end
  end

  task automatic register_write(input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] expected = RESP_OKAY, input logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    u_axi.write(address, data, strobes, response);
    if (response !== expected) begin
      report_error($sformatf("AXI write to 0x%03h: response %b, expected %b", address, response, expected), "register");
    end
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (response !== expected) begin
      report_error($sformatf("AXI read of 0x%03h: response %b, expected %b", address, response, expected), "register");
    end
  endtask

  task automatic register_expect(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = '1);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      report_error($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                             address, data, expected, mask), "register");
    end
  endtask

  // Quads whose lanes a CONTROL value clears
  function automatic logic [3:0] control_clears(logic [31:0] merged);
    logic [3:0] new_rate;
    logic [3:0] cleared;
    int new_code;
    new_rate = merged[3:0];
    new_code = merged[6:4];
    cleared = '0;
    for (int q = 0; q < 4; q++) begin
      if (new_rate[q] != rate_kr[q]) begin
        cleared |= link_quad_mask(bifurcation, q, rate_kr) | link_quad_mask(new_code, q, new_rate);
      end
      if ((new_code != bifurcation || merged[11:8] != reversal) && (!new_rate[q] || !rate_kr[q])) begin
        cleared[q] = 1'b1;
      end
    end
    return cleared;
  endfunction

  // Let the lanes of the quads finish the block in hand and stop sending
  task automatic hold_transmit(input logic [3:0] quads);
    logic busy;
    for (int l = 0; l < LANE_COUNT; l++) begin
      tx_hold[l] = quads[l / LANES_PER_QUAD];
    end
    busy = 1'b1;
    for (int wait_cycles = 0; busy && wait_cycles < 64; wait_cycles++) begin
      @(posedge clk_core);
      busy = 1'b0;
      for (int l = 0; l < LANE_COUNT; l++) begin
        busy |= tx_hold[l] && tx_busy[l];
      end
    end
  endtask

  function automatic void release_transmit();
    for (int l = 0; l < LANE_COUNT; l++) begin
      tx_hold[l] = 1'b0;
    end
  endfunction

  // Apply the settings of a CONTROL value to the models
  function automatic void take_control(logic [31:0] merged);
    control_value = merged;
    rate_kr = merged[3:0];
    bifurcation = merged[6:4];
    reversal = merged[11:8];
  endfunction

  // Write CONTROL while traffic runs. The controller finishes its block on
  // the lanes that the write clears and waits for the clear before it
  // starts again from an EIEOS, as a controller does when it retrains. The
  // KR lines of quads that change to KR restart at the write.
  realtime     control_written = 0.0;

  task automatic write_control(input logic [31:0] value, input logic [3:0] strobes = 4'hF,
                               input int kr_lead = KR_LEAD_TRAFFIC);
    logic [31:0] merged;
    logic [3:0] cleared;
    logic [3:0] to_kr;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobes[b] ? value[8*b +: 8] : control_value[8*b +: 8];
    end
    merged &= 32'h0000_0F7F;
    cleared = control_clears(merged);
    to_kr = merged[3:0] & ~rate_kr;
    if (tx_enabled || tx_junk) begin
      hold_transmit(cleared);
    end
    restart_transmit(cleared);
    register_write(ADDR_CONTROL, value, RESP_OKAY, strobes);
    control_written = $realtime;
    take_control(merged);
    expect_clear(cleared, CLEAR_GRACE_CYCLES * core_period);
    if (to_kr != '0) begin
      kr_align(to_kr, kr_lead);
    end
    $display("%0.1f ns: CONTROL 0x%08h, lanes of quads %b cleared", $realtime, merged, cleared);
  endtask

  task automatic finish_control();
    if (tx_enabled || tx_junk) begin
      while ($realtime < control_written + CLEAR_GRACE_CYCLES * core_period) begin
        @(posedge clk_core);
      end
    end
    release_transmit();
  endtask

  task automatic set_control(input logic [31:0] value, input logic [3:0] strobes = 4'hF,
                             input int kr_lead = KR_LEAD_TRAFFIC);
    write_control(value, strobes, kr_lead);
    finish_control();
  endtask

  // Wait for every lane in the mask to deliver its first checked word
  task automatic wait_delivered(input logic [LANE_COUNT-1:0] lanes, input realtime timeout);
    realtime start;
    logic done;
    start = $realtime;
    done = 1'b0;
    while (!done && $realtime - start < timeout) begin
      repeat (8) @(posedge clk_core);
      done = 1'b1;
      for (int l = 0; l < LANE_COUNT; l++) begin
        if (lanes[l] && !rx_delivered[l]) begin
          done = 1'b0;
        end
      end
    end
    if (!done) begin
      for (int l = 0; l < LANE_COUNT; l++) begin
        if (lanes[l] && !rx_delivered[l]) begin
          report_error($sformatf("lane %0d delivered no word within %0.0f ns", l, timeout), "progress");
        end
      end
    end else begin
      $display("%0.1f ns: receive lanes %b delivering", $realtime, lanes);
    end
  endtask

  // Wait until the line has carried blocks of the current stream on every
  // transmit lane in the mask
  task automatic wait_transmit(input logic [LANE_COUNT-1:0] lanes, input int blocks, input realtime timeout);
    realtime start;
    logic done;
    start = $realtime;
    done = 1'b0;
    while (!done && $realtime - start < timeout) begin
      repeat (8) @(posedge clk_core);
      done = 1'b1;
      for (int l = 0; l < LANE_COUNT; l++) begin
        if (lanes[l] && tx_epoch_blocks[l] < blocks) begin
          done = 1'b0;
        end
      end
    end
    if (!done) begin
      for (int l = 0; l < LANE_COUNT; l++) begin
        if (lanes[l] && tx_epoch_blocks[l] < blocks) begin
          report_error($sformatf("transmit lane %0d: %0d blocks of stream %0d on the line within %0.0f ns",
                                 l, tx_epoch_blocks[l], tx_epoch[l], timeout), "progress");
        end
      end
    end else begin
      $display("%0.1f ns: transmit lanes %b sending", $realtime, lanes);
    end
  endtask

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  // Lanes of the quads in a mask
  function automatic logic [LANE_COUNT-1:0] quad_lanes(logic [3:0] quads);
    logic [LANE_COUNT-1:0] lanes;
    for (int l = 0; l < LANE_COUNT; l++) begin
      lanes[l] = quads[l / LANES_PER_QUAD];
    end
    return lanes;
  endfunction

  // Both resets from the start of the run, rst_core_n at its minimum length
  task automatic reset_all();
    core_reset_seen = 1'b1;
    first_access_edge = 0;
    rst_core_n = 1'b0;
    rst_pma_n = '0;
    repeat (4) @(posedge clk_core);
    checks_armed = 1'b1;
    repeat (12) @(posedge clk_core);
    #(0.1);
    rst_pma_n = '1;
    axi_scramble = 1'b0;
    @(negedge clk_core);
    #(0.05);
    rst_core_n = 1'b1;
    $display("%0.1f ns: resets released", $realtime);
  endtask

  // rst_core_n alone in mid-traffic. The words taken at the edge that
  // resets the core logic are dropped, and every lane then starts a new
  // transmit stream.
  task automatic pulse_core_reset(input int cycles);
    longint fall;
    realtime fall_time;
    $display("%0.1f ns: rst_core_n low for %0d core cycles", $realtime, cycles);
    for (int l = 0; l < LANE_COUNT; l++) begin
      tx_dropping[l] = 1'b1;
    end
    @(negedge clk_core);
    #(0.13);
    retire_transmit('1);
    fall = core_cycle;
    fall_time = $realtime;
    first_access_edge = 0;
    rst_core_n = 1'b0;
    expect_clear('1, 4000.0);
    while (core_cycle < fall + 2) begin
      @(posedge clk_core);
    end
    restart_transmit('1);
    take_control('0);
    for (int l = 0; l < LANE_COUNT; l++) begin
      tx_dropping[l] = 1'b0;
    end
    #(fall_time + cycles * core_period + 0.01 - $realtime);
    rst_core_n = 1'b1;
    expect_clear('1, CLEAR_GRACE_CYCLES * core_period);
  endtask

  // rst_pma_n alone in mid-traffic. The controller keeps offering words,
  // and every word taken before ready falls is dropped, on the quad's lanes
  // and on the other lanes of its link until their clear. It then stops,
  // waits until that clear has emptied the other quads' FIFOs, and starts a
  // new stream.
  localparam int DROP_WINDOW_CYCLES = 16;
  localparam int RESTART_PAUSE_CYCLES = 32;

  localparam int QUAD_HOLD_CYCLES = 160;

  task automatic pulse_quad_reset(input logic [3:0] quads, input int cycles);
    logic [3:0] cleared;
    longint fall;
    $display("%0.1f ns: rst_pma_n low on quads %b for %0d core cycles", $realtime, quads, cycles);
    cleared = '0;
    for (int q = 0; q < 4; q++) begin
      if (quads[q]) begin
        cleared |= link_quad_mask(bifurcation, q, rate_kr);
        quad_reset_fall[q] = core_cycle;
      end
    end
    fall = core_cycle;
    retire_transmit(cleared);
    for (int l = 0; l < LANE_COUNT; l++) begin
      tx_dropping[l] |= cleared[l / LANES_PER_QUAD];
    end
    expect_clear(cleared, 4000.0);
    rst_pma_n &= ~quads;
    #(cycles * core_period + 0.01);
    rst_pma_n |= quads;
    if ((quads & rate_kr) != '0) begin
      kr_align(quads & rate_kr, kr_reset_lead);
    end
    while (core_cycle < fall + DROP_WINDOW_CYCLES) begin
      @(posedge clk_core);
    end
    for (int l = 0; l < LANE_COUNT; l++) begin
      tx_stop[l] |= cleared[l / LANES_PER_QUAD];
    end
    while (core_cycle < fall + DROP_WINDOW_CYCLES + RESTART_PAUSE_CYCLES) begin
      @(posedge clk_core);
    end
    restart_transmit(cleared);
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (cleared[l / LANES_PER_QUAD]) begin
        tx_dropping[l] = 1'b0;
        tx_stop[l] = 1'b0;
      end
    end
    expect_clear(cleared, CLEAR_GRACE_CYCLES * core_period);
  endtask

  // Throughput over a window: words at the receive ports, and words that
  // start on the transmit lines, which leave at the line rate exactly
  task automatic measure_window(input realtime length, input realtime settle, output real rx_gbps,
                                output real tx_gbps);
    longint rx_total;
    longint tx_total;
    for (int l = 0; l < LANE_COUNT; l++) begin
      rx_window_words[l] = 0;
      tx_window_words[l] = 0;
    end
    window_start = $realtime;
    window_end = $realtime + length;
    window_open = 1'b1;
    #(length + settle);
    window_open = 1'b0;
    rx_total = 0;
    tx_total = 0;
    for (int l = 0; l < LANE_COUNT; l++) begin
      rx_total += rx_window_words[l];
      tx_total += tx_window_words[l];
    end
    rx_gbps = 64.0 * rx_total / length;
    tx_gbps = 64.0 * tx_total / length;
    $display("%0.1f ns: window of %0.1f ns, receive %0d words (%0.2f Gb/s), transmit %0d words (%0.2f Gb/s)",
             $realtime, length, rx_total, rx_gbps, tx_total, tx_gbps);
  endtask

  // Poll BLOCK_LOCK until the lanes in the mask are locked
  task automatic wait_locked(input logic [15:0] lanes, input realtime timeout);
    logic [31:0] data;
    logic [31:0] previous;
    realtime start;
    start = $realtime;
    data = '0;
    while ((data[15:0] & lanes) != lanes && $realtime - start < timeout) begin
      previous = data;
      register_read(ADDR_BLOCK_LOCK, data);
      if (data != previous) begin
        $display("%0.1f ns: BLOCK_LOCK 0x%04h", $realtime, data[15:0]);
      end
      if ((data[15:0] & lanes) != lanes) begin
        #(40.0);
      end
    end
    if ((data[15:0] & lanes) != lanes) begin
      report_error($sformatf("lanes 0x%04h not locked after %0.0f ns", lanes & ~data[15:0], timeout), "progress");
    end
  endtask

  // Restart the KR lines of quads right after a rate change or reset, so
  // that the first FEC block starts just after the lock hunt does
  task automatic kr_align(input logic [3:0] quads, input int lead_words);
    restart_kr_lines(quads, lead_words + kr_lead_shift);
  endtask

  function automatic void restart_kr_lines(input logic [3:0] quads, input int lead_words);
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (quads[l / LANES_PER_QUAD] && rate_kr[l / LANES_PER_QUAD]) begin
        kr_lead_words[l] = lead_words;
        line_restart[l] = 1'b1;
      end
    end
    $display("%0.1f ns: KR lines of quads %b restarted", $realtime, quads);
  endfunction

  task automatic wait_mid_block(input int lane);
    realtime end_time;
    end_time = fec_recent_end[lane];
    while ($realtime < end_time + 0.5 * FEC_PHY_WORDS * KR_PERIOD) begin
      @(posedge clk_core);
    end
  endtask

  // Receive and transmit lanes that cross a quad boundary at these settings
  function automatic logic [LANE_COUNT-1:0] crossing_lanes();
    logic [LANE_COUNT-1:0] lanes;
    for (int l = 0; l < LANE_COUNT; l++) begin
      lanes[l] = steer_lane(l, bifurcation, reversal, rate_kr) / LANES_PER_QUAD != l / LANES_PER_QUAD;
    end
    return lanes;
  endfunction

  // Workload: one x16 link at line rate in both directions
  task automatic run_workload();
    real rx_gbps;
    real tx_gbps;
    tx_eieos_interval = 64;
    tx_skp_interval = 0;
    reset_all();
    tx_enabled = 1'b1;
    wait_delivered('1, 1000.0);
    wait_transmit('1, 4, 1000.0);
    while ($realtime < lead_in_blocks * 8.125 + 100.0) begin
      @(posedge clk_core);
    end
    measure_window(100 * 8.125, 20.0, rx_gbps, tx_gbps);
    $display("FIGURE payload_gbps %0.1f", rx_gbps < tx_gbps ? rx_gbps : tx_gbps);
    if (rx_gbps < 250.0 || tx_gbps < 250.0) begin
      report_error("payload below 250 Gb/s at PCIe line rate");
    end
  endtask

  // Check the FEC counters of a lane against the blocks it delivered
  task automatic check_fec_counters(input int lane);
    logic [31:0] data;
    logic [31:0] later;
    int low;
    register_read(corrected_address(lane), data);
    low = fec_corrected[lane] - fec_corrected_parity[lane];
    if (data[31:16] !== '0 || data[15:0] < low || data[15:0] > fec_corrected[lane]) begin
      report_error($sformatf("FEC_CORRECTED_%0d reads %0d, expected %0d to %0d",
                             lane, data, low, fec_corrected[lane]), "register");
    end
    register_read(uncorrectable_address(lane), later);
    if (later !== fec_uncorrectable[lane]) begin
      report_error($sformatf("FEC_UNCORRECTABLE_%0d reads %0d, expected %0d", lane, later, fec_uncorrectable[lane]),
                   "register");
    end
    $display("lane %0d: %0d corrected (%0d in parity alone), %0d uncorrectable, counter %0d, first word after %0d cycles",
             lane, fec_corrected[lane], fec_corrected_parity[lane], fec_uncorrectable[lane], data[15:0],
             first_word_worst[lane]);
    if (fec_corrected[lane] == 0 || fec_uncorrectable[lane] == 0) begin
      report_error($sformatf("lane %0d saw no corrected or no uncorrectable block", lane));
    end
  endtask

  // KR with FEC errors on every lane, counter clears across their events,
  // a loss of FEC block lock on lane 13 and a reset of quad 1 at KR rate
  task automatic run_kr();
    real rx_gbps;
    real tx_gbps;
    logic [31:0] data [4];
    logic [31:0] later;
    logic [31:0] lock;
    realtime ended;
    for (int l = 0; l < LANE_COUNT; l++) begin
      skew_bits[l] = l;
    end
    reset_all();
    set_control(32'h0000_004F, 4'hF, KR_LEAD_IDLE);
    tx_enabled = 1'b1;
    wait_delivered('1, 3000.0);

    // Errors on every lane but 13, which takes eight bad blocks instead
    $display("%0.1f ns: injecting FEC errors, breaking lane 13", $realtime);
    inject_lanes = 16'hDFFF;
    inject_errors = 1'b1;
    kr_lead_words[13] = 3;
    break_count[13] = 8;
    break_first_block[13] = -1;
    measure_window(5 * FEC_PHY_WORDS * KR_PERIOD, 230.0, rx_gbps, tx_gbps);
    $display("FIGURE kr_payload_gbps %0.1f", rx_gbps < tx_gbps ? rx_gbps : tx_gbps);
    if (rx_gbps < 158.0 || tx_gbps < 158.0) begin
      report_error("payload below 158 Gb/s at KR line rate");
    end

    // Quad 1 resets while its lanes carry errored blocks; it comes back at
    // KR rate with a full switch and relocks
    inject_lanes = 16'h000F;
    inject_kind = 1;
    pulse_quad_reset(4'b0010, 3);

    // Lane 13 keeps FEC block lock through seven bad blocks and loses it
    // after the eighth
    while (break_end_time[13][6] == 0.0) begin
      @(posedge clk_core);
    end
    wait_until(break_end_time[13][6] + 60.0);
    register_read(ADDR_BLOCK_LOCK, lock);
    $display("%0.1f ns: BLOCK_LOCK 0x%04h after seven bad blocks on lane 13", $realtime, lock[15:0]);
    if (lock[13] !== 1'b1) begin
      report_error("lane 13 lost FEC block lock before its eighth bad block");
    end
    while (break_end_time[13][7] == 0.0) begin
      @(posedge clk_core);
    end
    wait_until(break_end_time[13][7] + 60.0);
    register_read(ADDR_BLOCK_LOCK, lock);
    $display("%0.1f ns: BLOCK_LOCK 0x%04h after eight bad blocks on lane 13", $realtime, lock[15:0]);
    if (lock[13] !== 1'b0) begin
      report_error("lane 13 kept FEC block lock through eight bad blocks");
    end

    // Counters of the lanes that neither break, reset nor clear
    $display("%0.1f ns: checking FEC counters", $realtime);
    for (int l = 8; l < LANE_COUNT; l++) begin
      if (l != 13) begin
        check_fec_counters(l);
      end
    end

    // Clear them by writing, whatever the strobes
    for (int l = 8; l < LANE_COUNT; l++) begin
      if (l != 13) begin
        register_write(corrected_address(l), 32'hFFFF_FFFF, RESP_OKAY, 4'(l));
        register_write(uncorrectable_address(l), 32'h0, RESP_OKAY, 4'(~l));
      end
    end
    for (int l = 8; l < LANE_COUNT; l++) begin
      if (l != 13) begin
        register_expect(corrected_address(l), 32'd0);
        register_expect(uncorrectable_address(l), 32'd0);
      end
    end

    // Lane 13 delivers its eighth bad block whole, then hunts. Its
    // descrambler runs on across the bad blocks, which the checker follows.
    wait_until(break_end_time[13][7] + 250.0);
    expect_lane_hunt(13, 3000.0);

    // Clear the counters of lanes 0 to 3 at steps across their events
    ended = fec_recent_end[0];
    while (fec_recent_end[0] == ended) begin
      @(posedge clk_core);
    end
    ended = fec_recent_end[0];
    for (int l = 0; l < 4; l++) begin
      while ($realtime < ended + 60.0 + 20.0 * l) begin
        @(posedge clk_core);
      end
      register_write(corrected_address(l), 32'd0);
      register_read(corrected_address(l), data[l]);
    end
    #(2 * FEC_PHY_WORDS * KR_PERIOD);
    for (int l = 0; l < 4; l++) begin
      register_read(corrected_address(l), later);
      $display("%0.1f ns: lane %0d counter cleared %0.1f ns after a block end reads %0d, then %0d two blocks later",
               $realtime, l, 60.0 + 20.0 * l, data[l], later);
      if (data[l] > 1 || later < data[l] + 1 || later > data[l] + 3) begin
        report_error($sformatf("FEC_CORRECTED_%0d reads %0d after a clear and %0d two blocks later", l, data[l], later),
                     "register");
      end
    end
    inject_errors = 1'b0;

    // Lane 13 and quad 1 relock
    wait_delivered(16'h20F0, 2000.0);

    // Quad 1's lines restarted together, so after the relock every lane of
    // the quad starts on the same FEC block, the one after the fourth good
    // block
    $display("%0.1f ns: quad 1 lanes relocked, first FEC blocks %0d %0d %0d %0d", $realtime,
             rx_first_fec_block[4], rx_first_fec_block[5], rx_first_fec_block[6], rx_first_fec_block[7]);
    for (int l = 5; l < 8; l++) begin
      if (rx_first_fec_block[l] != rx_first_fec_block[4]) begin
        report_error($sformatf("lane %0d starts on FEC block %0d after the quad reset, lane 4 on block %0d", l,
                               rx_first_fec_block[l], rx_first_fec_block[4]), "receive data");
      end
    end
    register_read(ADDR_STATUS, data[0]);
    register_read(ADDR_BLOCK_LOCK, data[1]);
    $display("%0.1f ns: STATUS 0x%08h, BLOCK_LOCK 0x%04h", $realtime, data[0], data[1][15:0]);
    wait_transmit('1, 64, 1000.0);
  endtask

  // Bifurcation codes and lane reversal in both directions, changed while
  // traffic runs. Reversed x8 and x16 links carry every lane across a quad
  // boundary on the half-width buses.
  task automatic run_steering();
    logic [31:0] settings [5];
    logic [LANE_COUNT-1:0] crossing;
    int bursts_before [LANE_COUNT];
    pcie_phase = '{0.0, 0.23, 0.41, 0.12};
    skp_interval = 8;
    eieos_interval = 32;
    tx_eieos_interval = 16;
    for (int l = 0; l < LANE_COUNT; l++) begin
      skew_bits[l] = (l * 37) % 130;
    end
    settings = '{32'h0000_0100, 32'h0000_0510, 32'h0000_0920, 32'h0000_0330, 32'h0000_0A40};
    reset_all();
    tx_enabled = 1'b1;
    wait_delivered('1, 1000.0);
    for (int i = 0; i < 5; i++) begin
      set_control(settings[i]);
      crossing = crossing_lanes();
      for (int l = 0; l < LANE_COUNT; l++) begin
        bursts_before[l] = tx_ready_bursts[l];
      end
      wait_delivered('1, 1000.0);
      wait_transmit('1, 8, 1000.0);
      #(100.0);
      for (int l = 0; l < LANE_COUNT; l++) begin
        if (crossing[l] && tx_ready_bursts[l] == bursts_before[l]) begin
          report_error($sformatf("transmit lane %0d crosses a quad but took no eight words at the full rate", l),
                       "coverage");
        end
      end
      $display("%0.1f ns: lanes %b cross a quad boundary", $realtime, crossing);

    end
    register_expect(ADDR_STATUS, 32'h0000_0F00, 32'h0000_0FFF);
  endtask

  // SKP ordered sets of every length on the lanes of x8 links
  task automatic run_skp();
    skp_interval = 4;
    eieos_interval = 64;
    skp_length_rotate = 1'b1;
    for (int l = 0; l < LANE_COUNT; l++) begin
      skp_lengths[l] = l % 5;
    end
    reset_all();
    set_control(32'h0000_0010);
    tx_enabled = 1'b1;
    wait_delivered('1, 1000.0);
    wait_transmit('1, 4, 1000.0);
    #(500.0);
    register_expect(ADDR_STATUS, 32'h0000_0500, 32'h0000_0FFF);
  endtask

  // Lane-to-lane skew across two block periods on an x16 link
  task automatic run_skew();
    skp_interval = 16;
    eieos_interval = 64;
    for (int l = 0; l < LANE_COUNT; l++) begin
      skew_bits[l] = (l * 139) % 260;
    end
    reset_all();
    tx_enabled = 1'b1;
    wait_delivered('1, 1000.0);
    wait_transmit('1, 4, 1000.0);
    #(500.0);
  endtask

  // A reversed x16 link, which has the longest ready loop, with its PHY
  // word clocks slowed to 6 ns under traffic. Each transmit FIFO then
  // refills to its last entry whenever the line has taken six words, six
  // entries on each time. Halfway through, every lane passes one ready in
  // the middle of a refill, which ends a word short and moves the full FIFO
  // onto the entries of the other parity. A ready passed at the start of a
  // refill would only make the refill one ready longer.
  localparam real SLOW_PCIE_PERIOD = 6.0;
  localparam real SLOW_STRETCH = 1500.0;

  task automatic run_slow_line();
    int sent_before [LANE_COUNT];
    int words_before [LANE_COUNT];
    int expected;
    pcie_phase = '{0.0, 0.23, 0.41, 0.12};
    skp_interval = 8;
    eieos_interval = 32;
    tx_eieos_interval = 16;
    reset_all();
    set_control(32'h0000_0100);
    tx_enabled = 1'b1;
    wait_delivered('1, 1000.0);
    wait_transmit('1, 4, 1000.0);

    // Slow every quad at one edge of the phase grid
    for (int l = 0; l < LANE_COUNT; l++) begin
      sent_before[l] = tx_epoch_blocks[l];
      words_before[l] = rx_words[l];
    end
    pcie_period_from = $realtime;
    pcie_period = SLOW_PCIE_PERIOD;
    $display("%0.1f ns: PCIe word clocks slowed to %0.1f ns", $realtime, SLOW_PCIE_PERIOD);
    #(SLOW_STRETCH);

    // Let one ready go by on every lane
    for (int l = 0; l < LANE_COUNT; l++) begin
      tx_pass[l] = 1;
    end
    $display("%0.1f ns: every lane lets one ready pass", $realtime);
    #(SLOW_STRETCH);

    // Check both directions at the slow rate
    expected = int'(2.0 * SLOW_STRETCH / (8.125 * SLOW_PCIE_PERIOD)) - 4;
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (tx_pass[l] != 0) begin
        report_error($sformatf("transmit lane %0d passed no ready in %0.0f ns", l, SLOW_STRETCH), "progress");
      end
      if (tx_epoch_blocks[l] - sent_before[l] < expected) begin
        report_error($sformatf("transmit lane %0d: %0d blocks on the slow line, expected %0d at least", l,
                               tx_epoch_blocks[l] - sent_before[l], expected), "progress");
      end
      if (rx_words[l] == words_before[l]) begin
        report_error($sformatf("lane %0d delivered nothing on the slow line", l), "progress");
      end
    end
    $display("%0.1f ns: lanes %b cross a quad boundary, lane 0 sent %0d blocks on the slow line", $realtime,
             crossing_lanes(), tx_epoch_blocks[0] - sent_before[0]);
  endtask

  // Quad 1 switches rate under traffic while the other quads carry on
  task automatic measure_switch(input logic [31:0] value, input string target);
    logic [31:0] data;
    realtime read_time;
    realtime started;
    realtime took;
    logic seen_busy;
    started = $realtime;
    register_read(ADDR_STATUS, data);
    read_time = $realtime - started;
    write_control(value);
    seen_busy = 1'b0;
    data = 32'h0000_0020;
    while (data[5] && $realtime - control_written < 2000.0) begin
      register_read(ADDR_STATUS, data);
      seen_busy |= data[5];
    end
    took = $realtime - control_written;
    $display("%0.1f ns: switch of quad 1 to %s finished %0.1f ns after the write, register read takes %0.1f ns",
             $realtime, target, took, read_time);
    finish_control();
    if (!seen_busy) begin
      report_error("STATUS never showed quad 1 busy during its switch");
    end
    if (took > 100.0 * KR_PERIOD + 2.0 * read_time) begin
      report_error($sformatf("switch of quad 1 took %0.1f ns, more than 100 pma_kr cycles and the read latency",
                             took));
    end
    if (data[1] !== value[1]) begin
      report_error($sformatf("STATUS rate of quad 1 is %b after the switch", data[1]));
    end
  endtask

  // Poll STATUS until the quads in the mask are neither switching nor in
  // reset, and check the rate that each one ends at
  task automatic wait_switch_end(input logic [3:0] quads, input realtime since, input string what,
                                 output realtime took);
    logic [31:0] data;
    realtime started;
    realtime read_time;
    started = $realtime;
    register_read(ADDR_STATUS, data);
    read_time = $realtime - started;
    while ((data[7:4] & quads) != '0 && $realtime - since < 2000.0) begin
      register_read(ADDR_STATUS, data);
    end
    took = $realtime - since;
    $display("%0.1f ns: %s: quads %b idle %0.1f ns later, STATUS 0x%03h", $realtime, what, quads, took,
             data[11:0]);
    if ((data[7:4] & quads) != '0) begin
      report_error($sformatf("%s: STATUS still shows quads %b busy", what, data[7:4] & quads));
    end
    if (took > 100.0 * KR_PERIOD + 2.0 * read_time) begin
      report_error($sformatf("%s: switch ended %0.1f ns later, more than 100 pma_kr cycles and the read latency",
                             what, took));
    end
    if ((data[3:0] & quads) !== (rate_kr & quads)) begin
      report_error($sformatf("%s: STATUS rate %b on quads %b, CONTROL holds %b", what, data[3:0] & quads, quads,
                             rate_kr & quads));
    end
  endtask

  task automatic run_rate_switch();
    int words_before [LANE_COUNT];
    realtime took;
    pcie_phase = '{0.0, 0.31, 0.57, 0.19};
    kr_phase = '{0.0, 0.47, 0.0, 0.0};
    skp_interval = 8;
    eieos_interval = 16;
    reset_all();
    set_control(32'h0000_0031, 4'hF, KR_LEAD_IDLE);
    tx_enabled = 1'b1;
    wait_delivered(16'hFFF0, 1000.0);

    // Quad 1 to KR while quad 0 hunts at KR and the others run PCIe
    measure_switch(32'h0000_0033, "KR");
    wait_delivered('1, 3000.0);
    for (int l = 0; l < LANE_COUNT; l++) begin
      words_before[l] = rx_words[l];
    end

    // Back to PCIe in the middle of an FEC block
    wait_mid_block(4);
    measure_switch(32'h0000_0031, "PCIe");
    wait_delivered(16'h00F0, 1000.0);
    wait_transmit('1, 8, 1000.0);
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (rx_words[l] == words_before[l]) begin
        report_error($sformatf("lane %0d delivered nothing during the switches", l));
      end
    end

    // Quad 1 to KR and straight back while the first switch runs
    write_control(32'h0000_0033);
    write_control(32'h0000_0031);
    $display("%0.1f ns: second rate change of quad 1 written", $realtime);
    wait_switch_end(4'b0010, control_written, "second rate change during a switch", took);
    finish_control();
    wait_delivered(16'h00F0, 1000.0);

    // Quad 1 to KR, then back to PCIe by a write while rst_pma_n holds
    // it. The switch to the new rate starts when the reset ends.
    set_control(32'h0000_0033);
    wait_switch_end(4'b0010, control_written, "rate change before rst_pma_n", took);
    fork
      pulse_quad_reset(4'b0010, QUAD_HOLD_CYCLES);
      begin
        repeat (8) @(posedge clk_core);
        write_control(32'h0000_0031);
        $display("%0.1f ns: rate change of quad 1 written during its rst_pma_n", $realtime);
        if (rst_pma_n[1] !== 1'b0) begin
          report_error("the CONTROL write of quad 1 ended after its rst_pma_n");
        end
        finish_control();
      end
    join
    wait_switch_end(4'b0010, $realtime, "rate change during rst_pma_n", took);
    wait_delivered(16'h00F0, 1000.0);

    // rst_core_n while quad 1 switches to KR
    write_control(32'h0000_0033);
    repeat (12) @(posedge clk_core);
    pulse_core_reset(16);
    release_transmit();
    register_expect(ADDR_CONTROL, 32'd0);
    wait_switch_end(4'b1111, $realtime, "rst_core_n during a switch", took);
    wait_delivered('1, 1000.0);
    wait_transmit('1, 4, 1000.0);
  endtask

`ifdef HANKORA_RATE_MONITOR
  // Quad 1 switches to KR and back while all sixteen lanes carry traffic at
  // line rate on four x4 links, so that no other quad shares its clear. The
  // PHY clocks start at phases drawn from the seed, and each write comes at
  // a drawn moment, the one back to PCIe inside an FEC block.
  localparam logic [3:0] TRAFFIC_QUADS = 4'b1101;

  function automatic int monitor_errors();
    return u_rate_monitor_0.reported + u_rate_monitor_1.reported + u_rate_monitor_2.reported +
           u_rate_monitor_3.reported;
  endfunction

  task automatic run_rate_switch_traffic();
    int received_before [LANE_COUNT];
    int sent_before [LANE_COUNT];
    int received;
    int sent;
    int errors_before;
    realtime block_start;
    realtime write_at;
    real block_time;
    real word_in_block;
    void'($urandom(seed));
    for (int q = 0; q < 4; q++) begin
      pcie_phase[q] = ($urandom % 1000) / 1000.0;
      kr_phase[q] = ($urandom % 1551) / 1000.0;
    end
    $display("PHY clock phases: pma_pcie %0.3f %0.3f %0.3f %0.3f ns, pma_kr %0.3f %0.3f %0.3f %0.3f ns",
             pcie_phase[0], pcie_phase[1], pcie_phase[2], pcie_phase[3],
             kr_phase[0], kr_phase[1], kr_phase[2], kr_phase[3]);
    skp_interval = 8;
    eieos_interval = 16;
    tx_eieos_interval = 64;
    tx_skp_interval = 0;
    reset_all();
    rate_monitor_armed = 1'b1;
    set_control(32'h0000_0040);
    tx_enabled = 1'b1;
    wait_delivered('1, 1000.0);
    wait_transmit('1, 4, 1000.0);

    // Count the other quads from here
    errors_before = errors - monitor_errors();
    for (int l = 0; l < LANE_COUNT; l++) begin
      received_before[l] = rx_words[l];
      sent_before[l] = tx_blocks_seen[l];
    end

    // Quad 1 to KR at a drawn moment
    #(($urandom % 8125) / 1000.0);
    measure_switch(32'h0000_0042, "KR");
    wait_delivered(16'h00F0, 3000.0);
    wait_transmit(16'h00F0, 32, 3000.0);

    // Back to PCIe between a quarter and three quarters into an FEC block
    block_time = FEC_PHY_WORDS * KR_PERIOD;
    block_start = fec_recent_end[4];
    while (fec_recent_end[4] == block_start) begin
      @(posedge clk_core);
    end
    block_start = fec_recent_end[4];
    wait_until(block_start + block_time * (0.25 + ($urandom % 500) / 1000.0));
    write_at = $realtime;
    measure_switch(32'h0000_0040, "PCIe");
    word_in_block = (u_rate_monitor_1.written_at - block_start) / KR_PERIOD;
    $display("%0.1f ns: the write back to PCIe started at %0.1f ns and was taken at PHY word %0.1f of %0d of the FEC block",
             $realtime, write_at, word_in_block, FEC_PHY_WORDS);
    if (word_in_block < 0.1 * FEC_PHY_WORDS || word_in_block > 0.9 * FEC_PHY_WORDS) begin
      report_error($sformatf("the write back to PCIe was taken at PHY word %0.1f, not inside the FEC block",
                             word_in_block));
    end
    wait_delivered(16'h00F0, 1000.0);
    wait_transmit('1, 8, 1000.0);

    // Figures of the quads that kept running, and of the rate clocks
    for (int q = 0; q < 4; q++) begin
      if (TRAFFIC_QUADS[q]) begin
        received = 0;
        sent = 0;
        for (int l = LANES_PER_QUAD * q; l < LANES_PER_QUAD * (q + 1); l++) begin
          received += rx_words[l] - received_before[l];
          sent += tx_blocks_seen[l] - sent_before[l];
          if (rx_words[l] == received_before[l] || tx_blocks_seen[l] == sent_before[l]) begin
            report_error($sformatf("lane %0d carried no traffic across the switches of quad 1", l));
          end
        end
        $display("quad %0d: %0d words received and %0d blocks sent across the switches of quad 1, each checked against the model",
                 q, received, sent);
      end
    end
    $display("%0d errors of the lane checks across the switches of quad 1, on any lane",
             errors - monitor_errors() - errors_before);
    u_rate_monitor_0.report();
    u_rate_monitor_1.report();
    u_rate_monitor_2.report();
    u_rate_monitor_3.report();
    if (u_rate_monitor_1.switches != 2) begin
      report_error($sformatf("the monitor timed %0d switches of quad 1, not 2", u_rate_monitor_1.switches),
                   "rate switch time");
    end
  endtask
`endif

  // Registers, responses and collisions on the register port
  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic same_cycle;
    logic [11:0] unmapped [8];
    reset_all();
    register_expect(ADDR_ID, ID_VALUE);
    $display("%0.1f ns: first read accepted at clk_cfg edge %0d after the reset", $realtime, first_access_edge);
    if (first_access_edge < 4 || first_access_edge > 5) begin
      report_error($sformatf("first register access taken at clk_cfg edge %0d after the reset, not 4 or 5",
                             first_access_edge));
    end

    // Reset values and read-only registers
    register_expect(ADDR_CONTROL, 32'd0);
    for (int l = 0; l < LANE_COUNT; l++) begin
      register_expect(corrected_address(l), 32'd0);
      register_expect(uncorrectable_address(l), 32'd0);
    end
    register_write(ADDR_ID, 32'h1234_5678);
    register_expect(ADDR_ID, ID_VALUE);
    register_write(ADDR_STATUS, 32'hFFFF_FFFF);
    register_write(ADDR_BLOCK_LOCK, 32'hFFFF_FFFF);

    // Fields and unlisted bits of CONTROL
    set_control(32'hFFFF_FA40);
    register_expect(ADDR_CONTROL, 32'h0000_0A40);

    // Byte strobes on CONTROL
    set_control(32'h0000_0532, 4'b0001);
    register_expect(ADDR_CONTROL, 32'h0000_0A32);
    set_control(32'h0000_0C00, 4'b0010);
    register_expect(ADDR_CONTROL, 32'h0000_0C32);
    set_control(32'hFFFF_FFFF, 4'b1100);
    register_expect(ADDR_CONTROL, 32'h0000_0C32);

    // Write and read CONTROL with both requests in one cycle
    set_control(32'h0000_0040);
    restart_transmit(4'b1111);
    u_axi.write_and_read(ADDR_CONTROL, 32'h0000_0E40, 4'hF, write_response, data, read_response, same_cycle);
    take_control(32'h0000_0E40);
    expect_clear(4'b1111, CLEAR_GRACE_CYCLES * core_period);
    $display("%0.1f ns: write and read of CONTROL accepted in %s cycles, read 0x%08h", $realtime,
             same_cycle ? "the same" : "different", data);
    if (write_response !== RESP_OKAY || read_response !== RESP_OKAY) begin
      report_error("write and read of CONTROL did not complete with OKAY");
    end
    if (same_cycle && data !== 32'h0000_0E40) begin
      report_error($sformatf("read in the cycle of the write returned 0x%08h, not the written value", data));
    end
    if (!same_cycle) begin
      report_error("the register port never accepted a write and a read in the same cycle");
    end

    // Unmapped addresses complete with SLVERR and change nothing
    unmapped = '{12'h010, 12'h014, 12'h03C, 12'h0C0, 12'h100, 12'h400, 12'h800, 12'hFFC};
    for (int i = 0; i < 8; i++) begin
      register_write(unmapped[i], 32'hFFFF_FFFF, RESP_SLVERR);
      register_read(unmapped[i], data, RESP_SLVERR);
    end
    register_expect(ADDR_CONTROL, 32'h0000_0E40);

    // STATUS and BLOCK_LOCK with traffic on four reversed x4 links
    tx_enabled = 1'b1;
    skp_interval = 8;
    eieos_interval = 32;
    wait_delivered('1, 1000.0);
    wait_transmit('1, 4, 1000.0);
    register_expect(ADDR_STATUS, 32'h0000_0F00, 32'h0000_0FFF);
    register_expect(ADDR_BLOCK_LOCK, 32'h0000_FFFF);
  endtask

  // Blocks split by a lane clear. Logical lane 6 takes the start word of
  // an ordered-set block, which leaves the line unscrambled, and keeps its
  // second word until the clear has closed its ready. The other lanes of
  // the cleared quads finish their blocks and wait. All of them then start
  // again from an EIEOS, lane 6 after it has offered the held word first.
  // The monitor below finds the EIEOS on each line by its bit pattern, so
  // the check does not depend on the scrambler.
  localparam int SPLIT_LANE = 6;
  localparam int SPLIT_PASS_READIES = 10;
  localparam int SPLIT_CLEAR_CYCLES = 6;

  logic [193:0] split_line [LANE_COUNT];
  realtime      split_eieos_at [LANE_COUNT];
  logic         split_watching = 1'b0;
  logic [63:0]  split_first = '0;
  logic [63:0]  split_second = '0;
  int           split_rounds = 0;

  // Watch the transmit lines of a quad for the first EIEOS and for either
  // word of the split block, at every bit offset
  task automatic watch_split_quad(input int quad);
    logic [129:0] eieos_line;
    eieos_line = pcie_line_block(HEADER_ORDERED, eieos_payload());
    forever begin
      @(negedge pma_pcie[quad]);
      if (split_watching) begin
        for (int p = LANES_PER_QUAD * quad; p < LANES_PER_QUAD * (quad + 1); p++) begin
          split_line[p] = {phy_tx[p], split_line[p][193:16]};
          for (int k = 49; k <= 64; k++) begin
            if (split_eieos_at[p] < 0.0 && split_line[p][k +: 130] == eieos_line) begin
              split_eieos_at[p] = $realtime;
            end
          end
          for (int k = 115; k <= 130; k++) begin
            if (split_line[p][k +: 64] == split_first || split_line[p][k +: 64] == split_second) begin
              report_error($sformatf("physical lane %0d sends the %s word of the block split by the clear", p,
                                     split_line[p][k +: 64] == split_first ? "first" : "second"),
                           "split block on the line");
            end
          end
        end
      end
    end
  endtask

  // Let every lane pass one ready in each run of readies of this length
  task automatic pass_readies(input int period);
    int seen [LANE_COUNT];
    for (int l = 0; l < LANE_COUNT; l++) begin
      seen[l] = 0;
    end
    forever begin
      @(negedge clk_core);
      for (int l = 0; l < LANE_COUNT; l++) begin
        if (tx_ready[l] === 1'b1) begin
          seen[l]++;
          if (seen[l] % period == 0) begin
            tx_pass[l] = 1;
          end
        end
      end
    end
  endtask

  // One clear that splits a block on lane 6, by a CONTROL write of value,
  // or by rst_pma_n of reset_quad when that is 0 or more
  task automatic split_round(input string cause, input logic [31:0] value, input int reset_quad);
    logic [31:0] merged;
    logic [3:0] cleared;
    logic busy;
    int low_cycles [LANE_COUNT];
    logic closed;
    int first;
    int lanes;
    int physical;
    int own_physical;
    realtime started;
    realtime earliest;
    logic complete;
    split_rounds++;
    $display("%0.1f ns: split round %0d, %s", $realtime, split_rounds, cause);

    // Quads that the clear reaches
    if (reset_quad < 0) begin
      merged = value & 32'h0000_0F7F;
      cleared = control_clears(merged);
    end else begin
      merged = control_value;
      cleared = link_quad_mask(bifurcation, reset_quad, rate_kr);
    end

    // Hold the other lanes of those quads at a block boundary
    for (int l = 0; l < LANE_COUNT; l++) begin
      tx_hold[l] = cleared[l / LANES_PER_QUAD] && l != SPLIT_LANE;
    end
    busy = 1'b1;
    for (int wait_cycles = 0; busy && wait_cycles < 64; wait_cycles++) begin
      @(posedge clk_core);
      busy = 1'b0;
      for (int l = 0; l < LANE_COUNT; l++) begin
        busy |= tx_hold[l] && tx_busy[l];
      end
    end

    // Lane 6 takes the start word and keeps the second. Symbol 0 of the
    // block names no ordered set that the scrambler rules single out.
    split_first = mix64(64'(split_rounds) * 2);
    split_first[7:0] = 8'h4B;
    split_second = mix64(64'(split_rounds) * 2 + 1);
    g_lane[SPLIT_LANE].u_core.split_first = split_first;
    g_lane[SPLIT_LANE].u_core.split_second = split_second;
    g_lane[SPLIT_LANE].u_core.split_armed = 1'b1;
    started = $realtime;
    while (!g_lane[SPLIT_LANE].u_core.split_held && $realtime - started < 200.0) begin
      @(posedge clk_core);
    end
    if (!g_lane[SPLIT_LANE].u_core.split_held) begin
      report_error("lane 6 did not take the start word of the split block", "progress");
    end

    // Start the clear and watch the lines from here
    for (int p = 0; p < LANE_COUNT; p++) begin
      split_line[p] = '0;
      split_eieos_at[p] = -1.0;
    end
    split_watching = 1'b1;
    restart_transmit(cleared);
    fork
      begin
        if (reset_quad < 0) begin
          register_write(ADDR_CONTROL, value);
          control_written = $realtime;
          take_control(merged);
          expect_clear(cleared, CLEAR_GRACE_CYCLES * core_period);
        end else begin
          quad_reset_fall[reset_quad] = core_cycle;
          expect_clear(cleared, 4000.0);
          rst_pma_n[reset_quad] = 1'b0;
          #(3 * core_period + 0.01);
          rst_pma_n[reset_quad] = 1'b1;
        end
      end

      // Release the held word and the other lanes once the clear has kept
      // the ready of every cleared lane low for six cycles. The lanes of a
      // reset quad close first, so an earlier release would split blocks
      // on the other quads of the link as well.
      begin
        for (int l = 0; l < LANE_COUNT; l++) begin
          low_cycles[l] = 0;
        end
        closed = 1'b0;
        while (!closed && $realtime - started < 1000.0) begin
          @(negedge clk_core);
          closed = 1'b1;
          for (int l = 0; l < LANE_COUNT; l++) begin
            if (low_cycles[l] < SPLIT_CLEAR_CYCLES) begin
              low_cycles[l] = (tx_ready[l] === 1'b1) ? 0 : low_cycles[l] + 1;
            end
            closed &= low_cycles[l] >= SPLIT_CLEAR_CYCLES || !cleared[l / LANES_PER_QUAD];
          end
        end
        if (!closed) begin
          report_error("the ready of a cleared lane never stayed low for the clear", "progress");
        end
        g_lane[SPLIT_LANE].u_core.split_release = 1'b1;
        release_transmit();
        $display("%0.1f ns: lane 6 offers the held word at its next ready", $realtime);
      end
    join
    if (reset_quad >= 0) begin
      repeat (48) @(posedge clk_core);
      expect_clear(cleared, CLEAR_GRACE_CYCLES * core_period);
    end

    // Wait for the first block on every line of the link
    first = first_lane_of_link(SPLIT_LANE);
    lanes = link_lane_count(SPLIT_LANE);
    own_physical = steer_lane(SPLIT_LANE, bifurcation, reversal, rate_kr);
    complete = 1'b0;
    started = $realtime;
    while (!complete && $realtime - started < 1000.0) begin
      @(posedge clk_core);
      complete = 1'b1;
      for (int l = first; l < first + lanes; l++) begin
        complete &= split_eieos_at[steer_lane(l, bifurcation, reversal, rate_kr)] >= 0.0;
      end
    end
    wait_transmit(quad_lanes(cleared), 8, 1000.0);
    split_watching = 1'b0;
    if (g_lane[SPLIT_LANE].u_core.split_held) begin
      report_error("lane 6 never took the held second word", "progress");
      g_lane[SPLIT_LANE].u_core.split_held = 1'b0;
      g_lane[SPLIT_LANE].u_core.split_release = 1'b0;
    end

    // Every lane of the link sends its first EIEOS within one PHY word
    earliest = 1.0e9;
    for (int l = first; l < first + lanes; l++) begin
      physical = steer_lane(l, bifurcation, reversal, rate_kr);
      if (split_eieos_at[physical] < 0.0) begin
        report_error($sformatf("transmit lane %0d (physical %0d) sent no EIEOS after the clear", l, physical),
                     "split alignment");
      end else if (split_eieos_at[physical] < earliest) begin
        earliest = split_eieos_at[physical];
      end
    end
    for (int l = first; l < first + lanes; l++) begin
      physical = steer_lane(l, bifurcation, reversal, rate_kr);
      if (split_eieos_at[physical] >= 0.0 && split_eieos_at[physical] - earliest > pcie_period + 0.01) begin
        report_error($sformatf("transmit lane %0d (physical %0d) sends its first EIEOS %0.3f ns after the first lane of its link, %0.1f PHY words",
                               l, physical, split_eieos_at[physical] - earliest,
                               (split_eieos_at[physical] - earliest) / pcie_period), "split alignment");
      end
    end
    $display("%0.1f ns: first EIEOS of lane 6 (physical %0d) %0.3f ns after the first lane of its x%0d link",
             $realtime, own_physical, split_eieos_at[own_physical] - earliest, lanes);
    wait_delivered('1, 1000.0);
  endtask

  task automatic run_clear_split();
    tx_eieos_interval = 256;
    skp_interval = 8;
    eieos_interval = 16;
    reset_all();
    tx_enabled = 1'b1;
    fork
      pass_readies(SPLIT_PASS_READIES);
      watch_split_quad(0);
      watch_split_quad(1);
      watch_split_quad(2);
      watch_split_quad(3);
    join_none
    wait_delivered('1, 1000.0);
    wait_transmit('1, 4, 1000.0);
    split_round("reversal write on the x16 link", 32'h0000_0100, -1);
    split_round("rst_pma_n_2 on the x16 link", 32'd0, 2);
    set_control(32'h0000_0010);
    wait_delivered('1, 1000.0);
    wait_transmit('1, 4, 1000.0);
    split_round("reversal write on the x8 links", 32'h0000_0110, -1);
    split_round("rst_pma_n_0 on the x8 link of quads 0 and 1", 32'd0, 0);
  endtask

  // STATUS right after the write response of a rate change. Quad 1 of four
  // x4 links switches to KR and back, and the read address is taken at the
  // first to fourth clk_cfg edge after the edge that took the response.
  localparam int STATUS_GAPS = 4;

  task automatic status_after_write(input logic [31:0] value, input int gap);
    logic [31:0] merged;
    logic [3:0] cleared;
    logic [3:0] to_kr;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    int read_edge;
    longint responses;
    merged = value & 32'h0000_0F7F;
    cleared = control_clears(merged);
    to_kr = merged[3:0] & ~rate_kr;
    hold_transmit(cleared);
    restart_transmit(cleared);
    responses = u_axi.write_responses;
    fork
      u_axi.write_then_read(ADDR_CONTROL, value, 4'hF, ADDR_STATUS, gap, write_response, data, read_response,
                            read_edge);
      begin
        wait (u_axi.write_responses != responses);
        control_written = $realtime;
        take_control(merged);
        expect_clear(cleared, CLEAR_GRACE_CYCLES * core_period);
        if (to_kr != '0) begin
          kr_align(to_kr, KR_LEAD_TRAFFIC);
        end
      end
    join
    $display("%0.1f ns: CONTROL 0x%08h, STATUS taken at clk_cfg edge %0d after the write response reads 0x%03h",
             $realtime, merged, read_edge, data[11:0]);
    if (write_response !== RESP_OKAY || read_response !== RESP_OKAY) begin
      report_error($sformatf("write of CONTROL or read of STATUS answered %b and %b", write_response, read_response),
                   "register");
    end
    if (data[5] !== 1'b1 && data[1] !== merged[1]) begin
      report_error($sformatf("STATUS 0x%03h at clk_cfg edge %0d after the write of CONTROL 0x%03h shows quad 1 neither switching nor at its new rate",
                             data[11:0], read_edge, merged[11:0]), "status after rate write");
    end
    if (gap == 0 && read_edge != 1) begin
      report_error($sformatf("STATUS read address taken at clk_cfg edge %0d after the write response, not 1",
                             read_edge), "coverage");
    end
  endtask

  task automatic run_status_rate();
    realtime took;
    skp_interval = 8;
    eieos_interval = 16;
    reset_all();
    set_control(32'h0000_0040);
    tx_enabled = 1'b1;
    wait_delivered('1, 1000.0);
    wait_transmit('1, 4, 1000.0);
    for (int gap = 0; gap < STATUS_GAPS; gap++) begin
      status_after_write(32'h0000_0042, gap);
      wait_switch_end(4'b0010, control_written, "switch of quad 1 to KR", took);
      finish_control();
      status_after_write(32'h0000_0040, gap);
      wait_switch_end(4'b0010, control_written, "switch of quad 1 to PCIe", took);
      finish_control();
    end
    wait_delivered('1, 1000.0);
    wait_transmit('1, 4, 1000.0);
  endtask

  // rst_core_n falling at a given moment, with the bookkeeping of
  // pulse_core_reset. The release follows from reset_rise.
  realtime     entry_fall_time = 0.0;

  task automatic reset_fall();
    for (int l = 0; l < LANE_COUNT; l++) begin
      tx_dropping[l] = 1'b1;
    end
    retire_transmit('1);
    entry_fall_time = $realtime;
    first_access_edge = 0;
    rst_core_n = 1'b0;
    expect_clear('1, 4000.0);
  endtask

  task automatic reset_rise(input int cycles);
    repeat (2) @(posedge clk_core);
    restart_transmit('1);
    take_control('0);
    for (int l = 0; l < LANE_COUNT; l++) begin
      tx_dropping[l] = 1'b0;
    end
    #(entry_fall_time + cycles * core_period + 0.01 - $realtime);
    rst_core_n = 1'b1;
    expect_clear('1, CLEAR_GRACE_CYCLES * core_period);
  endtask

  // Responses waiting on the register port when rst_core_n falls, at eight
  // phases across a clk_cfg cycle. Each value is judged halfway through
  // the clk_cfg cycle, once the edge has acted.
  localparam int ENTRY_PHASES = 8;
  localparam int ENTRY_PCIE_STEPS = 4;
  localparam int ENTRY_KR_STEPS = 3;

  task automatic entry_responses(input int phase);
    logic waiting;
    int edge_count;
    int late_edge;
    u_axi.leave_responses(ADDR_ID, 32'h1234_5678, ADDR_ID, waiting);
    if (!waiting) begin
      report_error("the write and read were not both answered before the reset", "progress");
    end
    @(posedge clk_cfg_out);
    #(0.02 + phase * core_period / 4.0);
    reset_fall();
    $display("%0.3f ns: rst_core_n falls %0.3f ns after a clk_cfg edge with bvalid %b and rvalid %b", $realtime,
             0.02 + phase * core_period / 4.0, s_axi_bvalid, s_axi_rvalid);

    // Check the first four clk_cfg edges after the fall
    late_edge = 0;
    for (edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge clk_cfg_out);
      @(negedge clk_cfg_out);
      if ((s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) && late_edge == 0) begin
        late_edge = edge_count;
      end
    end
    if (late_edge != 0) begin
      report_error($sformatf("bvalid or rvalid still high after clk_cfg edge %0d after rst_core_n fell %0.3f ns after a clk_cfg edge",
                             late_edge, 0.02 + phase * core_period / 4.0), "valid in reset");
    end
    reset_rise(16);

    // The responses are gone, and the first access after the reset works
    if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
      report_error("a response from before rst_core_n is still waiting after it", "valid in reset");
    end
    register_expect(ADDR_ID, ID_VALUE);
    if (first_access_edge < 4 || first_access_edge > 5) begin
      report_error($sformatf("first register access taken at clk_cfg edge %0d after the reset, not 4 or 5",
                             first_access_edge));
    end
  endtask

  // rst_core_n just after a clk_core edge, step edges after one at which
  // the anchor lane delivered a word. Every receive valid and transmit
  // ready must be low after the first edge after the fall.
  task automatic entry_lanes(input logic [31:0] value, input int anchor, input int step);
    realtime started;
    int high_lanes;
    set_control(value);
    wait_delivered('1, 3000.0);
    wait_transmit('1, 4, 1000.0);
    started = $realtime;
    @(posedge clk_core);
    #(0.02);
    while (rx_valid[anchor] !== 1'b1 && $realtime - started < 200.0) begin
      @(posedge clk_core);
      #(0.02);
    end
    repeat (step) @(posedge clk_core);
    #(0.02);
    reset_fall();
    $display("%0.3f ns: rst_core_n falls %0d edges after lane %0d delivered a word, CONTROL 0x%03h", $realtime, step,
             anchor, value[11:0]);

    // Judge the lanes halfway through each cycle
    @(posedge clk_core);
    for (int cycle_count = 1; cycle_count <= 4; cycle_count++) begin
      @(negedge clk_core);
      high_lanes = 0;
      for (int l = 0; l < LANE_COUNT; l++) begin
        if (rx_valid[l] !== 1'b0) begin
          report_error($sformatf("core_rx_valid_%0d %b after clk_core edge %0d after rst_core_n fell", l, rx_valid[l],
                                 cycle_count), "receive valid in reset");
          high_lanes++;
        end
        if (tx_ready[l] !== 1'b0) begin
          report_error($sformatf("core_tx_ready_%0d %b after clk_core edge %0d after rst_core_n fell", l, tx_ready[l],
                                 cycle_count), "ready in reset");
          high_lanes++;
        end
      end
      if (high_lanes > 0) begin
        $display("%0.3f ns: %0d lane ports active after clk_core edge %0d of the reset", $realtime, high_lanes,
                 cycle_count);
      end
    end
    reset_rise(16);
  endtask

  // Reset entry at the register port and at the core lane ports
  task automatic run_reset_entry();
    tx_junk = 1'b1;
    skp_interval = 8;
    eieos_interval = 16;
    reset_all();
    for (int phase = 0; phase < ENTRY_PHASES; phase++) begin
      entry_responses(phase);
    end

    // Two x8 links and two x4 links at PCIe rate, then quad 3 at KR rate,
    // which takes a few microseconds to lock after every reset
    tx_enabled = 1'b1;
    for (int step = 0; step < ENTRY_PCIE_STEPS; step++) begin
      entry_lanes(32'h0000_0020, 0, step);
    end
    for (int step = 0; step < ENTRY_KR_STEPS; step++) begin
      entry_lanes(32'h0000_0028, 12, step);
    end
    wait_delivered('1, 1000.0);
  endtask

  // rst_core_n alone while two x8 links and a KR quad carry traffic, with
  // a register access in the first cycle after it, then a link change
  task automatic run_reset_core();
    tx_junk = 1'b1;
    skp_interval = 8;
    eieos_interval = 16;
    reset_all();
    set_control(32'h0000_0028);
    tx_enabled = 1'b1;
    wait_delivered(16'h0FFF, 1000.0);
    wait_transmit('1, 4, 1000.0);
    pulse_core_reset(16);
    register_expect(ADDR_ID, ID_VALUE);
    $display("%0.1f ns: first read accepted at clk_cfg edge %0d after the reset", $realtime, first_access_edge);
    if (first_access_edge < 4 || first_access_edge > 5) begin
      report_error($sformatf("first register access taken at clk_cfg edge %0d after the reset, not 4 or 5",
                             first_access_edge));
    end
    register_expect(ADDR_CONTROL, 32'd0);
    wait_delivered('1, 1000.0);
    wait_transmit('1, 4, 1000.0);
    set_control(32'h0000_0010);
    wait_delivered('1, 1000.0);
    wait_transmit('1, 4, 1000.0);
  endtask

  // rst_pma_n of each quad alone in mid-traffic, quad 0 first while it
  // carries an x8 link with quad 1, then a rate change of that link
  task automatic run_reset_quad();
    tx_junk = 1'b1;
    skp_interval = 8;
    eieos_interval = 16;
    pcie_phase = '{0.0, 0.29, 0.61, 0.83};
    reset_all();
    set_control(32'h0000_0020);
    tx_enabled = 1'b1;
    wait_delivered('1, 1000.0);
    wait_transmit('1, 4, 1000.0);
    for (int q = 0; q < 4; q++) begin
      pulse_quad_reset(4'(1 << q), 3);
      wait_delivered(quad_lanes(link_quad_mask(bifurcation, q, rate_kr)), 1000.0);
      wait_transmit(quad_lanes(link_quad_mask(bifurcation, q, rate_kr)), 4, 1000.0);
    end

    // The x8 link to KR and back while it transmits
    set_control(32'h0000_0023);
    #(150.0);
    set_control(32'h0000_0020);
    wait_delivered(16'h00FF, 1000.0);
    wait_transmit('1, 4, 1000.0);
  endtask

  // Quad resets from a random start. Quad 0 carries a reversed x8 link with
  // quad 1, so its lanes feed the ports of quad 1 across the half-width
  // buses; each of its resets falls in a cycle in which one of those ports
  // has ready high, at a step of an eighth of a cycle. Both resets then
  // fall together at their minimum lengths.
  task automatic run_reset_sweep();
    logic [31:0] noise;
    int port;
    tx_junk = 1'b1;
    skp_interval = 4;
    eieos_interval = 8;
    noise = $urandom(seed);
    for (int l = 0; l < LANE_COUNT; l++) begin
      skew_bits[l] = $urandom % 300;
    end
    for (int q = 0; q < 4; q++) begin
      pcie_phase[q] = ($urandom % 1000) / 1000.0;
      kr_phase[q] = ($urandom % 1500) / 1000.0;
    end
    axi_scramble = 1'b1;
    reset_all();
    set_control(32'h0000_0110);
    tx_enabled = 1'b1;
    wait_delivered('1, 1000.0);
    wait_transmit('1, 4, 1000.0);

    for (int step = 0; step < 8; step++) begin
      port = 4 + step % 4;
      @(negedge clk_core);
      while (tx_ready[port] !== 1'b1) begin
        @(negedge clk_core);
      end
      #(0.02 + step * core_period / 16.0);
      pulse_quad_reset(4'b0001, 3);
      wait_delivered(16'h00FF, 1000.0);
      wait_transmit(16'h00FF, 2, 1000.0);
    end

    fork
      pulse_core_reset(16);
      pulse_quad_reset(4'b1111, 3);
    join
    register_expect(ADDR_CONTROL, 32'd0);
    wait_delivered('1, 1000.0);
    wait_transmit('1, 4, 1000.0);
  endtask


  // Offer the scripted words. A word offered while ready is high is taken
  // at the next edge.
  task automatic drive_script();
    script_word_t word;
    script_transmit = 1'b1;
    forever begin
      @(negedge clk_core);
      for (int l = 0; l < LANE_COUNT; l++) begin
        if (script_offered[l] && edge_ready[l] === 1'b1) begin
          void'(script_tx[l].pop_front());
        end
        script_offered[l] = 1'b0;
        script_port[l] = '0;
        if (tx_ready[l] === 1'b1 && script_tx[l].size() > 0) begin
          word = script_tx[l][0];
          script_port[l] = {1'b1, word.start, word.header, word.data};
          script_offered[l] = 1'b1;
        end
      end
    end
  endtask

  // Check every word at the core receive ports against the script
  task automatic watch_script();
    forever begin
      @(posedge clk_core);
      for (int l = 0; l < LANE_COUNT; l++) begin
        if (edge_rx_valid[l] === 1'b1) begin
          if (tracing(l)) begin
            $display("%0.3f ns: trace lane %0d receives data 0x%h header %b start %b", $realtime, l, edge_rx_data[l],
                     edge_rx_header[l], edge_rx_start[l]);
          end
          script_rx_word(l, edge_rx_data[l], edge_rx_header[l], edge_rx_start[l], core_cycle);
        end
      end
    end
  endtask

  task automatic start_script();
    fork
      drive_script();
      watch_script();
    join_none
  endtask

  // Wait until every scripted word has been taken and received
  logic        script_done = 1'b0;

  task automatic wait_script(input realtime timeout, input string step);
    realtime start;
    int left;
    int checked;
    script_done = 1'b0;
    start = $realtime;
    do begin
      repeat (8) @(posedge clk_core);
      left = 0;
      for (int l = 0; l < LANE_COUNT; l++) begin
        left += script_rx[l].size() + script_tx[l].size();
      end
    end while (left != 0 && $realtime - start < timeout);
    checked = 0;
    for (int l = 0; l < LANE_COUNT; l++) begin
      checked += script_rx_checked[l];
      if (script_rx_skipped[l] != 0) begin
        $display("%0.1f ns: %s: lane %0d passed over %0d words before a scripted SKP", $realtime, step, l,
                 script_rx_skipped[l]);
      end
      if (script_rx[l].size() > 0) begin
        report_error($sformatf("lane %0d: %0d scripted words not received within %0.0f ns, next a %s", l,
                               script_rx[l].size(), timeout, script_rx[l][0].kind), "receive missing");
      end
      if (script_tx[l].size() > 0) begin
        report_error($sformatf("lane %0d: %0d scripted words not taken within %0.0f ns", l, script_tx[l].size(),
                               timeout), "transmit missing");
      end
    end
    $display("%0.1f ns: %s: %0d scripted words received and checked", $realtime, step, checked);
    script_done = 1'b1;
  endtask

  // Every lane of a link delivers its scripted words in the same cycles
  function automatic void check_script_alignment();
    int first;
    int count;
    for (int l = 0; l < LANE_COUNT; l++) begin
      first = first_lane_of_link(l);
      count = script_rx_cycles[l].size() < script_rx_cycles[first].size() ? script_rx_cycles[l].size() :
              script_rx_cycles[first].size();
      for (int k = 0; k < count; k++) begin
        if (script_rx_cycles[l][k] != script_rx_cycles[first][k]) begin
          report_error($sformatf("lane %0d delivers scripted word %0d in cycle %0d, lane %0d in cycle %0d", l, k + 1,
                                 script_rx_cycles[l][k], first, script_rx_cycles[first][k]), "receive alignment");
          break;
        end
      end
    end
  endfunction

  // Wait for the rate sides to leave reset
  task automatic wait_rate_sides();
    logic [31:0] data;
    realtime start;
    start = $realtime;
    do begin
      register_read(ADDR_STATUS, data);
    end while (data[7:4] != 4'h0 && $realtime - start < 1000.0);
    $display("%0.1f ns: STATUS 0x%08h, rate sides out of reset", $realtime, data);
  endtask

  function automatic logic [127:0] script_payload(int lane, int index);
    return {mix64(64'(1000 * lane + 2 * index + 1)), mix64(64'(1000 * lane + 2 * index))};
  endfunction

  // First 32 key bits of seed 1DBFBCh, bit 0 of symbol 0 leftmost
  function automatic logic [31:0] scrambler_known_answer();
    string text;
    logic [31:0] bits;
    text = "00110110101111010010100100011001";
    for (int i = 0; i < 32; i++) begin
      bits[i] = text[i] == "1";
    end
    return bits;
  endfunction

  // Index of the first EIEOS that the far end framed on a transmit line
  function automatic int line_eieos(int physical);
    for (int k = 0; k < line_blocks[physical].size(); k++) begin
      if (line_blocks[physical][k].header == HEADER_ORDERED && line_blocks[physical][k].payload == eieos_payload()) begin
        return k;
      end
    end
    report_error($sformatf("transmit line %0d: no EIEOS framed", physical), "transmit line");
    return -1;
  endfunction

  // Standard scrambler on lane 0 against the known answer, both directions
  task automatic run_scrambler_standard();
    logic [31:0] known;
    logic [127:0] plain;
    logic [127:0] key;
    logic [127:0] line;
    pcie_result_t stream;
    int eieos;
    known = scrambler_known_answer();
    stream = pcie_keystream(pcie_seed(0));
    $display("model: key bits 0 to 31 of seed 1DBFBC 0x%08h, known answer 0x%08h", stream.payload[31:0], known);
    if (stream.payload[31:0] !== known) begin
      report_error("model scrambler differs from the known answer", "model");
    end
    raw_line = 1'b1;
    line_capture = 1'b1;
    reset_all();
    wait_rate_sides();

    // Script both directions on every lane
    script_clear();
    for (int l = 0; l < LANE_COUNT; l++) begin
      script_tx_block(l, HEADER_ORDERED, eieos_payload());
      script_tx_block(l, HEADER_DATA, script_payload(l, 0));
      script_tx_block(l, HEADER_DATA, script_payload(l, 1));
      script_rx_eieos(l, 1'b0);
      script_rx_skp(l, 16, {8'hC1, 8'(l), 8'h00}, SKP_END_SYMBOL, 1'b1);
      if (l == 0) begin
        plain = script_payload(l, 2);
        stream = pcie_keystream(script_state[l]);
        key = stream.payload;
        key[31:0] = known;
        script_state[l] = stream.state;
        script_raw(l, pcie_line_block(HEADER_DATA, plain ^ key), PCIE_BLOCK_BITS);
        script_expect(l, plain[63:0], HEADER_DATA, 1'b1, 1'b0, "known answer block");
        script_expect(l, plain[127:64], HEADER_DATA, 1'b0, 1'b0, "known answer block");
      end else begin
        script_rx_block(l, HEADER_DATA, script_payload(l, 2));
      end
      script_rx_block(l, HEADER_DATA, script_payload(l, 3));
    end
    $display("%0.1f ns: every lane sends an EIEOS and two data blocks, and receives an EIEOS, a SKP and two data blocks",
             $realtime);
    start_script();
    wait_script(2000.0, "scrambler_standard");
    wait_transmit('1, 3, 1000.0);
    check_script_alignment();

    // Lane 0 on the line against the known answer
    eieos = line_eieos(0);
    if (eieos >= 0 && eieos + 1 < line_blocks[0].size()) begin
      line = line_blocks[0][eieos + 1].payload;
      plain = script_payload(0, 0);
      $display("%0.1f ns: transmit lane 0, first data block after the EIEOS: key bits 0 to 31 0x%08h", $realtime,
               line[31:0] ^ plain[31:0]);
      if (line_blocks[0][eieos + 1].header != HEADER_DATA || (line[31:0] ^ plain[31:0]) != known) begin
        report_error($sformatf("transmit lane 0: header %b, key bits 0x%08h, known answer 0x%08h",
                               line_blocks[0][eieos + 1].header, line[31:0] ^ plain[31:0], known), "transmit line");
      end
    end else begin
      report_error("transmit lane 0: no block after the EIEOS", "transmit line");
    end

    // Lane 13, position 13 and seed 19CFC9h, against the model
    eieos = line_eieos(13);
    if (eieos >= 0 && eieos + 1 < line_blocks[13].size()) begin
      key = line_blocks[13][eieos + 1].payload ^ script_payload(13, 0);
      stream = pcie_keystream(pcie_seed(13));
      $display("%0.1f ns: transmit lane 13, first data block after the EIEOS: key bits 0 to 31 0x%08h, model 0x%08h",
               $realtime, key[31:0], stream.payload[31:0]);
      if (line_blocks[13][eieos + 1].header != HEADER_DATA || key != stream.payload) begin
        report_error($sformatf("transmit lane 13: header %b, key 0x%h, model 0x%h", line_blocks[13][eieos + 1].header,
                               key, stream.payload), "transmit line");
      end
    end else begin
      report_error("transmit lane 13: no block after the EIEOS", "transmit line");
    end
  endtask

  // TS1 or TS2 with symbols 14 and 15 as identifiers or DC balance
  function automatic logic [127:0] training_set(logic [7:0] first, logic balance, int lane);
    logic [127:0] payload;
    payload[7:0] = first;
    for (int s = 1; s < 14; s++) begin
      payload[8*s +: 8] = 8'(37 * s + 11 * lane + first);
    end
    if (balance) begin
      payload[127:112] = (first == TS1_SYMBOL) ? {DC_BALANCE_HIGH, DC_BALANCE_LOW} : {DC_BALANCE_LOW, DC_BALANCE_HIGH};
    end else begin
      payload[127:112] = (first == TS1_SYMBOL) ? 16'h4A4A : 16'h4545;
    end
    return payload;
  endfunction

  // TS1 and TS2 of a lane, each with identifiers and with DC balance
  task automatic training_sets_of(input int lane, output logic [127:0] sets [4]);
    for (int k = 0; k < 4; k++) begin
      sets[k] = training_set(k < 2 ? TS1_SYMBOL : TS2_SYMBOL, k % 2 == 1, lane);
    end
  endtask

  // Symbol 0 as given, symbols 1 to 13 scrambled, symbols 14 and 15
  // scrambled unless given as 8'h20 or 8'hDF
  function automatic void check_training_line(int lane, int block, logic [127:0] plain, logic [127:0] line,
                                              logic [127:0] key);
    logic [7:0] wanted;
    logic [7:0] given;
    int wrong;
    wrong = 0;
    for (int s = 0; s < 16; s++) begin
      given = plain[8*s +: 8];
      wanted = given;
      if (s >= 1 && (s <= 13 || (given != DC_BALANCE_LOW && given != DC_BALANCE_HIGH))) begin
        wanted ^= key[8*s +: 8];
      end
      if (line[8*s +: 8] !== wanted) begin
        wrong++;
        report_error($sformatf("transmit lane %0d block %0d symbol %0d: 8'h%h on the line, given 8'h%h, expected 8'h%h",
                               lane, block, s, line[8*s +: 8], given, wanted), "transmit training set");
      end
    end
    if (lane == 0) begin
      $display("%0.1f ns: transmit lane 0 block %0d, %s: %0d of 16 symbols wrong on the line", $realtime, block,
               plain[7:0] == TS1_SYMBOL ? "TS1" : "TS2", wrong);
    end
  endfunction

  // TS1 and TS2 scrambled on transmit and descrambled on receive
  task automatic run_training_sets();
    logic [127:0] sets [4];
    pcie_result_t stream;
    logic [22:0] state;
    int eieos;
    raw_line = 1'b1;
    line_capture = 1'b1;
    reset_all();
    wait_rate_sides();
    script_clear();
    for (int l = 0; l < LANE_COUNT; l++) begin
      training_sets_of(l, sets);
      script_tx_block(l, HEADER_ORDERED, eieos_payload());
      script_rx_eieos(l, 1'b0);
      script_rx_skp(l, 16, {8'hC2, 8'(l), 8'h00}, SKP_END_SYMBOL, 1'b1);
      for (int k = 0; k < 4; k++) begin
        script_tx_block(l, HEADER_ORDERED, sets[k]);
        script_rx_block(l, HEADER_ORDERED, sets[k]);
      end
      script_tx_block(l, HEADER_DATA, script_payload(l, 0));
      script_rx_block(l, HEADER_DATA, script_payload(l, 1));
    end
    $display("%0.1f ns: every lane sends and receives an EIEOS, TS1 and TS2 with identifiers and with DC balance, and a data block",
             $realtime);
    start_script();
    wait_script(2000.0, "training_sets");
    wait_transmit('1, 6, 1000.0);
    check_script_alignment();

    // Check the symbols of every transmit line
    for (int l = 0; l < LANE_COUNT; l++) begin
      training_sets_of(l, sets);
      eieos = line_eieos(l);
      if (eieos < 0 || eieos + 4 >= line_blocks[l].size()) begin
        report_error($sformatf("transmit lane %0d: fewer than four blocks after the EIEOS", l), "transmit line");
        continue;
      end
      state = pcie_seed(l);
      for (int k = 0; k < 4; k++) begin
        stream = pcie_keystream(state);
        state = stream.state;
        if (line_blocks[l][eieos + 1 + k].header != HEADER_ORDERED) begin
          report_error($sformatf("transmit lane %0d block %0d: header %b", l, k + 1,
                                 line_blocks[l][eieos + 1 + k].header), "transmit training set");
        end
        check_training_line(l, k + 1, sets[k], line_blocks[l][eieos + 1 + k].payload, stream.payload);
      end
    end
  endtask

  // Receive descrambler after the first alignment and after a relock
  task automatic run_align_descrambler();
    logic [31:0] data;
    raw_line = 1'b1;
    reset_all();
    wait_rate_sides();

    // Case A: five data blocks between the EIEOS and the first SKP
    script_clear();
    for (int l = 0; l < LANE_COUNT; l++) begin
      script_rx_eieos(l, 1'b0);
      for (int k = 0; k < 5; k++) begin
        script_rx_block(l, HEADER_DATA, script_payload(l, k), 1'b0, 1'b0);
      end
      script_rx_skp(l, 16, {8'hC3, 8'(l), 8'h00}, SKP_END_SYMBOL, 1'b1);
      for (int k = 5; k < 9; k++) begin
        script_rx_block(l, HEADER_DATA, script_payload(l, k));
      end
    end
    $display("%0.1f ns: case A, x16: every lane receives an EIEOS, five data blocks, a SKP and four data blocks",
             $realtime);
    start_script();
    wait_script(2000.0, "case A");
    check_script_alignment();
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (script_rx_skipped[l] != 0) begin
        report_error($sformatf("lane %0d: %0d words delivered before the first SKP", l, script_rx_skipped[l]),
                     "receive order");
      end
    end

    // Case B: align x4 links, break lane 0, then an EIEOS and at once a SKP.
    // The link of lane 0 may drop the blocks still on their way when lane 0
    // loses lock, so only the first two after the first SKP are expected.
    set_control(32'h0000_0040);
    #(100.0);
    script_clear();
    for (int l = 0; l < LANE_COUNT; l++) begin
      script_rx_eieos(l, 1'b0);
      script_rx_skp(l, 16, {8'hC4, 8'(l), 8'h00}, SKP_END_SYMBOL, 1'b1);
      for (int k = 0; k < 6; k++) begin
        script_rx_block(l, HEADER_DATA, script_payload(l, 10 + k), 1'b0, k < 2 || l >= LANES_PER_QUAD);
      end
      if (l == 0) begin
        script_rx_invalid(l, script_payload(l, 16));
      end else begin
        script_rx_block(l, HEADER_DATA, script_payload(l, 16), 1'b0, l >= LANES_PER_QUAD);
      end
      script_rx_eieos(l, l >= LANES_PER_QUAD);
      script_rx_skp(l, 16, {8'hC5, 8'(l), 8'h00}, SKP_END_SYMBOL, l < LANES_PER_QUAD);
      for (int k = 17; k < 21; k++) begin
        script_rx_block(l, HEADER_DATA, script_payload(l, k));
      end
    end
    $display("%0.1f ns: case B, x4 links: every lane aligns, lane 0 gets header 00, then every lane an EIEOS and a SKP",
             $realtime);
    wait_script(2000.0, "case B");
    register_read(ADDR_BLOCK_LOCK, data);
    $display("%0.1f ns: BLOCK_LOCK 0x%04h", $realtime, data[15:0]);
    check_script_alignment();
  endtask

  // Control SKPs of every length on aligned x4 links
  task automatic run_control_skp();
    int lengths [5];
    logic [31:0] data;
    logic [15:0] lost;
    int reads;
    lengths = '{8, 12, 16, 20, 24};
    raw_line = 1'b1;
    reset_all();
    set_control(32'h0000_0040);
    wait_rate_sides();
    script_clear();
    for (int l = 0; l < LANE_COUNT; l++) begin
      script_rx_eieos(l, 1'b0);
      script_rx_skp(l, 16, {8'hC6, 8'(l), 8'h00}, SKP_END_SYMBOL, 1'b1);
      for (int k = 0; k < 4; k++) begin
        script_rx_block(l, HEADER_DATA, script_payload(l, k));
      end
      script_rx_skp(l, 16, {8'hC7, 8'(l), 8'h01}, SKP_END_CONTROL_SYMBOL, 1'b0);
      for (int k = 4; k < 6; k++) begin
        script_rx_block(l, HEADER_DATA, script_payload(l, k));
      end
      script_rx_skp(l, lengths[(l + 1) % 5], {8'hC8, 8'(l), 8'h02}, SKP_END_SYMBOL, 1'b0);
      for (int k = 6; k < 8; k++) begin
        script_rx_block(l, HEADER_DATA, script_payload(l, k));
      end
      script_rx_skp(l, lengths[l % 5], {8'hC9, 8'(l), 8'h03}, SKP_END_CONTROL_SYMBOL, 1'b0);
      for (int k = 8; k < 11; k++) begin
        script_rx_block(l, HEADER_DATA, script_payload(l, k));
      end
    end
    $display("%0.1f ns: every lane aligns, then receives a 16-symbol control SKP, a SKP and a control SKP of 8 to 24 symbols",
             $realtime);
    start_script();

    // Watch BLOCK_LOCK from the first SKP word to the end of the script
    wait_locked(16'hFFFF, 1000.0);
    lost = '0;
    reads = 0;
    fork
      wait_script(2000.0, "control_skp");
      while (!script_done) begin
        register_read(ADDR_BLOCK_LOCK, data);
        reads++;
        lost |= ~data[15:0];
      end
    join
    register_read(ADDR_BLOCK_LOCK, data);
    lost |= ~data[15:0];
    $display("%0.1f ns: BLOCK_LOCK read %0d times, lanes 0x%04h lost lock, now 0x%04h", $realtime, reads + 1, lost,
             data[15:0]);
    if (lost != '0) begin
      report_error($sformatf("lanes 0x%04h lost block lock on a SKP or control SKP", lost), "block sync");
    end
    check_script_alignment();
  endtask

  // Writes whose response waits with bready low while the master offers
  // the next write. The port may take the next address or data beat during
  // the wait or after it, so both outcomes pass and are counted.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobes;
    logic [1:0]  response;
  } held_write_t;

  localparam int HELD_WRITES = 3;
  localparam int RESPONSE_HOLD_CYCLES = 6;
  localparam int ADDRESS_LAG_CYCLES = 3;
  localparam int WRITE_STALL_CYCLES = 64;
  localparam int QUIET_CYCLES = 8;

  function automatic held_write_t held_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes,
                                             logic [1:0] response);
    held_write_t entry;
    entry.address = address;
    entry.data = data;
    entry.strobes = strobes;
    entry.response = response;
    return entry;
  endfunction

  // Apply a CONTROL write to the models once its response is taken
  function automatic void held_control(held_write_t entry);
    logic [31:0] merged;
    logic [3:0] cleared;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = entry.strobes[b] ? entry.data[8*b +: 8] : control_value[8*b +: 8];
    end
    merged &= 32'h0000_0F7F;
    cleared = control_clears(merged);
    take_control(merged);
    expect_clear(cleared, CLEAR_GRACE_CYCLES * core_period);
  endfunction

  task automatic held_writes(input string step, input logic data_first, input held_write_t writes [HELD_WRITES],
                             input logic [31:0] expected);
    longint address_cycle [HELD_WRITES];
    longint data_cycle [HELD_WRITES];
    int next_address;
    int next_data;
    int issued;
    int taken;
    int waiting_cycles;
    int early_addresses;
    int early_data;
    longint cycle;
    longint progress_cycle;
    logic offer_address;
    logic offer_data;
    logic take;
    logic address_ready;
    logic data_ready;
    logic response_valid;
    logic [1:0] response;
    logic valid_before;
    logic taken_before;
    logic [1:0] response_before;
    logic fresh;

    $display("%0.1f ns: write_wait, %s: %0d writes, each response held %0d clk_cfg cycles", $realtime, step,
             HELD_WRITES, RESPONSE_HOLD_CYCLES);
    restart_transmit('1);
    for (int k = 0; k < HELD_WRITES; k++) begin
      address_cycle[k] = -1;
      data_cycle[k] = -1;
    end
    next_address = 0;
    next_data = 0;
    issued = 0;
    taken = 0;
    waiting_cycles = 0;
    early_addresses = 0;
    early_data = 0;
    cycle = 0;
    progress_cycle = 0;
    valid_before = 1'b0;
    taken_before = 1'b0;
    response_before = '0;

    while (taken < HELD_WRITES) begin

      // Offer each write once the one before has both halves accepted.
      // With data first, the address follows its data beat a few cycles
      // after that beat was accepted.
      offer_data = next_data < HELD_WRITES &&
                   (next_data == 0 || (address_cycle[next_data-1] >= 0 && data_cycle[next_data-1] >= 0));
      offer_address = next_address < HELD_WRITES &&
                      (next_address == 0 ||
                       (address_cycle[next_address-1] >= 0 && data_cycle[next_address-1] >= 0));
      if (data_first && offer_address) begin
        offer_address = data_cycle[next_address] >= 0 && cycle >= data_cycle[next_address] + ADDRESS_LAG_CYCLES;
      end
      take = waiting_cycles >= RESPONSE_HOLD_CYCLES;
      u_axi.write_cycle(offer_address, offer_address ? writes[next_address].address : 12'h000, offer_data,
                        offer_data ? writes[next_data].data : 32'h0, offer_data ? writes[next_data].strobes : 4'h0,
                        take, address_ready, data_ready, response_valid, response);
      if ($isunknown({address_ready, data_ready, response_valid})) begin
        report_error($sformatf("write_wait, %s, cycle %0d: awready %b, wready %b, bvalid %b", step, cycle,
                               address_ready, data_ready, response_valid), "write wait");
      end

      // A waiting response stays up and keeps its value
      if (valid_before && !taken_before) begin
        if (response_valid !== 1'b1) begin
          report_error($sformatf("write_wait, %s, cycle %0d: response %0d withdrawn before bready", step, cycle,
                                 issued), "write wait");
        end else if (response !== response_before) begin
          report_error($sformatf("write_wait, %s, cycle %0d: bresp of response %0d changed from %b to %b", step,
                                 cycle, issued, response_before, response), "write wait");
        end
      end

      // A new response answers the oldest write without one, and only
      // after both its halves were accepted in earlier cycles
      fresh = response_valid === 1'b1 && (!valid_before || taken_before);
      if (fresh) begin
        if (issued >= HELD_WRITES) begin
          report_error($sformatf("write_wait, %s, cycle %0d: response %0d, but only %0d writes were offered", step,
                                 cycle, issued + 1, HELD_WRITES), "write wait");
        end else begin
          if (address_cycle[issued] < 0 || data_cycle[issued] < 0 || address_cycle[issued] >= cycle ||
              data_cycle[issued] >= cycle) begin
            report_error($sformatf("write_wait, %s, cycle %0d: response %0d before both halves of write %0d were accepted",
                                   step, cycle, issued + 1, issued + 1), "write wait");
          end
          if (response !== writes[issued].response) begin
            report_error($sformatf("write_wait, %s, cycle %0d: response %0d is %b, write %0d to 0x%03h expects %b",
                                   step, cycle, issued + 1, response, issued + 1, writes[issued].address,
                                   writes[issued].response), "write wait");
          end
          $display("%0.1f ns: write_wait, %s, cycle %0d: response %0d (%b) up, bready held low", $realtime, step,
                   cycle, issued + 1, response);
        end
        issued++;
        waiting_cycles = 0;
        progress_cycle = cycle;
      end

      // Neither half is taken while a response waits
      if (response_valid === 1'b1 && (address_ready === 1'b1 || data_ready === 1'b1)) begin
        report_error($sformatf("write_wait, %s, cycle %0d: awready %b, wready %b while response %0d waits", step,
                               cycle, address_ready, data_ready, issued), "write wait");
      end

      // Count the handshakes of this edge
      if (offer_address && address_ready === 1'b1) begin
        address_cycle[next_address] = cycle;
        if (response_valid === 1'b1) begin
          early_addresses++;
        end
        $display("%0.1f ns: write_wait, %s, cycle %0d: address of write %0d accepted%s", $realtime, step, cycle,
                 next_address + 1, response_valid === 1'b1 ? " while a response waits" : "");
        next_address++;
        progress_cycle = cycle;
      end
      if (offer_data && data_ready === 1'b1) begin
        data_cycle[next_data] = cycle;
        if (response_valid === 1'b1) begin
          early_data++;
        end
        $display("%0.1f ns: write_wait, %s, cycle %0d: data of write %0d accepted%s", $realtime, step, cycle,
                 next_data + 1, response_valid === 1'b1 ? " while a response waits" : "");
        next_data++;
        progress_cycle = cycle;
      end
      if (take && response_valid === 1'b1) begin
        $display("%0.1f ns: write_wait, %s, cycle %0d: response %0d taken", $realtime, step, cycle, taken + 1);
        if (writes[taken].address == ADDR_CONTROL) begin
          held_control(writes[taken]);
        end
        taken++;
        waiting_cycles = 0;
        progress_cycle = cycle;
      end else if (response_valid === 1'b1) begin
        waiting_cycles++;
      end

      valid_before = response_valid === 1'b1;
      taken_before = take && response_valid === 1'b1;
      response_before = response;
      cycle++;
      if (cycle - progress_cycle > WRITE_STALL_CYCLES) begin
        report_error($sformatf("write_wait, %s: no progress for %0d clk_cfg cycles, %0d addresses, %0d data beats accepted, %0d responses",
                               step, WRITE_STALL_CYCLES, next_address, next_data, issued), "write wait");
        break;
      end
    end

    // No further response may follow, taken or not. This loop and the
    // long loops of the tests below stay rolled, because Verilator would
    // copy each unrolled body into the one coroutine that runs every test,
    // which then grows too large to compile.
    /*verilator unroll_disable*/
    for (int k = 0; k < QUIET_CYCLES; k++) begin
      u_axi.write_cycle(1'b0, 12'h000, 1'b0, 32'h0, 4'h0, 1'b1, address_ready, data_ready, response_valid,
                        response);
      if (response_valid !== 1'b0) begin
        report_error($sformatf("write_wait, %s: bvalid %b %0d cycles after the last response was taken", step,
                               response_valid, k + 1), "write wait");
      end
    end
    u_axi.write_cycle(1'b0, 12'h000, 1'b0, 32'h0, 4'h0, 1'b0, address_ready, data_ready, response_valid, response);
    $display("%0.1f ns: write_wait, %s: %0d responses, %0d addresses and %0d data beats accepted while a response waited",
             $realtime, step, issued, early_addresses, early_data);

    // Each write lands with its own data and strobes
    register_expect(ADDR_CONTROL, expected);
  endtask

  task automatic run_write_wait();
    held_write_t writes [HELD_WRITES];
    reset_all();
    take_control('0);
    register_expect(ADDR_ID, ID_VALUE);

    // Address and data together behind each held response
    writes[0] = held_write(ADDR_CONTROL, 32'h0000_0A40, 4'b0001, RESP_OKAY);
    writes[1] = held_write(12'h010, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    writes[2] = held_write(ADDR_CONTROL, 32'h0000_0530, 4'b0010, RESP_OKAY);
    held_writes("address and data together", 1'b0, writes, 32'h0000_0540);

    // Data offered alone behind each held response, its address later
    writes[0] = held_write(ADDR_CONTROL, 32'h0000_0C20, 4'b0010, RESP_OKAY);
    writes[1] = held_write(12'h800, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    writes[2] = held_write(ADDR_CONTROL, 32'h0000_0310, 4'b0001, RESP_OKAY);
    held_writes("data before address", 1'b1, writes, 32'h0000_0C10);
  endtask

  // Start the script processes once in a run, because a second driver and
  // watcher would take every scripted word twice
  logic        script_started = 1'b0;

  task automatic start_script_once();
    if (script_started) begin
      script_transmit = 1'b1;
    end else begin
      script_started = 1'b1;
      start_script();
    end
  endtask

  // TS1 and TS2 whose identifier in symbol 14 or 15 scrambles to 8'h20 or
  // 8'hDF. On x16 every lane sends and receives the same 16 sets after its
  // EIEOS, and the key decides where this happens. With the identifiers
  // 8'h4A and 8'h45 it happens at positions 0, 2, 4 and 7, in TS1 and TS2
  // and for both values, once sets 5, 14 and 16 are TS2.
  localparam int IDENT_SETS = 16;

  function automatic logic [7:0] ident_first(int number);
    return (number == 5 || number == 14 || number == 16) ? TS2_SYMBOL : TS1_SYMBOL;
  endfunction

  function automatic logic dc_balance(logic [7:0] symbol);
    return symbol == DC_BALANCE_LOW || symbol == DC_BALANCE_HIGH;
  endfunction

  task automatic run_training_ident();
    logic [127:0] plain;
    logic [127:0] line;
    logic [127:0] delivered;
    logic [127:0] key;
    pcie_result_t stream;
    logic [22:0] state;
    int cases [4];
    int lane_cases [LANE_COUNT];
    int on_line;
    int eieos;
    int kind;
    raw_line = 1'b1;
    line_capture = 1'b1;
    reset_all();
    take_control('0);
    wait_rate_sides();

    // Script both directions from the key of each lane
    script_clear();
    for (int l = 0; l < LANE_COUNT; l++) begin
      line_blocks[l].delete();
    end
    cases = '{default: 0};
    /*verilator unroll_disable*/
    for (int l = 0; l < LANE_COUNT; l++) begin
      lane_cases[l] = 0;
      script_tx_eieos(l);
      script_rx_eieos(l, 1'b0);
      script_rx_skp(l, 16, {8'hCA, 8'(l), 8'h00}, SKP_END_SYMBOL, 1'b1);
      state = pcie_seed(link_position(l, bifurcation, rate_kr));
      /*verilator unroll_disable*/
      for (int k = 0; k < IDENT_SETS; k++) begin
        plain = training_set(ident_first(k + 1), 1'b0, l);
        stream = pcie_keystream(state);
        state = stream.state;
        key = stream.payload;

        // Apply the TS rules of both directions
        line = plain;
        delivered = plain;
        for (int s = 1; s < 16; s++) begin
          line[8*s +: 8] = plain[8*s +: 8] ^ key[8*s +: 8];
        end
        for (int s = 14; s < 16; s++) begin
          if (dc_balance(line[8*s +: 8])) begin
            delivered[8*s +: 8] = line[8*s +: 8];
            kind = 2 * (plain[7:0] == TS2_SYMBOL) + (line[8*s +: 8] == DC_BALANCE_HIGH);
            cases[kind]++;
            lane_cases[l]++;
            $display("model: lane %0d block %0d %s symbol %0d: identifier 8'h%h, key 8'h%h, 8'h%h on the line",
                     l, k + 1, plain[7:0] == TS1_SYMBOL ? "TS1" : "TS2", s, plain[8*s +: 8], key[8*s +: 8],
                     line[8*s +: 8]);
          end
        end
        script_tx_scrambled(l, HEADER_ORDERED, plain);
        script_raw(l, pcie_line_block(HEADER_ORDERED, line), PCIE_BLOCK_BITS);
        script_expect(l, delivered[63:0], HEADER_ORDERED, 1'b1, 1'b0, "TS with identifiers");
        script_expect(l, delivered[127:64], HEADER_ORDERED, 1'b0, 1'b0, "TS with identifiers");
      end
      script_state[l] = state;
      script_tx_scrambled(l, HEADER_DATA, script_payload(l, 0));
      script_rx_block(l, HEADER_DATA, script_payload(l, 1));
    end
    $display("model: identifiers scrambled to DC balance: TS1 to 8'h20 %0d, TS1 to 8'hDF %0d, TS2 to 8'h20 %0d, TS2 to 8'hDF %0d",
             cases[0], cases[1], cases[2], cases[3]);
    /*verilator unroll_disable*/
    for (int c = 0; c < 4; c++) begin
      if (cases[c] == 0) begin
        report_error($sformatf("model: no %s identifier scrambles to 8'h%s in the script", c < 2 ? "TS1" : "TS2",
                               c % 2 ? "DF" : "20"), "coverage");
      end
    end
    $display("%0.1f ns: every lane sends and receives an EIEOS, %0d TS1 and TS2 with identifiers and a data block",
             $realtime, IDENT_SETS);
    start_script_once();
    wait_script(2000.0, "training_ident");
    wait_transmit('1, IDENT_SETS + 2, 1000.0);
    check_script_alignment();

    // Check every transmit line against the key
    /*verilator unroll_disable*/
    for (int l = 0; l < LANE_COUNT; l++) begin
      eieos = line_eieos(l);
      if (eieos < 0 || eieos + IDENT_SETS + 1 >= line_blocks[l].size()) begin
        report_error($sformatf("transmit lane %0d: fewer than %0d blocks after the EIEOS", l, IDENT_SETS + 1),
                     "transmit line");
        continue;
      end
      state = pcie_seed(link_position(l, bifurcation, rate_kr));
      on_line = 0;
      /*verilator unroll_disable*/
      for (int k = 0; k < IDENT_SETS; k++) begin
        plain = training_set(ident_first(k + 1), 1'b0, l);
        stream = pcie_keystream(state);
        state = stream.state;
        line = line_blocks[l][eieos + 1 + k].payload;
        if (line_blocks[l][eieos + 1 + k].header != HEADER_ORDERED) begin
          report_error($sformatf("transmit lane %0d block %0d: header %b", l, k + 1,
                                 line_blocks[l][eieos + 1 + k].header), "transmit training set");
        end
        check_training_line(l, k + 1, plain, line, stream.payload);
        for (int s = 14; s < 16; s++) begin
          on_line += dc_balance(line[8*s +: 8]);
        end
      end

      // Check the data block on the advanced key
      stream = pcie_keystream(state);
      plain = script_payload(l, 0);
      if (line_blocks[l][eieos + 1 + IDENT_SETS].header != HEADER_DATA ||
          line_blocks[l][eieos + 1 + IDENT_SETS].payload != (plain ^ stream.payload)) begin
        report_error($sformatf("transmit lane %0d: data block after the sets is header %b payload 0x%h, expected 0x%h",
                               l, line_blocks[l][eieos + 1 + IDENT_SETS].header,
                               line_blocks[l][eieos + 1 + IDENT_SETS].payload, plain ^ stream.payload),
                     "transmit line");
      end
      if (lane_cases[l] > 0 || on_line > 0) begin
        $display("%0.1f ns: transmit lane %0d: %0d identifiers read as DC balance on the line, %0d expected", $realtime,
                 l, on_line, lane_cases[l]);
      end
    end
  endtask

  // Control SKP and SKP from the controller between data blocks on x4
  // links. Each goes on the line as given and leaves the scrambler where
  // it was, so the data blocks after it take the next key.
  localparam int SKP_TX_BLOCKS = 9;

  // Block k after the EIEOS: 0 data, 1 SKP, 2 control SKP
  function automatic int skp_tx_kind(int block);
    int kinds [SKP_TX_BLOCKS];
    kinds = '{0, 2, 0, 1, 0, 2, 1, 0, 0};
    return kinds[block];
  endfunction

  function automatic logic [127:0] skp_tx_payload(int lane, int block);
    if (skp_tx_kind(block) == 0) begin
      return script_payload(lane, block);
    end
    return skp_payload16({8'hD0 + 8'(block), 8'(lane), 8'h5A},
                         skp_tx_kind(block) == 2 ? SKP_END_CONTROL_SYMBOL : SKP_END_SYMBOL);
  endfunction

  task automatic run_control_skp_tx();
    logic [127:0] plain;
    logic [127:0] line;
    logic [1:0] header;
    pcie_result_t stream;
    logic [22:0] state;
    int physical;
    int eieos;
    int index;
    int idles;
    int skps;
    logic failed;
    raw_line = 1'b1;
    line_capture = 1'b1;
    reset_all();
    take_control('0);
    set_control(32'h0000_0040);
    wait_rate_sides();
    script_clear();
    /*verilator unroll_disable*/
    for (int l = 0; l < LANE_COUNT; l++) begin
      line_blocks[l].delete();
      script_tx_eieos(l);
      /*verilator unroll_disable*/
      for (int k = 0; k < SKP_TX_BLOCKS; k++) begin
        script_tx_scrambled(l, skp_tx_kind(k) == 0 ? HEADER_DATA : HEADER_ORDERED, skp_tx_payload(l, k));
      end
    end
    $display("%0.1f ns: x4 links, every lane sends an EIEOS, then data, control SKP, data, SKP, data, control SKP, SKP and two data blocks",
             $realtime);
    start_script_once();
    wait_script(2000.0, "control_skp_tx");
    wait_transmit('1, SKP_TX_BLOCKS + 1, 1000.0);

    // Walk every line from its EIEOS. An idle block may stand between two
    // scripted blocks and takes the key as a data block of zeros.
    /*verilator unroll_disable*/
    for (int l = 0; l < LANE_COUNT; l++) begin
      physical = steer_lane(l, bifurcation, reversal, rate_kr);
      eieos = line_eieos(physical);
      if (eieos < 0) begin
        continue;
      end
      state = pcie_seed(link_position(l, bifurcation, rate_kr));
      index = eieos + 1;
      idles = 0;
      skps = 0;
      failed = 1'b0;
      /*verilator unroll_disable*/
      for (int k = 0; k < SKP_TX_BLOCKS && !failed; k++) begin
        plain = skp_tx_payload(l, k);
        forever begin
          if (index >= line_blocks[physical].size()) begin
            report_error($sformatf("transmit lane %0d: line ends before block %0d after the EIEOS", l, k + 1),
                         "transmit line");
            failed = 1'b1;
            break;
          end
          header = line_blocks[physical][index].header;
          line = line_blocks[physical][index].payload;
          index++;
          stream = pcie_keystream(state);
          if (skp_tx_kind(k) == 0 && header == HEADER_DATA && line == (plain ^ stream.payload)) begin
            state = stream.state;
            break;
          end
          if (skp_tx_kind(k) != 0 && header == HEADER_ORDERED && line == plain) begin
            skps++;
            break;
          end
          if (header == HEADER_DATA && line == stream.payload) begin
            state = stream.state;
            idles++;
            continue;
          end
          report_error($sformatf("transmit lane %0d block %0d (%s): header %b payload 0x%h, expected 0x%h%s", l, k + 1,
                                 skp_tx_kind(k) == 0 ? "data" : skp_tx_kind(k) == 1 ? "SKP" : "control SKP", header,
                                 line, skp_tx_kind(k) == 0 ? plain ^ stream.payload : plain,
                                 (skp_tx_kind(k) != 0 && line == (plain ^ stream.payload)) ? ", scrambled" : ""),
                       "transmit SKP");
          failed = 1'b1;
          break;
        end
      end
      if (!failed) begin
        $display("%0.1f ns: transmit lane %0d (position %0d): %0d SKPs unscrambled, %0d data blocks on the key, %0d idle blocks",
                 $realtime, l, link_position(l, bifurcation, rate_kr), skps, SKP_TX_BLOCKS - skps, idles);
      end
    end
  endtask

  // TS1 and TS2 on reversed links, x8 and x4 under code 2 with the links
  // of quads 0 and 3 reversed, then x16 reversed. Each logical lane uses
  // the seed of its position, and its sets carry the lane number, so a
  // lane that reaches the wrong line or port shows.
  task automatic training_reversed_round(input logic [31:0] value);
    logic [127:0] sets [4];
    logic [127:0] plain;
    pcie_result_t stream;
    logic [22:0] state;
    int physical;
    int logical;
    int position;
    int eieos;
    int wrong_before;
    string mapping;
    set_control(value);
    wait_rate_sides();
    script_clear();
    for (int l = 0; l < LANE_COUNT; l++) begin
      line_blocks[l].delete();
    end
    /*verilator unroll_disable*/
    for (int l = 0; l < LANE_COUNT; l++) begin
      training_sets_of(l, sets);
      script_tx_eieos(l);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        script_tx_scrambled(l, HEADER_ORDERED, sets[k]);
      end
      script_tx_scrambled(l, HEADER_DATA, script_payload(l, 0));
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < LANE_COUNT; p++) begin
      logical = logical_of_physical(p);
      training_sets_of(logical, sets);
      script_rx_eieos(p, 1'b0);
      script_rx_skp(p, 16, {8'hCB, 8'(logical), 8'h00}, SKP_END_SYMBOL, 1'b1);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        script_rx_block(p, HEADER_ORDERED, sets[k]);
      end
      script_rx_block(p, HEADER_DATA, script_payload(logical, 1));
    end
    mapping = "";
    /*verilator unroll_disable*/
    for (int l = 0; l < LANE_COUNT; l++) begin
      mapping = {mapping, $sformatf(" %0d", steer_lane(l, bifurcation, reversal, rate_kr))};
    end
    $display("%0.1f ns: CONTROL 0x%03h, logical lanes 0 to 15 on physical lanes%s", $realtime, control_value[11:0],
             mapping);
    wait_script(2000.0, $sformatf("training_reversed 0x%03h", control_value[11:0]));
    wait_transmit('1, 6, 1000.0);
    check_script_alignment();

    // Check every logical lane's line at its position's seed
    /*verilator unroll_disable*/
    for (int l = 0; l < LANE_COUNT; l++) begin
      training_sets_of(l, sets);
      physical = steer_lane(l, bifurcation, reversal, rate_kr);
      position = link_position(l, bifurcation, rate_kr);
      eieos = line_eieos(physical);
      if (eieos < 0 || eieos + 5 >= line_blocks[physical].size()) begin
        report_error($sformatf("transmit lane %0d (physical %0d): fewer than five blocks after the EIEOS", l, physical),
                     "transmit line");
        continue;
      end
      wrong_before = errors;
      state = pcie_seed(position);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        stream = pcie_keystream(state);
        state = stream.state;
        if (line_blocks[physical][eieos + 1 + k].header != HEADER_ORDERED) begin
          report_error($sformatf("transmit lane %0d (physical %0d) block %0d: header %b", l, physical, k + 1,
                                 line_blocks[physical][eieos + 1 + k].header), "transmit training set");
        end
        check_training_line(l, k + 1, sets[k], line_blocks[physical][eieos + 1 + k].payload, stream.payload);
      end
      stream = pcie_keystream(state);
      plain = script_payload(l, 0);
      if (line_blocks[physical][eieos + 5].header != HEADER_DATA ||
          line_blocks[physical][eieos + 5].payload != (plain ^ stream.payload)) begin
        report_error($sformatf("transmit lane %0d (physical %0d): data block after the sets is header %b payload 0x%h, expected 0x%h",
                               l, physical, line_blocks[physical][eieos + 5].header,
                               line_blocks[physical][eieos + 5].payload, plain ^ stream.payload), "transmit line");
      end
      $display("%0.1f ns: transmit lane %0d on physical lane %0d, position %0d, seed 23'h%h: %s", $realtime, l,
               physical, position, pcie_seed(position), errors == wrong_before ? "sets and data on the key" : "wrong");
    end
  endtask

  task automatic run_training_reversed();
    raw_line = 1'b1;
    line_capture = 1'b1;
    reset_all();
    take_control('0);
    start_script_once();
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      training_reversed_round(round == 0 ? 32'h0000_0920 : 32'h0000_0100);
    end
  endtask

  // PCIe block lock from every bit offset, loss of lock and relock
  task automatic run_block_lock();
    logic [31:0] data;
    realtime start;
    skp_interval = 8;
    eieos_interval = 8;
    for (int l = 0; l < LANE_COUNT; l++) begin
      skew_bits[l] = l + 16 * (l % 3);
    end
    reset_all();
    set_control(32'h0000_0020);
    tx_enabled = 1'b1;
    wait_locked(16'hFFFF, 1000.0);
    wait_delivered('1, 1000.0);

    // An invalid sync header on lane 9 drops its block lock
    expect_realign(4'b0100, 1500.0);
    break_count[9] = 1;
    while (break_count[9] != 0) begin
      @(posedge clk_core);
    end
    start = $realtime;
    data = 32'h0000_FFFF;
    while (data[9] && $realtime - start < 400.0) begin
      register_read(ADDR_BLOCK_LOCK, data);
    end
    $display("%0.1f ns: BLOCK_LOCK 0x%04h after the invalid header", $realtime, data[15:0]);
    if (data[9] !== 1'b0) begin
      report_error("lane 9 kept block lock after an invalid sync header");
    end
    expect_realign(4'b0100, 1500.0);
    wait_locked(16'hFFFF, 1000.0);
    wait_delivered('1, 1000.0);
    wait_transmit('1, 4, 1000.0);
  endtask

  // Queue one block on every lane
  task automatic queue_raw_block(input logic [129:0] bits, input int offset);
    for (int l = 0; l < LANE_COUNT; l++) begin
      raw_blocks[l].push_back('{bits: bits, count: PCIE_BLOCK_BITS, offset: offset});
    end
  endtask

  // Wait until every queued block is on the line and has passed block sync
  task automatic wait_raw_sent();
    int queued;
    do begin
      @(posedge clk_core);
      queued = 0;
      for (int l = 0; l < LANE_COUNT; l++) begin
        queued += raw_blocks[l].size();
      end
    end while (queued != 0);
    #(40.0);
  endtask

  // PCIe block sync on a scripted line. An EIEOS with one wrong bit must
  // never take lock, and an exact EIEOS must take it at every bit offset.
  task automatic run_block_hunt();
    logic [129:0] eieos;
    logic [129:0] flawed;
    logic [31:0]  data;
    realtime      start;
    raw_line = 1'b1;
    for (int l = 0; l < LANE_COUNT; l++) begin
      skew_bits[l] = 3 * l;
    end
    reset_all();
    start = $realtime;
    do begin
      register_read(ADDR_STATUS, data);
    end while (data[7:4] != 4'h0 && $realtime - start < 1000.0);
    $display("%0.1f ns: STATUS 0x%08h, rate sides out of reset", $realtime, data);
    eieos = pcie_line_block(HEADER_ORDERED, eieos_payload());

    // Each parity of the bit offset in turn. Blocks are 130 bits, so eight
    // blocks in a row start at the eight offsets of one parity.
    for (int parity = 0; parity < 2; parity++) begin

      // Send flawed EIEOSs back to back, the wrong headers first. A lane that
      // took lock on one keeps it through the rest, which all sit on its block
      // boundaries and read as ordered sets.
      for (int variant = 0; variant < 34; variant++) begin
        flawed = eieos;
        if (variant < 2) begin
          flawed[1:0] = (variant == 0) ? 2'b00 : 2'b11;
        end else if (variant < 18) begin
          flawed[2 + 32 * (variant % 4) + (variant - 2)] ^= 1'b1;
        end else begin
          flawed[18 + 32 * (variant % 4) + (variant - 18)] ^= 1'b1;
        end
        for (int k = 0; k < 8; k++) begin
          queue_raw_block(flawed, (variant == 0 && k == 0) ? parity : -1);
        end
      end
      wait_raw_sent();
      register_read(ADDR_BLOCK_LOCK, data);
      $display("%0.1f ns: BLOCK_LOCK 0x%04h after 272 EIEOSs with one wrong bit at offsets of parity %0d",
               $realtime, data[15:0], parity);
      if (data[15:0] != 16'h0000) begin
        report_error($sformatf("lanes 0x%04h took block lock on an EIEOS with one wrong bit", data[15:0]),
                     "block sync");
      end

      // Take lock at each offset of this parity, then drop it with an
      // invalid sync header
      for (int offset = parity; offset < 16; offset += 2) begin
        queue_raw_block(eieos, offset);
        wait_raw_sent();
        wait_locked(16'hFFFF, 400.0);
        $display("%0.1f ns: every lane locked on an EIEOS at bit offset %0d", $realtime, offset);
        queue_raw_block(pcie_line_block(2'b00, '0), -1);
        wait_raw_sent();
        start = $realtime;
        do begin
          register_read(ADDR_BLOCK_LOCK, data);
        end while (data[15:0] != 16'h0000 && $realtime - start < 400.0);
        if (data[15:0] != 16'h0000) begin
          report_error($sformatf("lanes 0x%04h kept block lock after an invalid sync header", data[15:0]),
                       "block sync");
        end
      end
    end
  endtask

  // Scan capture on the rate clocks. With every PHY clock stopped, the rate
  // logic of a quad can only run on the scan leg of its switch, which only
  // scan_mode opens. The PHY transmit words must then move with scan_clk in
  // scan_mode and at no other time. The functional checks stand down, because
  // capture cycles carry no line traffic.
  localparam real SCAN_PERIOD = 5.0;
  localparam int SCAN_CYCLES = 64;
  localparam int SCAN_QUIET_CYCLES = 32;

  // Allow a quarter of the scrambled words to repeat the one before
  localparam int SCAN_MIN_CHANGES = SCAN_CYCLES * 3 / 4;

  task automatic run_scan_clock();
    logic [15:0] last [LANE_COUNT];
    int changes [LANE_COUNT];
    int cycles;
    int fewest;
    int most;
    logic clock_on;
    string step;

    // Start every transmit lane
    reset_all();
    tx_enabled = 1'b1;
    wait_transmit('1, 4, 1000.0);

    // Stop the checks and every PHY clock
    checks_armed = 1'b0;
    force pma_pcie = '0;
    force pma_kr = '0;
    scan_en = 1'b0;
    $display("%0.1f ns: PHY clocks of every quad stopped", $realtime);

    // Run scan_clk without scan_mode, then with it, then stop it
    for (int phase = 0; phase < 3; phase++) begin
      scan_mode = phase > 0;
      clock_on = phase < 2;
      cycles = phase == 1 ? SCAN_CYCLES : SCAN_QUIET_CYCLES;
      step = phase == 0 ? "scan_clk running, scan_mode low" :
             phase == 1 ? "scan_clk running, scan_mode high" : "scan_clk stopped, scan_mode high";
      for (int l = 0; l < LANE_COUNT; l++) begin
        last[l] = phy_tx[l];
        changes[l] = 0;
      end

      // Count changes at the end of each high phase
      repeat (cycles) begin
        #(SCAN_PERIOD / 2.0);
        scan_clk = clock_on;
        #(SCAN_PERIOD / 2.0);
        for (int l = 0; l < LANE_COUNT; l++) begin
          if (phy_tx[l] !== last[l]) begin
            changes[l]++;
          end
          last[l] = phy_tx[l];
        end
        scan_clk = 1'b0;
      end

      // Judge every lane
      fewest = cycles;
      most = 0;
      for (int l = 0; l < LANE_COUNT; l++) begin
        fewest = changes[l] < fewest ? changes[l] : fewest;
        most = changes[l] > most ? changes[l] : most;
      end
      $display("%0.1f ns: %s for %0d periods, PHY transmit words changed %0d to %0d times a lane", $realtime, step,
               cycles, fewest, most);
      for (int l = 0; l < LANE_COUNT; l++) begin
        if ($isunknown(phy_tx[l])) begin
          report_error($sformatf("phy_tx_data_%0d is unknown with %s", l, step), "scan");
        end
        if (phase == 1 && changes[l] < SCAN_MIN_CHANGES) begin
          report_error($sformatf("phy_tx_data_%0d changed %0d times in %0d scan_clk periods, %0d at least expected",
                                 l, changes[l], cycles, SCAN_MIN_CHANGES), "scan");
        end else if (phase != 1 && changes[l] != 0) begin
          report_error($sformatf("phy_tx_data_%0d changed %0d times with %s", l, changes[l], step), "scan");
        end
      end
    end
  endtask

  // Run selection, watchdog and verdict
  // Each test runs in a process of its own (fork and join), because a
  // compiled bench otherwise inlines every test into the one function of
  // this sequence, and its C++ build time grows faster than its size.
  task automatic run_test(string name);
    case (name)
      "workload": fork run_workload(); join
      "kr": fork run_kr(); join
      "steering": fork run_steering(); join
      "skp": fork run_skp(); join
      "skew": fork run_skew(); join
      "slow_line": fork run_slow_line(); join
      "rate_switch": fork run_rate_switch(); join
      "registers": fork run_registers(); join
      "reset_core": fork run_reset_core(); join
      "reset_quad": fork run_reset_quad(); join
      "reset_sweep": fork run_reset_sweep(); join
      "block_lock": fork run_block_lock(); join
      "scrambler_standard": fork run_scrambler_standard(); join
      "training_sets": fork run_training_sets(); join
      "align_descrambler": fork run_align_descrambler(); join
      "control_skp": fork run_control_skp(); join
      "block_hunt": fork run_block_hunt(); join
      "scan_clock": fork run_scan_clock(); join
      "clear_split": fork run_clear_split(); join
      "status_rate": fork run_status_rate(); join
      "reset_entry": fork run_reset_entry(); join
      "write_wait": fork run_write_wait(); join
      "training_ident": fork run_training_ident(); join
      "control_skp_tx": fork run_control_skp_tx(); join
      "training_reversed": fork run_training_reversed(); join
`ifdef HANKORA_RATE_MONITOR
      "rate_switch_traffic": fork run_rate_switch_traffic(); join
`endif
      default: report_error($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string test_names [$];
    int part_start;
    part_start = 0;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    if ($value$plusargs("test=%s", test_name)) begin
      $display("test %s", test_name);
    end
    if ($value$plusargs("kr_lead_shift=%d", kr_lead_shift)) begin
      $display("KR leads moved by %0d words", kr_lead_shift);
    end
    if ($value$plusargs("kr_reset_lead=%d", kr_reset_lead)) begin
      $display("KR lead after a reset %0d words", kr_reset_lead);
    end
    trace_register_port = $test$plusargs("trace_register_port");
    if ($value$plusargs("trace_lane=%d", trace_lane)) begin
      void'($value$plusargs("trace_from_ns=%f", trace_from));
      void'($value$plusargs("trace_to_ns=%f", trace_to));
    end
    $display("quad receive latency allowed for the first-word bound: %0d core cycles", quad_rx_latency);
    // Run each test of a comma-separated list in turn
    for (int position = 0; position < test_name.len(); position++) begin
      if (test_name.getc(position) == ",") begin
        test_names.push_back(test_name.substr(part_start, position - 1));
        part_start = position + 1;
      end
    end
    test_names.push_back(test_name.substr(part_start, test_name.len() - 1));
    foreach (test_names[part]) begin
      if (test_names.size() > 1) begin
        $display("%0.1f ns: test %0d of %0d, %s", $realtime, part + 1, test_names.size(), test_names[part]);
      end
      if (part > 0) begin
        between_tests();
      end
      run_test(test_names[part]);
    end
    finish_run();
  end

  // Hand the streams of one test to the stale lists before the next test
  // resets the block, as a reset in mid-traffic does, and hold the port
  // checks off until that reset has settled, as at power-up
  task automatic between_tests();
    tx_enabled = 1'b0;
    script_transmit = 1'b0;
    @(negedge clk_core);
    checks_armed = 1'b0;
    retire_transmit('1);
    restart_transmit('1);
    expect_clear('1, 4000.0);
  endtask

  // Watchdog
  initial begin
    realtime limit;
    limit = 10000.0;
    if ($value$plusargs("watchdog_ns=%f", limit)) begin
      $display("watchdog at %0.0f ns", limit);
    end
    #(limit);
    report_error($sformatf("watchdog: the run did not finish within %0.0f ns", limit));
    finish_run();
  end

  task automatic finish_run();
    for (int l = 0; l < LANE_COUNT; l++) begin
      $display("lane %0d: %0d words received (%0d at the deskew rate), %0d words sent, %0d full-rate bursts, %0d idle blocks on the line",
               l, rx_words[l], rx_full_rate[l], tx_words[l], tx_ready_bursts[l], tx_idles[l]);
    end
    foreach (error_kinds[kind]) begin
      $display("%0d errors of kind %s", error_kinds[kind], kind);
    end
    $display("%0.1f ns: %0d errors", $realtime, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
