// Clause 74 FEC encoder

module pcs_tx_fec_encoder (
  input  logic        clk,
  input  logic [15:0] line_word,
  input  logic        line_message,
  input  logic        line_parity_high,
  input  logic        line_parity_low,
  input  logic        line_first,
  output logic [15:0] phy_word
);

  localparam logic [31:0] GENERATOR = 32'h00A0_0805;

  logic [31:0] parity;
  logic [31:0] parity_start;
  logic [31:0] parity_next;
  logic [57:0] pn_state;
  logic [57:0] pn_start;
  logic [57:0] pn_next;
  logic [15:0] coded_word;

  // Restart parity and PN-2112 at the first word of every block
  assign parity_start = line_first ? 32'd0 : parity;
  assign pn_start = line_first ? '1 : pn_state;

  // Divide sixteen message bits by g(x), earliest bit first
  always_comb begin
    logic [31:0] remainder;
    logic        feedback;
    remainder = parity_start;
    for (int i = 0; i < 16; i++) begin
      feedback = line_word[i] ^ remainder[31];
      remainder = {remainder[30:0], 1'b0} ^ (GENERATOR & {32{feedback}});
    end
    parity_next = remainder;
  end

  // Step PN-2112 sixteen bits
  always_comb begin
    pn_next[41:0] = pn_start[57:16];
    for (int i = 0; i < 16; i++) begin
      pn_next[42 + i] = pn_start[19 + i] ^ pn_start[i];
    end
  end

  // Hold the remainder and the PN-2112 state
  always_ff @(posedge clk) begin
    if (line_message) begin
      parity <= parity_next;
    end
    if (line_message || line_parity_high || line_parity_low) begin
      pn_state <= pn_next;
    end
  end

  // Send the parity highest power first
  always_comb begin
    coded_word = line_word;
    if (line_parity_high) begin
      coded_word = {<<{parity[31:16]}};
    end else if (line_parity_low) begin
      coded_word = {<<{parity[15:0]}};
    end
  end

  assign phy_word = coded_word ^ pn_start[15:0];

endmodule
