// Hankora-PCS top-level testbench

module hankora_pcs_tb;

  import hankora_model_pkg::*;
  import hankora_tb_pkg::*;

  // Clocks and resets
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [3:0]  pma_pcie = '0;
  logic [3:0]  pma_kr = '0;
  logic [3:0]  rst_pma_n = '0;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_in [58];
  logic        scan_out [58];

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

  localparam real PCIE_PERIOD = 1.0;
  localparam real KR_PERIOD = 1.5515;

  initial begin
    for (int n = 0; n < 58; n++) begin
      scan_in[n] = 1'b0;
    end
  end

  // Core clock at the period given on the command line
  initial begin
    real period;
    period = 0.7407;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    core_period = period;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // PHY word clocks, one pair a quad, at fixed phase offsets
  for (genvar q = 0; q < 4; q++) begin : g_quad_clock
    initial begin
      #(0.001);
      #(pcie_phase[q]);
      forever begin
        #(PCIE_PERIOD / 2.0);
        pma_pcie[q] = ~pma_pcie[q];
      end
    end

    initial begin
      #(0.001);
      #(kr_phase[q]);
      forever begin
        #(KR_PERIOD / 2.0);
        pma_kr[q] = ~pma_kr[q];
      end
    end
  end

  // Design under test
  hankora_pcs dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .pma_pcie_0      (pma_pcie[0]),
    .pma_kr_0        (pma_kr[0]),
    .rst_pma_n_0     (rst_pma_n[0]),
    .pma_pcie_1      (pma_pcie[1]),
    .pma_kr_1        (pma_kr[1]),
    .rst_pma_n_1     (rst_pma_n[1]),
    .pma_pcie_2      (pma_pcie[2]),
    .pma_kr_2        (pma_kr[2]),
    .rst_pma_n_2     (rst_pma_n[2]),
    .pma_pcie_3      (pma_pcie[3]),
    .pma_kr_3        (pma_kr[3]),
    .rst_pma_n_3     (rst_pma_n[3]),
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
    .scan_out_57          (scan_out[57])
  );

  // Lane models
  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_lane
    hankora_tb_phy_lane #(
      .LANE (l)
    ) u_phy (
      .pma_pcie    (pma_pcie[l / LANES_PER_QUAD]),
      .pma_kr      (pma_kr[l / LANES_PER_QUAD]),
      .phy_rx_data (phy_rx[l]),
      .phy_tx_data (phy_tx[l])
    );

    hankora_tb_core_lane #(
      .LANE (l)
    ) u_core (
      .clk_core       (clk_core),
      .core_rx_data   (rx_data[l]),
      .core_rx_header (rx_header[l]),
      .core_rx_start  (rx_start[l]),
      .core_rx_valid  (rx_valid[l]),
      .core_tx_data   (tx_data[l]),
      .core_tx_header (tx_header[l]),
      .core_tx_start  (tx_start[l]),
      .core_tx_valid  (tx_valid[l]),
      .core_tx_ready  (tx_ready[l])
    );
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

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BLOCK_LOCK = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4850_4353;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // PHY words between a CONTROL write or the end of a quad reset and the
  // first FEC block, set from the lock times of the RTL
  localparam int KR_LEAD_CONTROL = 10;
  localparam int KR_LEAD_RESET = 20;

  // Core cycles between a CONTROL write or a reset and the lane clear
  localparam int CLEAR_GRACE_CYCLES = 40;

  function automatic logic [11:0] corrected_address(int lane);
    return 12'h040 + 12'(4 * lane);
  endfunction

  function automatic logic [11:0] uncorrectable_address(int lane);
    return 12'h080 + 12'(4 * lane);
  endfunction

  string       test_name = "workload";
  logic [31:0] control_value = '0;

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

  // Write CONTROL and follow it with the line models and checkers
  task automatic set_control(input logic [31:0] value, input logic [3:0] strobes = 4'hF);
    logic [31:0] merged;
    logic [3:0] new_rate;
    logic [3:0] new_reversal;
    logic [3:0] cleared;
    int new_code;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobes[b] ? value[8*b +: 8] : control_value[8*b +: 8];
    end
    merged &= 32'h0000_0F7F;
    new_rate = merged[3:0];
    new_code = merged[6:4];
    new_reversal = merged[11:8];
    cleared = '0;
    for (int q = 0; q < 4; q++) begin
      if (new_rate[q] != rate_kr[q]) begin
        cleared |= link_quad_mask(bifurcation, q, rate_kr) | link_quad_mask(new_code, q, new_rate);
      end
      if ((new_code != bifurcation || new_reversal != reversal) && (!new_rate[q] || !rate_kr[q])) begin
        cleared[q] = 1'b1;
      end
    end
    register_write(ADDR_CONTROL, value, RESP_OKAY, strobes);
    control_value = merged;
    rate_kr = new_rate;
    bifurcation = new_code;
    reversal = new_reversal;
    expect_clear(cleared, CLEAR_GRACE_CYCLES * core_period);
    $display("%0.1f ns: CONTROL 0x%08h, lanes of quads %b cleared", $realtime, merged, cleared);
  endtask

  // Wait for every lane in the mask to deliver its first checked word
  task automatic wait_delivered(input logic [LANE_COUNT-1:0] lanes, input realtime timeout);
    realtime start;
    logic done;
    start = $realtime;
    done = 1'b0;
    while (!done && $realtime - start < timeout) begin
      repeat (16) @(posedge clk_core);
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

  // Assert both resets, let them act on every clock, then release
  task automatic reset_all(input int core_cycles = 24);
    core_reset_fall = $realtime;
    core_reset_seen = 1'b1;
    first_access_edge = 0;
    rst_core_n = 1'b0;
    rst_pma_n = '0;
    repeat (8) @(posedge clk_core);
    checks_armed = 1'b1;
    repeat (core_cycles) @(posedge clk_core);
    repeat (18) @(posedge pma_kr[0]);
    rst_pma_n = '1;
    repeat (4) @(posedge clk_core);
    axi_scramble = 1'b0;
    @(negedge clk_core);
    #(0.05);
    rst_core_n = 1'b1;
    $display("%0.1f ns: resets released", $realtime);
  endtask

  // Count clk_cfg edges from the end of a core reset to the first access
  int          cfg_edges = 0;
  int          first_access_edge = 0;
  logic        core_reset_seen = 1'b0;

  realtime     core_reset_fall = 0.0;

  always @(negedge rst_core_n) begin
    core_reset_fall = $realtime;
  end

  always @(posedge clk_cfg_out or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_edges = 0;
    end else begin
      cfg_edges++;
    end
  end

  always @(negedge clk_cfg_out) begin
    logic any_ready;
    logic any_transfer;
    #(0.2);
    any_ready = s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1;
    any_transfer = (s_axi_awvalid && s_axi_awready === 1'b1) || (s_axi_wvalid && s_axi_wready === 1'b1) ||
                   (s_axi_arvalid && s_axi_arready === 1'b1);
    if (checks_armed && core_reset_seen) begin
      if (!rst_core_n && any_ready && $realtime - core_reset_fall > 4.0 * core_period) begin
        report_error("register port ready while rst_core_n is low");
      end else if (rst_core_n && any_ready && cfg_edges + 1 < 4) begin
        report_error($sformatf("register port ready for clk_cfg edge %0d after the reset", cfg_edges + 1), "reset");
      end
      if (rst_core_n && any_transfer && first_access_edge == 0) begin
        first_access_edge = cfg_edges + 1;
      end
    end
  end

  // The forwarded register clock must run once the core reset has acted
  logic        cfg_clock_reported = 1'b0;

  realtime     core_reset_rise = 0.0;

  always @(posedge rst_core_n) begin
    core_reset_rise = $realtime;
  end

  always @(posedge clk_core) begin
    if (checks_armed && rst_core_n && !cfg_clock_reported && $realtime - core_reset_rise > 16.0 * core_period &&
        $isunknown(clk_cfg_out)) begin
      report_error("clk_cfg_out is unknown 16 core cycles after rst_core_n rose", "unknown");
      cfg_clock_reported = 1'b1;
    end
  end

  initial begin
    wait (checks_armed);
    wait (!$isunknown(clk_cfg_out));
    $display("%0.1f ns: clk_cfg_out known", $realtime);
  end

  // No port takes a word while the logic behind it is in reset
  always @(negedge clk_core) begin
    if (checks_armed && !rst_core_n && $realtime - core_reset_fall > 2.0 * core_period) begin
      for (int l = 0; l < LANE_COUNT; l++) begin
        if (tx_ready[l] !== 1'b0) begin
          report_error($sformatf("core_tx_ready_%0d is %b in reset", l, tx_ready[l]), "reset");
        end
      end
    end
  end

  // The lanes of a PCIe link deliver their words together
  always @(negedge clk_core) begin
    int first;
    int lanes;
    #(0.05);
    if (checks_armed) begin
      for (int l = 0; l < LANE_COUNT; l++) begin
        first = first_lane_of_link(l);
        lanes = link_lane_count(l);
        if (!rate_kr[l / LANES_PER_QUAD] && l != first && rx_delivered[l] && rx_delivered[first] &&
            $realtime > rx_grace_until[l]) begin
          if (rx_valid[l] !== rx_valid[first]) begin
            report_error($sformatf("lane %0d valid %b but lane %0d of its link valid %b",
                                   l, rx_valid[l], first, rx_valid[first]), "receive alignment");
          end else if (rx_valid[l] && rx_index[l] != rx_index[first]) begin
            report_error($sformatf("lane %0d delivers block %0d with lane %0d at block %0d",
                                   l, rx_index[l], first, rx_index[first]), "receive alignment");
          end
        end
      end
    end
  end

  // Throughput over an open window
  task automatic measure_window(input realtime length, output real rx_gbps, output real tx_gbps);
    longint rx_total;
    longint tx_total;
    for (int l = 0; l < LANE_COUNT; l++) begin
      rx_window_words[l] = 0;
      tx_window_words[l] = 0;
    end
    window_open = 1'b1;
    #(length);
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

  task automatic check_transmit_seen(input logic [LANE_COUNT-1:0] lanes);
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (lanes[l] && tx_blocks_seen[l] == 0) begin
        report_error($sformatf("transmit lane %0d: no block reached the line", l));
      end
    end
  endtask

  // Stop sending and wait until the line has carried every sent block
  task automatic drain_transmit(input realtime timeout);
    realtime start;
    logic empty;
    tx_enabled = 1'b0;
    start = $realtime;
    empty = 1'b0;
    while (!empty && $realtime - start < timeout) begin
      repeat (32) @(posedge clk_core);
      empty = 1'b1;
      for (int l = 0; l < LANE_COUNT; l++) begin
        if (tx_expect[l].size() > 0) begin
          empty = 1'b0;
        end
      end
    end
    if (!empty) begin
      report_error("transmit lanes did not drain");
    end
  endtask

  // Start every controller lane from block 0 together
  task automatic restart_transmit();
    for (int l = 0; l < LANE_COUNT; l++) begin
      tx_expect[l].delete();
      tx_block_time[l].delete();
      tx_renumber[l] = 1'b1;
    end
    tx_enabled = 1'b1;
  endtask

  // Poll BLOCK_LOCK until the lanes in the mask are locked
  task automatic wait_locked(input logic [15:0] lanes, input realtime timeout);
    logic [31:0] data;
    logic [31:0] previous;
    realtime start;
    if ($value$plusargs("lock_timeout_ns=%f", timeout)) begin
      $display("lock timeout %0.0f ns", timeout);
    end
    start = $realtime;
    data = '0;
    while ((data[15:0] & lanes) != lanes && $realtime - start < timeout) begin
      previous = data;
      register_read(ADDR_BLOCK_LOCK, data);
      if (data != previous) begin
        $display("%0.1f ns: BLOCK_LOCK 0x%04h", $realtime, data[15:0]);
      end
      if ((data[15:0] & lanes) != lanes) begin
        #(200.0);
      end
    end
    $display("%0.1f ns: BLOCK_LOCK 0x%04h", $realtime, data[15:0]);
    if ((data[15:0] & lanes) != lanes) begin
      report_error($sformatf("lanes 0x%04h not locked after %0.0f ns", lanes & ~data[15:0], timeout), "progress");
    end
  endtask

  // Restart the KR lines of quads right after a rate change or reset, so
  // that the first FEC block starts a few words after the lock hunt does.
  // The hunt tries one word position in each block time, so a block that
  // starts just before the hunt would take 131 attempts to find. STATUS
  // shows the end of a switch about 15 words late, so the lines restart
  // again only when it ends later than usual.
  task automatic kr_align(input logic [3:0] quads, input int lead_words);
    logic [31:0] data;
    realtime start;
    restart_kr_lines(quads, lead_words);
    start = $realtime;
    data = 32'h0000_00F0;
    while ((data[7:4] & quads) != 0 && $realtime - start < 2000.0) begin
      register_read(ADDR_STATUS, data);
    end
    if ($realtime - start > (lead_words + 13) * KR_PERIOD) begin
      restart_kr_lines(quads, 2);
    end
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

  // Workload: one x16 link at line rate in both directions
  task automatic run_workload();
    real rx_gbps;
    real tx_gbps;
    lead_in_blocks = 48;
    tx_eieos_interval = 64;
    tx_skp_interval = 0;
    tx_alignment_check = 1'b1;
    reset_all();
    tx_enabled = 1'b1;
    wait_delivered('1, 2000.0);
    while ($realtime < lead_in_blocks * 8.125 + 300.0) begin
      @(posedge clk_core);
    end
    measure_window(246 * 8.125, rx_gbps, tx_gbps);
    $display("FIGURE payload_gbps %0.1f", rx_gbps < tx_gbps ? rx_gbps : tx_gbps);
    if (rx_gbps < 250.0 || tx_gbps < 250.0) begin
      report_error("payload below 250 Gb/s at PCIe line rate");
    end
    check_transmit_seen('1);
  endtask

  // KR with FEC errors on every lane
  task automatic run_kr();
    real rx_gbps;
    real tx_gbps;
    logic [31:0] data;
    logic [31:0] later;
    int low;
    realtime started;
    for (int l = 0; l < LANE_COUNT; l++) begin
      skew_bits[l] = l;
    end
    reset_all();
    set_control(32'h0000_004F);
    kr_align(4'b1111, KR_LEAD_CONTROL);
    tx_enabled = 1'b1;
    wait_locked(16'hFFFF, 12000.0);
    wait_delivered('1, 2000.0);
    repeat (200) @(posedge clk_core);
    $display("%0.1f ns: injecting FEC errors", $realtime);
    inject_errors = 1'b1;
    measure_window(10 * FEC_PHY_WORDS * KR_PERIOD, rx_gbps, tx_gbps);
    $display("FIGURE kr_payload_gbps %0.1f", rx_gbps < tx_gbps ? rx_gbps : tx_gbps);
    if (rx_gbps < 158.0 || tx_gbps < 158.0) begin
      report_error("payload below 158 Gb/s at KR line rate");
    end
    inject_errors = 1'b0;

    // Let every errored block leave, then read the counters
    #(2 * FEC_PHY_WORDS * KR_PERIOD);
    $display("%0.1f ns: checking FEC counters", $realtime);
    for (int l = 0; l < LANE_COUNT; l++) begin
      register_read(corrected_address(l), data);
      low = fec_corrected[l] - fec_corrected_parity[l];
      if (data[31:16] !== '0 || data[15:0] < low || data[15:0] > fec_corrected[l]) begin
        report_error($sformatf("FEC_CORRECTED_%0d reads %0d, expected %0d to %0d",
                               l, data, low, fec_corrected[l]), "register");
      end
      register_read(uncorrectable_address(l), later);
      if (later !== fec_uncorrectable[l]) begin
        report_error($sformatf("FEC_UNCORRECTABLE_%0d reads %0d, expected %0d", l, later, fec_uncorrectable[l]),
                     "register");
      end
      $display("lane %0d: %0d corrected (%0d in parity alone), %0d uncorrectable, counter %0d, first word after %0d cycles",
               l, fec_corrected[l], fec_corrected_parity[l], fec_uncorrectable[l], data[15:0], first_word_worst[l]);
      if (fec_corrected[l] == 0 || fec_uncorrectable[l] == 0) begin
        report_error($sformatf("lane %0d saw no corrected or no uncorrectable block", l));
      end
    end

    // Clear a counter pair by writing, whatever the strobes
    register_write(corrected_address(3), 32'hFFFF_FFFF, RESP_OKAY, 4'h0);
    register_write(uncorrectable_address(3), 32'h0);
    register_expect(corrected_address(3), 32'd0);
    register_expect(uncorrectable_address(3), 32'd0);

    // Break lane 13 while lane 0 takes the counter clears: ten bad blocks
    // drop its FEC block lock, and it relocks
    kr_lead_words[13] = 6;
    break_count[13] = 10;
    started = $realtime;
    expect_lane_hunt(13, 6000.0);

    // Clear a counter at steps across the time of its events
    inject_errors = 1'b1;
    inject_lanes = 16'h0001;
    inject_kind = 1;
    for (int step = 0; step < 3; step++) begin
      wait_mid_block(0);
      #(step * 31.0);
      register_write(corrected_address(0), 32'd0);
      register_read(corrected_address(0), data);
      #(2 * FEC_PHY_WORDS * KR_PERIOD);
      register_read(corrected_address(0), later);
      $display("%0.1f ns: counter cleared at step %0d reads %0d, then %0d two blocks later", $realtime, step,
               data, later);
      if (data > 1 || later < data + 1 || later > data + 3) begin
        report_error($sformatf("FEC_CORRECTED_0 reads %0d after a clear and %0d two blocks later", data, later),
                     "register");
      end
    end
    inject_errors = 1'b0;

    // Wait for lane 13 to lose lock, then to relock
    data = 32'h0000_FFFF;
    while (data[13] && $realtime - started < 13 * FEC_PHY_WORDS * KR_PERIOD) begin
      #(100.0);
      register_read(ADDR_BLOCK_LOCK, data);
    end
    $display("%0.1f ns: BLOCK_LOCK 0x%04h after bad blocks on lane 13", $realtime, data[15:0]);
    if (data[13] !== 1'b0) begin
      report_error("lane 13 kept FEC block lock through ten bad blocks");
    end
    expect_lane_hunt(13, 3000.0);
    wait_locked(16'hFFFF, 12000.0);
    wait_delivered(16'h2000, 1500.0);
    check_transmit_seen('1);
  endtask

  // Bifurcation codes and lane reversal in both directions
  task automatic run_steering();
    logic [31:0] settings [5];
    pcie_phase = '{0.0, 0.23, 0.41, 0.12};
    kr_phase = '{0.0, 0.37, 0.81, 1.12};
    skp_interval = 8;
    eieos_interval = 32;
    tx_eieos_interval = 16;
    tx_alignment_check = 1'b1;
    settings = '{32'h0000_0100, 32'h0000_0410, 32'h0000_0920, 32'h0000_0330, 32'h0000_0A40};
    reset_all();
    for (int i = 0; i < 5; i++) begin
      drain_transmit(300.0);
      set_control(settings[i]);
      restart_transmit();
      wait_delivered('1, 1500.0);
      #(300.0);
      check_transmit_seen('1);
      for (int l = 0; l < LANE_COUNT; l++) begin
        tx_blocks_seen[l] = 0;
      end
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
    wait_delivered('1, 1500.0);
    #(900.0);
    register_expect(ADDR_STATUS, 32'h0000_0500, 32'h0000_0FFF);
    check_transmit_seen('1);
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
    wait_delivered('1, 1500.0);
    #(1000.0);
    check_transmit_seen('1);
  endtask

  // Quad 1 switches rate under traffic while the other quads carry on
  task automatic measure_switch(input logic [31:0] value, input string target);
    logic [31:0] data;
    realtime written;
    realtime read_time;
    realtime started;
    logic seen_busy;
    started = $realtime;
    register_read(ADDR_STATUS, data);
    read_time = $realtime - started;
    set_control(value);
    written = $realtime;
    restart_kr_lines(4'b0010, KR_LEAD_CONTROL);
    seen_busy = 1'b0;
    data = 32'h0000_0020;
    while (data[5] && $realtime - written < 2000.0) begin
      register_read(ADDR_STATUS, data);
      seen_busy |= data[5];
    end
    $display("%0.1f ns: switch of quad 1 to %s finished %0.1f ns after the write, register read takes %0.1f ns",
             $realtime, target, $realtime - written, read_time);

    if ($realtime - written > (KR_LEAD_CONTROL + 13) * KR_PERIOD) begin
      restart_kr_lines(4'b0010, 2);
    end
    if (!seen_busy) begin
      report_error("STATUS never showed quad 1 busy during its switch");
    end
    if ($realtime - written > 100.0 * KR_PERIOD + 2.0 * read_time) begin
      report_error($sformatf("switch of quad 1 took %0.1f ns, more than 100 pma_kr cycles and the read latency",
                             $realtime - written));
    end
    if (data[1] !== value[1]) begin
      report_error($sformatf("STATUS rate of quad 1 is %b after the switch", data[1]));
    end
  endtask

  task automatic wait_mid_block(input int lane);
    realtime end_time;
    end_time = fec_recent_end[lane];
    while ($realtime < end_time + 0.5 * FEC_PHY_WORDS * KR_PERIOD) begin
      @(posedge clk_core);
    end
  endtask

  task automatic run_rate_switch();
    int words_before [LANE_COUNT];
    skp_interval = 8;
    eieos_interval = 16;
    reset_all();
    set_control(32'h0000_0043);
    kr_align(4'b0011, KR_LEAD_CONTROL);
    tx_enabled = 1'b1;
    wait_locked(16'h00FF, 12000.0);
    wait_delivered('1, 1500.0);
    for (int l = 0; l < LANE_COUNT; l++) begin
      words_before[l] = rx_words[l];
    end

    // Switch in the middle of an FEC block, then back
    wait_mid_block(4);
    measure_switch(32'h0000_0041, "PCIe");
    wait_delivered(16'h00F0, 1500.0);
    #(200.0);
    measure_switch(32'h0000_0043, "KR");
    wait_locked(16'h00F0, 12000.0);
    wait_delivered(16'h00F0, 1500.0);
    #(300.0);
    for (int l = 0; l < LANE_COUNT; l++) begin
      if (rx_words[l] == words_before[l]) begin
        report_error($sformatf("lane %0d delivered nothing during the switches", l));
      end
    end
    check_transmit_seen('1);
  endtask

  // Registers, responses and collisions on the register port
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] later;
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
    for (int l = 0; l < LANE_COUNT; l += 5) begin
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
    u_axi.write_and_read(ADDR_CONTROL, 32'h0000_0E40, 4'hF, write_response, data, read_response, same_cycle);
    control_value = 32'h0000_0E40;
    reversal = 4'hE;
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
    wait_delivered('1, 1500.0);
    register_expect(ADDR_STATUS, 32'h0000_0F00, 32'h0000_0FFF);
    register_expect(ADDR_BLOCK_LOCK, 32'h0000_FFFF);
    #(200.0);
    check_transmit_seen('1);
  endtask

  // Each reset alone in mid-traffic, with an access right after it ends
  task automatic pulse_core_reset(input int cycles);
    $display("%0.1f ns: rst_core_n low for %0d core cycles", $realtime, cycles);
    core_reset_fall = $realtime;
    first_access_edge = 0;
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(0.1);
    rst_core_n = 1'b1;
    control_value = '0;
    rate_kr = '0;
    bifurcation = 0;
    reversal = '0;
    expect_clear('1, CLEAR_GRACE_CYCLES * core_period);
  endtask

  task automatic pulse_quad_reset(input logic [3:0] quads, input int cycles);
    logic [3:0] cleared;
    $display("%0.1f ns: rst_pma_n low on quads %b for %0d pma_kr cycles", $realtime, quads, cycles);
    cleared = '0;
    for (int q = 0; q < 4; q++) begin
      if (quads[q]) begin
        cleared |= link_quad_mask(bifurcation, q, rate_kr);
      end
    end
    expect_clear(cleared, 4000.0);
    rst_pma_n &= ~quads;
    repeat (cycles) @(posedge pma_kr[0]);
    #(0.1);
    rst_pma_n = '1;
    kr_align(quads, KR_LEAD_RESET);
    expect_clear(cleared, CLEAR_GRACE_CYCLES * core_period);
  endtask

  task automatic run_reset_core();
    tx_junk = 1'b1;
    skp_interval = 8;
    eieos_interval = 16;
    reset_all();
    set_control(32'h0000_0010);
    tx_enabled = 1'b1;
    wait_delivered('1, 1500.0);
    #(200.0);
    pulse_core_reset(16);
    register_expect(ADDR_ID, ID_VALUE);
    $display("%0.1f ns: first read accepted at clk_cfg edge %0d after the reset", $realtime, first_access_edge);
    if (first_access_edge < 4 || first_access_edge > 5) begin
      report_error($sformatf("first register access taken at clk_cfg edge %0d after the reset, not 4 or 5",
                             first_access_edge));
    end
    register_expect(ADDR_CONTROL, 32'd0);
    wait_delivered('1, 1500.0);
    #(300.0);
    check_transmit_seen('1);
  endtask

  task automatic run_reset_quad();
    tx_junk = 1'b1;
    skp_interval = 8;
    eieos_interval = 16;
    reset_all();
    set_control(32'h0000_0020);
    tx_enabled = 1'b1;
    wait_delivered('1, 1500.0);
    for (int q = 0; q < 4; q++) begin
      #(150.0);
      pulse_quad_reset(4'(1 << q), 16);
      wait_delivered('1, 1500.0);
    end
    #(200.0);
    check_transmit_seen('1);
  endtask

  // Minimum resets from a random start, alone and together, at every
  // phase of a PHY-to-core transfer
  task automatic run_reset_sweep();
    logic [31:0] noise;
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
    reset_all(16);
    set_control(32'h0000_0040);
    tx_enabled = 1'b1;
    wait_delivered('1, 1500.0);

    // Sweep a quad reset over two core cycles of a transfer
    for (int step = 0; step < 8; step++) begin
      @(posedge pma_pcie[0]);
      #(step * core_period / 4.0);
      pulse_quad_reset(4'b0001, 16);
      wait_delivered(16'h000F, 1500.0);
    end

    // Both resets together at their minimum lengths
    fork
      pulse_core_reset(16);
      pulse_quad_reset(4'b1111, 16);
    join
    register_expect(ADDR_CONTROL, 32'd0);
    wait_delivered('1, 1500.0);
    #(200.0);
    check_transmit_seen('1);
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
    wait_locked(16'hFFFF, 2000.0);
    wait_delivered('1, 1500.0);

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
    wait_locked(16'hFFFF, 2000.0);
    wait_delivered('1, 1500.0);
    #(300.0);
    check_transmit_seen('1);
  endtask

  // Run selection, watchdog and verdict
  initial begin
    realtime limit;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    if ($value$plusargs("test=%s", test_name)) begin
      $display("test %s", test_name);
    end
    for (int l = 0; l < LANE_COUNT; l++) begin
      skp_lengths[l] = 16;
      skew_bits[l] = 0;
      rx_grace_until[l] = 0.0;
      tx_resync_until[l] = 0.0;
      rx_hunt_request[l] = 1'b0;
      rx_delivered[l] = 1'b0;
      tx_blocks_seen[l] = 0;
      tx_renumber[l] = 1'b0;
      break_count[l] = 0;
      kr_lead_words[l] = 5;
      line_restart[l] = 1'b0;
    end
    $display("quad receive latency allowed for the first-word bound: %0d core cycles", quad_rx_latency);
    case (test_name)
      "workload": run_workload();
      "kr": run_kr();
      "steering": run_steering();
      "skp": run_skp();
      "skew": run_skew();
      "rate_switch": run_rate_switch();
      "registers": run_registers();
      "reset_core": run_reset_core();
      "reset_quad": run_reset_quad();
      "reset_sweep": run_reset_sweep();
      "block_lock": run_block_lock();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    realtime limit;
    limit = 40000.0;
    if ($value$plusargs("watchdog_ns=%f", limit)) begin
      $display("watchdog at %0.0f ns", limit);
    end
    #(limit);
    report_error($sformatf("watchdog: the run did not finish within %0.0f ns", limit));
    finish_run();
  end

  task automatic finish_run();
    for (int l = 0; l < LANE_COUNT; l++) begin
      $display("lane %0d: %0d words received, %0d words sent, %0d idle blocks on the line",
               l, rx_words[l], tx_words[l], tx_idles[l]);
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
