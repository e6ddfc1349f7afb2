// Control outputs after reset

`include "hankora_config.svh"

module reset_bench;

  localparam int QUADS = 4;
  localparam int LANES = `HANKORA_LANES;
  localparam int LANE_COUNT = QUADS * LANES;
  localparam int SCAN_CHAINS = 68;

  // Clock periods and minimum reset lengths, in ns
  localparam real CORE_PERIOD = 0.7407;
  localparam real PCIE_PERIOD = 1.0;
  localparam real KR_PERIOD = 1.5515;
  localparam real CORE_RESET = 16 * CORE_PERIOD;
  localparam real PMA_RESET = 3 * CORE_PERIOD;

  // Switch bound and waits, in ns
  localparam real SWITCH_BOUND = 100 * KR_PERIOD;
  localparam real BLOCK_LOCK_DELAY = SWITCH_BOUND + 3 * CORE_PERIOD;
  localparam real SETTLE = 250.0;
  localparam real PHY_STOPPED_AFTER_RESET = 100.0;
  localparam int CFG_START_CYCLES = 8;

  // Clocks, with each quad's PHY clocks at a phase of their own
  // A PHY clock stops after its current half period, at either level.
  logic clk_core = 1'b0;
  logic [QUADS-1:0] pma_pcie = '0;
  logic [QUADS-1:0] pma_kr = '0;
  logic phy_clocks_run = 1'b0;
  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  for (genvar quad = 0; quad < QUADS; quad++) begin : g_phy_clock
    initial begin
      #(0.13 * (quad + 1));
      forever begin
        wait (phy_clocks_run);
        #(PCIE_PERIOD / 2) pma_pcie[quad] = !pma_pcie[quad];
      end
    end
    initial begin
      #(0.21 * (quad + 1));
      forever begin
        wait (phy_clocks_run);
        #(KR_PERIOD / 2) pma_kr[quad] = !pma_kr[quad];
      end
    end
  end

  // Resets, asserted from power-up
  logic rst_core_n = 1'b0;
  logic [QUADS-1:0] rst_pma_n = '0;
  string phase = "power-up";
  realtime core_release;
  bit powered_up = 1'b0;
  bit rate_started = 1'b0;
  bit done = 1'b0;

  // Ports, every input held at a known value
  logic [15:0] phy_rx [LANE_COUNT];
  wire  [15:0] phy_tx [LANE_COUNT];
  wire  [63:0] rx_data [LANE_COUNT];
  wire  [1:0]  rx_header [LANE_COUNT];
  wire  [LANE_COUNT-1:0] rx_start;
  wire  [LANE_COUNT-1:0] rx_valid;
  logic [63:0] tx_data [LANE_COUNT];
  logic [1:0]  tx_header [LANE_COUNT];
  logic [LANE_COUNT-1:0] tx_start = '0;
  logic [LANE_COUNT-1:0] tx_valid = '0;
  wire  [LANE_COUNT-1:0] tx_ready;
  initial begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      phy_rx[lane] = '0;
      tx_data[lane] = '0;
      tx_header[lane] = '0;
    end
  end

  wire        clk_cfg_out;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b1;

  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

