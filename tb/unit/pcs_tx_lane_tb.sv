// Transmit lane unit testbench

module pcs_tx_lane_tb;

  localparam int FIFO_DEPTH = 16;
  localparam int START_LATENCY_LIMIT = 16;
  localparam int DRAIN_CYCLES = 400;
  localparam int PLAN_TIMEOUT = 5000;
  localparam logic [32:0] GENERATOR = 33'h1_00A0_0805;
  localparam logic [63:0] KR_IDLE = 64'h0000_0000_0000_001E;

  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  header;
    logic        start;
  } core_word_t;

  typedef struct packed {
    logic [1:0]   header;
    logic [127:0] payload;
  } pcie_block_t;

  typedef struct packed {
    logic [1:0]  header;
    logic [63:0] data;
  } kr_block_t;

  logic        clk;
  logic        rst;
  logic        kr_mode;
  logic        start;
  logic [2:0]  seed_index;
  logic        fifo_valid;
  logic [4:0]  fifo_count;
  logic [63:0] fifo_data;
  logic [1:0]  fifo_header;
  logic        fifo_start;
  logic        fifo_read;
  logic [15:0] phy_data;

  pcs_tx_lane dut (
    .clk         (clk),
    .rst         (rst),
    .kr_mode     (kr_mode),
    .scan_en     (1'b0),
    .start       (start),
    .seed_index  (seed_index),
    .fifo_valid  (fifo_valid),
    .fifo_count  (fifo_count),
    .fifo_data   (fifo_data),
    .fifo_header (fifo_header),
    .fifo_start  (fifo_start),
    .fifo_read   (fifo_read),
    .phy_data    (phy_data)
  );

  int           errors;
  core_word_t   fifo[$];
  core_word_t   plan[$];
  int           plan_gap[$];
  pcie_block_t  pcie_expected[$];
  kr_block_t    kr_expected[$];
  logic [15:0]  captured[$];
  logic         capturing;
  logic         read_sample;
  int           start_index;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Report a failed check
  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %s", message);
    end
  endfunction

  // Sample the DUT in mid-cycle
  always @(negedge clk) begin
    read_sample = fifo_read;
    if (capturing) begin
      captured.push_back(phy_data);
    end
    if (fifo_read && !fifo_valid) begin
      fail("fifo_read with an empty FIFO");
    end
    if (fifo_read && !start && start_index < 0) begin
      fail("fifo_read before start");
    end
  end

  // Model the show-ahead FIFO and its writer
  always @(posedge clk) begin
    #1;
    if (rst) begin
      fifo.delete();
    end else begin
      if (read_sample && fifo.size() > 0) begin
        void'(fifo.pop_front());
      end
      if (plan.size() > 0) begin
        if (plan_gap[0] > 0) begin
          plan_gap[0]--;
        end else if (fifo.size() < FIFO_DEPTH) begin
          fifo.push_back(plan.pop_front());
          void'(plan_gap.pop_front());
        end
      end
    end
    fifo_valid = (fifo.size() > 0);
    fifo_count = 5'(fifo.size());
    if (fifo.size() > 0) begin
      fifo_data = fifo[0].data;
      fifo_header = fifo[0].header;
      fifo_start = fifo[0].start;
    end else begin
      // Show a stale word, which the lane must ignore while fifo_valid is low
      fifo_data = {$urandom(), $urandom()};
      fifo_header = 2'($urandom());
      fifo_start = 1'($urandom());
    end
  end

  // Plan the words of a PCIe block
  function automatic void plan_pcie_block(logic [1:0] header, logic [127:0] payload, int gap_first, int gap_second);
    pcie_block_t block;
    plan.push_back({payload[63:0], header, 1'b1});
    plan_gap.push_back(gap_first);
    plan.push_back({payload[127:64], header, 1'b0});
    plan_gap.push_back(gap_second);
    block.header = header;
    block.payload = payload;
    pcie_expected.push_back(block);
  endfunction

  function automatic logic [127:0] random_payload();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Look up the PCIe seed of a lane position
  function automatic logic [22:0] pcie_seed(logic [2:0] index);
    logic [22:0] seeds [8];
    seeds = '{23'h1DBFBC, 23'h0607BB, 23'h1EC760, 23'h18C0DB, 23'h010F12, 23'h19CFC9, 23'h0277CE, 23'h1BB807};
    return seeds[index];
  endfunction

  // Step the PCIe sequence by one value
  function automatic logic pcie_step(ref logic [22:0] state);
    logic value;
    value = state[21] ^ state[16] ^ state[8] ^ state[5] ^ state[2] ^ state[0];
    state = {value, state[22:1]};
    return value;
  endfunction

  // Find the first PHY word of the first block
  function automatic int find_first_word();
    int first;
    first = -1;
    for (int i = 0; i < captured.size(); i++) begin
      if (first < 0 && captured[i] != 16'd0) begin
        first = i;
      end
    end
    if (first < 0) begin
      fail("no PHY word after start");
      return -1;
    end
    if (first < start_index) begin
      fail($sformatf("PHY word %0d is not zero before start", first));
    end
    if (first - start_index > START_LATENCY_LIMIT) begin
      fail($sformatf("first block %0d cycles after start", first - start_index));
    end
    $display("  first PHY word %0d cycles after start", first - start_index);
    return first;
  endfunction

  // Receive, descramble and compare the PCIe stream
  function automatic void check_pcie();
    bit          stream[$];
    int          first;
    int          blocks;
    int          idles;
    int          matched;
    logic [22:0] state;
    pcie_block_t block;

    first = find_first_word();
    if (first < 0) begin
      return;
    end
    for (int i = first; i < captured.size(); i++) begin
      for (int b = 0; b < 16; b++) begin
        stream.push_back(captured[i][b]);
      end
    end

    blocks = stream.size() / 130;
    idles = 0;
    matched = 0;
    state = pcie_seed(seed_index);
    for (int n = 0; n < blocks; n++) begin
      block.header = {stream[130 * n + 1], stream[130 * n]};
      for (int i = 0; i < 128; i++) begin
        block.payload[i] = stream[130 * n + 2 + i];
      end

      if (block.header == 2'b10) begin
        for (int i = 0; i < 128; i++) begin
          block.payload[i] ^= pcie_step(state);
        end
      end else if (block.header == 2'b01) begin
        if (block.payload[7:0] == 8'hAA) begin
          // SKP holds the scrambler
        end else if (block.payload == {4{32'hFFFF_0000}}) begin
          state = pcie_seed(seed_index);
        end else begin
          for (int i = 0; i < 128; i++) begin
            void'(pcie_step(state));
          end
        end
      end else begin
        fail($sformatf("block %0d has header %b", n, block.header));
      end

      if (block.header == 2'b10 && block.payload == 128'd0) begin
        idles++;
      end else if (matched >= pcie_expected.size()) begin
        fail($sformatf("block %0d was never written", n));
      end else begin
        if (block != pcie_expected[matched]) begin
          fail($sformatf("block %0d is %b %h, expected %b %h", n, block.header, block.payload,
                         pcie_expected[matched].header, pcie_expected[matched].payload));
        end
        matched++;
      end
    end

    $display("  %0d blocks received, %0d written blocks matched, %0d idle blocks", blocks, matched, idles);
    if (matched != pcie_expected.size()) begin
      fail($sformatf("%0d of %0d written blocks received", matched, pcie_expected.size()));
    end
    if (idles == 0) begin
      fail("no idle block inserted");
    end
  endfunction

  // Receive, check and descramble the KR stream
  function automatic void check_kr();
    bit          stream[$];
    bit          pn[2112];
    bit          code[2112];
    int          first;
    int          fec_blocks;
    int          idles;
    int          matched;
    logic [32:0] remainder;
    logic [57:0] history;
    logic        scrambled;
    kr_block_t   block;

    first = find_first_word();
    if (first < 0) begin
      return;
    end
    for (int i = first; i < captured.size(); i++) begin
      for (int b = 0; b < 16; b++) begin
        stream.push_back(captured[i][b]);
      end
    end

    for (int t = 0; t < 2112; t++) begin
      pn[t] = (t < 58) ? 1'b1 : (pn[t - 39] ^ pn[t - 58]);
    end

    fec_blocks = stream.size() / 2112;
    idles = 0;
    matched = 0;
    history = '1;
    for (int f = 0; f < fec_blocks; f++) begin
      // Remove PN-2112 and check the syndrome
      remainder = 33'd0;
      for (int t = 0; t < 2112; t++) begin
        code[t] = stream[2112 * f + t] ^ pn[t];
        remainder = {remainder[31:0], code[t]};
        if (remainder[32]) begin
          remainder ^= GENERATOR;
        end
      end
      if (remainder[31:0] != 32'd0) begin
        fail($sformatf("FEC block %0d has syndrome %h", f, remainder[31:0]));
      end

      // Descramble the transcoded words
      for (int w = 0; w < 32; w++) begin
        block.header = code[65 * w] ? 2'b10 : 2'b01;
        for (int i = 0; i < 64; i++) begin
          scrambled = code[65 * w + 1 + i];
          block.data[i] = scrambled ^ history[19] ^ history[0];
          history = {scrambled, history[57:1]};
        end
        if (block.header == 2'b01 && block.data == KR_IDLE) begin
          idles++;
        end else if (matched >= kr_expected.size()) begin
          fail($sformatf("word %0d of FEC block %0d was never written", w, f));
        end else begin
          if (block != kr_expected[matched]) begin
            fail($sformatf("word %0d of FEC block %0d is %b %h, expected %b %h", w, f, block.header, block.data,
                           kr_expected[matched].header, kr_expected[matched].data));
          end
          matched++;
        end
      end
    end

    $display("  %0d FEC blocks received, %0d written words matched, %0d idle blocks", fec_blocks, matched, idles);
    if (matched != kr_expected.size()) begin
      fail($sformatf("%0d of %0d written words received", matched, kr_expected.size()));
    end
    if (idles == 0) begin
      fail("no idle block inserted");
    end
  endfunction

  // Reset the lane and clear the plan
  task automatic reset_lane(logic kr, logic [2:0] index);
    @(posedge clk);
    #1;
    rst = 1'b1;
    start = 1'b0;
    kr_mode = kr;
    seed_index = index;
    capturing = 1'b0;
    start_index = -1;
    plan.delete();
    plan_gap.delete();
    pcie_expected.delete();
    kr_expected.delete();
    captured.delete();
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;
    capturing = 1'b1;
  endtask

  // Raise start after a wait and run until the plan is sent
  task automatic run_plan(int wait_cycles);
    int cycles;
    repeat (wait_cycles) @(posedge clk);
    #1;
    start = 1'b1;
    start_index = captured.size();
    cycles = 0;
    while ((plan.size() > 0 || fifo.size() > 0) && cycles < PLAN_TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= PLAN_TIMEOUT) begin
      fail($sformatf("%0d words still unsent after %0d cycles", plan.size() + fifo.size(), cycles));
    end
    repeat (DRAIN_CYCLES) @(posedge clk);
    #1;
    capturing = 1'b0;
  endtask

  // Exercise PCIe with ordered sets, gaps and a stray word
  task automatic test_pcie(logic [2:0] index, int data_blocks);
    logic [127:0] payload;
    $display("PCIe lane, seed index %0d", index);
    reset_lane(1'b0, index);

    for (int n = 0; n < data_blocks; n++) begin
      plan_pcie_block(2'b10, random_payload(), 0, 0);
    end
    plan_pcie_block(2'b01, {4{32'hFFFF_0000}}, 0, 0);
    for (int n = 0; n < 5; n++) begin
      plan_pcie_block(2'b10, random_payload(), 0, 0);
    end
    payload = random_payload();
    payload[103:0] = {8'hE1, {12{8'hAA}}};
    plan_pcie_block(2'b01, payload, 0, 0);
    for (int n = 0; n < 3; n++) begin
      plan_pcie_block(2'b10, random_payload(), 0, 0);
    end
    payload = random_payload();
    payload[7:0] = 8'h2D;
    plan_pcie_block(2'b01, payload, 0, 0);
    plan_pcie_block(2'b10, random_payload(), 0, 0);

    // Drop a word that starts no block
    plan.push_back({64'hDEAD_BEEF_0000_0001, 2'b10, 1'b0});
    plan_gap.push_back(150);
    plan_pcie_block(2'b10, random_payload(), 60, 25);
    for (int n = 0; n < data_blocks; n++) begin
      plan_pcie_block(2'b10, random_payload(), $urandom_range(0, 10), $urandom_range(0, 3));
    end

    run_plan(30);
    check_pcie();
  endtask

  // Exercise KR with gaps that leave idle blocks
  task automatic test_kr(int words);
    kr_block_t block;
    $display("KR lane");
    reset_lane(1'b1, 3'd0);

    for (int n = 0; n < words; n++) begin
      block.header = ($urandom_range(0, 3) == 0) ? 2'b01 : 2'b10;
      block.data = {$urandom(), $urandom()};
      plan.push_back({block.data, block.header, 1'b1});
      if (n == 0) begin
        plan_gap.push_back(40);
      end else if (n == words / 2) begin
        plan_gap.push_back(200);
      end else if (n > words / 2) begin
        plan_gap.push_back($urandom_range(0, 8));
      end else begin
        plan_gap.push_back(0);
      end
      kr_expected.push_back(block);
    end

    run_plan(5);
    check_kr();
  endtask

  initial begin
    errors = 0;
    rst = 1'b1;
    start = 1'b0;
    kr_mode = 1'b0;
    seed_index = 3'd0;
    capturing = 1'b0;
    start_index = -1;
    read_sample = 1'b0;
    void'($urandom(20260317));

    test_pcie(3'd0, 30);
    test_kr(300);
    test_pcie(3'd5, 12);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
