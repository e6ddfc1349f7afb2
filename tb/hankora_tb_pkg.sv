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
  int          skew_bits [LANE_COUNT] = '{default: 0};

  // Scripted receive line. While raw_line is set, every PCIe lane sends the
  // blocks queued for it, and data blocks of random payload when the queue is
  // empty. A block with an offset of 0 to 15 is preceded by random bits that
  // start it at that bit of a PHY word. The receive data checks skip the
  // lanes meanwhile.
  typedef struct {
    logic [129:0] bits;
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

endpackage
