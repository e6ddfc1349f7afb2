// Rate switch testbench

`timescale 1ps/1fs

module rate_switch_tb;

  localparam int LANES = 4;
  localparam realtime CORE_PERIOD = 740.7;
  localparam realtime PCIE_PERIOD = 1000.0;
  localparam realtime KR_PERIOD = 1551.5;
  localparam realtime SCAN_PERIOD = 5000.0;
  localparam realtime RECOVERY_LIMIT = 100.0 * KR_PERIOD;
  localparam logic [63:0] EIEOS_WORD = 64'hFFFF_0000_FFFF_0000;
  localparam logic [7:0] TAG = 8'hC3;

  // Clocks, each from a random phase
  logic clk_core = 1'b0;
  logic pma_pcie = 1'b0;
  logic pma_kr = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    #($urandom_range(0, 740) * 1.0);
    forever #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  end

  initial begin
    #($urandom_range(0, 1000) * 1.0);
    forever #(PCIE_PERIOD / 2.0) pma_pcie = !pma_pcie;
  end

  initial begin
    #($urandom_range(0, 1551) * 1.0);
    forever #(KR_PERIOD / 2.0) pma_kr = !pma_kr;
  end

  initial begin
    forever #(SCAN_PERIOD / 2.0) scan_clk = !scan_clk;
  end

  // Quad ports
  logic               core_rst_n;
  logic               rst_pma_n;
  logic               rate_kr;
  logic [LANES-1:0]   tx_enable;
  logic [3*LANES-1:0] tx_seed_index;
  logic               rate_is_kr;
  logic               rate_busy;
  logic [LANES-1:0]   block_lock;
  logic               scan_mode;
  logic               scan_en;
  logic [11:0]        scan_out;
  logic [15:0]        phy_rx_data [LANES];
  logic [15:0]        phy_tx_data [LANES];
  logic [63:0]        core_rx_data [LANES];
  logic [1:0]         core_rx_header [LANES];
  logic               core_rx_start [LANES];
  logic               core_rx_valid [LANES];
  logic               core_rx_skp [LANES];
  logic               core_rx_last [LANES];
  logic [31:0]        core_rx_syndrome [LANES];
  logic [63:0]        core_tx_data [LANES];
  logic [1:0]         core_tx_header [LANES];
  logic               core_tx_start [LANES];
  logic               core_tx_valid [LANES];
  logic               core_tx_ready [LANES];

  pcs_quad #(
    .LANES (LANES)
  ) u_quad (
    .pma_pcie           (pma_pcie),
    .pma_kr             (pma_kr),
    .rst_pma_n          (rst_pma_n),
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .rate_kr            (rate_kr),
    .tx_enable          (tx_enable),
    .tx_seed_index      (tx_seed_index),
    .rate_is_kr         (rate_is_kr),
    .rate_busy          (rate_busy),
    .block_lock         (block_lock),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .phy_rx_data_0      (phy_rx_data[0]),
    .phy_tx_data_0      (phy_tx_data[0]),
    .core_rx_data_0     (core_rx_data[0]),
    .core_rx_header_0   (core_rx_header[0]),
    .core_rx_start_0    (core_rx_start[0]),
    .core_rx_valid_0    (core_rx_valid[0]),
    .core_rx_skp_0      (core_rx_skp[0]),
    .core_rx_last_0     (core_rx_last[0]),
    .core_rx_syndrome_0 (core_rx_syndrome[0]),
    .core_tx_data_0     (core_tx_data[0]),
    .core_tx_header_0   (core_tx_header[0]),
    .core_tx_start_0    (core_tx_start[0]),
    .core_tx_valid_0    (core_tx_valid[0]),
    .core_tx_ready_0    (core_tx_ready[0]),
    .phy_rx_data_1      (phy_rx_data[1]),
    .phy_tx_data_1      (phy_tx_data[1]),
    .core_rx_data_1     (core_rx_data[1]),
    .core_rx_header_1   (core_rx_header[1]),
    .core_rx_start_1    (core_rx_start[1]),
    .core_rx_valid_1    (core_rx_valid[1]),
    .core_rx_skp_1      (core_rx_skp[1]),
    .core_rx_last_1     (core_rx_last[1]),
    .core_rx_syndrome_1 (core_rx_syndrome[1]),
    .core_tx_data_1     (core_tx_data[1]),
    .core_tx_header_1   (core_tx_header[1]),
    .core_tx_start_1    (core_tx_start[1]),
    .core_tx_valid_1    (core_tx_valid[1]),
    .core_tx_ready_1    (core_tx_ready[1]),
    .phy_rx_data_2      (phy_rx_data[2]),
    .phy_tx_data_2      (phy_tx_data[2]),
    .core_rx_data_2     (core_rx_data[2]),
    .core_rx_header_2   (core_rx_header[2]),
    .core_rx_start_2    (core_rx_start[2]),
    .core_rx_valid_2    (core_rx_valid[2]),
    .core_rx_skp_2      (core_rx_skp[2]),
    .core_rx_last_2     (core_rx_last[2]),
    .core_rx_syndrome_2 (core_rx_syndrome[2]),
    .core_tx_data_2     (core_tx_data[2]),
    .core_tx_header_2   (core_tx_header[2]),
    .core_tx_start_2    (core_tx_start[2]),
    .core_tx_valid_2    (core_tx_valid[2]),
    .core_tx_ready_2    (core_tx_ready[2]),
    .phy_rx_data_3      (phy_rx_data[3]),
    .phy_tx_data_3      (phy_tx_data[3]),
    .core_rx_data_3     (core_rx_data[3]),
    .core_rx_header_3   (core_rx_header[3]),
    .core_rx_start_3    (core_rx_start[3]),
    .core_rx_valid_3    (core_rx_valid[3]),
    .core_rx_skp_3      (core_rx_skp[3]),
    .core_rx_last_3     (core_rx_last[3]),
    .core_rx_syndrome_3 (core_rx_syndrome[3]),
    .core_tx_data_3     (core_tx_data[3]),
    .core_tx_header_3   (core_tx_header[3]),
    .core_tx_start_3    (core_tx_start[3]),
    .core_tx_valid_3    (core_tx_valid[3]),
    .core_tx_ready_3    (core_tx_ready[3]),
    .scan_in_0           (1'b0),
    .scan_in_1           (1'b0),
    .scan_in_2           (1'b0),
    .scan_in_3           (1'b0),
    .scan_in_4           (1'b0),
    .scan_in_5           (1'b0),
    .scan_in_6           (1'b0),
    .scan_in_7           (1'b0),
    .scan_in_8           (1'b0),
    .scan_in_9           (1'b0),
    .scan_in_10          (1'b0),
    .scan_in_11          (1'b0),
    .scan_out_0          (scan_out[0]),
    .scan_out_1          (scan_out[1]),
    .scan_out_2          (scan_out[2]),
    .scan_out_3          (scan_out[3]),
    .scan_out_4          (scan_out[4]),
    .scan_out_5          (scan_out[5]),
    .scan_out_6          (scan_out[6]),
    .scan_out_7          (scan_out[7]),
    .scan_out_8          (scan_out[8]),
    .scan_out_9          (scan_out[9]),
    .scan_out_10         (scan_out[10]),
    .scan_out_11         (scan_out[11])
  );

  int errors = 0;

  // Lane clear as the top applies it, also held through scan mode
  logic clear;
  assign clear = rate_busy || !core_rst_n || scan_mode;

  // Check the port rules on every core cycle, once the power-up reset has
  // reached every register
  logic [LANES-1:0] ready_before;
  logic             checking = 1'b0;

  always @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      if (scan_mode || !checking) begin
        // Scan shift moves every register
      end else if (core_tx_ready[l] && ready_before[l]) begin
        $display("ERROR %0t: lane %0d ready high in two cycles in a row", $time, l);
        errors++;
      end
      if (checking && !scan_mode && rate_busy && (core_tx_ready[l] || core_rx_valid[l])) begin
        $display("ERROR %0t: lane %0d ready or valid while rate_busy", $time, l);
        errors++;
      end
      ready_before[l] <= core_tx_ready[l];
    end
  end

  // Top model and checkers, one a lane
  int  checked_words [LANES];
  int  sent_words [LANES];
  logic [LANES-1:0] eieos_sent;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    // The top's ready and data registers, one more on lane 3 as on a
    // reversed lane that crosses a quad boundary
    localparam int DATA_STAGES = (l == 3) ? 4 : 3;

    logic [2:0]  ready_pipe;
    logic        port_ready;
    logic        word_valid;
    logic [63:0] word_data;
    logic [1:0]  word_header;
    logic        word_start;
    logic [63:0] pipe_data [DATA_STAGES];
    logic [1:0]  pipe_header [DATA_STAGES];
    logic        pipe_start [DATA_STAGES];
    logic        pipe_valid [DATA_STAGES];
    logic [31:0] sequence_number = '0;
    logic        word_index = 1'b0;
    int          eieos_words = 0;

    assign port_ready = ready_pipe[2];

    // Controller, answering in the cycle it sees ready
    always_comb begin
      word_valid = port_ready && !clear;
      word_start = 1'b1;
      if (rate_is_kr) begin
        word_header = 2'b10;
        word_data = {32'hA5A5_0F0F, sequence_number};
      end else if (eieos_words < 2) begin
        word_header = 2'b01;
        word_start = (eieos_words == 0);
        word_data = EIEOS_WORD;
      end else begin
        word_header = 2'b01;
        word_start = !word_index;
        word_data = {16'h5A5A, sequence_number, 7'd0, word_index, TAG};
      end
    end

    always @(posedge clk_core) begin
      if (clear) begin
        ready_pipe <= '0;
        eieos_words <= 0;
        word_index <= 1'b0;
        for (int s = 0; s < DATA_STAGES; s++) begin
          pipe_valid[s] <= 1'b0;
        end
      end else begin
        ready_pipe <= {ready_pipe[1:0], core_tx_ready[l]};
        pipe_valid[0] <= word_valid;
        pipe_data[0] <= word_data;
        pipe_header[0] <= word_header;
        pipe_start[0] <= word_start;
        for (int s = 1; s < DATA_STAGES; s++) begin
          pipe_valid[s] <= pipe_valid[s-1];
          pipe_data[s] <= pipe_data[s-1];
          pipe_header[s] <= pipe_header[s-1];
          pipe_start[s] <= pipe_start[s-1];
        end
        if (word_valid) begin
          sent_words[l]++;
          if (rate_is_kr) begin
            sequence_number <= sequence_number + 1;
          end else if (eieos_words < 2) begin
            eieos_words <= eieos_words + 1;
          end else begin
            word_index <= !word_index;
            if (word_index) begin
              sequence_number <= sequence_number + 1;
            end
          end
        end
      end
    end

    assign eieos_sent[l] = (eieos_words == 2);
    assign core_tx_valid[l] = pipe_valid[DATA_STAGES-1];
    assign core_tx_data[l] = pipe_data[DATA_STAGES-1];
    assign core_tx_header[l] = pipe_header[DATA_STAGES-1];
    assign core_tx_start[l] = pipe_start[DATA_STAGES-1];

    // Words must never be lost for want of room
    always @(posedge clk_core) begin
      if (checking && u_quad.g_lane[l].u_tx_fifo.valid_in
          && !u_quad.g_lane[l].u_tx_fifo.write_enable
          && !u_quad.g_lane[l].u_tx_fifo.core_rst) begin
        $display("ERROR %0t: lane %0d transmit FIFO overflow", $time, l);
        errors++;
      end
    end

    always @(posedge u_quad.rate_clk) begin
      if (checking && u_quad.g_lane[l].u_rx_fifo.word_valid
          && u_quad.g_lane[l].u_rx_fifo.full && !u_quad.rate_rst) begin
        $display("ERROR %0t: lane %0d receive FIFO overflow", $time, l);
        errors++;
      end
    end

    // Receive checker
    logic [57:0] history;
    logic [63:0] received;
    logic [63:0] plain;
    logic [33:0] key;
    logic [33:0] last_key;
    logic        have_last = 1'b0;
    logic        steady = 1'b0;
    logic        traffic_seen = 1'b0;
    int          words_since_clear = 0;

    always @(posedge clk_core) begin
      if (clear) begin
        steady <= 1'b0;
        traffic_seen <= 1'b0;
        words_since_clear <= 0;
        checked_words[l] = 0;
      end else if (core_rx_valid[l]) begin
        received = core_rx_data[l];
        words_since_clear <= words_since_clear + 1;
        if (rate_is_kr) begin
          // Undo the self-synchronous scrambler
          for (int i = 0; i < 64; i++) begin
            plain[i] = received[i] ^ history[38] ^ history[57];
            history = {history[56:0], received[i]};
          end
          if (core_rx_header[l][0] == core_rx_header[l][1] || !core_rx_start[l]) begin
            $display("ERROR %0t: lane %0d bad KR header %b start %b", $time, l,
                     core_rx_header[l], core_rx_start[l]);
            errors++;
          end else if (words_since_clear == 0) begin
            // The descrambler history is not yet filled
          end else if (core_rx_header[l] == 2'b10) begin
            key = {plain[31:0], 2'b00};
            if (plain[63:32] != 32'hA5A5_0F0F) begin
              $display("ERROR %0t: lane %0d KR word corrupt %h", $time, l, plain);
              errors++;
            end else begin
              check_order(key);
            end
          end else if (plain != 64'h1E) begin
            $display("ERROR %0t: lane %0d KR control word corrupt %h", $time, l, plain);
            errors++;
          end else if (traffic_seen) begin
            $display("ERROR %0t: lane %0d transmit FIFO ran dry (KR idle)", $time, l);
            errors++;
          end
        end else begin
          if (core_rx_header[l] == 2'b01 && received == EIEOS_WORD) begin
            // Ordered set used for block lock
          end else if (core_rx_header[l] == 2'b01 && received[7:0] == TAG
                       && received[63:48] == 16'h5A5A) begin
            key = {received[47:16], received[8], 1'b0};
            if (core_rx_start[l] != !received[8]) begin
              $display("ERROR %0t: lane %0d start bit %b on word %0d", $time, l,
                       core_rx_start[l], received[8]);
              errors++;
            end
            check_order(key);
          end else if (core_rx_header[l] == 2'b10) begin
            if (traffic_seen) begin
              $display("ERROR %0t: lane %0d transmit FIFO ran dry (PCIe idle)", $time, l);
              errors++;
            end
          end else begin
            $display("ERROR %0t: lane %0d unexpected word %b %h", $time, l,
                     core_rx_header[l], received);
            errors++;
          end
        end
      end
    end

    // Words arrive in order, none twice, none stale from before a reset, and
    // none missing between two words of one run
    task automatic check_order(input logic [33:0] new_key);
      logic [33:0] step;
      step = rate_is_kr ? 34'd4 : 34'd2;
      if (have_last && new_key <= last_key) begin
        $display("ERROR %0t: lane %0d stale or repeated word %h after %h", $time, l,
                 new_key, last_key);
        errors++;
      end else if (have_last && steady && new_key != last_key + step) begin
        $display("ERROR %0t: lane %0d word lost, %h after %h", $time, l, new_key, last_key);
        errors++;
      end
      last_key = new_key;
      have_last = 1'b1;
      steady <= 1'b1;
      traffic_seen <= 1'b1;
      checked_words[l]++;
    endtask
  end

  // Loop the PHY words back
  for (genvar l = 0; l < LANES; l++) begin : g_loop
    assign phy_rx_data[l] = phy_tx_data[l];
  end

  // Transmit start as the top raises it: at PCIe rate once every lane holds
  // its first block, at KR rate when the clear ends
  int start_delay = 0;

  always @(posedge clk_core) begin
    if (clear) begin
      tx_enable <= '0;
      start_delay <= 0;
    end else if (rate_is_kr) begin
      tx_enable <= '1;
    end else if (&eieos_sent) begin
      if (start_delay < 8) begin
        start_delay <= start_delay + 1;
      end else begin
        tx_enable <= '1;
      end
    end
  end

  // Rate clock pulse widths, from the switch output once rst_pma_n is released
  logic    width_check = 1'b0;
  realtime last_edge = 0.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime last_period = 0.0;
  realtime last_rise = 0.0;
  int      rate_edges = 0;

  always @(u_quad.u_rate_switch.rate_clk) begin
    if (width_check && rate_edges > 0) begin
      if (u_quad.u_rate_switch.rate_clk && $realtime - last_edge < shortest_low) begin
        shortest_low = $realtime - last_edge;
      end
      if (!u_quad.u_rate_switch.rate_clk && $realtime - last_edge < shortest_high) begin
        shortest_high = $realtime - last_edge;
      end
      if ($realtime - last_edge < 500.0) begin
        $display("ERROR %0t: rate clock pulse of %0.1f ps before a change to %b", $time,
                 $realtime - last_edge, u_quad.u_rate_switch.rate_clk);
        errors++;
      end
      if ($isunknown(u_quad.u_rate_switch.rate_clk)) begin
        $display("ERROR %0t: rate clock unknown", $time);
        errors++;
      end
    end
    if (u_quad.u_rate_switch.rate_clk) begin
      last_period = $realtime - last_rise;
      last_rise = $realtime;
    end
    last_edge = $realtime;
    rate_edges++;
  end

  // Only scan_clk may reach the rate clock in scan mode
  logic scan_check = 1'b0;
  int   scan_rises = 0;
  int   rate_rises_in_scan = 0;

  always @(u_quad.u_rate_switch.rate_clk) begin
    if (scan_check) begin
      if (u_quad.u_rate_switch.rate_clk !== scan_clk) begin
        $display("ERROR %0t: rate clock %b while scan_clk %b", $time,
                 u_quad.u_rate_switch.rate_clk, scan_clk);
        errors++;
      end
      if (u_quad.u_rate_switch.rate_clk) begin
        rate_rises_in_scan++;
      end
    end
  end

  always @(posedge scan_clk) begin
    if (scan_check) begin
      scan_rises++;
    end
  end

  // Scenario tasks
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic run_traffic(input string name, input realtime duration, input int minimum);
    #(duration);
    for (int l = 0; l < LANES; l++) begin
      if (checked_words[l] < minimum) begin
        $display("ERROR %0t: %s: lane %0d delivered %0d checked words", $time, name, l,
                 checked_words[l]);
        errors++;
      end
    end
    $display("  %s: lane 0 delivered %0d checked words", name, checked_words[0]);
  endtask

  task automatic check_period(input string name, input realtime expected);
    if (last_period < expected - 1.0 || last_period > expected + 1.0) begin
      $display("ERROR %0t: %s: rate clock period %0.1f ps, expected %0.1f ps", $time, name,
               last_period, expected);
      errors++;
    end else begin
      $display("  %s: rate clock period %0.1f ps", name, last_period);
    end
  endtask

  // Change the rate at a random point of the traffic and time the switch
  task automatic switch_rate(input logic to_kr);
    realtime started;
    realtime taken;
    string   target;
    target = to_kr ? "KR" : "PCIe";
    #($urandom_range(0, 20000) * 1.0);
    @(posedge clk_core);
    rate_kr <= to_kr;
    started = $realtime;
    while (!rate_busy && ($realtime - started) < 20000.0) begin
      @(posedge clk_core);
    end
    if (!rate_busy) begin
      $display("ERROR %0t: rate_busy never rose", $time);
      errors++;
    end
    while (rate_busy && ($realtime - started) < 200.0 * KR_PERIOD) begin
      @(posedge clk_core);
    end
    taken = $realtime - started;
    if (rate_busy || taken > 100.0 * KR_PERIOD) begin
      $display("ERROR %0t: switch to %s took %0.1f ns (%0.1f pma_kr cycles)", $time,
               target, taken / 1000.0, taken / KR_PERIOD);
      errors++;
    end else begin
      $display("  switch to %s took %0.1f ns (%0.1f pma_kr cycles)", target, taken / 1000.0,
               taken / KR_PERIOD);
    end
    if (rate_is_kr != to_kr) begin
      $display("ERROR %0t: rate_is_kr %b after a switch to %b", $time, rate_is_kr, to_kr);
      errors++;
    end
  endtask

  // Scenarios
  initial begin
    core_rst_n = 1'b0;
    rst_pma_n = 1'b0;
    rate_kr = 1'b0;
    tx_seed_index = 12'o3210;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    ready_before = '0;
    for (int l = 0; l < LANES; l++) begin
      checked_words[l] = 0;
      sent_words[l] = 0;
    end

    $display("rate_switch_tb: PCIe rate after reset");
    repeat (16) @(posedge pma_kr);
    rst_pma_n = 1'b1;
    width_check = 1'b1;
    checking = 1'b1;
    @(posedge clk_core);
    core_rst_n <= 1'b1;
    while (rate_busy !== 1'b0) begin
      @(posedge clk_core);
    end
    run_traffic("PCIe", 1500000.0, 40);
    check_period("PCIe", PCIE_PERIOD);

    for (int round = 0; round < 2; round++) begin
      $display("rate_switch_tb: PCIe to KR under traffic");
      switch_rate(1'b1);
      run_traffic("KR", 12000000.0, 40);
      check_period("KR", KR_PERIOD);

      $display("rate_switch_tb: KR to PCIe under traffic");
      switch_rate(1'b0);
      run_traffic("PCIe", 1500000.0, 40);
      check_period("PCIe", PCIE_PERIOD);
    end
    $display("  shortest rate clock pulses: high %0.1f ps, low %0.1f ps", shortest_high,
             shortest_low);

    $display("rate_switch_tb: scan mode with both PHY clocks running");
    width_check = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #(4.0 * SCAN_PERIOD);
    scan_check = 1'b1;
    #(400.0 * SCAN_PERIOD);
    scan_check = 1'b0;
    if (rate_rises_in_scan != scan_rises || scan_rises < 390) begin
      $display("ERROR %0t: %0d rate clock pulses against %0d scan_clk pulses", $time,
               rate_rises_in_scan, scan_rises);
      errors++;
    end else begin
      $display("  %0d rate clock pulses, all from scan_clk", rate_rises_in_scan);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("rate_switch_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200000000.0);
    $display("rate_switch_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
