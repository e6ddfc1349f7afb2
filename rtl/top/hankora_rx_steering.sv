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

  // Send the low half on the half-width bus in the valid cycle and the high
  // half in the next. The first row holds a word for two cycles, because the
  // quad delivers at most one word in two cycles.
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_source
    assign in_word[lane] = {in_skp[lane], in_start[lane], in_header[lane], in_data[lane]};
    assign half_bus[lane] = in_valid[lane] ? in_word[lane][HALF_BITS-1:0] : in_word[lane][WORD_BITS-1:HALF_BITS];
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
    logic                 word_clk;
    logic                 valid_q;
    logic [WORD_BITS-1:0] word_q;
    logic                 last_q;
    logic [31:0]          syndrome_q;

    // select the source lane
    assign crossing = steer_select[lane][1];
    assign cross_valid = crossing && (steer_select[lane][0] ? in_valid[MIRROR_ALL] : in_valid[MIRROR_PAIR]);
    assign cross_bus = steer_select[lane][0] ? half_bus[MIRROR_ALL] : half_bus[MIRROR_PAIR];
    assign direct_valid = !crossing && (steer_select[lane][0] ? in_valid[MIRROR_QUAD] : in_valid[lane]);
    assign direct_word = steer_select[lane][0] ? in_word[MIRROR_QUAD] : in_word[lane];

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
