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

  // Send the low half on the half-width bus in the valid cycle and the high
  // half in the next. The port register holds a word until the next ready,
  // which is at least two cycles later.
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_source
    assign port_word[lane] = {port_start[lane], port_header[lane], port_data[lane]};
    assign half_bus[lane] = port_valid[lane] ? port_word[lane][HALF_BITS-1:0]
                                             : {1'b0, port_word[lane][WORD_BITS-1:HALF_BITS]};
  end

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    localparam int QUAD_FIRST = (lane / LANES) * LANES;
    localparam int PAIR_FIRST = (lane / (2 * LANES)) * 2 * LANES;
    localparam int MIRROR_QUAD = 2 * QUAD_FIRST + LANES - 1 - lane;
    localparam int MIRROR_PAIR = 2 * PAIR_FIRST + 2 * LANES - 1 - lane;
    localparam int MIRROR_ALL = LANE_COUNT - 1 - lane;

    logic                 crossing;
    logic                 cross_valid;
    logic [HALF_BITS-1:0] cross_bus;
    logic                 direct_valid;
    logic [WORD_BITS-1:0] direct_word;
    logic                 next_valid;
    logic [WORD_BITS-1:0] next_word;
    logic                 half_pending;
    logic [HALF_BITS-1:0] half_word;
    logic                 half_clk;
    logic                 steer_clk;
    logic                 quad_clk;
    logic                 steer_valid;
    logic [WORD_BITS-1:0] steer_word;
    logic                 quad_valid_q;
    logic [WORD_BITS-1:0] quad_word;
    logic                 ready_source;
    logic                 ready_q;

    // select the source lane
    assign crossing = steer_select[lane][1];
    assign cross_valid = crossing && (steer_select[lane][0] ? port_valid[MIRROR_ALL] : port_valid[MIRROR_PAIR]);
    assign cross_bus = steer_select[lane][0] ? half_bus[MIRROR_ALL] : half_bus[MIRROR_PAIR];
    assign direct_valid = !crossing && (steer_select[lane][0] ? port_valid[MIRROR_QUAD] : port_valid[lane]);
    assign direct_word = steer_select[lane][0] ? port_word[MIRROR_QUAD] : port_word[lane];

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

    // steering register and quad boundary register
    assign next_valid = direct_valid || (crossing && half_pending);
    assign next_word = crossing ? {cross_bus[HIGH_BITS-1:0], half_word} : direct_word;

    always_ff @(posedge clk) begin
      if (rst[lane] || lane_clear[lane]) begin
        half_pending <= 1'b0;
        steer_valid <= 1'b0;
        quad_valid_q <= 1'b0;
      end else begin
        half_pending <= cross_valid;
        steer_valid <= next_valid;
        quad_valid_q <= steer_valid;
      end
    end

    hankora_clock_gate u_steer_gate (
      .clk         (clk),
      .enable      (next_valid),
      .test_enable (scan_en),
      .gated_clk   (steer_clk)
    );

    always_ff @(posedge steer_clk) begin
      steer_word <= next_word;
    end

    hankora_clock_gate u_quad_gate (
      .clk         (clk),
      .enable      (steer_valid),
      .test_enable (scan_en),
      .gated_clk   (quad_clk)
    );

    always_ff @(posedge quad_clk) begin
      quad_word <= steer_word;
    end

    assign quad_valid[lane] = quad_valid_q;
    assign quad_data[lane] = quad_word[63:0];
    assign quad_header[lane] = quad_word[65:64];
    assign quad_start[lane] = quad_word[66];

    // steer ready back to the logical lane
    always_comb begin
      case (steer_select[lane])
        2'd1: ready_source = quad_ready[MIRROR_QUAD];
        2'd2: ready_source = quad_ready[MIRROR_PAIR];
        2'd3: ready_source = quad_ready[MIRROR_ALL];
        default: ready_source = quad_ready[lane];
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst[lane] || lane_clear[lane]) begin
        ready_q <= 1'b0;
      end else begin
        ready_q <= ready_source;
      end
    end

    assign steer_ready[lane] = ready_q;
  end

endmodule
