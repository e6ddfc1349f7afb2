// Controller lane model

module hankora_tb_core_lane #(
  parameter int LANE = 0
) (
  input  logic        clk_core,
  output logic [63:0] core_tx_data,
  output logic [1:0]  core_tx_header,
  output logic        core_tx_start,
  output logic        core_tx_valid,
  input  logic        core_tx_ready
);

  import hankora_model_pkg::*;
  import hankora_tb_pkg::*;

  localparam int QUAD = LANE / LANES_PER_QUAD;

  // Transmit state
  int          tx_index = 0;
  int          tx_epoch_now = 0;
  logic        tx_pending = 1'b0;
  logic        tx_second = 1'b0;
  tx_entry_t   tx_block;
  logic        tx_restart = 1'b0;
  logic        offered = 1'b0;
  logic        ready_before = 1'b0;
  int          ready_streak = 0;
  longint      last_ready_cycle = -8;
  longint      last_ready_seen = -8;

  // Block split by a lane clear. The test arms the lane with the two words
  // of an ordered-set block. The lane offers the first word at its next
  // block boundary, then passes every ready until the test releases the
  // second word, which it offers at the next ready, start clear.
  logic        split_armed = 1'b0;
  logic        split_held = 1'b0;
  logic        split_release = 1'b0;
  logic [63:0] split_first = '0;
  logic [63:0] split_second = '0;
  logic        split_word = 1'b0;
  longint      split_taken_cycle = 0;

  // Receive state
  logic        hunting = 1'b1;
  logic        have_block = 1'b0;
  rx_entry_t   block;
  logic [127:0] block_plain;
  logic [22:0] descrambler = '0;
  logic [57:0] kr_history = '1;
  logic        rx_kr = 1'b0;
  logic        silent = 1'b0;
  logic        scrambler_unknown = 1'b0;
  logic        seen_valid;
  logic [63:0] seen_data;
  logic [1:0]  seen_header;
  logic        seen_start;
  logic        valid_before = 1'b0;
  logic        resumable = 1'b0;
  longint      last_rx_cycle = -8;

  initial begin
    core_tx_data = '0;
    core_tx_header = '0;
    core_tx_start = 1'b0;
    core_tx_valid = 1'b0;
  end

  // Next block that the controller sends
  function automatic tx_entry_t make_tx_block();
    tx_entry_t entry;
    int stream;
    stream = seed + 77 + 1000 * tx_epoch_now;
    entry.kr = rate_kr[QUAD];
    entry.index = tx_index;
    entry.epoch = tx_epoch_now;
    if (entry.kr) begin
      entry.kind = BLOCK_DATA;
      entry.header = (tx_index % 8 == 3) ? HEADER_ORDERED : HEADER_DATA;
      entry.payload = {64'd0, payload_word(stream, LANE, tx_index, 0)};
      if (entry.header == HEADER_ORDERED) begin
        entry.payload[7:0] = KR_IDLE_TYPE;
        entry.payload[8] = 1'b1;
      end
    end else if (tx_restart || (tx_eieos_interval > 0 && tx_index % tx_eieos_interval == 0)) begin
      entry.kind = BLOCK_EIEOS;
      entry.header = HEADER_ORDERED;
      entry.payload = eieos_payload();
    end else if (tx_skp_interval > 0 && tx_index % tx_skp_interval == 1) begin
      entry.kind = BLOCK_SKP;
      entry.header = HEADER_ORDERED;
      entry.payload = skp_payload16({tx_epoch_now[7:0], tx_index[15:0]});
    end else begin
      entry.kind = BLOCK_DATA;
      entry.header = HEADER_DATA;
      entry.payload = {payload_word(stream, LANE, tx_index, 1), payload_word(stream, LANE, tx_index, 0)};
      entry.payload[0] = 1'b1;
    end
    tx_restart = 1'b0;
    tx_index++;
    return entry;
  endfunction

  // Settle the word offered in the last cycle from the samples taken at the
  // clock edge. A word counts as taken only if valid and ready were both
  // high at the edge.
  function automatic void settle_offer();
    logic ready;
    logic taken;
    ready = edge_ready[LANE];
    taken = (edge_valid[LANE] === 1'b1) && (ready === 1'b1);
    if (checks_armed) begin
      if ($isunknown(ready)) begin
        report_error($sformatf("core_tx_ready_%0d is unknown at a clock edge", LANE), "unknown");
      end else if (ready && ready_before) begin
        report_error($sformatf("core_tx_ready_%0d high in two cycles in a row", LANE), "ready");
      end
      if (ready === 1'b1 && edge_in_reset[LANE]) begin
        report_error($sformatf("core_tx_ready_%0d high at a clock edge while the logic behind it is in reset%s", LANE,
                               taken ? ", and a word was taken" : ""), "ready in reset");
      end
      if (taken && !offered) begin
        report_error($sformatf("core_tx_ready_%0d rose between clock edges and took a word offered while it was low",
                               LANE), "ready");
      end
    end
    ready_before = (ready === 1'b1);

    // Words of a split block belong to no stream
    if (split_word) begin
      if (taken && split_armed) begin
        split_armed = 1'b0;
        split_held = 1'b1;
        split_taken_cycle = core_cycle;
        $display("%0.1f ns: lane %0d took the start word of a block and holds its second word", $realtime, LANE);
      end else if (taken && split_held) begin
        split_held = 1'b0;
        split_release = 1'b0;
        split_taken_cycle = core_cycle;
        $display("%0.1f ns: lane %0d took the held second word without start", $realtime, LANE);
      end
      split_word = 1'b0;
      return;
    end

    // Count runs of eight words taken at the full rate
    if (offered && taken) begin
      ready_streak = (core_cycle - last_ready_cycle == 2) ? ready_streak + 1 : 1;
      last_ready_cycle = core_cycle;
      if (ready_streak == 8) begin
        tx_ready_bursts[LANE]++;
      end
    end
    if (!offered || !taken || tx_block.epoch != tx_epoch[LANE]) begin
      return;
    end
    if (tracing(LANE)) begin
      $display("%0.3f ns: trace lane %0d took %s word of block %0d of epoch %0d%s", $realtime, LANE,
               tx_block.kr || !tx_second ? "the first" : "the second", tx_block.index, tx_block.epoch,
               tx_dropping[LANE] ? ", dropped" : "");
    end
    tx_words[LANE]++;
    if ((tx_block.kr || tx_second) && tx_dropping[LANE]) begin
      tx_stale[steer_lane(LANE, bifurcation, reversal, rate_kr)].push_back(tx_block);
      tx_pending = 1'b0;
      tx_second = 1'b0;
    end else if (tx_block.kr || tx_second) begin
      tx_expect[LANE].push_back(tx_block);
      tx_pending = 1'b0;
      tx_second = 1'b0;
    end else begin
      tx_second = 1'b1;
    end
  endfunction

  // Offer a word whenever ready is high. A held lane finishes its block
  // and then stops, a stopped lane drops the block in hand at once, as a
  // controller does when its link goes down, and a lane with readies to
  // pass lets one go by without a word in each run of readies, after its
  // first. Noise on the port stays where ready is low.
  task automatic transmit_step();
    logic [63:0] junk;
    logic passing;
    if (tx_epoch_now != tx_epoch[LANE]) begin
      tx_epoch_now = tx_epoch[LANE];
      tx_index = 0;
      tx_pending = 1'b0;
      tx_second = 1'b0;
      tx_restart = 1'b1;
    end
    offered = 1'b0;
    if (tx_stop[LANE]) begin
      tx_pending = 1'b0;
      tx_second = 1'b0;
    end
    passing = tx_enabled && checks_armed && core_tx_ready === 1'b1 && tx_pass[LANE] > 0 &&
              core_cycle - last_ready_seen == 2;
    if (passing) begin
      tx_pass[LANE]--;
    end
    if (core_tx_ready === 1'b1) begin
      last_ready_seen = core_cycle;
    end
    if (!passing && tx_enabled && checks_armed && core_tx_ready === 1'b1 &&
        ((split_armed && !tx_pending) || (split_held && split_release))) begin
      offered = 1'b1;
      split_word = 1'b1;
      core_tx_valid = 1'b1;
      core_tx_header = HEADER_ORDERED;
      core_tx_data = split_armed ? split_first : split_second;
      core_tx_start = split_armed;
    end else if (!passing && tx_enabled && checks_armed && core_tx_ready === 1'b1 && !tx_stop[LANE] &&
                 !split_held && (tx_pending || !tx_hold[LANE])) begin
      if (!tx_pending) begin
        tx_block = make_tx_block();
        tx_pending = 1'b1;
        tx_second = 1'b0;
      end
      offered = 1'b1;
      core_tx_valid = 1'b1;
      core_tx_header = tx_block.header;
      if (tx_block.kr || !tx_second) begin
        core_tx_data = tx_block.payload[63:0];
        core_tx_start = 1'b1;
      end else begin
        core_tx_data = tx_block.payload[127:64];
        core_tx_start = 1'b0;
      end
    end else begin
      junk = mix64(64'(core_cycle) * 16 + LANE);
      core_tx_valid = tx_junk && core_tx_ready !== 1'b1 ? junk[0] : 1'b0;
      core_tx_data = junk;
      core_tx_header = junk[9:8];
      core_tx_start = junk[10];
    end
    tx_busy[LANE] = tx_pending;
  endtask

  function automatic string word_text(logic [63:0] data, logic [1:0] header, logic start);
    return $sformatf("data 0x%h header %b start %b", data, header, start);
  endfunction

  // Expected header of a KR word, with the marks of an uncorrectable block
  function automatic logic [1:0] kr_expected_header(rx_entry_t entry);
    if (entry.status == FEC_UNCORRECTABLE &&
        (entry.word == 0 || entry.word == 8 || entry.word == 16 || entry.word == 24 || entry.word == 31)) begin
      return HEADER_MARK;
    end
    return entry.header;
  endfunction

  function automatic void count_fec_block(rx_entry_t entry, int physical);
    int latency;
    if (entry.word != 0) begin
      return;
    end
    if (entry.status == FEC_CORRECTED) begin
      fec_corrected[LANE]++;
      if (entry.parity_only) begin
        fec_corrected_parity[LANE]++;
      end
    end else if (entry.status == FEC_UNCORRECTABLE) begin
      fec_uncorrectable[LANE]++;
    end
    if (fec_last_word_time[physical].exists(entry.fec_block)) begin
      latency = int'(($realtime - fec_last_word_time[physical][entry.fec_block]) / core_period + 0.999);
      if (latency > first_word_worst[LANE]) begin
        first_word_worst[LANE] = latency;
      end
      if (latency > FIRST_WORD_BOUND + quad_rx_latency) begin
        report_error($sformatf("lane %0d FEC block %0d: first word after %0d core cycles, bound %0d + %0d",
                               LANE, entry.fec_block, latency, FIRST_WORD_BOUND, quad_rx_latency), "first word");
      end
      fec_last_word_time[physical].delete(entry.fec_block);
    end else begin
      report_error($sformatf("lane %0d FEC block %0d: first word before its last PHY word", LANE, entry.fec_block));
    end
  endfunction

  // Drop queued blocks up to a found one
  // The receive descrambler sees every word that reaches the lane, also
  // those that deskew drops, so a dropped PCIe block still steps it.
  function automatic void drop_to(int physical, int found, int position);
    rx_entry_t dropped;
    pcie_result_t scrambled;
    for (int j = 0; j < found; j++) begin
      dropped = rx_expect[physical].pop_front();
      if (!dropped.kr) begin
        scrambled = pcie_scramble_block(descrambler, dropped.kind, dropped.payload, position);
        descrambler = scrambled.state;
        if (dropped.kind == BLOCK_EIEOS) begin
          scrambler_unknown = 1'b0;
        end
      end
    end
  endfunction

  // KR receive check. A lane that relocks without a clear keeps its
  // descrambler history, so the search tries that history as well as the
  // all-ones history of a cleared lane.
  function automatic void check_kr_word(int physical, logic in_grace);
    kr_result_t descrambled;
    kr_result_t continued;
    logic [63:0] predicted;
    int found;
    rx_entry_t entry;
    if (hunting) begin
      found = -1;
      for (int j = 0; j < rx_expect[physical].size() && j < 1200; j++) begin
        entry = rx_expect[physical][j];
        if (!entry.kr) begin
          continue;
        end
        descrambled = kr_descramble('1, entry.payload[63:0]);
        continued = kr_descramble(kr_history, entry.payload[63:0]);
        if (kr_expected_header(entry) == seen_header && seen_start &&
            (descrambled.data == seen_data || continued.data == seen_data)) begin
          found = j;
          kr_history = (continued.data == seen_data) ? continued.history : descrambled.history;
          break;
        end
      end
      if (found < 0) begin
        if (!in_grace && !silent) begin
          for (int j = 0; j < rx_expect[physical].size() && j < 1200; j++) begin
            if (rx_expect[physical][j].kr && rx_expect[physical][j].payload[63:0] == seen_data) begin
              report_error($sformatf("lane %0d: KR word equals FEC block %0d word %0d without descrambling", LANE,
                                     rx_expect[physical][j].fec_block, rx_expect[physical][j].word + 1), "receive data");
              found = j;
              break;
            end
          end
          if (found < 0) begin
            report_error($sformatf("lane %0d: KR word found in no queued block: %s", LANE,
                                   word_text(seen_data, seen_header, seen_start)), "receive data");
          end
          silent = 1'b1;
        end
        return;
      end
      drop_to(physical, found, 0);
      entry = rx_expect[physical].pop_front();
      if (LANE % LANES_PER_QUAD == 0) begin
        $display("%0.1f ns: lane %0d aligned on FEC block %0d word %0d", $realtime, LANE, entry.fec_block, entry.word + 1);
      end
      hunting = 1'b0;
      silent = 1'b0;
      rx_delivered[LANE] = 1'b1;
      rx_index[LANE] = entry.index;
      rx_first_fec_block[LANE] = entry.fec_block;
      count_fec_block(entry, physical);
      return;
    end
    if (rx_expect[physical].size() == 0) begin
      report_error($sformatf("lane %0d: KR word with nothing queued", LANE), "receive data");
      return;
    end
    entry = rx_expect[physical].pop_front();
    descrambled = kr_descramble(kr_history, entry.payload[63:0]);
    predicted = descrambled.data;
    kr_history = descrambled.history;
    if (!entry.kr || predicted !== seen_data || kr_expected_header(entry) !== seen_header || seen_start !== 1'b1) begin
      descrambled = kr_descramble('1, entry.payload[63:0]);
      if (descrambled.data == seen_data) begin
        report_error($sformatf("lane %0d FEC block %0d word %0d descrambled from an all-ones history again", LANE,
                               entry.fec_block, entry.word + 1), "receive descrambler history");
      end
      report_error($sformatf("lane %0d FEC block %0d word %0d (%s): %s, expected %s, difference 0x%h", LANE,
                             entry.fec_block, entry.word + 1, entry.status.name(),
                             word_text(seen_data, seen_header, seen_start),
                             word_text(predicted, kr_expected_header(entry), 1'b1), predicted ^ seen_data),
                   "receive data");
      hunting = 1'b1;
      silent = 1'b1;
      return;
    end
    rx_index[LANE] = entry.index;
    count_fec_block(entry, physical);
  endfunction

  // PCIe receive check
  function automatic void check_pcie_word(int physical, logic in_grace);
    int found;
    int position;
    rx_entry_t entry;
    logic [63:0] wanted;
    logic [1:0] wanted_header;
    logic wanted_start;
    pcie_result_t scrambled;
    position = link_position(LANE, bifurcation, rate_kr);
    if (hunting) begin
      if (!(seen_start === 1'b1 && seen_header === HEADER_ORDERED && seen_data[7:0] === SKP_SYMBOL)) begin
        if (!in_grace && !silent) begin
          report_error($sformatf("lane %0d: word before the first SKP: %s", LANE,
                                 word_text(seen_data, seen_header, seen_start)), "receive order");
        end
        return;
      end
      found = -1;
      for (int j = 0; j < rx_expect[physical].size(); j++) begin
        entry = rx_expect[physical][j];
        if (!entry.kr && entry.kind == BLOCK_SKP && seen_data == skp_core_data(entry.skp_length, entry.skp_tail, entry.skp_end)) begin
          found = j;
          break;
        end
      end
      if (found < 0) begin
        if (!in_grace) begin
          report_error($sformatf("lane %0d: SKP word matches no queued SKP: %s", LANE,
                                 word_text(seen_data, seen_header, seen_start)), "receive data");
        end
        return;
      end
      drop_to(physical, found, position);
      entry = rx_expect[physical].pop_front();
      if (LANE % LANES_PER_QUAD == 0) begin
        $display("%0.1f ns: lane %0d aligned on the SKP of block %0d from physical lane %0d",
                 $realtime, LANE, entry.index, physical);
      end
      resumable = 1'b0;
      hunting = 1'b0;
      silent = 1'b0;
      have_block = 1'b0;
      rx_delivered[LANE] = 1'b1;
      rx_index[LANE] = entry.index;
      return;
    end

    // Take the next block, or the second word of the current one
    if (!have_block) begin
      if (rx_expect[physical].size() == 0) begin
        report_error($sformatf("lane %0d: word with nothing queued", LANE), "receive data");
        return;
      end
      block = rx_expect[physical].pop_front();
      if (block.kind == BLOCK_SKP) begin
        wanted = skp_core_data(block.skp_length, block.skp_tail, block.skp_end);
        wanted_header = HEADER_ORDERED;
        wanted_start = 1'b1;
      end else begin
        scrambled = pcie_scramble_block(descrambler, block.kind, block.payload, position);
        descrambler = scrambled.state;
        block_plain = scrambled.payload;
        if (block.kind == BLOCK_EIEOS) begin
          scrambler_unknown = 1'b0;
        end
        wanted = block_plain[63:0];
        wanted_header = block.header;
        wanted_start = 1'b1;
        have_block = 1'b1;
      end
    end else begin
      wanted = block_plain[127:64];
      wanted_header = block.header;
      wanted_start = 1'b0;
      have_block = 1'b0;
    end
    rx_index[LANE] = block.index;
    if (scrambler_unknown && block.kind == BLOCK_DATA) begin
      wanted = seen_data;
    end
    if (block.kr || wanted !== seen_data || wanted_header !== seen_header || wanted_start !== seen_start) begin
      report_error($sformatf("lane %0d block %0d (%s): %s, expected %s, difference 0x%h", LANE, block.index,
                             block.kind.name(), word_text(seen_data, seen_header, seen_start),
                             word_text(wanted, wanted_header, wanted_start), wanted ^ seen_data),
                   (block.kind == BLOCK_DATA && seen_data == (have_block ? block.payload[63:0] : block.payload[127:64])) ?
                   "receive not descrambled" : "receive data");
      hunting = 1'b1;
      silent = 1'b1;
    end
  endfunction

  task automatic receive_step();
    int physical;
    logic in_grace;
    seen_valid = edge_rx_valid[LANE];
    seen_data = edge_rx_data[LANE];
    seen_header = edge_rx_header[LANE];
    seen_start = edge_rx_start[LANE];
    if (rx_hunt_request[LANE] || rx_kr != rate_kr[QUAD]) begin
      resumable = !hunting && rx_kr == rate_kr[QUAD];
      rx_hunt_request[LANE] = 1'b0;
      scrambler_unknown = rx_scrambler_unknown[LANE];
      rx_scrambler_unknown[LANE] = 1'b0;
      rx_kr = rate_kr[QUAD];
      hunting = 1'b1;
      silent = 1'b0;
      have_block = 1'b0;
      rx_delivered[LANE] = 1'b0;
    end
    if (!checks_armed) begin
      return;
    end
    if ($isunknown(seen_valid)) begin
      report_error($sformatf("core_rx_valid_%0d is unknown", LANE), "unknown");
      valid_before = 1'b0;
      return;
    end
    if (seen_valid && valid_before) begin
      report_error($sformatf("core_rx_valid_%0d high in two cycles in a row", LANE), "receive rate");
    end
    valid_before = seen_valid;
    if (!seen_valid) begin
      return;
    end
    if (raw_line) begin
      return;
    end
    if (tracing(LANE)) begin
      $display("%0.3f ns: trace lane %0d receives %s%s", $realtime, LANE, word_text(seen_data, seen_header, seen_start),
               hunting ? " while hunting" : "");
    end
    if (!rx_kr && !hunting && core_cycle - last_rx_cycle < 4) begin
      report_error($sformatf("lane %0d delivers PCIe words %0d cycles apart, faster than deskew takes them", LANE,
                             core_cycle - last_rx_cycle), "receive rate");
    end else if (core_cycle - last_rx_cycle == 4) begin
      rx_full_rate[LANE]++;
    end
    last_rx_cycle = core_cycle;
    rx_words[LANE]++;
    if (window_open && $realtime >= window_start && $realtime < window_end) begin
      rx_window_words[LANE]++;
    end
    in_grace = $realtime < rx_grace_until[LANE];
    physical = steer_lane(LANE, bifurcation, reversal, rate_kr);
    if (rx_kr) begin
      check_kr_word(physical, in_grace);
    end else begin
      check_pcie_word(physical, in_grace);
    end
  endtask

  // Ready must never be unknown, even between clock edges
  always @(core_tx_ready) begin
    if (checks_armed && $isunknown(core_tx_ready)) begin
      report_error($sformatf("core_tx_ready_%0d is unknown", LANE), "unknown");
    end
  end

  // Check the last edge's samples, then drive on the falling edge
  always @(negedge clk_core) begin
    receive_step();
    settle_offer();
    transmit_step();
  end

endmodule
