// Receive lane steering

module hankora_rx_steering #(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic [4*LANES-1:0]       rst,
  input  logic                     scan_en,
  input  logic [4*LANES-1:0][1:0]  steer_select,
  input  logic [4*LANES-1:0]       lane_clear,

  // first row, by physical lane
  input  logic [4*LANES-1:0]       in_valid,
  input  logic [4*LANES-1:0][63:0] in_data,
  input  logic [4*LANES-1:0][1:0]  in_header,
  input  logic [4*LANES-1:0]       in_start,
  input  logic [4*LANES-1:0]       in_skp,
  input  logic [4*LANES-1:0]       in_last,
  input  logic [4*LANES-1:0][31:0] in_syndrome,

  // steering register, by logical lane
  output logic [4*LANES-1:0]       out_valid,
  output logic [4*LANES-1:0][63:0] out_data,
  output logic [4*LANES-1:0][1:0]  out_header,
  output logic [4*LANES-1:0]       out_start,
  output logic [4*LANES-1:0]       out_skp,
  output logic [4*LANES-1:0]       out_last,
  output logic [4*LANES-1:0][31:0] out_syndrome
);

  localparam int LANE_COUNT = 4 * LANES;
  localparam int WORD_BITS = 68;
  localparam int HALF_BITS = WORD_BITS / 2;

  logic [LANE_COUNT-1:0][WORD_BITS-1:0] in_word;
  logic [LANE_COUNT-1:0][HALF_BITS-1:0] half_bus;
  logic [LANE_COUNT-1:0]                pair_leg;
  logic [LANE_COUNT-1:0]                all_leg;
  logic [LANE_COUNT-1:0]                pair_source_valid;
  logic [LANE_COUNT-1:0][HALF_BITS-1:0] pair_source_bus;
  logic [LANE_COUNT-1:0]                all_source_valid;
  logic [LANE_COUNT-1:0][HALF_BITS-1:0] all_source_bus;

  // Send the low half on the half-width bus in the valid cycle and the high
  // half in the next. The first row holds a word for two cycles, because the
  // quad delivers at most one word in two cycles. Each reversed leg has a
  // bus of its own, which rests at zero unless the lane's link uses it.
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_source
    assign in_word[lane] = {in_skp[lane], in_start[lane], in_header[lane], in_data[lane]};
    assign half_bus[lane] = in_valid[lane] ? in_word[lane][HALF_BITS-1:0] : in_word[lane][WORD_BITS-1:HALF_BITS];

    // The lane setting changes only while the lane is cleared, so copies of
    // it one cycle late beside the muxes are right once the clear ends.
    always_ff @(posedge clk) begin
      pair_leg[lane] <= steer_select[lane] == 2'd2;
      all_leg[lane] <= steer_select[lane] == 2'd3;
    end

    assign pair_source_valid[lane] = in_valid[lane] && pair_leg[lane];
    assign pair_source_bus[lane] = pair_leg[lane] ? half_bus[lane] : '0;
    assign all_source_valid[lane] = in_valid[lane] && all_leg[lane];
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
    logic                      next_valid;
    logic [WORD_BITS-1:0]      next_word;
    logic                      half_pending;
    logic [HALF_BITS-1:0]      half_word;
    logic                      half_clk;
    logic                      word_clk;
    logic                      valid_q;
    logic [WORD_BITS-1:0]      word_q;
    logic                      last_q;
    logic [31:0]               syndrome_q;

    // Relay the reversed legs across the band
    // The x8 leg passes one register and the x16 leg two, so that no wire
    // runs much further than four lane columns. The relays connect to their
    // two buses alone, without a reset, which leaves them free to sit along
    // the way. The steering register drops a half word when the lane leaves
    // a clear.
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
    assign direct_valid = !crossing && (quad_reversed ? in_valid[MIRROR_QUAD] : in_valid[lane]);
    assign direct_word = quad_reversed ? in_word[MIRROR_QUAD] : in_word[lane];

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

    always_ff @(posedge clk) begin
      if (rst[lane] || lane_clear[lane]) begin
        half_pending <= 1'b0;
        valid_q <= 1'b0;
      end else begin
        half_pending <= cross_valid;
        valid_q <= next_valid;
      end
    end

    // steering register
    assign next_valid = direct_valid || (crossing && half_pending);
    assign next_word = crossing ? {cross_bus, half_word} : direct_word;

    hankora_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (next_valid),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= next_word;
      last_q <= in_last[lane] && steer_select[lane] == 2'd0;
      syndrome_q <= in_syndrome[lane];
    end

    assign out_valid[lane] = valid_q;
    assign out_data[lane] = word_q[63:0];
    assign out_header[lane] = word_q[65:64];
    assign out_start[lane] = word_q[66];
    assign out_skp[lane] = word_q[67];
    assign out_last[lane] = last_q;
    assign out_syndrome[lane] = syndrome_q;
  end

endmodule
