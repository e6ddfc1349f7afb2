// Quad unit testbench

`timescale 1ps/1fs

module pcs_quad_tb;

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

  // Lane clear as the top applies it, two cycles after rate_busy (the first
  // row and the clear register), also held through scan mode. A top clear
  // alone stands for a clear of this quad's link caused elsewhere.
  logic       clear;
  logic       top_clear = 1'b0;
  logic [1:0] clear_delay = 2'b11;

  always @(posedge clk_core) begin
    clear_delay <= {clear_delay[0], rate_busy || top_clear};
  end

  assign clear = clear_delay[1] || !core_rst_n || scan_mode;

  // Cycles since rst_core_n was last low
  int core_reset_age = 0;

  always @(posedge clk_core) begin
    core_reset_age <= core_rst_n ? core_reset_age + 1 : 0;
  end

  // The core side enters and leaves reset only at clk_core edges
  realtime core_edge = 0.0;

  always @(posedge clk_core) begin
    core_edge = $realtime;
  end

  always @(u_quad.core_rst or u_quad.core_hold) begin
    if (checking && !scan_mode && $realtime != core_edge) begin
      $display("ERROR %0t: core side reset changed between clk_core edges", $time);
      errors++;
    end
  end

  // Each clear starts a new generation of transmit words
  logic [7:0] generation = 8'd0;
  logic       clear_before = 1'b0;

  always @(posedge clk_core) begin
    clear_before <= clear;
    if (clear && !clear_before) begin
      generation <= generation + 8'd1;
    end
  end

  // Check the port rules on every core cycle, once the power-up reset has
  // reached every register
  logic [LANES-1:0] ready_before;
  logic             checking = 1'b0;

  logic [LANES-1:0] valid_before;
  int               ready_samples = 0;
  int               valid_samples = 0;

  always @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      if (scan_mode || !checking) begin
        // Scan shift moves every register
      end else if (core_tx_ready[l] && ready_before[l]) begin
        $display("ERROR %0t: lane %0d ready high in two cycles in a row", $time, l);
        errors++;
      end
      if (!scan_mode && checking && core_rx_valid[l] && valid_before[l]) begin
        $display("ERROR %0t: lane %0d receive valid high in two cycles in a row", $time, l);
        errors++;
      end
      if (!scan_mode && checking) begin
        ready_samples += int'(core_tx_ready[l]);
        valid_samples += int'(core_rx_valid[l]);
      end
      valid_before[l] <= core_rx_valid[l];
      if (checking && !scan_mode && rate_busy && (core_tx_ready[l] || core_rx_valid[l])) begin
        $display("ERROR %0t: lane %0d ready or valid while rate_busy", $time, l);
        errors++;
      end
      ready_before[l] <= core_tx_ready[l];
    end
  end

  // Restart state of each lane's receiver, set by the restart scenarios
  int relock_state [LANES];

  // Rate clock edge of each lane's first line word after a restart
  int      rate_edge_count = 0;
  logic    watch_start = 1'b0;
  int      first_word_edge [LANES];

  always @(posedge u_quad.rate_clk) begin
    rate_edge_count++;
    for (int l = 0; l < LANES; l++) begin
      if (watch_start && first_word_edge[l] < 0 && phy_tx_data[l] != 16'd0) begin
        first_word_edge[l] = rate_edge_count;
      end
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
        word_data = {8'h5A, generation, sequence_number, 7'd0, word_index, TAG};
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

    // Words must never be lost for want of room, and a word that the port
    // took must never meet the core side in reset unless rst_core_n, which
    // resets the top's ports too, took it there
    always @(posedge clk_core) begin
      if (checking && u_quad.g_lane[l].u_tx_fifo.valid_in
          && !u_quad.g_lane[l].u_tx_fifo.write_enable
          && !u_quad.g_lane[l].u_tx_fifo.write_rst) begin
        $display("ERROR %0t: lane %0d transmit FIFO overflow", $time, l);
        errors++;
      end
      if (checking && !scan_mode && u_quad.g_lane[l].u_tx_fifo.valid_in
          && u_quad.core_rst && core_reset_age > 3) begin
        $display("ERROR %0t: lane %0d word reached the transmit FIFO in reset", $time, l);
        errors++;
      end
      if (checking && !scan_mode && port_ready && u_quad.core_rst && core_reset_age > 3) begin
        $display("ERROR %0t: lane %0d port ready while the core side is in reset", $time, l);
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

    // After a restart the line carries zeros, so the receiver loses block
    // lock. Once it has locked again, every word must be of the new
    // generation, or the transmit FIFO kept a word across the restart.
    always @(posedge clk_core) begin
      if (relock_state[l] == 1 && !block_lock[l]) begin
        relock_state[l] <= 2;
      end else if (relock_state[l] == 2 && block_lock[l]) begin
        relock_state[l] <= 3;
        steady <= 1'b0;
      end
    end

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
                       && received[63:56] == 8'h5A) begin
            key = {received[47:16], received[8], 1'b0};
            if (relock_state[l] == 3 && received[55:48] != generation) begin
              $display("ERROR %0t: lane %0d stale word of generation %0d after a restart to %0d", $time, l,
                       received[55:48], generation);
              errors++;
            end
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
          end else if (relock_state[l] == 1) begin
            // The block that the restart cut short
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
  // A clear drops tx_enable of started lanes and gives the others a
  // single-cycle pulse, as the top does.
  int   start_delay = 0;
  logic enable_level = 1'b0;

  always @(posedge clk_core) begin
    if (clear) begin
      enable_level <= 1'b0;
      tx_enable <= (!clear_before && !enable_level) ? '1 : '0;
      start_delay <= 0;
    end else if (rate_is_kr) begin
      enable_level <= 1'b1;
      tx_enable <= '1;
    end else if (&eieos_sent) begin
      if (start_delay < 8) begin
        start_delay <= start_delay + 1;
      end else begin
        enable_level <= 1'b1;
        tx_enable <= '1;
      end
    end
  end

  // Rate clock pulse widths, from the switch output once rst_pma_n is released
  logic    width_check = 1'b0;
  realtime last_edge = 0.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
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
    last_edge = $realtime;
    rate_edges++;
  end

  // Scenario tasks
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_recovery(input string name);
    realtime started;
    started = $realtime;
    for (int cycle = 0; cycle < 8 && !rate_busy; cycle++) begin
      @(posedge clk_core);
    end
    if (!rate_busy) begin
      $display("ERROR %0t: %s: rate_busy never rose", $time, name);
      errors++;
    end
    while (rate_busy && ($realtime - started) < RECOVERY_LIMIT * 2.0) begin
      @(posedge clk_core);
    end
    if (rate_busy) begin
      $display("ERROR %0t: %s: rate_busy still high after %0.1f ns", $time, name,
               ($realtime - started) / 1000.0);
      errors++;
    end else begin
      $display("  %s: out of reset after %0.1f ns", name, ($realtime - started) / 1000.0);
    end
  endtask

  task automatic run_traffic(input string name, input realtime duration, input int minimum);
    int sent_before [LANES];
    for (int l = 0; l < LANES; l++) begin
      sent_before[l] = sent_words[l];
    end
    #(duration);
    for (int l = 0; l < LANES; l++) begin
      if (checked_words[l] < minimum) begin
        $display("ERROR %0t: %s: lane %0d delivered %0d checked words, %0d sent", $time,
                 name, l, checked_words[l], sent_words[l] - sent_before[l]);
        errors++;
      end
    end
    $display("  %s: lane 0 delivered %0d checked words", name, checked_words[0]);
  endtask

  // Start a reset a given number of core cycles after a word enters lane 0
  task automatic align_to_write(input int offset);
    @(posedge clk_core);
    while (!u_quad.g_lane[0].u_tx_fifo.write_enable) begin
      @(posedge clk_core);
    end
    wait_core(offset);
    #($urandom_range(0, 740) * 1.0);
  endtask

  task automatic pulse_pma_reset();
    rst_pma_n = 1'b0;
    repeat (16) @(posedge pma_kr);
    #($urandom_range(0, 1551) * 1.0);
    rst_pma_n = 1'b1;
  endtask

  // The shortest rst_pma_n, three clk_core cycles from any phase
  task automatic pulse_pma_reset_short();
    rst_pma_n = 1'b0;
    #(3.0 * CORE_PERIOD);
    rst_pma_n = 1'b1;
  endtask

  task automatic pulse_core_reset();
    @(posedge clk_core);
    core_rst_n <= 1'b0;
    rate_kr <= 1'b0;
    wait_core(16);
    core_rst_n <= 1'b1;
  endtask

  // Clear the lanes from the top alone, as when another quad of the link
  // resets. With armed set, clear them again once they hold their first
  // block but have not started, which the top does with a single-cycle
  // pulse of tx_enable.
  task automatic top_restart(input string name, input bit armed);
    for (int l = 0; l < LANES; l++) begin
      relock_state[l] = 1;
      first_word_edge[l] = -1;
    end
    @(posedge clk_core);
    top_clear <= 1'b1;
    wait_core(6);
    top_clear <= 1'b0;
    if (armed) begin
      while (!(&eieos_sent && start_delay == 3)) begin
        @(posedge clk_core);
      end
      if (tx_enable != '0 || u_quad.g_lane[0].u_tx_fifo.state != 2'd0) begin
        $display("ERROR %0t: %s: lanes not waiting with their first block", $time, name);
        errors++;
      end
      top_clear <= 1'b1;
      wait_core(6);
      top_clear <= 1'b0;
    end
    watch_start = 1'b1;
    run_traffic(name, 800000.0, 20);
    watch_start = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (relock_state[l] != 3) begin
        $display("ERROR %0t: %s: lane %0d receiver did not relock after the restart", $time, name, l);
        errors++;
      end
      if (first_word_edge[l] != first_word_edge[0] || first_word_edge[l] < 0) begin
        $display("ERROR %0t: %s: lane %0d started at rate edge %0d, lane 0 at %0d", $time, name, l,
                 first_word_edge[l], first_word_edge[0]);
        errors++;
      end
      relock_state[l] = 0;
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
      relock_state[l] = 0;
      first_word_edge[l] = -1;
    end
    valid_before = '0;

    $display("pcs_quad_tb: both resets from power-up");
    repeat (16) @(posedge pma_kr);
    rst_pma_n = 1'b1;
    width_check = 1'b1;
    checking = 1'b1;
    @(posedge clk_core);
    core_rst_n <= 1'b1;
    wait_recovery("power-up");
    run_traffic("power-up", 1500000.0, 40);

    $display("pcs_quad_tb: lanes restarted by the top alone");
    top_restart("restart while running", 1'b0);
    top_restart("restart while waiting to start", 1'b1);

    $display("pcs_quad_tb: rst_pma_n alone, 16 pma_kr cycles, in mid-traffic");
    for (int offset = 0; offset < 8; offset++) begin
      align_to_write(offset);
      pulse_pma_reset();
      wait_recovery($sformatf("rst_pma_n at +%0d", offset));
      run_traffic($sformatf("rst_pma_n at +%0d", offset), 800000.0, 20);
    end

    $display("pcs_quad_tb: rst_pma_n alone, 3 clk_core cycles, in mid-traffic");
    for (int offset = 0; offset < 4; offset++) begin
      align_to_write(offset);
      pulse_pma_reset_short();
      wait_recovery($sformatf("short rst_pma_n at +%0d", offset));
      run_traffic($sformatf("short rst_pma_n at +%0d", offset), 800000.0, 20);
    end

    $display("pcs_quad_tb: rst_core_n alone, 16 clk_core cycles, in mid-traffic");
    for (int offset = 0; offset < 8; offset++) begin
      align_to_write(offset);
      pulse_core_reset();
      wait_recovery($sformatf("core_rst_n at +%0d", offset));
      run_traffic($sformatf("core_rst_n at +%0d", offset), 800000.0, 20);
    end

    $display("pcs_quad_tb: both resets together");
    for (int offset = 0; offset < 4; offset++) begin
      align_to_write(offset);
      fork
        pulse_pma_reset();
        begin
          #($urandom_range(0, 8000) * 1.0);
          pulse_core_reset();
        end
      join
      wait_recovery($sformatf("both at +%0d", offset));
      run_traffic($sformatf("both at +%0d", offset), 800000.0, 20);
    end

    $display("pcs_quad_tb: resets in each cycle of a rate switch");
    for (int offset = 0; offset < 24; offset++) begin
      align_to_write(0);
      rate_kr <= 1'b1;
      wait_core(offset);
      if (offset % 2 == 0) begin
        pulse_pma_reset();
      end else begin
        pulse_core_reset();
      end
      wait_recovery($sformatf("reset at switch +%0d", offset));
      if (rate_kr) begin
        rate_kr <= 1'b0;
        wait_recovery($sformatf("back to PCIe after +%0d", offset));
      end
      run_traffic($sformatf("reset at switch +%0d", offset), 300000.0, 5);
    end
    $display("  shortest rate clock pulses: high %0.1f ps, low %0.1f ps", shortest_high,
             shortest_low);

    $display("pcs_quad_tb: resets at KR rate");
    rate_kr = 1'b1;
    wait_recovery("switch to KR");
    run_traffic("KR", 40000000.0, 10);
    align_to_write(3);
    pulse_pma_reset();
    wait_recovery("rst_pma_n at KR rate");
    run_traffic("KR after rst_pma_n", 40000000.0, 10);

    $display("  %0d ready and %0d receive valid samples, none in two cycles in a row", ready_samples,
             valid_samples);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("pcs_quad_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200000000.0);
    $display("pcs_quad_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
