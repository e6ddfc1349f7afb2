// Lane datapath reference model

package hankora_model_pkg;

  // Word and block formats
  localparam int LANES_PER_QUAD = 4;
  localparam int QUADS = 4;
  localparam int LANE_COUNT = QUADS * LANES_PER_QUAD;
  localparam int PCIE_BLOCK_BITS = 130;
  localparam int FEC_WORDS = 32;
  localparam int FEC_MESSAGE_BITS = 2080;
  localparam int FEC_BLOCK_BITS = 2112;
  localparam int FEC_PHY_WORDS = 132;
  localparam int FEC_TRAP_WINDOWS = 2102;
  localparam int FEC_BURST_BITS = 11;

  localparam logic [1:0] HEADER_DATA = 2'b10;
  localparam logic [1:0] HEADER_ORDERED = 2'b01;
  localparam logic [1:0] HEADER_MARK = 2'b11;

  localparam logic [7:0] SKP_SYMBOL = 8'hAA;
  localparam logic [7:0] SKP_END_SYMBOL = 8'hE1;
  localparam logic [7:0] SKP_END_CONTROL_SYMBOL = 8'h78;
  localparam logic [7:0] TS1_SYMBOL = 8'h1E;
  localparam logic [7:0] TS2_SYMBOL = 8'h2D;
  localparam logic [7:0] DC_BALANCE_LOW = 8'h20;
  localparam logic [7:0] DC_BALANCE_HIGH = 8'hDF;
  localparam logic [7:0] KR_IDLE_TYPE = 8'h1E;

  // The generator without its x^32 term, bit k for x^k
  localparam logic [31:0] FEC_POLY = 32'h00A0_0805;
  localparam int FEC_PERIOD = 42987;
  localparam int FEC_PREMULTIPLY = FEC_PERIOD - FEC_BLOCK_BITS + FEC_BURST_BITS;

  typedef enum logic [2:0] {
    BLOCK_DATA,
    BLOCK_EIEOS,
    BLOCK_SKP,
    BLOCK_ORDERED,
    BLOCK_TS
  } pcie_kind_t;

  typedef enum logic [1:0] {
    FEC_CLEAN,
    FEC_CORRECTED,
    FEC_UNCORRECTABLE
  } fec_status_t;

  // Scrambler state after a block, with the block's output. The model keeps
  // scrambler state out of inout arguments, which Verilator can mishandle.
  typedef struct packed {
    logic [22:0]  state;
    logic [127:0] payload;
  } pcie_result_t;

  typedef struct packed {
    logic [57:0] history;
    logic [63:0] data;
  } kr_result_t;

  // Small functions
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] payload_word(int seed, int lane, int index, int half);
    return mix64({seed[15:0], lane[7:0], half[1:0], 6'd0, index[31:0]});
  endfunction

  // PCIe scrambler
  function automatic logic [22:0] pcie_seed(int position);
    logic [22:0] seeds [8];
    seeds[0] = 23'h1DBFBC;
    seeds[1] = 23'h0607BB;
    seeds[2] = 23'h1EC760;
    seeds[3] = 23'h18C0DB;
    seeds[4] = 23'h010F12;
    seeds[5] = 23'h19CFC9;
    seeds[6] = 23'h0277CE;
    seeds[7] = 23'h1BB807;
    return seeds[position % 8];
  endfunction

  // Galois register D0 to D22, D22 feeding back into D0, D2, D5, D8, D16
  // and D21
  localparam logic [22:0] PCIE_FEEDBACK = 23'h210124;

  function automatic pcie_result_t pcie_keystream(logic [22:0] start);
    pcie_result_t result;
    logic key;
    result.state = start;
    for (int i = 0; i < 128; i++) begin
      key = result.state[22];
      result.payload[i] = key;
      result.state = {result.state[21:0], key} ^ (key ? PCIE_FEEDBACK : 23'd0);
    end
    return result;
  endfunction

  function automatic logic [127:0] eieos_payload();
    logic [127:0] payload;
    for (int s = 0; s < 16; s++) begin
      payload[8*s +: 8] = (s % 4 < 2) ? 8'h00 : 8'hFF;
    end
    return payload;
  endfunction

  function automatic pcie_kind_t pcie_classify(logic [1:0] header, logic [127:0] payload);
    if (header == HEADER_DATA) begin
      return BLOCK_DATA;
    end
    if (payload == eieos_payload()) begin
      return BLOCK_EIEOS;
    end
    if (payload[7:0] == TS1_SYMBOL || payload[7:0] == TS2_SYMBOL) begin
      return BLOCK_TS;
    end
    if (payload[7:0] == SKP_SYMBOL) begin
      return BLOCK_SKP;
    end
    return BLOCK_ORDERED;
  endfunction

  // Apply the block rules of the additive scrambler. The same call
  // scrambles on transmit and descrambles on receive.
  function automatic pcie_result_t pcie_scramble_block(logic [22:0] state, pcie_kind_t kind,
                                                       logic [127:0] payload, int position);
    pcie_result_t result;
    case (kind)
      BLOCK_DATA: begin
        result = pcie_keystream(state);
        result.payload = result.payload ^ payload;
      end
      BLOCK_EIEOS: begin
        result.state = pcie_seed(position);
        result.payload = payload;
      end
      BLOCK_SKP: begin
        result.state = state;
        result.payload = payload;
      end

      // Symbols 14 and 15 that read 8'h20 or 8'hDF carry DC balance. The
      // transmitter tests the plain symbol and the receiver the line symbol,
      // so one test serves both directions.
      BLOCK_TS: begin
        result = pcie_keystream(state);
        result.payload[7:0] = 8'd0;
        for (int s = 14; s < 16; s++) begin
          if (payload[8*s +: 8] == DC_BALANCE_LOW || payload[8*s +: 8] == DC_BALANCE_HIGH) begin
            result.payload[8*s +: 8] = 8'd0;
          end
        end
        result.payload = result.payload ^ payload;
      end
      default: begin
        result = pcie_keystream(state);
        result.payload = payload;
      end
    endcase
    return result;
  endfunction

  // PCIe line blocks
  function automatic logic [129:0] pcie_line_block(logic [1:0] header, logic [127:0] payload);
    return {payload, header};
  endfunction

  // A SKP of length symbols, returned in the low 2+8*length bits. The end
  // symbol is SKP_END, or SKP_END_CTL for a control SKP.
  function automatic logic [193:0] skp_line_bits(int length, logic [23:0] tail,
                                                 logic [7:0] end_symbol = SKP_END_SYMBOL);
    logic [193:0] bits;
    bits = '0;
    bits[1:0] = HEADER_ORDERED;
    for (int s = 0; s < length - 4; s++) begin
      bits[2 + 8*s +: 8] = SKP_SYMBOL;
    end
    bits[2 + 8*(length-4) +: 8] = end_symbol;
    bits[2 + 8*(length-3) +: 24] = tail;
    return bits;
  endfunction

  // The 16-symbol SKP that a transmitter writes as two core words
  function automatic logic [127:0] skp_payload16(logic [23:0] tail, logic [7:0] end_symbol = SKP_END_SYMBOL);
    logic [193:0] bits;
    bits = skp_line_bits(16, tail, end_symbol);
    return bits[129:2];
  endfunction

  function automatic logic [63:0] skp_core_data(int length, logic [23:0] tail,
                                                logic [7:0] end_symbol = SKP_END_SYMBOL);
    return {16'd0, end_symbol, tail, length[7:0], SKP_SYMBOL};
  endfunction

  // KR scrambler, history bit k is s[n-1-k]
  function automatic kr_result_t kr_scramble(logic [57:0] history, logic [63:0] data);
    kr_result_t result;
    result.history = history;
    for (int i = 0; i < 64; i++) begin
      result.data[i] = data[i] ^ result.history[38] ^ result.history[57];
      result.history = {result.history[56:0], result.data[i]};
    end
    return result;
  endfunction

  function automatic kr_result_t kr_descramble(logic [57:0] history, logic [63:0] scrambled);
    kr_result_t result;
    result.history = history;
    for (int i = 0; i < 64; i++) begin
      result.data[i] = scrambled[i] ^ result.history[38] ^ result.history[57];
      result.history = {result.history[56:0], scrambled[i]};
    end
    return result;
  endfunction

  // Transcode a 66-bit block to 65 bits, T first
  function automatic logic [64:0] kr_transcode(logic [1:0] header, logic [63:0] payload);
    return {payload, header[1]};
  endfunction

  function automatic logic [1:0] kr_header(logic transcode_bit);
    return {transcode_bit, ~transcode_bit};
  endfunction

  // GF(2) arithmetic modulo g(x)
  function automatic logic [31:0] gf_times_x(logic [31:0] a);
    return {a[30:0], 1'b0} ^ (a[31] ? FEC_POLY : 32'd0);
  endfunction

  function automatic logic [31:0] gf_multiply(logic [31:0] a, logic [31:0] b);
    logic [31:0] product;
    product = '0;
    for (int i = 31; i >= 0; i--) begin
      product = gf_times_x(product);
      if (b[i]) begin
        product ^= a;
      end
    end
    return product;
  endfunction

  function automatic logic [31:0] gf_power_of_x(int exponent);
    logic [31:0] result;
    logic [31:0] square;
    result = 32'd1;
    square = 32'd2;
    for (int e = exponent; e > 0; e >>= 1) begin
      if (e & 1) begin
        result = gf_multiply(result, square);
      end
      square = gf_multiply(square, square);
    end
    return result;
  endfunction

  // PN-2112, bit t at index t
  function automatic logic [FEC_BLOCK_BITS-1:0] pn2112();
    logic [FEC_BLOCK_BITS-1:0] sequence_bits;
    for (int t = 0; t < FEC_BLOCK_BITS; t++) begin
      sequence_bits[t] = (t < 58) ? 1'b1 : (sequence_bits[t-39] ^ sequence_bits[t-58]);
    end
    return sequence_bits;
  endfunction

  // Remainder of the line bits taken as a polynomial, first bit highest
  function automatic logic [31:0] fec_syndrome(logic [FEC_BLOCK_BITS-1:0] bits);
    logic [31:0] remainder;
    remainder = '0;
    for (int t = 0; t < FEC_BLOCK_BITS; t++) begin
      remainder = gf_times_x(remainder) ^ {31'd0, bits[t]};
    end
    return remainder;
  endfunction

  function automatic logic [31:0] fec_parity(logic [FEC_MESSAGE_BITS-1:0] message);
    logic [31:0] remainder;
    logic feedback;
    remainder = '0;
    for (int t = 0; t < FEC_MESSAGE_BITS; t++) begin
      feedback = message[t] ^ remainder[31];
      remainder = {remainder[30:0], 1'b0} ^ (feedback ? FEC_POLY : 32'd0);
    end
    return remainder;
  endfunction

  // Message, parity and PN-2112 as they go on the line
  function automatic logic [FEC_BLOCK_BITS-1:0] fec_encode(logic [FEC_MESSAGE_BITS-1:0] message);
    logic [FEC_BLOCK_BITS-1:0] block;
    logic [31:0] parity;
    parity = fec_parity(message);
    block[FEC_MESSAGE_BITS-1:0] = message;
    for (int j = 0; j < 32; j++) begin
      block[FEC_MESSAGE_BITS + j] = parity[31 - j];
    end
    return block ^ pn2112();
  endfunction

  // Syndrome of the code word space as seen on the line
  function automatic logic [31:0] fec_pn_syndrome();
    return fec_syndrome(pn2112());
  endfunction

  // Premultiplied syndrome S0 of a block as received on the line
  function automatic logic [31:0] fec_premultiplied_syndrome(logic [FEC_BLOCK_BITS-1:0] line_bits);
    logic [31:0] syndrome;
    syndrome = fec_syndrome(line_bits) ^ fec_pn_syndrome();
    return gf_multiply(syndrome, gf_power_of_x(FEC_PREMULTIPLY));
  endfunction

  // Error trapping over windows 0 to 2101, first window wins
  function automatic logic fec_trap(input logic [31:0] premultiplied,
                                    output int window,
                                    output logic [10:0] pattern);
    logic [31:0] trap;
    trap = premultiplied;
    window = -1;
    pattern = '0;
    for (int p = 0; p < FEC_TRAP_WINDOWS; p++) begin
      if (trap[31:11] == 21'd0) begin
        window = p;
        pattern = trap[10:0];
        return 1'b1;
      end
      trap = gf_times_x(trap);
    end
    return 1'b0;
  endfunction

  // Decode a received block to its 2080 message bits
  function automatic fec_status_t fec_decode(input logic [FEC_BLOCK_BITS-1:0] line_bits,
                                             output logic [FEC_MESSAGE_BITS-1:0] message);
    logic [FEC_BLOCK_BITS-1:0] bits;
    logic [31:0] premultiplied;
    logic [10:0] pattern;
    int window;
    int position;
    bits = line_bits ^ pn2112();
    message = bits[FEC_MESSAGE_BITS-1:0];
    premultiplied = fec_premultiplied_syndrome(line_bits);
    if (premultiplied == 32'd0) begin
      return FEC_CLEAN;
    end
    if (!fec_trap(premultiplied, window, pattern)) begin
      return FEC_UNCORRECTABLE;
    end

    // Flip the trapped bits, ignoring parity positions
    for (int k = 0; k < FEC_BURST_BITS; k++) begin
      position = window + 10 - k;
      if (pattern[k] && position < FEC_MESSAGE_BITS) begin
        message[position] = ~message[position];
      end
    end
    return FEC_CORRECTED;
  endfunction

  // Link set of a bifurcation code, in quads
  function automatic int link_base_quad(int code, int quad);
    case (code)
      0: return 0;
      1: return (quad < 2) ? 0 : 2;
      2: return (quad < 2) ? 0 : quad;
      3: return (quad < 2) ? quad : 2;
      default: return quad;
    endcase
  endfunction

  function automatic int link_quads(int code, int quad);
    case (code)
      0: return 4;
      1: return 2;
      2: return (quad < 2) ? 2 : 1;
      3: return (quad < 2) ? 1 : 2;
      default: return 1;
    endcase
  endfunction

  // Physical lane that feeds logical lane, and the logical lane's position
  function automatic int steer_lane(int logical, int code, logic [3:0] reversal, logic [3:0] rate_kr);
    int quad;
    int base;
    int width;
    quad = logical / LANES_PER_QUAD;
    if (rate_kr[quad]) begin
      return logical;
    end
    base = LANES_PER_QUAD * link_base_quad(code, quad);
    width = LANES_PER_QUAD * link_quads(code, quad);
    if (reversal[link_base_quad(code, quad)]) begin
      return 2 * base + width - 1 - logical;
    end
    return logical;
  endfunction

  function automatic int link_position(int logical, int code, logic [3:0] rate_kr);
    int quad;
    quad = logical / LANES_PER_QUAD;
    if (rate_kr[quad]) begin
      return logical % LANES_PER_QUAD;
    end
    return logical - LANES_PER_QUAD * link_base_quad(code, quad);
  endfunction

  // Quads that a reset or rate change of quad clears, as a mask
  function automatic logic [3:0] link_quad_mask(int code, int quad, logic [3:0] rate_kr);
    logic [3:0] mask;
    int base;
    mask = '0;
    if (rate_kr[quad]) begin
      mask[quad] = 1'b1;
      return mask;
    end
    base = link_base_quad(code, quad);
    for (int q = base; q < base + link_quads(code, quad); q++) begin
      mask[q] = 1'b1;
    end
    return mask;
  endfunction

endpackage
