// Receive lane unit testbench

`timescale 1ns / 1ps

module pcs_rx_lane_tb;

  localparam logic [31:0] POLY = 32'h00A0_0805;
  localparam int FEC_BITS = 2112;
  localparam int MESSAGE_BITS = 2080;

  typedef struct {
    logic [63:0] data;
    logic [1:0]  header;
    logic        start;
    logic        skp;
    logic        last;
    int          block;
  } word_t;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        kr_mode = 1'b0;
  logic [15:0] phy_data = '0;
  logic        word_valid;
  logic [63:0] word_data;
  logic [1:0]  word_header;
  logic        word_start;
  logic        word_skp;
  logic        word_last;
  logic [31:0] word_syndrome;
  logic        block_lock;

  pcs_rx_lane u_dut (
    .clk           (clk),
    .rst           (rst),
    .kr_mode       (kr_mode),
    .scan_en       (1'b0),
    .phy_data      (phy_data),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_header   (word_header),
    .word_start    (word_start),
    .word_skp      (word_skp),
    .word_last     (word_last),
    .word_syndrome (word_syndrome),
    .block_lock    (block_lock)
  );

  always #0.5 clk = !clk;

  int errors = 0;
  longint cycle = 0;
  bit     line [$];
  word_t  expected [$];
  word_t  received [$];
  longint received_cycle [$];
  logic [31:0] syndromes [$];

  // Burst injected into each FEC block, by line position
  int          burst_start [int];
  logic [10:0] burst_pattern [int];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // Drive one PHY word a cycle, bit 0 first, random once the line is empty
  always @(negedge clk) begin
    logic [15:0] word;
    cycle++;
    for (int i = 0; i < 16; i++) begin
      if (line.size() > 0) begin
        word[i] = line.pop_front();
      end else begin
        word[i] = 1'($urandom);
      end
    end
    phy_data <= word;
  end

  // Collect the lane's words
  always @(negedge clk) begin
    if (!rst && word_valid) begin
      word_t w;
      w.data = word_data;
      w.header = word_header;
      w.start = word_start;
      w.skp = word_skp;
      w.last = word_last;
      w.block = -1;
      received.push_back(w);
      received_cycle.push_back(cycle);
      if (word_last) begin
        syndromes.push_back(word_syndrome);
      end
    end
  end

  task automatic push_byte(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      line.push_back(value[i]);
    end
  endtask

  task automatic push_random_bits(input int count);
    for (int i = 0; i < count; i++) begin
      line.push_back(1'($urandom));
    end
  endtask

  function automatic word_t make_word(input logic [63:0] data, input logic [1:0] header,
                                      input logic start, input logic skp, input logic last,
                                      input int block);
    word_t w;
    w.data = data;
    w.header = header;
    w.start = start;
    w.skp = skp;
    w.last = last;
    w.block = block;
    return w;
  endfunction

  // PCIe blocks on the line and the words that they give
  task automatic push_pcie_block(input logic [1:0] header, input logic [127:0] payload,
                                 input bit deliver);
    line.push_back(header[0]);
    line.push_back(header[1]);
    for (int s = 0; s < 16; s++) begin
      push_byte(payload[8*s +: 8]);
    end
    if (deliver) begin
      expected.push_back(make_word(payload[63:0], header, 1'b1, 1'b0, 1'b0, -1));
      expected.push_back(make_word(payload[127:64], header, 1'b0, 1'b0, 1'b0, -1));
    end
  endtask

  function automatic logic [127:0] eieos_payload();
    logic [127:0] payload;
    for (int s = 0; s < 16; s++) begin
      payload[8*s +: 8] = (s % 4 < 2) ? 8'h00 : 8'hFF;
    end
    return payload;
  endfunction

  function automatic logic [127:0] random_payload();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic push_skp(input int length, input bit deliver);
    logic [23:0] tail;
    tail = 24'($urandom);
    line.push_back(1'b1);
    line.push_back(1'b0);
    for (int s = 0; s < length - 4; s++) begin
      push_byte(8'hAA);
    end
    push_byte(8'hE1);
    for (int s = 0; s < 3; s++) begin
      push_byte(tail[8*s +: 8]);
    end
    if (deliver) begin
      expected.push_back(make_word({24'h0, tail, 8'(length), 8'hAA}, 2'b01, 1'b1, 1'b1, 1'b0, -1));
    end
  endtask

  task automatic push_random_pcie_block();
    int kind;
    logic [127:0] payload;
    kind = $urandom_range(0, 19);
    if (kind < 10) begin
      push_pcie_block(2'b10, random_payload(), 1'b1);
    end else if (kind < 14) begin
      push_skp(4 * $urandom_range(2, 6), 1'b1);
    end else if (kind < 17) begin
      payload = random_payload();
      if (payload[7:0] == 8'hAA) begin
        payload[7:0] = 8'h55;
      end
      push_pcie_block(2'b01, payload, 1'b1);
    end else begin
      push_pcie_block(2'b01, eieos_payload(), 1'b1);
    end
  endtask

  task automatic reset_lane(input logic kr);
    rst = 1'b1;
    kr_mode = kr;
    line.delete();
    expected.delete();
    received.delete();
    received_cycle.delete();
    syndromes.delete();
    burst_start.delete();
    burst_pattern.delete();
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic wait_line_below(input int remaining);
    while (line.size() > remaining) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_line_empty(input int extra);
    while (line.size() > 0) begin
      @(posedge clk);
    end
    repeat (extra) @(posedge clk);
  endtask

  function automatic string describe(input word_t w);
    return $sformatf("data %016h header %b start %b skp %b last %b", w.data, w.header, w.start,
                     w.skp, w.last);
  endfunction

  task automatic compare_words(input string name, input int first_expected, input int count);
    if (received.size() < count) begin
      fail($sformatf("%s: %0d words received, %0d expected", name, received.size(), count));
    end
    for (int i = 0; i < count && i < received.size(); i++) begin
      word_t e;
      word_t r;
      e = expected[first_expected + i];
      r = received[i];
      if (e.data !== r.data || e.header !== r.header || e.start !== r.start || e.skp !== r.skp
          || e.last !== r.last) begin
        fail($sformatf("%s word %0d: got %s, expected %s", name, i, describe(r), describe(e)));
      end
    end
  endtask

  // PCIe: lock at a given bit offset, then blocks, then a fault and a relock
  task automatic run_pcie(input int bit_offset, input int fault);
    reset_lane(1'b0);
    push_random_bits(48 + bit_offset);
    push_pcie_block(2'b01, eieos_payload(), 1'b1);
    for (int b = 0; b < 40; b++) begin
      push_random_pcie_block();
    end
    for (int length = 8; length <= 24; length += 4) begin
      push_skp(length, 1'b1);
      push_pcie_block(2'b10, random_payload(), 1'b1);
    end

    // Break the framing
    case (fault)
      0: push_pcie_block($urandom_range(0, 1) != 0 ? 2'b11 : 2'b00, random_payload(), 1'b0);
      1: begin
        line.push_back(1'b1);
        line.push_back(1'b0);
        push_byte(8'hAA);
        push_byte(8'hAA);
        push_byte(8'hAA);
        push_byte(8'h3C);
        push_random_bits(96);
      end
      default: begin
        line.push_back(1'b1);
        line.push_back(1'b0);
        for (int s = 0; s < 24; s++) begin
          push_byte(8'hAA);
        end
        push_byte(8'hE1);
        push_random_bits(24);
        push_pcie_block(2'b10, random_payload(), 1'b0);
      end
    endcase
    push_random_bits($urandom_range(0, 200));

    // Relock and carry on
    push_pcie_block(2'b01, eieos_payload(), 1'b1);
    for (int b = 0; b < 12; b++) begin
      push_random_pcie_block();
    end
    wait_line_below(130);
    if (!block_lock) begin
      fail($sformatf("PCIe offset %0d: no block lock after relock", bit_offset));
    end
    wait_line_empty(20);
    compare_words($sformatf("PCIe offset %0d fault %0d", bit_offset, fault), 0, expected.size());
  endtask

  // FEC code
  function automatic logic [31:0] times_x(input logic [31:0] value);
    return {value[30:0], 1'b0} ^ (value[31] ? POLY : 32'h0);
  endfunction

  bit pn_2112 [FEC_BITS];

  initial begin
    for (int t = 0; t < FEC_BITS; t++) begin
      pn_2112[t] = (t < 58) ? 1'b1 : (pn_2112[t - 39] ^ pn_2112[t - 58]);
    end
  end

  // Build one FEC block as it appears on the line, with the words it gives.
  // A burst pattern of zero leaves the block clean. Each loop runs over whole
  // blocks, because a simulator would unroll short loops at every call.
  task automatic push_fec_block(input int block, input bit deliver, input int start,
                                input logic [10:0] pattern);
    bit code [FEC_BITS];
    logic [31:0] remainder;
    logic [1:0]  header;
    logic [63:0] payload;
    for (int t = 0; t < MESSAGE_BITS; t++) begin
      code[t] = 1'($urandom);
    end

    // Parity is m(x) x^32 mod g(x)
    remainder = '0;
    for (int t = 0; t < FEC_BITS; t++) begin
      remainder = times_x(remainder) ^ {31'h0, (t < MESSAGE_BITS) ? code[t] : 1'b0};
    end
    for (int t = MESSAGE_BITS; t < FEC_BITS; t++) begin
      code[t] = remainder[FEC_BITS - 1 - t];
    end

    // Damage the block and scramble it with PN-2112
    for (int t = 0; t < FEC_BITS; t++) begin
      if (t >= start && t < start + 11 && pattern[t - start]) begin
        code[t] = !code[t];
      end
      line.push_back(code[t] ^ pn_2112[t]);
    end

    // Transcoded word: T, then payload bits 0 to 63
    if (deliver) begin
      header = 2'b00;
      payload = '0;
      for (int t = 0; t < MESSAGE_BITS; t++) begin
        if (t % 65 == 0) begin
          header = {code[t], !code[t]};
        end else begin
          payload[t % 65 - 1] = code[t];
        end
        if (t % 65 == 64) begin
          expected.push_back(make_word(payload, header, 1'b1, 1'b0, t == MESSAGE_BITS - 1, block));
        end
      end
      burst_start[block] = start;
      burst_pattern[block] = pattern;
    end
  endtask

  // Trap the burst as the decoder does, and check it against the injected one
  function automatic bit trap_matches(input logic [31:0] syndrome, input int start,
                                      input logic [10:0] pattern);
    logic [31:0] window;
    int position;
    window = syndrome;
    for (int p = 0; p <= FEC_BITS - 11; p++) begin
      if (window[31:11] == 21'h0) begin
        if ($countones(window[10:0]) != $countones(pattern)) begin
          return 1'b0;
        end
        for (int k = 0; k < 11; k++) begin
          position = p + 10 - k;
          if (window[k] && (position < start || position > start + 10 || !pattern[position - start])) begin
            return 1'b0;
          end
        end
        return 1'b1;
      end
      window = times_x(window);
    end
    return 1'b0;
  endfunction

  // Find the first received word among the first words of the expected blocks
  function automatic int find_first_block(output int first_expected);
    first_expected = 0;
    if (received.size() == 0) begin
      return -1;
    end
    for (int i = 0; i < expected.size(); i += 32) begin
      if (expected[i].data == received[0].data && expected[i].header == received[0].header) begin
        first_expected = i;
        return expected[i].block;
      end
    end
    return -1;
  endfunction

  task automatic check_syndromes(input string name, input int first_block, input int end_block);
    for (int b = first_block; b < end_block; b++) begin
      int index;
      index = b - first_block;
      if (index >= syndromes.size()) begin
        fail($sformatf("%s: no syndrome for block %0d", name, b));
        break;
      end
      if (burst_pattern[b] == 11'h0) begin
        if (syndromes[index] != 32'h0) begin
          fail($sformatf("%s block %0d: syndrome %08h on a clean block", name, b, syndromes[index]));
        end
      end else if (!trap_matches(syndromes[index], burst_start[b], burst_pattern[b])) begin
        fail($sformatf("%s block %0d: burst at %0d pattern %03h trapped wrongly (syndrome %08h)",
                       name, b, burst_start[b], burst_pattern[b], syndromes[index]));
      end
    end
  endtask

  // KR: misaligned start, lock, clean and damaged blocks, loss of lock and
  // a relock whose timing is known
  task automatic run_kr(input int slip);
    string name;
    int first_block;
    int first_expected;
    int last_checked;
    int relock_block;
    int tail_bits;
    int length;
    int start;
    logic [10:0] pattern;
    longint lock_cycle;
    bit lock_seen;
    name = $sformatf("KR slip %0d", slip);
    reset_lane(1'b1);
    push_random_bits(slip);

    // The hunt visits every word position within 132 tries of 133 words.
    // Bursts follow in every second block.
    last_checked = 190;
    for (int b = 0; b < last_checked; b++) begin
      start = 0;
      pattern = 11'h0;
      if (b >= 150 && b % 2 == 0) begin
        length = $urandom_range(1, 11);
        start = $urandom_range(0, FEC_BITS - 11);
        pattern = 11'($urandom) | 11'h1 | (11'h1 << (length - 1));
        pattern = pattern & 11'((1 << length) - 1);
      end
      push_fec_block(b, 1'b1, start, pattern);
    end

    // Seven bad blocks keep the lock, eight lose it
    push_random_bits(7 * FEC_BITS);
    push_fec_block(last_checked, 1'b0, 0, 11'h0);
    push_random_bits(8 * FEC_BITS);

    // After the loss the hunt starts one word on, so it comes back to the
    // block boundary after 131 failed tries of 133 words, that is after 132
    // blocks, and delivers from the fifth good block on
    relock_block = 1000;
    tail_bits = 140 * FEC_BITS;
    for (int b = relock_block; b < relock_block + 140; b++) begin
      push_fec_block(b, 1'b1, 0, 11'h0);
    end

    lock_seen = 1'b0;
    lock_cycle = 0;
    while (line.size() > tail_bits + 16 * FEC_BITS) begin
      @(posedge clk);
      if (block_lock && !lock_seen) begin
        lock_seen = 1'b1;
        lock_cycle = cycle;
      end
    end
    if (!lock_seen) begin
      fail($sformatf("%s: no FEC block lock", name));
      return;
    end
    wait_line_below(tail_bits + 8 * FEC_BITS - 128);
    if (!block_lock) begin
      fail($sformatf("%s: lock lost after seven bad blocks", name));
    end
    wait_line_below(tail_bits + FEC_BITS - 128);
    if (!block_lock) begin
      fail($sformatf("%s: lock lost after seven bad blocks", name));
    end
    wait_line_below(tail_bits - 128);
    if (block_lock) begin
      fail($sformatf("%s: lock held after eight bad blocks", name));
    end

    // Check the blocks before the loss
    first_block = find_first_block(first_expected);
    if (first_block < 4 || first_block >= relock_block) begin
      fail($sformatf("%s: first word matches no block after four", name));
      return;
    end
    if (received_cycle[0] - lock_cycle > 12) begin
      fail($sformatf("%s: first word %0d cycles after lock", name, received_cycle[0] - lock_cycle));
    end
    $display("  slip %0d: lock at cycle %0d, first block %0d", slip, lock_cycle, first_block);
    compare_words(name, first_expected, 32 * (last_checked - first_block));
    check_syndromes(name, first_block, last_checked);

    // Check the relock
    received.delete();
    received_cycle.delete();
    syndromes.delete();
    wait_line_empty(20);
    first_block = find_first_block(first_expected);
    if (first_block != relock_block + 136) begin
      fail($sformatf("%s: relock delivers from block %0d, expected %0d", name, first_block,
                     relock_block + 136));
      return;
    end
    compare_words({name, " relock"}, first_expected, expected.size() - first_expected);
    check_syndromes({name, " relock"}, first_block, relock_block + 140);
  endtask

  // Runs can be cut short from the command line
  int pcie_runs = 16;
  int kr_runs = 3;

  initial begin
    void'($value$plusargs("pcie_runs=%d", pcie_runs));
    void'($value$plusargs("kr_runs=%d", kr_runs));
    $display("pcs_rx_lane unit bench");
    for (int offset = 0; offset < pcie_runs; offset++) begin
      $display("PCIe, bit offset %0d", offset);
      run_pcie(offset, offset % 3);
    end
    for (int run = 0; run < kr_runs; run++) begin
      int slip;
      slip = $urandom_range(0, FEC_BITS - 1);
      $display("KR, run %0d", run);
      run_kr(slip);
    end
    $display("PCIe after KR");
    run_pcie(5, 0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
