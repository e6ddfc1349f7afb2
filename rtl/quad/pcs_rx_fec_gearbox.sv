// FEC receive gearbox

module pcs_rx_fec_gearbox (
  input  logic        clk,
  input  logic        rst,
  input  logic [30:0] phy_window,
  input  logic        locked,
  input  logic [3:0]  offset,
  input  logic [7:0]  word_index,
  input  logic        syndrome_valid,
  input  logic [31:0] block_syndrome,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [1:0]  word_header,
  output logic        word_last,
  output logic [31:0] word_syndrome
);

  // g(x) without its x^32 term
  localparam logic [31:0] POLY = 32'h00A0_0805;

  // N - 2112 + 11 for the period N = 42987 of g(x)
  localparam int PREMULTIPLY_EXPONENT = 40886;

  function automatic logic [31:0] times_x(input logic [31:0] value);
    times_x = {value[30:0], 1'b0} ^ (value[31] ? POLY : 32'h0);
  endfunction

  function automatic logic [31:0] multiply(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] term;
    multiply = '0;
    term = a;
    for (int i = 0; i < 32; i++) begin
      if (b[i]) begin
        multiply = multiply ^ term;
      end
      term = times_x(term);
    end
  endfunction

  // Row k of the premultiplication lists the syndrome bits that feed bit k.
  // Column j is x^(40886+j) mod g(x), with the power taken by squaring.
  function automatic logic [31:0][31:0] premultiply_rows();
    logic [31:0] power;
    logic [31:0] square;
    logic [31:0] column;
    power = 32'h1;
    square = 32'h2;
    for (int i = 0; i < 16; i++) begin
      if (PREMULTIPLY_EXPONENT[i]) begin
        power = multiply(power, square);
      end
      square = multiply(square, square);
    end
    premultiply_rows = '0;
    column = power;
    for (int j = 0; j < 32; j++) begin
      for (int k = 0; k < 32; k++) begin
        premultiply_rows[k][j] = column[k];
      end
      column = times_x(column);
    end
  endfunction

  localparam logic [31:0][31:0] PREMULTIPLY_ROWS = premultiply_rows();

  // Align to the locked offset
  logic [15:0] aligned_word;
  logic [7:0]  aligned_index;
  logic [57:0] pn_state;

  always_ff @(posedge clk) begin
    aligned_word <= phy_window[{1'b0, offset} +: 16];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_index <= 8'd0;
    end else begin
      aligned_index <= word_index;
    end
  end

  // PN-2112 holds u[16c] in bit 0 up to u[16c+57] for word c of the block
  always_ff @(posedge clk) begin
    if (word_index == 8'd0) begin
      pn_state <= '1;
    end else begin
      for (int j = 0; j < 16; j++) begin
        pn_state[42 + j] <= pn_state[19 + j] ^ pn_state[j];
      end
      pn_state[41:0] <= pn_state[57:16];
    end
  end

  // Transcoded word w starts at bit 65w of the block, which is bit w mod 16
  // of word 4w + w/16, and ends four words later. Decode the schedule from
  // the word index one stage ahead of the extraction.
  logic       word_ends_code;
  logic [4:0] word_code_number;

  always_comb begin
    if (aligned_index <= 8'd64) begin
      word_ends_code = aligned_index[1:0] == 2'd0 && aligned_index != 8'd0;
      word_code_number = 5'(aligned_index[7:2] - 6'd1);
    end else begin
      word_ends_code = aligned_index[1:0] == 2'd1 && aligned_index >= 8'd69 && aligned_index <= 8'd129;
      word_code_number = 5'((aligned_index - 8'd5) >> 2);
    end
  end

  // Remove PN-2112 and keep the last five words
  logic [79:0] stream;
  logic        code_ready;
  logic [4:0]  code_number;

  always_ff @(posedge clk) begin
    stream <= {aligned_word ^ pn_state[15:0], stream[79:16]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      code_ready <= 1'b0;
    end else begin
      code_ready <= word_ends_code;
    end
  end

  always_ff @(posedge clk) begin
    code_number <= word_code_number;
  end

  // Extract the transcoded word
  logic [64:0] code_word;
  logic        code_valid;
  logic        deliver;
  logic        pending_last;
  logic        premultiplied_valid;

  always_ff @(posedge clk) begin
    if (code_ready) begin
      code_word <= stream[{3'd0, code_number[3:0]} +: 65];
    end
  end

  // Deliver a block only when lock was held at its first word
  always_ff @(posedge clk) begin
    if (rst) begin
      deliver <= 1'b0;
      code_valid <= 1'b0;
      pending_last <= 1'b0;
    end else begin
      if (code_ready && code_number == 5'd0) begin
        deliver <= locked;
      end
      code_valid <= code_ready && code_number != 5'd31 && (code_number == 5'd0 ? locked : deliver);
      if (code_ready && code_number == 5'd31) begin
        pending_last <= deliver;
      end else if (premultiplied_valid) begin
        pending_last <= 1'b0;
      end
    end
  end

  // Premultiply the syndrome; the last word waits for it
  logic [31:0] premultiplied;

  always_ff @(posedge clk) begin
    if (rst) begin
      premultiplied_valid <= 1'b0;
    end else begin
      premultiplied_valid <= syndrome_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (syndrome_valid) begin
      for (int k = 0; k < 32; k++) begin
        premultiplied[k] <= ^(block_syndrome & PREMULTIPLY_ROWS[k]);
      end
    end
  end

  assign word_last = pending_last && premultiplied_valid;
  assign word_valid = code_valid || word_last;
  assign word_data = code_word[64:1];
  assign word_header = {code_word[0], !code_word[0]};
  assign word_syndrome = premultiplied;

endmodule
