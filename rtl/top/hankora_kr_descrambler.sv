// KR receive descrambler

module hankora_kr_descrambler (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [63:0] scrambled,
  output logic [63:0] descrambled
);

  logic        gated_clk;
  logic [57:0] history;
  logic [121:0] stream;

  hankora_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Descramble by x^58 + x^39 + 1 over the last 58 received bits
  assign stream = {scrambled, history};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      descrambled[i] = stream[58 + i] ^ stream[19 + i] ^ stream[i];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      history <= '1;
    end else begin
      history <= scrambled[63:6];
    end
  end

endmodule
