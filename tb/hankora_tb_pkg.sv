// Testbench shared state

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

  // Block sent at a core transmit port, queued by logical lane
  typedef struct {
    logic        kr;
    pcie_kind_t  kind;
    logic [1:0]  header;
    logic [127:0] payload;
    int          index;
  } tx_entry_t;

  // Run settings, written by the test sequence
  int          seed = 1;
  int          bifurcation = 0;
  logic [3:0]  reversal = '0;
  logic [3:0]  rate_kr = '0;
  int          lead_in_blocks = 64;
  int          lead_in_period = 8;
  int          lead_in_quiet = 16;
  int          skp_interval = 0;
  int          eieos_interval = 0;
  int          skp_lengths [LANE_COUNT];
  logic        skp_length_rotate = 1'b0;
  int          skew_bits [LANE_COUNT];
  logic        inject_errors = 1'b0;
  logic [LANE_COUNT-1:0] inject_lanes = '1;
  int          inject_kind = -1;
  int          break_count [LANE_COUNT];
  logic        tx_enabled = 1'b0;
  logic        tx_junk = 1'b0;
  logic        tx_renumber [LANE_COUNT];
  int          tx_eieos_interval = 32;
  int          tx_skp_interval = 32;
  logic        tx_alignment_check = 1'b0;
  logic        checks_armed = 1'b0;
  logic        window_open = 1'b0;
  real         core_period = 0.7407;
  real         pcie_phase [4] = '{0.0, 0.0, 0.0, 0.0};
  real         kr_phase [4] = '{0.0, 0.0, 0.0, 0.0};

  // Latency of the quad's receive path in core cycles, from the last PHY
  // word of an FEC block at the pins to the block's last word entering the
  // top. The specification gives no figure for it.
  int          quad_rx_latency = 24;
  localparam int FIRST_WORD_BOUND = 140;

  // Expectations and statistics
  rx_entry_t   rx_expect [LANE_COUNT][$];
  tx_entry_t   tx_expect [LANE_COUNT][$];
  realtime     fec_last_word_time [LANE_COUNT][int];
  realtime     tx_block_time [LANE_COUNT][int];
  realtime     fec_recent_end [LANE_COUNT];
  logic        axi_scramble = 1'b0;
  logic        line_restart [LANE_COUNT];
  int          kr_lead_words [LANE_COUNT];
  longint      rx_window_words [LANE_COUNT];
  longint      tx_window_words [LANE_COUNT];
  int          rx_words [LANE_COUNT];
  int          tx_words [LANE_COUNT];
  int          tx_blocks_seen [LANE_COUNT];
  int          tx_idles [LANE_COUNT];
  int          fec_corrected [LANE_COUNT];
  int          fec_corrected_parity [LANE_COUNT];
  int          fec_uncorrectable [LANE_COUNT];
  int          first_word_worst [LANE_COUNT];
  int          rx_index [LANE_COUNT];
  logic        rx_delivered [LANE_COUNT];
  int          errors = 0;

  // Receive checkers: resynchronise after a clear until this time
  realtime     rx_grace_until [LANE_COUNT];
  logic        rx_hunt_request [LANE_COUNT];
  logic        rx_scrambler_unknown [LANE_COUNT];
  realtime     tx_resync_until [LANE_COUNT];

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

  // Mark lanes for resynchronisation after a clear, reset or rate change
  function automatic void expect_clear(logic [3:0] quads, realtime grace);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (quads[lane / LANES_PER_QUAD]) begin
        rx_hunt_request[lane] = 1'b1;
        rx_grace_until[lane] = $realtime + grace;
        tx_resync_until[lane] = $realtime + grace + 2000.0;
      end
    end
  endfunction

endpackage
