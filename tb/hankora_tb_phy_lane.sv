// PHY lane model

module hankora_tb_phy_lane #(
  parameter int LANE = 0
) (
  input  logic        pma_pcie,
  input  logic        pma_kr,
  input  logic        rst_core_n,
  input  logic        rst_pma_n,
  output logic [15:0] phy_rx_data,
  input  logic [15:0] phy_tx_data
);

  import hankora_model_pkg::*;
  import hankora_tb_pkg::*;

  localparam int QUAD = LANE / LANES_PER_QUAD;
  localparam int BUFFER_BITS = 4608;

  // Bound of the first switch after power-up, 100 pma_kr cycles
  localparam real LINE_START_LIMIT = 100 * 1.5515;

  // Line transmitter toward the receive port
  logic [BUFFER_BITS-1:0] line_bits;
  int          line_count = 0;
  longint      line_sent = 0;
  logic        line_kr = 1'b0;
  logic        line_started = 1'b0;
  int          block_index = 0;
  int          skp_count = 0;
  int          fec_block = 0;
  logic [22:0] pcie_state = '0;
  logic [57:0] kr_history = '1;
  longint      fec_end_bit [$];
  int          fec_end_block [$];

  // Line receiver on the transmit port
  logic        far_locked = 1'b0;
  logic        far_synced = 1'b0;
  logic        far_kr = 1'b0;
  logic [129:0] hunt_window = '0;
  logic [129:0] block_bits = '0;
  int          block_fill = 0;
  realtime     block_time = 0.0;
  logic [22:0] far_state = '0;
  logic [FEC_BLOCK_BITS-1:0] fec_window = '0;
  logic [FEC_BLOCK_BITS-1:0] fec_bits = '0;
  logic [31:0] window_syndrome = '0;
  int          window_fill = 0;
  logic [57:0] far_history = '1;

  // Transmit line defined from the quad's first switch on
  realtime     released_at = -1.0;
  realtime     line_defined_from = -1.0;
  logic        line_defined = 1'b0;

  logic [31:0] pn_syndrome;
  logic [31:0] x_to_block;
  logic [129:0] eieos_line;

  initial begin
    pn_syndrome = fec_pn_syndrome();
    x_to_block = gf_power_of_x(FEC_BLOCK_BITS);
    eieos_line = pcie_line_block(HEADER_ORDERED, eieos_payload());
    phy_rx_data = '0;
  end

  // Note the later release of the two resets after power-up. The lines are
  // undefined until the quad's first switch, which may take up to the bound
  // from that release, so an unknown word is an error only from then on.
  initial begin
    wait (rst_core_n === 1'b1 && rst_pma_n === 1'b1);
    released_at = $realtime;
    line_defined_from = released_at + LINE_START_LIMIT;
  end

  // Append bits to the line
  function automatic void append_bits(logic [FEC_BLOCK_BITS-1:0] bits, int count);
    logic [BUFFER_BITS-1:0] wide;
    wide = '0;
    wide[FEC_BLOCK_BITS-1:0] = bits;
    line_bits |= wide << line_count;
    line_count += count;
  endfunction

  function automatic int skp_length_now();
    int lengths [5];
    lengths = '{8, 12, 16, 20, 24};
    if (skp_length_rotate) begin
      return lengths[(skp_lengths[LANE] + skp_count) % 5];
    end
    return skp_lengths[LANE];
  endfunction

  // Build the next PCIe block and queue its expectation
  function automatic void next_pcie_block();
    rx_entry_t entry;
    logic [193:0] skp_bits;
    logic [127:0] plain;
    int position;
    int period_index;
    pcie_result_t scrambled;
    entry.kr = 1'b0;
    entry.index = block_index;
    entry.fec_block = 0;
    entry.word = 0;
    entry.status = FEC_CLEAN;
    entry.parity_only = 1'b0;
    entry.skp_length = 0;
    entry.skp_tail = '0;
    entry.skp_end = SKP_END_SYMBOL;
    position = link_position(logical_of_physical(LANE), bifurcation, rate_kr);

    // Choose the block from the lead-in or the steady pattern. Each SKP
    // stands half its interval away from the EIEOS, so that every lane of a
    // link pairs the same SKP after its last lane locks, as long as the
    // skew stays below that distance.
    entry.kind = BLOCK_DATA;
    if (block_index < lead_in_quiet) begin
      entry.kind = BLOCK_DATA;
    end else if (block_index < lead_in_blocks) begin
      period_index = block_index % lead_in_period;
      if (period_index == 0) begin
        entry.kind = BLOCK_EIEOS;
      end else if (period_index == lead_in_period / 2) begin
        entry.kind = BLOCK_SKP;
      end
    end else begin
      if (eieos_interval > 0 && block_index % eieos_interval == 0) begin
        entry.kind = BLOCK_EIEOS;
      end else if (skp_interval > 0 && block_index % skp_interval == skp_interval / 2) begin
        entry.kind = BLOCK_SKP;
      end
    end

    case (entry.kind)
      BLOCK_EIEOS: begin
        entry.header = HEADER_ORDERED;
        scrambled = pcie_scramble_block(pcie_state, BLOCK_EIEOS, eieos_payload(), position);
        pcie_state = scrambled.state;
        entry.payload = scrambled.payload;
        append_bits(pcie_line_block(entry.header, entry.payload), PCIE_BLOCK_BITS);
      end
      BLOCK_SKP: begin
        entry.header = HEADER_ORDERED;
        entry.payload = '0;
        entry.skp_length = skp_length_now();
        entry.skp_tail = {8'h5C, block_index[15:0]};
        entry.skp_end = skp_control[LANE] ? SKP_END_CONTROL_SYMBOL : SKP_END_SYMBOL;
        skp_bits = skp_line_bits(entry.skp_length, entry.skp_tail, entry.skp_end);
        append_bits(skp_bits, 2 + 8 * entry.skp_length);
        skp_count++;
      end
      default: begin
        entry.header = HEADER_DATA;
        plain = {payload_word(seed, LANE, block_index, 1), payload_word(seed, LANE, block_index, 0)};
        scrambled = pcie_scramble_block(pcie_state, BLOCK_DATA, plain, position);
        pcie_state = scrambled.state;
        entry.payload = scrambled.payload;
        if (break_count[LANE] > 0) begin
          break_count[LANE]--;
          append_bits(pcie_line_block(2'b00, entry.payload), PCIE_BLOCK_BITS);
        end else begin
          append_bits(pcie_line_block(entry.header, entry.payload), PCIE_BLOCK_BITS);
        end
      end
    endcase
    rx_expect[LANE].push_back(entry);
    block_index++;
  endfunction

  int raw_count = 0;

  // Send the next scripted block
  function automatic void next_raw_block();
    raw_block_t block;
    logic [127:0] payload;
    if (raw_blocks[LANE].size() == 0) begin
      payload = {mix64(64'(4 * raw_count + LANE)), mix64(64'(4 * raw_count + LANE + 2))};
      append_bits(pcie_line_block(HEADER_DATA, payload), PCIE_BLOCK_BITS);
      raw_count++;
      return;
    end
    block = raw_blocks[LANE].pop_front();
    while (block.offset >= 0 && (line_sent + line_count) % 16 != block.offset) begin
      append_bits(mix64(64'(4 * raw_count + LANE + 1))[3], 1);
      raw_count++;
    end
    append_bits(block.bits, block.count);
  endfunction

  // Error pattern of an FEC block, chosen by block and lane. Every eighth
  // block stays clean, so a lane sees seven bad blocks in a row at most and
  // keeps FEC block lock. Blocks 2 and 6 of every eight are uncorrectable.
  function automatic logic [FEC_BLOCK_BITS-1:0] error_pattern(int block);
    logic [FEC_BLOCK_BITS-1:0] pattern;
    int start;
    int length;
    int kind;
    int rotation [7];
    logic [63:0] noise;
    pattern = '0;
    rotation = '{1, 2, 3, 4, 6, 7, 8};
    noise = mix64(block * 131 + LANE + seed * 7919);
    if (break_count[LANE] > 0) begin
      break_count[LANE]--;
      if (break_first_block[LANE] < 0) begin
        break_first_block[LANE] = block;
      end
      for (int k = 0; k < 64; k++) begin
        pattern[33 * k + noise[5:0]] = 1'b1;
      end
      return pattern;
    end
    if (!inject_errors || !inject_lanes[LANE] || block % 8 == 7) begin
      return pattern;
    end
    if (inject_kind >= 0) begin
      kind = inject_kind;
    end else if (block % 4 == 2) begin
      kind = 5;
    end else begin
      kind = rotation[(block + LANE) % 7];
    end
    case (kind)
      1: begin start = 0; length = 1; end
      2: begin start = FEC_MESSAGE_BITS - 11; length = 11; end
      3: begin start = 65 * (block % 31) + 60; length = 10; end
      4: begin start = 2095; length = 11; end
      5: begin start = 100 + block % 50; length = 0; end
      6: begin start = noise[40:30] % 2000; length = 7; end
      7: begin start = 2075; length = 11; end
      default: begin start = FEC_BLOCK_BITS - 11; length = 11; end
    endcase
    if (length == 0) begin
      pattern[start] = 1'b1;
      pattern[start + 1300] = 1'b1;
    end else begin
      for (int k = 0; k < length; k++) begin
        pattern[start + k] = (k == 0 || k == length - 1) ? 1'b1 : noise[k];
      end
    end
    return pattern;
  endfunction

  // Build the next FEC block and queue its 32 words
  function automatic void next_fec_block();
    rx_entry_t entry;
    logic [FEC_MESSAGE_BITS-1:0] message;
    logic [FEC_MESSAGE_BITS-1:0] decoded;
    logic [FEC_BLOCK_BITS-1:0] line;
    logic [FEC_BLOCK_BITS-1:0] errors_in;
    logic [63:0] plain;
    logic [1:0] header;
    fec_status_t status;
    int index;
    logic broken;
    kr_result_t kr_scrambled;
    broken = break_count[LANE] > 0;
    for (int w = 0; w < FEC_WORDS; w++) begin
      index = block_index + w;
      header = (index % 8 == 5) ? HEADER_ORDERED : HEADER_DATA;
      plain = payload_word(seed, LANE, index, 0);
      if (header == HEADER_ORDERED) begin
        plain[7:0] = KR_IDLE_TYPE;
      end
      kr_scrambled = kr_scramble(kr_history, plain);
      kr_history = kr_scrambled.history;
      message[65*w +: 65] = kr_transcode(header, kr_scrambled.data);
    end
    errors_in = error_pattern(fec_block);
    line = fec_encode(message) ^ errors_in;
    status = fec_decode(line, decoded);
    if (errors_in != '0 && status == FEC_CLEAN) begin
      report_error($sformatf("model: lane %0d block %0d error pattern left a zero syndrome", LANE, fec_block), "model");
    end
    if (status == FEC_CORRECTED && decoded !== message) begin
      report_error($sformatf("model: lane %0d block %0d miscorrected by the model", LANE, fec_block), "model");
    end
    for (int w = 0; w < FEC_WORDS; w++) begin
      entry.kr = 1'b1;
      entry.kind = BLOCK_DATA;
      entry.header = kr_header(decoded[65*w]);
      entry.payload = {64'd0, decoded[65*w+1 +: 64]};
      entry.skp_length = 0;
      entry.skp_tail = '0;
      entry.skp_end = SKP_END_SYMBOL;
      entry.index = block_index + w;
      entry.fec_block = fec_block;
      entry.word = w;
      entry.status = status;
      entry.parity_only = (errors_in[FEC_MESSAGE_BITS-1:0] == '0) && (errors_in != '0);
      rx_expect[LANE].push_back(entry);
    end
    append_bits(line, FEC_BLOCK_BITS);
    if (errors_in != '0 && break_count[LANE] == 0 && broken) begin
      line_count += 16 * kr_lead_words[LANE];
    end
    fec_end_bit.push_back(line_sent + line_count);
    fec_end_block.push_back(fec_block);
    block_index += FEC_WORDS;
    fec_block++;
  endfunction

  // Restart the line at a new rate, after the lane's own skew
  function automatic void restart_line();
    line_bits = '0;
    line_count = 0;
    line_kr = rate_kr[QUAD];

    // Number PCIe blocks by time, so that the lanes of a link that restart
    // at different moments agree on the index of concurrent blocks
    if (!line_kr) begin
      block_index = int'($realtime / 8.125) + 1;
    end
    line_started = 1'b1;
    fec_end_bit.delete();
    fec_end_block.delete();
    for (int k = 0; k < skew_bits[LANE]; k++) begin
      line_bits[k] = mix64(seed + 13 * k + LANE)[5];
    end
    line_count = skew_bits[LANE];
    if (line_kr) begin
      line_count += 16 * kr_lead_words[LANE];
    end
  endfunction

  // Present one PHY word
  task automatic line_step(realtime half_period);
    int broken;
    if (!line_started || line_kr != rate_kr[QUAD] || line_restart[LANE]) begin
      line_restart[LANE] = 1'b0;
      restart_line();
    end
    while (line_count < 16) begin
      if (line_kr) begin
        next_fec_block();
      end else if (raw_line) begin
        next_raw_block();
      end else begin
        next_pcie_block();
      end
    end
    phy_rx_data <= line_bits[15:0];
    line_bits = line_bits >> 16;
    line_count -= 16;
    line_sent += 16;
    while (fec_end_bit.size() > 0 && fec_end_bit[0] <= line_sent) begin
      fec_last_word_time[LANE][fec_end_block[0]] = $realtime + half_period;
      fec_recent_end[LANE] = $realtime + half_period;
      broken = fec_end_block[0] - break_first_block[LANE];
      if (break_first_block[LANE] >= 0 && broken >= 0 && broken < 16) begin
        break_end_time[LANE][broken] = $realtime + half_period;
      end
      void'(fec_end_bit.pop_front());
      void'(fec_end_block.pop_front());
    end
  endtask

  function automatic logic same_block(tx_entry_t entry, logic kr, logic [1:0] header, logic [127:0] payload);
    return entry.kr == kr && entry.header == header &&
           (kr ? entry.payload[63:0] == payload[63:0] : entry.payload == payload);
  endfunction

  // A line may break only after a clear of its lane
  function automatic logic clear_expected();
    return tx_stale_allowed[LANE] || tx_epoch_blocks[logical_of_physical(LANE)] == 0;
  endfunction

  // Far end: the line broke, so no stale block may follow
  function automatic void far_break();
    if (tracing(logical_of_physical(LANE)) && far_locked) begin
      $display("%0.3f ns: trace physical lane %0d breaks", $realtime, LANE);
    end
    far_locked = 1'b0;
    far_synced = 1'b0;
    tx_stale_allowed[LANE] = 1'b0;
  endfunction

  // Far end: compare a decoded block with what the controller handed over
  function automatic void far_block(logic kr, pcie_kind_t kind, logic [1:0] header,
                                    logic [127:0] payload, realtime when);
    int logical;
    int found;
    int first;
    int lanes;
    int key;
    logic idle;
    realtime limit;
    tx_entry_t head;
    logical = logical_of_physical(LANE);
    if (kr) begin
      idle = (header == HEADER_ORDERED) && (payload[63:0] == {56'd0, KR_IDLE_TYPE});
    end else begin
      idle = (kind == BLOCK_DATA) && (payload == '0);
    end
    if (tracing(logical)) begin
      $display("%0.3f ns: trace physical lane %0d sends %s %s header %b payload 0x%h from %0.3f ns", $realtime, LANE,
               idle ? "an idle" : "a", kind.name(), header, payload, when);
    end
    if (idle) begin
      tx_idles[logical]++;
      return;
    end
    tx_blocks_seen[logical]++;

    // Blocks taken before a clear may leave until the line breaks
    if (tx_stale_allowed[LANE] && tx_stale[LANE].size() > 0 && same_block(tx_stale[LANE][0], kr, header, payload)) begin
      void'(tx_stale[LANE].pop_front());
      return;
    end

    // The next block of the current epoch, or after a relock the first
    found = -1;
    for (int j = 0; j < tx_expect[logical].size() && j < 256; j++) begin
      if (same_block(tx_expect[logical][j], kr, header, payload)) begin
        found = j;
        break;
      end
      if (far_synced) begin
        break;
      end
    end
    if (found < 0 && tx_stale_allowed[LANE]) begin
      far_break();
      return;
    end
    if (found < 0) begin
      if (checks_armed) begin
        for (int j = 0; j < tx_stale[LANE].size(); j++) begin
          if (same_block(tx_stale[LANE][j], kr, header, payload)) begin
            found = j;
            break;
          end
        end
        head = tx_expect[logical].size() > 0 ? tx_expect[logical][0] : head;
        if (found >= 0) begin
          report_error($sformatf("transmit lane %0d (physical %0d): block %0d taken before the clear leaves after the line broke",
                                 logical, LANE, tx_stale[LANE][found].index), "transmit old block");
        end else if (far_synced) begin
          report_error($sformatf("transmit lane %0d (physical %0d): %s header %b payload 0x%h, expected block %0d header %b payload 0x%h",
                                 logical, LANE, kind.name(), header, payload, head.index, head.header, head.payload),
                       "transmit data");
        end else begin
          report_error($sformatf("transmit lane %0d (physical %0d): %s header %b payload 0x%h matches nothing handed over",
                                 logical, LANE, kind.name(), header, payload), "transmit data");
        end
      end
      far_synced = 1'b0;
      return;
    end
    if (found > 0) begin
      report_error($sformatf("transmit lane %0d: %0d blocks lost before block %0d of epoch %0d",
                             logical, found, tx_expect[logical][found].index, tx_expect[logical][found].epoch),
                   "transmit loss");
    end
    head = tx_expect[logical][found];
    for (int j = 0; j <= found; j++) begin
      void'(tx_expect[logical].pop_front());
    end
    far_synced = 1'b1;
    tx_stale_allowed[LANE] = 1'b0;
    tx_stale[LANE].delete();
    tx_epoch_blocks[logical]++;
    if (window_open && when >= window_start && when < window_end) begin
      tx_window_words[logical] += kr ? 1 : 2;
    end

    // The lanes of a link send each block within one PHY word
    key = tx_key(head.epoch, head.index);
    tx_block_time[logical][key] = when;
    if (tx_block_time[logical].exists(key - 64)) begin
      tx_block_time[logical].delete(key - 64);
    end
    if (tx_alignment_check && !kr) begin
      first = first_lane_of_link(logical);
      lanes = link_lane_count(logical);
      limit = pcie_period + phase_spread(first, lanes) + 0.01;
      for (int other = first; other < first + lanes; other++) begin
        if (other != logical && tx_block_time[other].exists(key)) begin
          if (tx_block_time[other][key] - when > limit || when - tx_block_time[other][key] > limit) begin
            report_error($sformatf("transmit block %0d of epoch %0d leaves lane %0d at %0.3f ns and lane %0d at %0.3f ns",
                                   head.index, head.epoch, logical, when, other, tx_block_time[other][key]),
                         "transmit alignment");
          end
        end
      end
    end
  endfunction

  // Largest clock phase difference between the quads of a link
  function automatic real phase_spread(int first, int lanes);
    real low;
    real high;
    low = pcie_phase[first / LANES_PER_QUAD];
    high = low;
    for (int q = first / LANES_PER_QUAD; q < (first + lanes) / LANES_PER_QUAD; q++) begin
      low = (pcie_phase[q] < low) ? pcie_phase[q] : low;
      high = (pcie_phase[q] > high) ? pcie_phase[q] : high;
    end
    return high - low;
  endfunction

  // Far end: PCIe block sync and descrambling
  function automatic void far_pcie_bit(logic bit_value, realtime when);
    pcie_kind_t kind;
    pcie_result_t scrambled;
    logic [127:0] plain;
    int position;
    position = link_position(logical_of_physical(LANE), bifurcation, rate_kr);
    if (!far_locked) begin
      hunt_window = {bit_value, hunt_window[129:1]};
      if (hunt_window == eieos_line) begin
        far_locked = 1'b1;
        block_fill = 0;
        far_state = pcie_seed(position);
        if (line_capture) begin
          line_blocks[LANE].push_back('{header: HEADER_ORDERED, payload: eieos_payload(), seen: when});
        end
        far_block(1'b0, BLOCK_EIEOS, HEADER_ORDERED, eieos_payload(), when - 129.0 / 16.0);
      end
      return;
    end
    if (block_fill == 0) begin
      block_time = when;
    end
    block_bits[block_fill] = bit_value;
    block_fill++;
    if (block_fill == 2 && (block_bits[1:0] == 2'b00 || block_bits[1:0] == 2'b11)) begin
      if (far_synced && !clear_expected()) begin
        report_error($sformatf("transmit lane %0d: invalid sync header on the line", LANE), "transmit framing");
      end
      far_break();
      hunt_window = '0;
      return;
    end
    if (block_fill == PCIE_BLOCK_BITS) begin
      block_fill = 0;
      if (line_capture) begin
        line_blocks[LANE].push_back('{header: block_bits[1:0], payload: block_bits[129:2], seen: block_time});
      end
      kind = pcie_classify(block_bits[1:0], block_bits[129:2]);
      scrambled = pcie_scramble_block(far_state, kind, block_bits[129:2], position);
      far_state = scrambled.state;
      plain = scrambled.payload;
      far_block(1'b0, kind, block_bits[1:0], plain, block_time);
    end
  endfunction

  // Far end: FEC block lock, decoding and KR descrambling
  function automatic void far_kr_word(logic [15:0] word);
    logic [FEC_MESSAGE_BITS-1:0] decoded;
    fec_status_t status;
    logic [63:0] plain;
    logic leaving;
    kr_result_t descrambled;
    for (int i = 0; i < 16; i++) begin
      if (!far_locked) begin
        leaving = fec_window[0];
        fec_window = {word[i], fec_window[FEC_BLOCK_BITS-1:1]};
        window_syndrome = gf_times_x(window_syndrome) ^ {31'd0, word[i]} ^ (leaving ? x_to_block : 32'd0);
        if (window_fill < FEC_BLOCK_BITS) begin
          window_fill++;
        end
        if (window_fill == FEC_BLOCK_BITS && window_syndrome == pn_syndrome) begin
          far_locked = 1'b1;
          far_history = '1;
          fec_bits = fec_window;
          block_fill = FEC_BLOCK_BITS;
        end
      end else begin
        fec_bits[block_fill] = word[i];
        block_fill++;
      end
      if (far_locked && block_fill == FEC_BLOCK_BITS) begin
        block_fill = 0;
        status = fec_decode(fec_bits, decoded);
        if (status != FEC_CLEAN) begin
          if (far_synced && !clear_expected()) begin
            report_error($sformatf("transmit lane %0d: FEC block with a nonzero syndrome", LANE), "transmit framing");
          end
          far_break();

          // Hunt on from the bits of the failed block, since a block that
          // the lane sent after a clear may have started inside it
          fec_window = fec_bits;
          window_syndrome = fec_syndrome(fec_bits);
          window_fill = FEC_BLOCK_BITS;
        end else begin
          for (int w = 0; w < FEC_WORDS; w++) begin
            descrambled = kr_descramble(far_history, decoded[65*w+1 +: 64]);
            far_history = descrambled.history;
            plain = descrambled.data;
            far_block(1'b1, BLOCK_DATA, kr_header(decoded[65*w]), {64'd0, plain},
                      $realtime - (FEC_BLOCK_BITS - 65 * w) / 16.0 * 1.5515);
          end
        end
      end
    end
  endfunction

  task automatic far_step(realtime period);
    logic [15:0] word;
    word = phy_tx_data;
    if (far_kr != rate_kr[QUAD]) begin
      far_kr = rate_kr[QUAD];
      far_break();
      window_fill = 0;
      window_syndrome = '0;
      fec_window = '0;
      hunt_window = '0;
    end

    // Arm the unknown check at the first word edge past the bound
    if (!line_defined && line_defined_from >= 0.0 && $realtime >= line_defined_from) begin
      line_defined = 1'b1;
      if (LANE % LANES_PER_QUAD == 0) begin
        $display("%0.3f ns: quad %0d transmit lines checked for unknown words from here, 100 pma_kr cycles after both resets were released at %0.3f ns",
                 $realtime, QUAD, released_at);
      end
    end

    if (!checks_armed) begin
      return;
    end

    // Ignore an undefined line before the bound
    if ($isunknown(word)) begin
      if (line_defined) begin
        report_error($sformatf("phy_tx_data_%0d is unknown", LANE), "unknown");
      end
      return;
    end
    if (far_kr) begin
      far_kr_word(word);
    end else begin
      for (int i = 0; i < 16; i++) begin
        far_pcie_bit(word[i], $realtime + period * i / 16.0);
      end
    end
  endtask

  // PHY word clocks, driven and sampled on the falling edge
  always @(negedge pma_pcie) begin
    if (!rate_kr[QUAD]) begin
      far_step(pcie_period);
      line_step(pcie_period / 2.0);
    end
  end

  always @(negedge pma_kr) begin
    if (rate_kr[QUAD]) begin
      far_step(1.5515);
      line_step(0.77575);
    end
  end

endmodule
