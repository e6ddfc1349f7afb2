// Receive lane testbench

`timescale 1ns / 100ps

module hankora_rx_lane_tb;

  localparam bit [31:0] GENERATOR = 32'h00A0_0805;
  localparam int        DATA_BITS = 2080;
  localparam int        BLOCK_BITS = 2112;
  localparam int        PREMULTIPLY = 40886;
  localparam int        FIRST_WORD_BOUND = 139;
  localparam int        POP_LATENCY = 5;
  localparam int        KR_LATENCY = 136;
  localparam bit [63:0] EIEOS_WORD = 64'hFFFF_0000_FFFF_0000;

  typedef struct {
    logic [63:0] data;
    logic [1:0]  header;
    logic        start;
    int          due;
    int          block_last;
  } expect_t;

  typedef struct {
    logic [63:0] data;
    logic [63:0] plain;
    logic [1:0]  header;
    logic        start;
    logic        skp;
  } pcie_word_t;

  logic        clk = 1'b0;
  logic        rst;
  logic        clear;
  logic        kr_mode;
  logic [2:0]  seed_index;
  logic        scan_en;
  logic        in_valid;
  logic [63:0] in_data;
  logic [1:0]  in_header;
  logic        in_start;
  logic        in_skp;
  logic        in_last;
  logic [31:0] in_syndrome;
  logic        head_valid;
  logic        head_skp;
  logic        pop;
  logic        drop;
  logic        overflow;
  logic        out_valid;
  logic [63:0] out_data;
  logic [1:0]  out_header;
  logic        out_start;
  logic        fec_corrected;
  logic        fec_uncorrectable;

  always #1 clk = ~clk;

  hankora_rx_lane u_dut (.*);

  int cycle = 0;
  int errors = 0;
  int words_checked = 0;
  int max_latency = 0;
  int min_latency = 1000000;
  int blocks_accepted = 0;
  int blocks_dropped = 0;
  int blocks_corrected = 0;
  int blocks_uncorrectable = 0;
  int pcie_pops = 0;
  int pcie_drops = 0;
  int pcie_skp = 0;
  int overflows = 0;
  int port_conflicts_kr = 0;
  int port_conflicts_pcie = 0;
  bit check_plain = 1'b1;

  expect_t    expected[$];
  int         corrected_due[$];
  int         uncorrectable_due[$];
  int         overflow_due[$];
  pcie_word_t ring_model[$];
  pcie_word_t tx_words[$];

  // Report a mismatch
  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("  ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // GF(2) arithmetic modulo g(x)
  function automatic bit [31:0] multiply_x(bit [31:0] value);
    return {value[30:0], 1'b0} ^ (value[31] ? GENERATOR : 32'h0);
  endfunction

  // Compare the outputs of this cycle with the model
  function automatic void check_outputs();
    expect_t entry;
    if (out_valid) begin
      if (expected.size() == 0) begin
        fail("unexpected word");
      end else begin
        entry = expected.pop_front();
        words_checked++;
        if (entry.due != cycle) begin
          fail($sformatf("word due in cycle %0d", entry.due));
        end
        if (out_data !== entry.data || out_header !== entry.header || out_start !== entry.start) begin
          fail($sformatf("word %h/%b/%b, expected %h/%b/%b", out_data, out_header, out_start,
                         entry.data, entry.header, entry.start));
        end
        if (entry.block_last >= 0) begin
          if (cycle - entry.block_last > max_latency) max_latency = cycle - entry.block_last;
          if (cycle - entry.block_last < min_latency) min_latency = cycle - entry.block_last;
          if (cycle - entry.block_last > FIRST_WORD_BOUND) begin
            fail($sformatf("first word %0d cycles after the last word", cycle - entry.block_last));
          end
        end
      end
    end else if (expected.size() != 0 && expected[0].due < cycle) begin
      fail($sformatf("word due in cycle %0d missing", expected[0].due));
      void'(expected.pop_front());
    end

    if (fec_corrected) begin
      if (corrected_due.size() == 0 || corrected_due[0] != cycle) fail("unexpected corrected pulse");
      if (corrected_due.size() != 0 && corrected_due[0] == cycle) void'(corrected_due.pop_front());
    end else if (corrected_due.size() != 0 && corrected_due[0] <= cycle) begin
      fail("corrected pulse missing");
      void'(corrected_due.pop_front());
    end

    if (fec_uncorrectable) begin
      if (uncorrectable_due.size() == 0 || uncorrectable_due[0] != cycle) fail("unexpected uncorrectable pulse");
      if (uncorrectable_due.size() != 0 && uncorrectable_due[0] == cycle) void'(uncorrectable_due.pop_front());
    end else if (uncorrectable_due.size() != 0 && uncorrectable_due[0] <= cycle) begin
      fail("uncorrectable pulse missing");
      void'(uncorrectable_due.pop_front());
    end

    if (overflow) begin
      overflows++;
      if (overflow_due.size() == 0 || overflow_due[0] != cycle) fail("unexpected overflow pulse");
      if (overflow_due.size() != 0 && overflow_due[0] == cycle) void'(overflow_due.pop_front());
    end else if (overflow_due.size() != 0 && overflow_due[0] <= cycle) begin
      fail("overflow pulse missing");
      void'(overflow_due.pop_front());
    end

    if (kr_mode) begin
      if (head_valid !== 1'b0 || head_skp !== 1'b0) fail("head flags set at KR rate");
    end else begin
      if (head_valid !== (ring_model.size() != 0)) fail("head_valid differs from the ring");
      if (head_skp !== (ring_model.size() != 0 && ring_model[0].skp)) fail("head_skp differs from the ring");
    end
  endfunction

  // PCIe ring and descrambler models
  bit [22:0] rx_lfsr;
  bit        rx_eieos_first;
  bit [22:0] tx_lfsr;
  int        last_take = -10;
  int        last_write = -10;

  function automatic bit [22:0] seed_of(int index);
    case (index)
      0: return 23'h1DBFBC;
      1: return 23'h0607BB;
      2: return 23'h1EC760;
      3: return 23'h18C0DB;
      4: return 23'h010F12;
      5: return 23'h19CFC9;
      6: return 23'h0277CE;
      default: return 23'h1BB807;
    endcase
  endfunction

  function automatic bit next_value(ref bit [22:0] state);
    bit value;
    value = state[21] ^ state[16] ^ state[8] ^ state[5] ^ state[2] ^ state[0];
    state = {value, state[22:1]};
    return value;
  endfunction

  function automatic logic [63:0] rx_descramble(pcie_word_t word);
    logic [63:0] result;
    bit          eieos;
    result = word.data;
    if (word.skp) return result;
    if (word.header == 2'b10) begin
      for (int i = 0; i < 64; i++) result[i] = word.data[i] ^ next_value(rx_lfsr);
      rx_eieos_first = 1'b0;
      return result;
    end
    eieos = word.header == 2'b01 && word.data == EIEOS_WORD;
    if (!word.start && rx_eieos_first && eieos) begin
      rx_lfsr = seed_of(int'(seed_index));
    end else begin
      for (int i = 0; i < 64; i++) void'(next_value(rx_lfsr));
    end
    rx_eieos_first = word.start && eieos;
    return result;
  endfunction

  // Transmit one PCIe block into the word list
  function automatic void tx_block(int kind);
    pcie_word_t word;
    logic [127:0] plain;
    plain = {$urandom, $urandom, $urandom, $urandom};
    word.skp = 1'b0;
    case (kind)
      0: begin
        word.header = 2'b10;
        for (int half = 0; half < 2; half++) begin
          word.plain = plain[64 * half +: 64];
          for (int i = 0; i < 64; i++) word.data[i] = word.plain[i] ^ next_value(tx_lfsr);
          word.start = half == 0;
          tx_words.push_back(word);
        end
      end
      1: begin
        word.header = 2'b01;
        word.data = EIEOS_WORD;
        word.plain = EIEOS_WORD;
        word.start = 1'b1;
        tx_words.push_back(word);
        word.start = 1'b0;
        tx_words.push_back(word);
        tx_lfsr = seed_of(int'(seed_index));
      end
      2: begin
        word.header = 2'b01;
        plain[7:0] = 8'h1E;
        for (int half = 0; half < 2; half++) begin
          word.data = plain[64 * half +: 64];
          word.plain = word.data;
          word.start = half == 0;
          tx_words.push_back(word);
        end
        for (int i = 0; i < 128; i++) void'(next_value(tx_lfsr));
      end
      default: begin
        word.header = 2'b01;
        word.start = 1'b1;
        word.skp = 1'b1;
        word.data = 64'h0;
        word.data[7:0] = 8'hAA;
        word.data[15:8] = 8'(8 + 4 * ($urandom % 5));
        word.data[39:16] = 24'($urandom);
        word.plain = word.data;
        tx_words.push_back(word);
      end
    endcase
  endfunction

  function automatic void tx_random_block();
    int pick;
    pick = $urandom % 10;
    if (pick < 6) tx_block(0);
    else if (pick < 7) tx_block(1);
    else if (pick < 8) tx_block(2);
    else tx_block(3);
  endfunction

  // KR models
  bit [57:0] tx_history;
  bit [57:0] rx_history;
  int        last_accept = -1000;
  bit        kr_in_step = 1'b1;

  // Apply this cycle's inputs to the models at the coming edge
  function automatic void apply_inputs();
    bit         ring_full;
    pcie_word_t word;
    expect_t    entry;
    if (rst || clear) begin
      ring_model.delete();
      while (expected.size() != 0 && expected[expected.size() - 1].due > cycle) void'(expected.pop_back());
      while (corrected_due.size() != 0 && corrected_due[corrected_due.size() - 1] > cycle) void'(corrected_due.pop_back());
      while (uncorrectable_due.size() != 0 && uncorrectable_due[uncorrectable_due.size() - 1] > cycle) void'(uncorrectable_due.pop_back());
      overflow_due.delete();
      rx_lfsr = seed_of(int'(seed_index));
      rx_eieos_first = 1'b0;
      tx_lfsr = seed_of(int'(seed_index));
      tx_words.delete();
      tx_history = '1;
      rx_history = '1;
      last_accept = -1000;
      kr_in_step = 1'b1;
      return;
    end
    if (kr_mode) return;
    ring_full = ring_model.size() == 128;
    if (pop || drop) begin
      if (cycle - last_take < 2) fail("testbench took two words in a row");
      if (ring_model.size() != 0) begin
        word = ring_model.pop_front();
        last_take = cycle;
        if (!pop) pcie_drops++;
        if (pop) begin
          pcie_pops++;
          if (word.skp) pcie_skp++;
          entry.data = rx_descramble(word);
          entry.header = word.header;
          entry.start = word.start;
          entry.due = cycle + POP_LATENCY;
          entry.block_last = -1;
          if (check_plain && entry.data != word.plain) fail("models disagree on a PCIe word");
          expected.push_back(entry);
        end
      end
    end
    if (in_valid) begin
      if (cycle - last_write < 2) fail("testbench wrote two words in a row");
      last_write = cycle;
      word.data = in_data;
      word.header = in_header;
      word.start = in_start;
      word.skp = in_skp;
      word.plain = tx_words.size() != 0 ? tx_words[0].plain : 64'h0;
      if (ring_full) begin
        overflow_due.push_back(cycle + 1);
      end else begin
        ring_model.push_back(word);
      end
    end
  endfunction

  // Advance one cycle
  task automatic step();
    apply_inputs();
    if (u_dut.u_buffer.write_valid && u_dut.u_buffer.read_valid) begin
      if (kr_mode) port_conflicts_kr++;
      else port_conflicts_pcie++;
    end
    @(negedge clk);
    cycle++;
    check_outputs();
    in_valid = 1'b0;
    in_last = 1'b0;
    pop = 1'b0;
    drop = 1'b0;
    in_data = {$urandom, $urandom};
    in_syndrome = $urandom;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  // Clear the lane and select the rate
  task automatic lane_clear(bit kr, int index, int cycles);
    clear = 1'b1;
    step();
    kr_mode = kr;
    seed_index = 3'(index);
    repeat (cycles) begin
      if (out_valid) fail("word left during clear");
      step();
    end
    clear = 1'b0;
  endtask

  // PCIe traffic
  // The writer sends the next transmitted word with the given spacing, and
  // the reader pops or drops the head with the given chances.
  task automatic pcie_traffic(int cycles, int write_gap_min, int write_gap_max,
                              int pop_percent, int drop_percent, bit keep_phase);
    int next_write;
    pcie_word_t word;
    next_write = cycle;
    repeat (cycles) begin
      if (cycle >= next_write && cycle - last_write >= 2) begin
        if (tx_words.size() == 0) tx_random_block();
        word = tx_words[0];
        in_valid = 1'b1;
        in_data = word.data;
        in_header = word.header;
        in_start = word.start;
        in_skp = word.skp;
        next_write = cycle + write_gap_min + int'($urandom % (write_gap_max - write_gap_min + 1));
      end
      if (ring_model.size() != 0 && cycle - last_take >= 2 && (!keep_phase || in_valid)) begin
        if (int'($urandom % 100) < pop_percent) begin
          pop = 1'b1;
        end else if (int'($urandom % 100) < drop_percent) begin
          drop = 1'b1;
        end
      end
      if (in_valid) begin
        step();
        void'(tx_words.pop_front());
      end else begin
        step();
      end
    end
  endtask

  task automatic pcie_drain();
    while (ring_model.size() != 0) begin
      if (cycle - last_take >= 2) pop = 1'b1;
      step();
    end
    idle(10);
  endtask

  // Build, send and predict one FEC block
  // Each burst is a line position and an 11-bit pattern whose bit 0 lands on
  // that position. The last word goes out last_gap cycles after the one
  // before it, which sets the spacing of blocks.
  task automatic kr_block(int bursts, int burst_start[2], bit [10:0] burst_bits[2],
                          int word_count, int word_gap, int last_gap, bit expect_uncorrectable,
                          int forced_window = -1, int first_gap = 0);
    bit [63:0] plain[32];
    bit [1:0]  header[32];
    bit        line[BLOCK_BITS];
    bit        received[BLOCK_BITS];
    bit        corrected[BLOCK_BITS];
    bit [31:0] remainder;
    bit [31:0] syndrome;
    bit [31:0] trap;
    bit        feedback;
    bit        scrambled;
    bit        accepted;
    int        trap_position;
    int        word;
    int        last_cycle;
    expect_t   entry;

    // Scramble and transcode
    for (int w = 0; w < 32; w++) begin
      header[w] = ($urandom % 4 == 0) ? 2'b01 : 2'b10;
      plain[w] = {$urandom, $urandom};
      line[65 * w] = header[w][1];
      for (int i = 0; i < 64; i++) begin
        scrambled = plain[w][i] ^ tx_history[19] ^ tx_history[0];
        tx_history = {scrambled, tx_history[57:1]};
        line[65 * w + 1 + i] = scrambled;
      end
    end

    // Append the parity
    remainder = 32'h0;
    for (int t = 0; t < DATA_BITS; t++) begin
      feedback = line[t] ^ remainder[31];
      remainder = {remainder[30:0], 1'b0} ^ (feedback ? GENERATOR : 32'h0);
    end
    for (int j = 0; j < 32; j++) line[DATA_BITS + j] = remainder[31 - j];

    // Add the bursts and take the premultiplied syndrome
    received = line;
    for (int b = 0; b < bursts; b++) begin
      for (int j = 0; j < 11; j++) begin
        if (burst_bits[b][j] && burst_start[b] + j < BLOCK_BITS) received[burst_start[b] + j] ^= 1'b1;
      end
    end
    remainder = 32'h0;
    for (int t = 0; t < BLOCK_BITS; t++) remainder = multiply_x(remainder) ^ {31'h0, received[t]};
    if (bursts == 0 && remainder != 32'h0) fail("testbench encoder gives a nonzero syndrome");
    syndrome = remainder;
    for (int k = 0; k < PREMULTIPLY; k++) syndrome = multiply_x(syndrome);

    // Force a syndrome that traps first at the given window
    if (forced_window >= 0) begin
      syndrome = {21'h0, burst_bits[0]};
      for (int k = 0; k < PREMULTIPLY + 2101 - forced_window; k++) syndrome = multiply_x(syndrome);
    end

    // Trap window by window
    trap = syndrome;
    trap_position = -1;
    for (int p = 0; p <= BLOCK_BITS - 11; p++) begin
      if (trap[31:11] == 21'h0) begin
        trap_position = p;
        break;
      end
      trap = multiply_x(trap);
    end
    corrected = received;
    if (trap_position >= 0) begin
      for (int k = 0; k <= 10; k++) begin
        if (trap[k] && trap_position + 10 - k < DATA_BITS) corrected[trap_position + 10 - k] ^= 1'b1;
      end
    end
    if (expect_uncorrectable != (trap_position < 0)) fail("reference decoder disagrees with the test case");
    if (trap_position >= 0) begin
      for (int t = 0; t < DATA_BITS; t++) begin
        if (corrected[t] != line[t]) begin
          fail("reference decoder did not restore the block");
          break;
        end
      end
    end

    // Send the words
    last_cycle = cycle;
    for (int w = 0; w < word_count; w++) begin
      word = w % 32;
      repeat ((w == word_count - 1) ? last_gap - 1 : (w == 0 ? first_gap : word_gap - 1)) step();
      in_valid = 1'b1;
      for (int i = 0; i < 64; i++) in_data[i] = received[65 * word + 1 + i];
      in_header = {received[65 * word], ~received[65 * word]};
      in_start = 1'b1;
      in_skp = 1'b0;
      in_last = w == word_count - 1;
      in_syndrome = in_last ? syndrome : $urandom;
      last_cycle = cycle;
      step();
    end

    // Predict the delivery
    accepted = word_count == 32 && last_cycle - last_accept >= 135;
    if (!accepted) begin
      blocks_dropped++;
      kr_in_step = 1'b0;
      return;
    end
    blocks_accepted++;
    last_accept = last_cycle;
    if (syndrome != 32'h0 && trap_position >= 0) begin
      blocks_corrected++;
      corrected_due.push_back(last_cycle + KR_LATENCY - 1);
    end
    if (trap_position < 0) begin
      blocks_uncorrectable++;
      uncorrectable_due.push_back(last_cycle + KR_LATENCY - 1);
    end
    for (int w = 0; w < 32; w++) begin
      for (int i = 0; i < 64; i++) begin
        entry.data[i] = corrected[65 * w + 1 + i] ^ rx_history[19] ^ rx_history[0];
        rx_history = {corrected[65 * w + 1 + i], rx_history[57:1]};
      end
      if (trap_position < 0 && (w % 8 == 0 || w == 31)) begin
        entry.header = 2'b11;
      end else begin
        entry.header = {corrected[65 * w], ~corrected[65 * w]};
      end
      if (trap_position >= 0 && (kr_in_step || w != 0) && {entry.data, entry.header} != {plain[w], header[w]}) begin
        fail("models disagree on a KR word");
      end
      entry.start = 1'b1;
      entry.due = last_cycle + KR_LATENCY + 2 * w;
      kr_in_step = trap_position >= 0;
      entry.block_last = w == 0 ? last_cycle : -1;
      expected.push_back(entry);
    end
  endtask

  // Single-burst block at a line position
  task automatic kr_burst(int position, int length, int last_gap);
    int        starts[2];
    bit [10:0] patterns[2];
    bit [10:0] pattern;
    pattern = 11'($urandom);
    pattern[0] = 1'b1;
    pattern[length - 1] = 1'b1;
    if (length < 11) pattern = pattern & 11'((1 << length) - 1);
    starts[0] = position;
    patterns[0] = pattern;
    starts[1] = 0;
    patterns[1] = 11'h0;
    kr_block(1, starts, patterns, 32, 2, last_gap, 1'b0);
  endtask

  task automatic kr_clean(int word_count, int word_gap, int last_gap, int first_gap = 0);
    int        starts[2];
    bit [10:0] patterns[2];
    starts = '{0, 0};
    patterns = '{11'h0, 11'h0};
    kr_block(0, starts, patterns, word_count, word_gap, last_gap, 1'b0, -1, first_gap);
  endtask

  task automatic kr_drain();
    while (expected.size() != 0 || corrected_due.size() != 0 || uncorrectable_due.size() != 0) step();
    idle(10);
  endtask

  // KR single bursts at the positions that matter
  task automatic kr_burst_sweep();
    int positions[12];
    for (int length = 1; length <= 11; length++) begin
      positions = '{0, 1, 65 - length, 60, 65, 1300 - length / 2,
                    DATA_BITS - length, DATA_BITS - 5, DATA_BITS, 2095,
                    BLOCK_BITS - length, int'($urandom % (BLOCK_BITS - length + 1))};
      foreach (positions[i]) kr_burst(positions[i], length, 140);
    end
  endtask

  // KR double bursts
  task automatic kr_double_bursts();
    int        starts[2];
    bit [10:0] patterns[2];
    int        pairs[6][2] = '{'{3, 900}, '{64, 130}, '{100, 2070}, '{1500, 2090},
                               '{0, 2101}, '{700, 720}};
    foreach (pairs[i]) begin
      starts = '{pairs[i][0], pairs[i][1]};
      patterns = '{11'h405, 11'h011};
      kr_block(2, starts, patterns, 32, 2, 140, 1'b1);
    end
  endtask

  // Syndromes that trap only in the windows after 2101
  task automatic kr_beyond_last_window();
    int        starts[2];
    bit [10:0] patterns[2];
    for (int window = 2102; window < 2112; window++) begin
      starts = '{0, 0};
      patterns = '{11'h401, 11'h0};
      kr_block(0, starts, patterns, 32, 2, 140, 1'b1, window);
    end
  endtask

  initial begin
    $display("hankora_rx_lane_tb: start");
    rst = 1'b1;
    clear = 1'b0;
    kr_mode = 1'b0;
    seed_index = 3'd0;
    scan_en = 1'b0;
    in_valid = 1'b0;
    in_data = 64'h0;
    in_header = 2'b00;
    in_start = 1'b0;
    in_skp = 1'b0;
    in_last = 1'b0;
    in_syndrome = 32'h0;
    pop = 1'b0;
    drop = 1'b0;
    idle(8);
    rst = 1'b0;
    idle(2);

    $display("KR: clean blocks at line rate, the first word right after the clear");
    lane_clear(1'b1, 0, 4);
    repeat (4) kr_clean(32, 9, 9);
    repeat (3) kr_clean(32, 2, 140);
    kr_drain();

    $display("KR: writes meeting the reads of the block before");
    for (int first_gap = 124; first_gap < 136; first_gap++) kr_clean(32, 2, 10, first_gap);
    kr_drain();

    $display("KR: single bursts of 1 to 11 bits");
    kr_burst_sweep();
    kr_drain();

    $display("KR: double bursts");
    kr_double_bursts();
    kr_beyond_last_window();
    repeat (2) kr_clean(32, 2, 140);
    kr_drain();

    $display("KR: blocks of 31, 33 and 64 words, and a block while the decoder is busy");
    kr_clean(31, 2, 140);
    kr_clean(32, 2, 140);
    kr_clean(33, 2, 140);
    kr_clean(32, 2, 140);
    kr_clean(64, 2, 140);
    kr_clean(32, 2, 140);
    kr_clean(32, 2, 60);
    kr_clean(32, 2, 140);
    kr_drain();

    $display("KR: clear during delivery");
    kr_clean(32, 2, 140);
    idle(150);
    lane_clear(1'b1, 0, 5);
    kr_clean(32, 2, 140);
    kr_burst(2000, 11, 140);
    kr_drain();

    $display("PCIe: clean traffic, the first word right after the clear");
    lane_clear(1'b0, 3, 4);
    pcie_traffic(3000, 2, 7, 50, 0, 1'b0);
    pcie_drain();

    $display("PCIe: back-to-back writes and reads");
    pcie_traffic(1500, 2, 2, 100, 0, 1'b1);
    pcie_traffic(1500, 2, 2, 100, 0, 1'b0);
    pcie_drain();

    $display("PCIe: pops and drops");
    check_plain = 1'b0;
    pcie_traffic(3000, 2, 5, 40, 30, 1'b0);
    pcie_drain();

    $display("PCIe: overflow");
    pcie_traffic(400, 2, 2, 0, 0, 1'b0);
    pcie_drain();

    $display("PCIe: clear in traffic, new lane position");
    pcie_traffic(300, 2, 4, 40, 0, 1'b0);
    lane_clear(1'b0, 6, 6);
    check_plain = 1'b1;
    pcie_traffic(1500, 2, 4, 40, 0, 1'b0);
    pcie_drain();

    $display("KR after PCIe");
    lane_clear(1'b1, 0, 4);
    idle(3);
    kr_burst(1000, 7, 140);
    kr_clean(32, 9, 9);
    kr_drain();

    $display("checked %0d words; KR blocks accepted %0d, dropped %0d, corrected %0d, uncorrectable %0d",
             words_checked, blocks_accepted, blocks_dropped, blocks_corrected, blocks_uncorrectable);
    $display("PCIe pops %0d (SKP %0d), drops %0d, overflows %0d", pcie_pops, pcie_skp, pcie_drops, overflows);
    $display("write and read in one cycle: KR %0d, PCIe %0d", port_conflicts_kr, port_conflicts_pcie);
    $display("KR first word after the last word: %0d to %0d cycles (bound %0d)",
             min_latency, max_latency, FIRST_WORD_BOUND);
    if (expected.size() != 0) fail("words never delivered");
    if (errors == 0 && words_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
