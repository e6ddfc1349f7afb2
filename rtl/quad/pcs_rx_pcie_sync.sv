// PCIe block sync and receive gearbox

module pcs_rx_pcie_sync (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [30:0] phy_window,
  output logic        block_lock,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [1:0]  word_header,
  output logic        word_start,
  output logic        word_skp
);

  localparam logic [63:0] EIEOS_WORD = 64'hFFFF_0000_FFFF_0000;

  // Stop the hunt while locked
  logic hunt_enable;
  logic hunt_clk;

  assign hunt_enable = !block_lock || rst;

  hankora_clock_gate u_hunt_gate (
    .clk         (clk),
    .enable      (hunt_enable),
    .test_enable (scan_en),
    .gated_clk   (hunt_clk)
  );

  // Classify the word at each bit offset
  logic [15:0] zero_word;
  logic [15:0] ones_word;
  logic [15:0] header_word;

  always_ff @(posedge hunt_clk) begin
    for (int h = 0; h < 16; h++) begin
      zero_word[h] <= phy_window[h +: 16] == 16'h0000;
      ones_word[h] <= phy_window[h +: 16] == 16'hFFFF;
      header_word[h] <= phy_window[h + 14 +: 2] == 2'b01;
    end
  end

  // Count the EIEOS at each offset. It is the header followed by eight words
  // of zeros and ones in turn. The counts clear when lock is taken, so that
  // the hunt starts afresh when lock is lost.
  logic [3:0]  run_count [16];
  logic [15:0] found;
  logic [15:0] found_q;
  logic        taking_lock;

  assign taking_lock = |found_q;

  for (genvar h = 0; h < 16; h++) begin : g_hunt
    logic expected;

    always_comb begin
      if (run_count[h] == 4'd0) begin
        expected = header_word[h];
      end else if (run_count[h][0]) begin
        expected = zero_word[h];
      end else begin
        expected = ones_word[h];
      end
    end

    assign found[h] = run_count[h] == 4'd8 && ones_word[h];

    always_ff @(posedge hunt_clk) begin
      if (rst || taking_lock) begin
        run_count[h] <= 4'd0;
      end else if (found[h]) begin
        run_count[h] <= 4'd0;
      end else if (expected) begin
        run_count[h] <= run_count[h] + 4'd1;
      end else begin
        run_count[h] <= {3'd0, header_word[h]};
      end
    end
  end

  always_ff @(posedge hunt_clk) begin
    if (rst || taking_lock) begin
      found_q <= '0;
    end else begin
      found_q <= found;
    end
  end

  // Pick the lowest offset that ended an EIEOS
  logic [3:0] found_offset;

  always_comb begin
    found_offset = 4'd0;
    for (int h = 15; h >= 0; h--) begin
      if (found_q[h]) begin
        found_offset = 4'(h);
      end
    end
  end

  // Delay the stream by two words, which covers the hunt's two register
  // stages
  logic [15:0] delay_2;
  logic [15:0] delay_3;
  logic [49:0] next_window;

  always_ff @(posedge clk) begin
    delay_2 <= phy_window[15:0];
    delay_3 <= delay_2;
  end

  assign next_window = {phy_window[17:0], delay_2, delay_3};

  // Framing state
  logic [3:0]  offset;
  logic        skip;
  logic [3:0]  word_count;
  logic [1:0]  header;
  logic        skp_block;
  logic        skp_end_seen;
  logic [47:0] collect;
  logic        eieos_first;
  logic        eieos_second;

  // Take the next payload word and the two bits before it one cycle ahead.
  // Both the current offset and the one two bits on are extracted, so that
  // the end of a block only selects between them.
  logic [3:0]  select_offset;
  logic [17:0] same_offset_bits;
  logic [17:0] next_offset_bits;
  logic        take_next_block;
  logic [17:0] frame_bits;
  logic [15:0] aligned;
  logic [1:0]  header_bits;

  assign select_offset = block_lock ? offset : 4'(found_offset + 4'd2);
  assign same_offset_bits = next_window[14 + select_offset +: 18];
  assign next_offset_bits = next_window[16 + select_offset +: 18];

  always_ff @(posedge clk) begin
    frame_bits <= take_next_block ? next_offset_bits : same_offset_bits;
  end

  assign aligned = frame_bits[17:2];
  assign header_bits = frame_bits[1:0];

  // Decode the word
  logic active;
  logic first_word;
  logic header_ok;
  logic low_filler;
  logic high_filler;
  logic low_end;
  logic skp_here;
  logic end_here;
  logic skp_bad;
  logic block_end;
  logic lose;

  assign active = block_lock && !skip;
  assign first_word = word_count == 4'd0;
  assign header_ok = ^header_bits;
  assign low_filler = aligned[7:0] == 8'hAA;
  assign high_filler = aligned[15:8] == 8'hAA;
  assign low_end = aligned[7:0] == 8'hE1 || aligned[7:0] == 8'h78;
  assign skp_here = header_bits == 2'b01 && low_filler;

  // SKP_END or SKP_END_CTL can only open an even word, because the set grows
  // in steps of four symbols
  assign end_here = !skp_end_seen && !word_count[0] && low_end;
  assign skp_bad = !skp_end_seen && !end_here && (!(low_filler && high_filler) || word_count == 4'd10);

  assign block_end = skp_block ? skp_end_seen : word_count == 4'd7;
  assign take_next_block = active && !first_word && block_end;

  always_comb begin
    if (first_word) begin
      lose = !header_ok || (skp_here && !high_filler);
    end else begin
      lose = skp_block && skp_bad;
    end
  end

  // Frame blocks
  logic [4:0] next_offset;

  assign next_offset = {1'b0, offset} + 5'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_lock <= 1'b0;
      skip <= 1'b0;
      word_count <= 4'd0;
      eieos_first <= 1'b0;
      eieos_second <= 1'b0;
    end else begin
      eieos_first <= 1'b0;
      eieos_second <= eieos_first;
      if (!block_lock) begin
        if (taking_lock) begin
          block_lock <= 1'b1;
          skip <= found_offset >= 4'd14;
          word_count <= 4'd0;
          eieos_first <= 1'b1;
        end
      end else if (skip) begin
        skip <= 1'b0;
      end else if (lose) begin
        block_lock <= 1'b0;
      end else if (!first_word && block_end) begin
        skip <= next_offset[4];
        word_count <= 4'd0;
      end else begin
        word_count <= word_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!block_lock) begin
      offset <= 4'(found_offset + 4'd2);
    end else if (take_next_block) begin
      offset <= next_offset[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      collect <= {aligned, collect[47:16]};
      if (first_word) begin
        header <= header_bits;
        skp_block <= skp_here;
        skp_end_seen <= 1'b0;
      end else if (end_here) begin
        skp_end_seen <= 1'b1;
      end
    end
  end

  // Emit words
  logic       emit_data;
  logic       emit_skp;
  logic [7:0] skp_length;

  assign emit_data = active && !first_word && !skp_block && (word_count == 4'd3 || word_count == 4'd7);
  assign emit_skp = active && !first_word && skp_block && skp_end_seen;
  assign skp_length = {3'd0, word_count, 1'b0} + 8'd2;

  assign word_valid = emit_data || emit_skp || eieos_first || eieos_second;
  assign word_skp = emit_skp;

  always_comb begin
    if (eieos_first || eieos_second) begin
      word_data = EIEOS_WORD;
      word_header = 2'b01;
      word_start = eieos_first;
    end else if (emit_skp) begin
      word_data = {16'h0, collect[39:32], aligned, collect[47:40], skp_length, 8'hAA};
      word_header = header;
      word_start = 1'b1;
    end else begin
      word_data = {aligned, collect};
      word_header = header;
      word_start = word_count == 4'd3;
    end
  end

endmodule
