// Testbench state

package hankora_tb_pkg;

  import hankora_model_pkg::*;

  // Block expected at a core receive port, queued by physical lane
  typedef struct {
    logic        kr;
    pcie_kind_t  kind;
    logic [1:0]  header;
    logic [127:0] payload;
    int          skp_length;
    logic [23:0] skp_tail;
    logic [7:0]  skp_end;
    int          index;
    int          fec_block;
    int          word;
    fec_status_t status;
    logic        parity_only;
  } rx_entry_t;

  // Block taken at a core transmit port, queued by logical lane
  typedef struct {
    logic        kr;
    pcie_kind_t  kind;
    logic [1:0]  header;
    logic [127:0] payload;
    int          index;
    int          epoch;
  } tx_entry_t;

  // Run settings, written by the test sequence
  int          seed = 1;
  int          bifurcation = 0;
  logic [3:0]  reversal = '0;
  logic [3:0]  rate_kr = '0;
  int          lead_in_blocks = 24;
  int          lead_in_period = 8;
  int          lead_in_quiet = 6;
  int          skp_interval = 0;
  int          eieos_interval = 0;
  int          skp_lengths [LANE_COUNT] = '{default: 16};
  logic        skp_length_rotate = 1'b0;
  logic [LANE_COUNT-1:0] skp_control = '0;
  int          skew_bits [LANE_COUNT] = '{default: 0};

  // Scripted receive line. While raw_line is set, every PCIe lane sends the
  // blocks queued for it, and data blocks of random payload when the queue is
  // empty. A block with an offset of 0 to 15 is preceded by random bits that
  // start it at that bit of a PHY word. The receive data checks skip the
  // lanes meanwhile.
  typedef struct {
    logic [193:0] bits;
    int           count;
    int           offset;
  } raw_block_t;

  logic        raw_line = 1'b0;
  raw_block_t  raw_blocks [LANE_COUNT][$];

  logic        inject_errors = 1'b0;
  logic [LANE_COUNT-1:0] inject_lanes = '1;
  int          inject_kind = -1;
  int          break_count [LANE_COUNT] = '{default: 0};
  int          break_first_block [LANE_COUNT] = '{default: -1};
  realtime     break_end_time [LANE_COUNT][16] = '{default: '{default: 0.0}};
  logic        tx_enabled = 1'b0;
  logic        tx_junk = 1'b0;
  int          tx_eieos_interval = 32;
  int          tx_skp_interval = 32;
  logic        tx_alignment_check = 1'b1;
  logic        checks_armed = 1'b0;
  logic        window_open = 1'b0;
  real         core_period = 0.7407;
  real         pcie_phase [4] = '{0.0, 0.0, 0.0, 0.0};
  real         kr_phase [4] = '{0.0, 0.0, 0.0, 0.0};

  // PCIe word clock period of every quad. A new value takes effect at the
  // first rising edge of the phase grid from pcie_period_from on.
  real         pcie_period = 1.0;
  realtime     pcie_period_from = 0.0;

  // Latency of the quad's receive path in core cycles, from the last PHY
  // word of an FEC block at the pins to the block's last word entering the
  // top. No limit is set for it, so the first-word check allows this much.
  int          quad_rx_latency = 24;
  localparam int FIRST_WORD_BOUND = 140;

  // Transmit streams. A clear of lanes starts a new epoch, numbered alike on
  // every lane that it restarts. The controller begins again at block 0 (an
  // EIEOS at PCIe rate), and the blocks it had handed over before become
  // stale. Stale blocks may still reach the line until the far end sees the
  // line break, and never after. The block on the line when a clear or
  // reset cuts it may arrive damaged, and counts as the break. Blocks that a
  // lane completes while dropping go straight to the stale list.
  int          tx_epoch [LANE_COUNT] = '{default: 0};
  int          tx_epoch_count = 0;
  logic        tx_hold [LANE_COUNT] = '{default: 1'b0};
  logic        tx_busy [LANE_COUNT] = '{default: 1'b0};
  logic        tx_stop [LANE_COUNT] = '{default: 1'b0};
  int          tx_pass [LANE_COUNT] = '{default: 0};
  logic        tx_dropping [LANE_COUNT] = '{default: 1'b0};
  longint      quad_reset_fall [4] = '{default: -100};
  tx_entry_t   tx_expect [LANE_COUNT][$];
  tx_entry_t   tx_stale [LANE_COUNT][$];
  logic        tx_stale_allowed [LANE_COUNT] = '{default: 1'b0};
  realtime     tx_block_time [LANE_COUNT][int];
  int          tx_epoch_blocks [LANE_COUNT] = '{default: 0};

  // Core port samples taken just before each rising edge of clk_core
  logic        edge_ready [LANE_COUNT];
  logic        edge_valid [LANE_COUNT];
  logic        edge_in_reset [LANE_COUNT] = '{default: 1'b0};
  logic        edge_rx_valid [LANE_COUNT];
  logic [63:0] edge_rx_data [LANE_COUNT];
  logic [1:0]  edge_rx_header [LANE_COUNT];
  logic        edge_rx_start [LANE_COUNT];
  longint      core_cycle = 0;

  // Expectations and statistics
  rx_entry_t   rx_expect [LANE_COUNT][$];
  realtime     fec_last_word_time [LANE_COUNT][int];
  realtime     fec_recent_end [LANE_COUNT] = '{default: 0.0};
  logic        axi_scramble = 1'b0;
  logic        line_restart [LANE_COUNT] = '{default: 1'b0};
  int          kr_lead_words [LANE_COUNT] = '{default: 5};
  longint      rx_window_words [LANE_COUNT] = '{default: 0};
  longint      tx_window_words [LANE_COUNT] = '{default: 0};
  realtime     window_start = 0.0;
  realtime     window_end = 0.0;
  int          rx_words [LANE_COUNT] = '{default: 0};
  int          tx_words [LANE_COUNT] = '{default: 0};
  int          tx_blocks_seen [LANE_COUNT] = '{default: 0};
  int          tx_idles [LANE_COUNT] = '{default: 0};
  int          fec_corrected [LANE_COUNT] = '{default: 0};
  int          fec_corrected_parity [LANE_COUNT] = '{default: 0};
  int          fec_uncorrectable [LANE_COUNT] = '{default: 0};
  int          first_word_worst [LANE_COUNT] = '{default: 0};
  int          rx_index [LANE_COUNT] = '{default: 0};
  int          rx_first_fec_block [LANE_COUNT] = '{default: -1};
  logic        rx_delivered [LANE_COUNT] = '{default: 1'b0};
  int          rx_full_rate [LANE_COUNT] = '{default: 0};
  int          tx_ready_bursts [LANE_COUNT] = '{default: 0};
  int          errors = 0;

  // Receive checkers resynchronise after a clear until this time
  realtime     rx_grace_until [LANE_COUNT] = '{default: 0.0};
  logic        rx_hunt_request [LANE_COUNT] = '{default: 1'b0};
  logic        rx_scrambler_unknown [LANE_COUNT] = '{default: 1'b0};

  // Blocks that the far end framed on each transmit line, as they were on
  // the line, recorded while line_capture is set
  typedef struct {
    logic [1:0]   header;
    logic [127:0] payload;
    realtime      seen;
  } line_block_t;

  logic        line_capture = 1'b0;
  line_block_t line_blocks [LANE_COUNT][$];

  // Trace of one logical lane over a time window, for debugging a run
  int          trace_lane = -1;
  realtime     trace_from = 0.0;
  realtime     trace_to = 1.0e9;

  function automatic logic tracing(int lane);
    return lane == trace_lane && $realtime >= trace_from && $realtime <= trace_to;
  endfunction

  // Print the first few errors of each kind
  int          error_kinds [string];

  function automatic void report_error(string message, string kind = "other");
    errors++;
    if (!error_kinds.exists(kind)) begin
      error_kinds[kind] = 0;
    end
    error_kinds[kind]++;
    if (error_kinds[kind] <= 6) begin
      $display("ERROR %0.1f ns: %s", $realtime, message);
    end
  endfunction

  function automatic int logical_of_physical(int physical);
    for (int logical = 0; logical < LANE_COUNT; logical++) begin
      if (steer_lane(logical, bifurcation, reversal, rate_kr) == physical) begin
        return logical;
      end
    end
    return physical;
  endfunction

  function automatic int first_lane_of_link(int logical);
    int quad;
    quad = logical / LANES_PER_QUAD;
    if (rate_kr[quad]) begin
      return LANES_PER_QUAD * quad;
    end
    return LANES_PER_QUAD * link_base_quad(bifurcation, quad);
  endfunction

  function automatic int link_lane_count(int logical);
    int quad;
    quad = logical / LANES_PER_QUAD;
    if (rate_kr[quad]) begin
      return LANES_PER_QUAD;
    end
    return LANES_PER_QUAD * link_quads(bifurcation, quad);
  endfunction

  // Key of a transmit block for the alignment check
  function automatic int tx_key(int epoch, int index);
    return (epoch << 20) + index;
  endfunction

  // Let the lanes of a link realign after one of them lost block lock. No
  // clear reseeds the descramblers then, so data is checked again only
  // after the next EIEOS.
  function automatic void expect_realign(logic [3:0] quads, realtime grace);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (quads[lane / LANES_PER_QUAD]) begin
        rx_hunt_request[lane] = 1'b1;
        rx_scrambler_unknown[lane] = 1'b1;
        rx_grace_until[lane] = $realtime + grace;
      end
    end
  endfunction

  // Let one lane resynchronise after it lost block lock
  function automatic void expect_lane_hunt(int lane, realtime grace);
    rx_hunt_request[lane] = 1'b1;
    rx_grace_until[lane] = $realtime + grace;
  endfunction

  // Receive lanes of the quads resynchronise after a clear, reset or rate
  // change
  function automatic void expect_clear(logic [3:0] quads, realtime grace);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (quads[lane / LANES_PER_QUAD]) begin
        rx_hunt_request[lane] = 1'b1;
        rx_grace_until[lane] = $realtime + grace;
      end
    end
  endfunction

  // Hand the blocks taken so far on the lanes of the quads to the stale
  // lists when a reset falls, before the new epoch starts
  function automatic void retire_transmit(logic [3:0] quads);
    int physical;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (quads[lane / LANES_PER_QUAD]) begin
        physical = steer_lane(lane, bifurcation, reversal, rate_kr);
        if (!tx_stale_allowed[physical]) begin
          tx_stale[physical].delete();
        end
        for (int j = 0; j < tx_expect[lane].size(); j++) begin
          tx_stale[physical].push_back(tx_expect[lane][j]);
        end
        tx_expect[lane].delete();
        tx_stale_allowed[physical] = 1'b1;
      end
    end
  endfunction

  // Start a new transmit epoch on the logical lanes of the quads. Call it
  // before the steering settings change, so that the stale blocks stay with
  // the physical lane that carries them.
  function automatic void restart_transmit(logic [3:0] quads);
    int physical;
    tx_epoch_count++;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (quads[lane / LANES_PER_QUAD]) begin
        physical = steer_lane(lane, bifurcation, reversal, rate_kr);
        if (!tx_stale_allowed[physical]) begin
          tx_stale[physical].delete();
        end
        for (int j = 0; j < tx_expect[lane].size(); j++) begin
          tx_stale[physical].push_back(tx_expect[lane][j]);
        end
        tx_stale_allowed[physical] = 1'b1;
        tx_expect[lane].delete();
        tx_epoch[lane] = tx_epoch_count;
        tx_epoch_blocks[lane] = 0;
      end
    end
  endfunction

  // Scripted words. A receive word marked hunt lets the check pass over
  // the words before it, which it then counts.
  typedef struct {
    logic [63:0] data;
    logic [1:0]  header;
    logic        start;
    logic        hunt;
    string       kind;
  } script_word_t;

  script_word_t script_rx [LANE_COUNT][$];
  script_word_t script_tx [LANE_COUNT][$];
  logic [22:0] script_state [LANE_COUNT];
  int          script_tx_blocks [LANE_COUNT] = '{default: 0};
  longint      script_rx_cycles [LANE_COUNT][$];
  int          script_rx_checked [LANE_COUNT] = '{default: 0};
  int          script_rx_skipped [LANE_COUNT] = '{default: 0};
  int          script_rx_after [LANE_COUNT] = '{default: 0};

  function automatic int script_position(int physical);
    return link_position(logical_of_physical(physical), bifurcation, rate_kr);
  endfunction

  function automatic void script_raw(int physical, logic [193:0] bits, int count);
    raw_blocks[physical].push_back('{bits: bits, count: count, offset: -1});
  endfunction

  function automatic void script_expect(int physical, logic [63:0] data, logic [1:0] header, logic start,
                                        logic hunt, string kind);
    script_rx[logical_of_physical(physical)].push_back('{data: data, header: header, start: start, hunt: hunt,
                                                          kind: kind});
  endfunction

  // Queue an EIEOS on a receive line, which reseeds the far end
  function automatic void script_rx_eieos(int physical, logic delivered);
    logic [127:0] payload;
    payload = eieos_payload();
    script_raw(physical, pcie_line_block(HEADER_ORDERED, payload), PCIE_BLOCK_BITS);
    script_state[physical] = pcie_seed(script_position(physical));
    if (delivered) begin
      script_expect(physical, payload[63:0], HEADER_ORDERED, 1'b1, 1'b0, "EIEOS");
      script_expect(physical, payload[127:64], HEADER_ORDERED, 1'b0, 1'b0, "EIEOS");
    end
  endfunction

  // Queue a SKP or control SKP of length symbols and its SKP word
  function automatic void script_rx_skp(int physical, int length, logic [23:0] tail, logic [7:0] end_symbol,
                                        logic hunt);
    script_raw(physical, skp_line_bits(length, tail, end_symbol), 2 + 8 * length);
    script_expect(physical, skp_core_data(length, tail, end_symbol), HEADER_ORDERED, 1'b1, hunt,
                  end_symbol == SKP_END_SYMBOL ? "SKP word" : "control SKP word");
  endfunction

  // Queue a block scrambled by the far end. The words expected at the core
  // port follow from the receive rule applied to the line, which differs
  // from the plain block only for a TS identifier that scrambles to a DC
  // balance value.
  function automatic void script_rx_block(int physical, logic [1:0] header, logic [127:0] plain, logic hunt = 1'b0,
                                          logic delivered = 1'b1);
    pcie_result_t line;
    pcie_result_t plain_out;
    pcie_kind_t kind;
    int position;
    position = script_position(physical);
    kind = pcie_classify(header, plain);
    line = pcie_scramble_block(script_state[physical], kind, plain, position);
    plain_out = pcie_scramble_block(script_state[physical], pcie_classify(header, line.payload),
                                    line.payload, position);
    script_state[physical] = line.state;
    script_raw(physical, pcie_line_block(header, line.payload), PCIE_BLOCK_BITS);
    if (delivered) begin
      script_expect(physical, plain_out.payload[63:0], header, 1'b1, hunt, kind.name());
      script_expect(physical, plain_out.payload[127:64], header, 1'b0, 1'b0, kind.name());
    end
  endfunction

  // Queue a block with an invalid sync header, which no core port sees
  function automatic void script_rx_invalid(int physical, logic [127:0] payload);
    script_raw(physical, pcie_line_block(2'b00, payload), PCIE_BLOCK_BITS);
  endfunction

  // Queue a block for the controller to offer, and the far end's
  // expectation of it
  function automatic void script_tx_block(int logical, logic [1:0] header, logic [127:0] payload);
    tx_entry_t entry;
    script_tx[logical].push_back('{data: payload[63:0], header: header, start: 1'b1, hunt: 1'b0, kind: ""});
    script_tx[logical].push_back('{data: payload[127:64], header: header, start: 1'b0, hunt: 1'b0, kind: ""});
    entry.kr = 1'b0;
    entry.kind = pcie_classify(header, payload);
    entry.header = header;
    entry.payload = payload;
    entry.index = script_tx_blocks[logical];
    entry.epoch = tx_epoch[logical];
    tx_expect[logical].push_back(entry);
    script_tx_blocks[logical]++;
  endfunction

  // Transmit scrambler state of each scripted logical lane, from its EIEOS on
  logic [22:0] script_tx_state [LANE_COUNT];

  function automatic void script_tx_eieos(int logical);
    script_tx_block(logical, HEADER_ORDERED, eieos_payload());
    script_tx_state[logical] = pcie_seed(link_position(logical, bifurcation, rate_kr));
  endfunction

  // Queue a block for the controller after script_tx_eieos. The far end
  // applies the receive rule to the line, so where a TS identifier
  // scrambles to 8'h20 or 8'hDF it expects that value in place of the
  // identifier.
  function automatic void script_tx_scrambled(int logical, logic [1:0] header, logic [127:0] payload);
    pcie_result_t line;
    pcie_result_t delivered;
    tx_entry_t entry;
    int position;
    position = link_position(logical, bifurcation, rate_kr);
    line = pcie_scramble_block(script_tx_state[logical], pcie_classify(header, payload), payload, position);
    delivered = pcie_scramble_block(script_tx_state[logical], pcie_classify(header, line.payload), line.payload,
                                    position);
    script_tx_state[logical] = line.state;
    script_tx_block(logical, header, payload);
    entry = tx_expect[logical].pop_back();
    entry.payload = delivered.payload;
    tx_expect[logical].push_back(entry);
  endfunction

  // Check a word at a core receive port against the scripted words
  function automatic void script_rx_word(int lane, logic [63:0] data, logic [1:0] header, logic start,
                                         longint cycle);
    script_word_t head;
    logic skp_like;
    logic match;
    if (script_rx[lane].size() == 0) begin
      script_rx_after[lane]++;
      return;
    end
    head = script_rx[lane][0];

    // Find a SKP word by everything but its end symbol
    if (head.hunt) begin
      skp_like = head.header == HEADER_ORDERED && head.data[7:0] == SKP_SYMBOL;
      match = header === head.header && start === head.start &&
              (skp_like ? data[39:0] === head.data[39:0] : data === head.data);
      if (!match) begin
        script_rx_skipped[lane]++;
        return;
      end
    end
    void'(script_rx[lane].pop_front());
    script_rx_cycles[lane].push_back(cycle);
    script_rx_checked[lane]++;
    if (data !== head.data || header !== head.header || start !== head.start) begin
      report_error($sformatf("lane %0d %s %0d: data 0x%h header %b start %b, expected data 0x%h header %b start %b",
                             lane, head.kind, script_rx_checked[lane], data, header, start, head.data, head.header,
                             head.start), $sformatf("receive %s", head.kind));
    end
  endfunction

  // Drop every scripted expectation and count
  function automatic void script_clear();
    for (int l = 0; l < LANE_COUNT; l++) begin
      script_rx[l].delete();
      script_tx[l].delete();
      script_rx_cycles[l].delete();
      script_rx_checked[l] = 0;
      script_rx_skipped[l] = 0;
      script_rx_after[l] = 0;
    end
  endfunction

endpackage