`define LANE_PORTS(l) \
    .phy_rx_data_``l (phy_rx[l]), \
    .phy_tx_data_``l (phy_tx[l]), \
    .core_rx_data_``l (rx_data[l]), \
    .core_rx_header_``l (rx_header[l]), \
    .core_rx_start_``l (rx_start[l]), \
    .core_rx_valid_``l (rx_valid[l]), \
    .core_tx_data_``l (tx_data[l]), \
    .core_tx_header_``l (tx_header[l]), \
    .core_tx_start_``l (tx_start[l]), \
    .core_tx_valid_``l (tx_valid[l]), \
    .core_tx_ready_``l (tx_ready[l]),

`define SCAN_PORTS(n) \
    .scan_in_``n (scan_in[n]), \
    .scan_out_``n (scan_out[n]),

  hankora_pcs dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .pma_pcie_0  (pma_pcie[0]),
    .pma_kr_0    (pma_kr[0]),
    .rst_pma_n_0 (rst_pma_n[0]),
    .pma_pcie_1  (pma_pcie[1]),
    .pma_kr_1    (pma_kr[1]),
    .rst_pma_n_1 (rst_pma_n[1]),
    .pma_pcie_2  (pma_pcie[2]),
    .pma_kr_2    (pma_kr[2]),
    .rst_pma_n_2 (rst_pma_n[2]),
    .pma_pcie_3  (pma_pcie[3]),
    .pma_kr_3    (pma_kr[3]),
    .rst_pma_n_3 (rst_pma_n[3]),
    `LANE_PORTS(0) `LANE_PORTS(1) `LANE_PORTS(2) `LANE_PORTS(3)
    `LANE_PORTS(4) `LANE_PORTS(5) `LANE_PORTS(6) `LANE_PORTS(7)
    `LANE_PORTS(8) `LANE_PORTS(9) `LANE_PORTS(10) `LANE_PORTS(11)
    `LANE_PORTS(12) `LANE_PORTS(13) `LANE_PORTS(14) `LANE_PORTS(15)
    .clk_cfg_out   (clk_cfg_out),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    `SCAN_PORTS(0) `SCAN_PORTS(1) `SCAN_PORTS(2) `SCAN_PORTS(3) `SCAN_PORTS(4)
    `SCAN_PORTS(5) `SCAN_PORTS(6) `SCAN_PORTS(7) `SCAN_PORTS(8) `SCAN_PORTS(9)
    `SCAN_PORTS(10) `SCAN_PORTS(11) `SCAN_PORTS(12) `SCAN_PORTS(13) `SCAN_PORTS(14)
    `SCAN_PORTS(15) `SCAN_PORTS(16) `SCAN_PORTS(17) `SCAN_PORTS(18) `SCAN_PORTS(19)
    `SCAN_PORTS(20) `SCAN_PORTS(21) `SCAN_PORTS(22) `SCAN_PORTS(23) `SCAN_PORTS(24)
    `SCAN_PORTS(25) `SCAN_PORTS(26) `SCAN_PORTS(27) `SCAN_PORTS(28) `SCAN_PORTS(29)
    `SCAN_PORTS(30) `SCAN_PORTS(31) `SCAN_PORTS(32) `SCAN_PORTS(33) `SCAN_PORTS(34)
    `SCAN_PORTS(35) `SCAN_PORTS(36) `SCAN_PORTS(37) `SCAN_PORTS(38) `SCAN_PORTS(39)
    `SCAN_PORTS(40) `SCAN_PORTS(41) `SCAN_PORTS(42) `SCAN_PORTS(43) `SCAN_PORTS(44)
    `SCAN_PORTS(45) `SCAN_PORTS(46) `SCAN_PORTS(47) `SCAN_PORTS(48) `SCAN_PORTS(49)
    `SCAN_PORTS(50) `SCAN_PORTS(51) `SCAN_PORTS(52) `SCAN_PORTS(53) `SCAN_PORTS(54)
    `SCAN_PORTS(55) `SCAN_PORTS(56) `SCAN_PORTS(57) `SCAN_PORTS(58) `SCAN_PORTS(59)
    `SCAN_PORTS(60) `SCAN_PORTS(61) `SCAN_PORTS(62) `SCAN_PORTS(63) `SCAN_PORTS(64)
    `SCAN_PORTS(65) `SCAN_PORTS(66)
    .scan_in_67  (scan_in[67]),
    .scan_out_67 (scan_out[67]),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en)
  );

  // Reset pulses at the minimum lengths, off the clk_core edge
  // Each quad's rst_pma_n falls at a phase of its own against clk_core.
  task automatic pulse_pma(int quad);
    #(0.17 * quad);
    rst_pma_n[quad] = 1'b0;
    #(PMA_RESET);
    rst_pma_n[quad] = 1'b1;
  endtask

  task automatic pulse_core();
    rst_core_n = 1'b0;
    #(CORE_RESET);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_resets(bit core, bit pma);
    @(posedge clk_core);
    #(0.3);
    fork
      if (core) pulse_core();
      if (pma) begin
        fork
          pulse_pma(0);
          pulse_pma(1);
          pulse_pma(2);
          pulse_pma(3);
        join
      end
    join
  endtask

  task automatic run_reset(string name, bit core, bit pma, bit phy_stopped);
    phase = name;
    $display("reset_check: %s at %.3f ns", name, $realtime);
    if (phy_stopped) begin
      phy_clocks_run = 1'b0;
      #(20.0);
    end
    pulse_resets(core, pma);
    if (phy_stopped) begin
      #(PHY_STOPPED_AFTER_RESET);
      phy_clocks_run = 1'b1;
      $display("reset_check: %s, PHY clocks started at %.3f ns", name, $realtime);
    end
    #(SETTLE);
  endtask

  // Reset sequence
  initial begin
    bit phy_stopped_at_power_up;
    if (LANES != 4) $fatal(1, "reset_bench: written for four lanes a quad, not %0d", LANES);
    phy_stopped_at_power_up = $test$plusargs("phy_stopped_at_power_up");
    phy_clocks_run = !phy_stopped_at_power_up;
    $display("reset_check: rst_core_n held %.3f ns, rst_pma_n %.3f ns, PHY clocks %s at power-up",
             CORE_RESET, PMA_RESET, phy_stopped_at_power_up ? "stopped" : "running");

    fork
      #(PMA_RESET) rst_pma_n = '1;
      #(CORE_RESET) rst_core_n = 1'b1;
    join
    core_release = $realtime;
    powered_up = 1'b1;
    rate_started = !phy_stopped_at_power_up;
    $display("reset_check: power-up resets released at %.3f ns", $realtime);
    if (phy_stopped_at_power_up) begin
      #(PHY_STOPPED_AFTER_RESET);
      phy_clocks_run = 1'b1;
      $display("reset_check: power-up, PHY clocks started at %.3f ns", $realtime);
      #(BLOCK_LOCK_DELAY);
      rate_started = 1'b1;
      $display("reset_check: block_lock sampled from %.3f ns", $realtime);
      #(SETTLE - BLOCK_LOCK_DELAY);
    end else begin
      #(SETTLE);
    end

    run_reset("rst_pma_n alone, PHY clocks running", 1'b0, 1'b1, 1'b0);
    run_reset("rst_core_n alone, PHY clocks running", 1'b1, 1'b0, 1'b0);
    run_reset("both resets, PHY clocks running", 1'b1, 1'b1, 1'b0);
    run_reset("rst_pma_n alone, PHY clocks stopped", 1'b0, 1'b1, 1'b1);
    run_reset("rst_core_n alone, PHY clocks stopped", 1'b1, 1'b0, 1'b1);
    run_reset("both resets, PHY clocks stopped", 1'b1, 1'b1, 1'b1);
    done = 1'b1;
  end

  // Control outputs of the top, as the interface document lists them
  wire [5 + 3 * LANE_COUNT:0] top_controls = {
    clk_cfg_out, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
    rx_valid, rx_start, tx_ready};

  // Control outputs of each quad toward the top
  wire [2 + 4 * LANES - 1:0] quad_controls [QUADS];
`define QUAD_CONTROLS(q) \
  assign quad_controls[q] = { \
    dut.u_quad_``q.rate_busy, dut.u_quad_``q.rate_is_kr, dut.u_quad_``q.block_lock, \
    dut.u_quad_``q.core_rx_valid_3, dut.u_quad_``q.core_rx_start_3, dut.u_quad_``q.core_tx_ready_3, \
    dut.u_quad_``q.core_rx_valid_2, dut.u_quad_``q.core_rx_start_2, dut.u_quad_``q.core_tx_ready_2, \
    dut.u_quad_``q.core_rx_valid_1, dut.u_quad_``q.core_rx_start_1, dut.u_quad_``q.core_tx_ready_1, \
    dut.u_quad_``q.core_rx_valid_0, dut.u_quad_``q.core_rx_start_0, dut.u_quad_``q.core_tx_ready_0};
  `QUAD_CONTROLS(0)
  `QUAD_CONTROLS(1)
  `QUAD_CONTROLS(2)
  `QUAD_CONTROLS(3)

  // Name each control bit, from the least significant
  function automatic string top_control_name(int bit_index);
    string names [6] = '{"s_axi_rvalid", "s_axi_arready", "s_axi_bvalid", "s_axi_wready",
                         "s_axi_awready", "clk_cfg_out"};
    if (bit_index >= 3 * LANE_COUNT) return names[bit_index - 3 * LANE_COUNT];
    if (bit_index >= 2 * LANE_COUNT) return $sformatf("core_rx_valid_%0d", bit_index - 2 * LANE_COUNT);
    if (bit_index >= LANE_COUNT) return $sformatf("core_rx_start_%0d", bit_index - LANE_COUNT);
    return $sformatf("core_tx_ready_%0d", bit_index);
  endfunction

  function automatic string quad_control_name(int quad, int bit_index);
    string lane_names [3] = '{"core_tx_ready", "core_rx_start", "core_rx_valid"};
    if (bit_index >= 4 * LANES + 1) return $sformatf("u_quad_%0d.rate_busy", quad);
    if (bit_index == 4 * LANES) return $sformatf("u_quad_%0d.rate_is_kr", quad);
    if (bit_index >= 3 * LANES) return $sformatf("u_quad_%0d.block_lock[%0d]", quad, bit_index - 3 * LANES);
    return $sformatf("u_quad_%0d.%s_%0d", quad, lane_names[bit_index % 3], bit_index / 3);
  endfunction

  // Sample at each falling clk_core edge from the power-up release to the end,
  // through every later reset, but no output before a running clock has
  // defined it. After power-up, clk_cfg runs only from the divider's phase
  // load, so the clk_cfg outputs are sampled from the first rising clk_cfg_out
  // edge, which must come within CFG_START_CYCLES. block_lock crosses from the
  // rate clock, which starts with the quad's first switch, so after a power-up
  // with the PHY clocks stopped it is sampled from the switch bound after they
  // start, plus the synchronizer.
  localparam int BLOCK_LOCK_LOW = 3 * LANES;
  localparam int CORE_BITS = 3 * LANE_COUNT;
  int top_unknown [$bits(top_controls)];
  int quad_unknown [QUADS][$bits(quad_controls[0])];
  int top_samples [$bits(top_controls)];
  int quad_samples [QUADS][$bits(quad_controls[0])];
  realtime top_first [$bits(top_controls)];
  realtime quad_first [QUADS][$bits(quad_controls[0])];
  string top_first_phase [$bits(top_controls)];
  string quad_first_phase [QUADS][$bits(quad_controls[0])];
  int samples = 0;
  bit cfg_started = 1'b0;
  bit cfg_sampled = 1'b0;

  // Wait for the divider to start clk_cfg
  initial begin
    wait (powered_up);
    fork
      begin
        @(posedge clk_cfg_out);
        cfg_started = 1'b1;
        $display("reset_check: first clk_cfg_out edge at %.3f ns, %.1f clk_core cycles after rst_core_n",
                 $realtime, ($realtime - core_release) / CORE_PERIOD);
      end
      begin
        repeat (CFG_START_CYCLES) @(posedge clk_core);
      end
    join_any
    cfg_sampled = 1'b1;
    if (!cfg_started) begin
      $display("reset_check: clk_cfg_out did not start within %0d clk_core cycles", CFG_START_CYCLES);
    end
  end

  // Sample every control output
  initial begin
    int unknown_outputs;
    wait (powered_up);
    while (!done) begin
      @(negedge clk_core);
      samples++;
      for (int bit_index = 0; bit_index < $bits(top_controls); bit_index++) begin
        if (bit_index >= CORE_BITS && !cfg_sampled) continue;
        top_samples[bit_index]++;
        if ($isunknown(top_controls[bit_index])) begin
          if (top_unknown[bit_index] == 0) begin
            top_first[bit_index] = $realtime;
            top_first_phase[bit_index] = phase;
          end
          top_unknown[bit_index]++;
        end
      end
      for (int quad = 0; quad < QUADS; quad++) begin
        for (int bit_index = 0; bit_index < $bits(quad_controls[0]); bit_index++) begin
          if (bit_index >= BLOCK_LOCK_LOW && bit_index < BLOCK_LOCK_LOW + LANES && !rate_started) continue;
          quad_samples[quad][bit_index]++;
          if ($isunknown(quad_controls[quad][bit_index])) begin
            if (quad_unknown[quad][bit_index] == 0) begin
              quad_first[quad][bit_index] = $realtime;
              quad_first_phase[quad][bit_index] = phase;
            end
            quad_unknown[quad][bit_index]++;
          end
        end
      end
    end

    // Report each output that was ever unknown
    unknown_outputs = 0;
    for (int bit_index = 0; bit_index < $bits(top_controls); bit_index++) begin
      if (top_unknown[bit_index] != 0) begin
        $display("reset_check: %s unknown in %0d of %0d samples, first at %.3f ns (%s)",
                 top_control_name(bit_index), top_unknown[bit_index], top_samples[bit_index],
                 top_first[bit_index], top_first_phase[bit_index]);
        unknown_outputs++;
      end
    end
    for (int quad = 0; quad < QUADS; quad++) begin
      for (int bit_index = 0; bit_index < $bits(quad_controls[0]); bit_index++) begin
        if (quad_unknown[quad][bit_index] != 0) begin
          $display("reset_check: %s unknown in %0d of %0d samples, first at %.3f ns (%s)",
                   quad_control_name(quad, bit_index), quad_unknown[quad][bit_index],
                   quad_samples[quad][bit_index],
                   quad_first[quad][bit_index], quad_first_phase[quad][bit_index]);
          unknown_outputs++;
        end
      end
    end
    $display("reset_check: %0d samples of %0d top and %0d quad control outputs, %0d of them unknown",
             samples, $bits(top_controls), QUADS * $bits(quad_controls[0]), unknown_outputs);
    if (unknown_outputs != 0 || !cfg_started) begin
      $error("RESET FAIL: control outputs unknown after reset");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
