// Transmit lane steering

module hankora_tx_steering #(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic [4*LANES-1:0]       rst,
  input  logic                     scan_en,
  input  logic [4*LANES-1:0][1:0]  steer_select,
  input  logic [4*LANES-1:0]       lane_clear,

  // port registers, by logical lane
  input  logic [4*LANES-1:0]       port_valid,
  input  logic [4*LANES-1:0][63:0] port_data,
  input  logic [4*LANES-1:0][1:0]  port_header,
  input  logic [4*LANES-1:0]       port_start,

  // ready from the first row by physical lane, steered by logical lane
  input  logic [4*LANES-1:0]       quad_ready,
  output logic [4*LANES-1:0]       steer_ready,

  // quad boundary registers, by physical lane
  output logic [4*LANES-1:0]       quad_valid,
  output logic [4*LANES-1:0][63:0] quad_data,
  output logic [4*LANES-1:0][1:0]  quad_header,
  output logic [4*LANES-1:0]       quad_start
);

  localparam int LANE_COUNT = 4 * LANES;
  localparam int WORD_BITS = 67;
  localparam int HALF_BITS = (WORD_BITS + 1) / 2;
  localparam int HIGH_BITS = WORD_BITS - HALF_BITS;

  logic [LANE_COUNT-1:0][WORD_BITS-1:0] port_word;
  logic [LANE_COUNT-1:0][HALF_BITS-1:0] half_bus;
  logic [LANE_COUNT-1:0]                pair_leg;
  logic [LANE_COUNT-1:0]                all_leg;
  logic [LANE_COUNT-1:0]                pair_source_valid;
  logic [LANE_COUNT-1:0][HALF_BITS-1:0] pair_source_bus;
  logic [LANE_COUNT-1:0]                all_source_valid;
  logic [LANE_COUNT-1:0][HALF_BITS-1:0] all_source_bus;

  // Send the low half on the half-width bus in the valid cycle and the high
  // half in the next. The port register holds a word until the next ready,
  // which is at least two cycles later. Each reversed leg has a bus of its
  // own, which rests at zero unless the lane's link uses it.
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_source
    assign port_word[lane] = {port_start[lane], port_header[lane], port_data[lane]};
    assign half_bus[lane] = port_valid[lane] ? port_word[lane][HALF_BITS-1:0]
                                             : {1'b0, port_word[lane][WORD_BITS-1:HALF_BITS]};

    // The lane setting changes only while the lane is cleared, so copies of
    // it one cycle late beside the muxes are right once the clear ends.
    always_ff @(posedge clk) begin
      pair_leg[lane] <= steer_select[lane] == 2'd2;
      all_leg[lane] <= steer_select[lane] == 2'd3;
    end

    assign pair_source_valid[lane] = port_valid[lane] && pair_leg[lane];
    assign pair_source_bus[lane] = pair_leg[lane] ? half_bus[lane] : '0;
    assign all_source_valid[lane] = port_valid[lane] && all_leg[lane];
    assign all_source_bus[lane] = all_leg[lane] ? half_bus[lane] : '0;
  end

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    localparam int QUAD_FIRST = (lane / LANES) * LANES;
    localparam int PAIR_FIRST = (lane / (2 * LANES)) * 2 * LANES;
    localparam int MIRROR_QUAD = 2 * QUAD_FIRST + LANES - 1 - lane;
    localparam int MIRROR_PAIR = 2 * PAIR_FIRST + 2 * LANES - 1 - lane;
    localparam int MIRROR_ALL = LANE_COUNT - 1 - lane;

    logic                      quad_reversed;
    logic                      crossing;
    logic                      far_leg;
    logic                      pair_clk;
    logic                      pair_valid;
    logic                      pair_second;
    logic [HALF_BITS-1:0]      pair_bus;
    logic [1:0]                all_clk;
    logic [1:0]                all_valid;
    logic                      all_second;
    logic [1:0][HALF_BITS-1:0] all_bus;
    logic                      cross_valid;
    logic [HALF_BITS-1:0]      cross_bus;
    logic                      direct_valid;
    logic [WORD_BITS-1:0]      direct_word;
    logic                      half_pending;
    logic [HALF_BITS-1:0]      half_word;
    logic                      half_clk;
    logic                      quad_clk;
    logic                      quad_next_valid;
    logic [WORD_BITS-1:0]      quad_next_word;
    logic                      quad_valid_q;
    logic [WORD_BITS-1:0]      quad_word;
    logic                      near_ready;
    logic                      near_ready_q;
    logic [1:0]                far_ready_q;
    logic [1:0]                ready_open;

    // Relay the reversed legs across the band
    // The x8 leg passes one register and the x16 leg two, so that no wire
    // runs much further than four lane columns. The relays connect to their
    // two buses alone, without a reset, which leaves them free to sit along
    // the way.
    always_ff @(posedge clk) begin
      pair_valid <= pair_source_valid[MIRROR_PAIR];
      pair_second <= pair_valid;
      all_valid <= {all_valid[0], all_source_valid[MIRROR_ALL]};
      all_second <= all_valid[1];
    end

    hankora_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (pair_source_valid[MIRROR_PAIR] || pair_valid),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_bus <= pair_source_bus[MIRROR_PAIR];
    end

    hankora_clock_gate u_all_gate_0 (
      .clk         (clk),
      .enable      (all_source_valid[MIRROR_ALL] || all_valid[0]),
      .test_enable (scan_en),
      .gated_clk   (all_clk[0])
    );

    hankora_clock_gate u_all_gate_1 (
      .clk         (clk),
      .enable      (all_valid[0] || all_valid[1]),
      .test_enable (scan_en),
      .gated_clk   (all_clk[1])
    );

    always_ff @(posedge all_clk[0]) begin
      all_bus[0] <= all_source_bus[MIRROR_ALL];
    end

    always_ff @(posedge all_clk[1]) begin
      all_bus[1] <= all_bus[0];
    end

    // select the source lane
    always_ff @(posedge clk) begin
      quad_reversed <= steer_select[lane] == 2'd1;
      crossing <= steer_select[lane][1];
      far_leg <= steer_select[lane] == 2'd3;
    end

    // Merge the legs with a gate at each relay and an OR here, so that no
    // select has to reach the middle of the wires. Only the leg in use
    // carries a word, and each relay passes its halves only in their two
    // cycles.
    assign cross_valid = crossing && (pair_valid || all_valid[1]);
    assign cross_bus = (pair_bus & {HALF_BITS{pair_valid || pair_second}})
                     | (all_bus[1] & {HALF_BITS{all_valid[1] || all_second}});
    assign direct_valid = !crossing && (quad_reversed ? port_valid[MIRROR_QUAD] : port_valid[lane]);
    assign direct_word = quad_reversed ? port_word[MIRROR_QUAD] : port_word[lane];

    // collect the low half of a crossing word
    hankora_clock_gate u_half_gate (
      .clk         (clk),
      .enable      (cross_valid),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      half_word <= cross_bus;
    end

    // Quad boundary register
    // A word from the own quad needs no steering register, because its wires
    // stay within the quad's columns.
    assign quad_next_valid = crossing ? half_pending : direct_valid;
    assign quad_next_word = crossing ? {cross_bus[HIGH_BITS-1:0], half_word} : direct_word;

    always_ff @(posedge clk) begin
      if (rst[lane] || lane_clear[lane]) begin
        half_pending <= 1'b0;
        quad_valid_q <= 1'b0;
      end else begin
        half_pending <= cross_valid;
        quad_valid_q <= quad_next_valid;
      end
    end

    hankora_clock_gate u_quad_gate (
      .clk         (clk),
      .enable      (quad_next_valid),
      .test_enable (scan_en),
      .gated_clk   (quad_clk)
    );

    always_ff @(posedge quad_clk) begin
      quad_word <= quad_next_word;
    end

    assign quad_valid[lane] = quad_valid_q;
    assign quad_data[lane] = quad_word[63:0];
    assign quad_header[lane] = quad_word[65:64];
    assign quad_start[lane] = quad_word[66];

    // Steer ready back to the logical lane
    // The x16 leg passes two registers without a reset, like its words, and
    // the lane's reset and clear reach it through two registers beside the
    // port, so that it is the ready of the nearer legs one cycle later.
    always_comb begin
      if (quad_reversed) begin
        near_ready = quad_ready[MIRROR_QUAD];
      end else if (crossing) begin
        near_ready = quad_ready[MIRROR_PAIR];
      end else begin
        near_ready = quad_ready[lane];
      end
    end

    always_ff @(posedge clk) begin
      ready_open <= {ready_open[0], !(rst[lane] || lane_clear[lane])};
      near_ready_q <= near_ready;
      far_ready_q <= {far_ready_q[0], quad_ready[MIRROR_ALL]};
    end

    assign steer_ready[lane] = far_leg ? ready_open[1] && far_ready_q[1] : ready_open[0] && near_ready_q;
  end

endmodule
