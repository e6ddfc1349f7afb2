// FEC burst correction

module hankora_fec_correct (
  input  logic        first_word,
  input  logic        second_word,
  input  logic [3:0]  burst_byte,
  input  logic [17:0] burst_bits,
  input  logic [64:0] word_in,
  output logic [64:0] word_out
);

  logic [75:0] burst_mask;
  logic [64:0] word_mask;

  // Place the burst on the two words that it can touch
  // The burst comes shifted by its offset within a byte, so only whole
  // bytes are left to shift here.
  assign burst_mask = 76'({58'h0, burst_bits} << {burst_byte, 3'b000});

  always_comb begin
    word_mask = 65'h0;
    if (first_word) begin
      word_mask = burst_mask[64:0];
    end else if (second_word) begin
      word_mask = {54'h0, burst_mask[75:65]};
    end
  end

  assign word_out = word_in ^ word_mask;

endmodule
