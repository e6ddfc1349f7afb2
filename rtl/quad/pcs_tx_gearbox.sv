// Transmit gearbox

module pcs_tx_gearbox (
  input  logic         clk,
  input  logic         rst,
  input  logic         kr_mode,
  input  logic         pcie_ready,
  input  logic [129:0] pcie_block,
  input  logic         kr_ready,
  input  logic [64:0]  kr_word,
  output logic         pcie_load,
  output logic         kr_load,
  output logic [15:0]  line_word,
  output logic         line_message,
  output logic         line_parity_high,
  output logic         line_parity_low,
  output logic         line_first
);

  logic         running;
  logic [3:0]   word_index;
  logic [3:0]   word_last;
  logic [3:0]   residual;
  logic [4:0]   fec_word;
  logic [1:0]   parity_phase;
  logic         at_last;
  logic         fec_end;
  logic         load;
  logic         load_due;
  logic         sending;
  logic [145:0] shifter;
  logic [145:0] load_data;
  logic [15:0]  tail;
  logic [15:0]  tail_next;
  logic [31:0]  window;
  logic [4:0]   offset;

  // Count the words of the block in hand
  // A block of N bits after a residual of R bits leaves as floor((N + R) / 16)
  // PHY words, which is 8 or 9 for PCIe and 4 or 5 for KR.
  always_comb begin
    if (kr_mode) begin
      word_last = (residual == 4'd15) ? 4'd4 : 4'd3;
    end else begin
      word_last = (residual >= 4'd14) ? 4'd8 : 4'd7;
    end
  end

  assign sending = running & (parity_phase == 2'd0);
  assign at_last = sending & (word_index == word_last);
  assign fec_end = kr_mode & (fec_word == 5'd31);

  // Decide the load a cycle ahead to keep the counters off the path to
  // fifo_read.
  assign load = running ? load_due : (kr_mode ? kr_ready : pcie_ready);

  assign pcie_load = load & ~kr_mode;
  assign kr_load = load & kr_mode;

  // Step through the blocks and the two parity words
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      load_due <= 1'b0;
      word_index <= 4'd0;
      residual <= 4'd0;
      fec_word <= 5'd0;
      parity_phase <= 2'd0;
    end else begin
      if (load) begin
        running <= 1'b1;
      end
      load_due <= (sending & ~at_last & (word_index + 4'd1 == word_last) & ~fec_end) | (parity_phase == 2'd1);
      if (at_last) begin
        word_index <= 4'd0;
        residual <= residual + (kr_mode ? 4'd1 : 4'd2);
        fec_word <= fec_word + 5'd1;
        parity_phase <= fec_end ? 2'd1 : 2'd0;
      end else if (sending) begin
        word_index <= word_index + 4'd1;
      end else if (parity_phase == 2'd1) begin
        parity_phase <= 2'd2;
      end else begin
        parity_phase <= 2'd0;
      end
    end
  end

  // Put the last 16 bits of the previous block below the new one
  assign load_data = kr_mode ? {65'd0, kr_word, tail} : {pcie_block, tail};
  assign tail_next = kr_mode ? kr_word[64:49] : pcie_block[129:114];

  always_ff @(posedge clk) begin
    if (load) begin
      shifter <= load_data;
      tail <= tail_next;
    end else if (sending) begin
      shifter <= {16'd0, shifter[145:16]};
    end
  end

  // Take the word at the residual offset
  assign window = shifter[31:0];
  assign offset = 5'd16 - {1'b0, residual};

  always_ff @(posedge clk) begin
    line_word <= window[offset +: 16];
  end

  // Mark what the line word carries
  always_ff @(posedge clk) begin
    if (rst) begin
      line_message <= 1'b0;
      line_parity_high <= 1'b0;
      line_parity_low <= 1'b0;
      line_first <= 1'b0;
    end else begin
      line_message <= sending;
      line_parity_high <= running & (parity_phase == 2'd1);
      line_parity_low <= running & (parity_phase == 2'd2);
      line_first <= sending & kr_mode & (fec_word == 5'd0) & (word_index == 4'd0);
    end
  end

endmodule
