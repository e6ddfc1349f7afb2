// KR transmit scrambler and transcoder

module pcs_tx_kr_scrambler (
  input  logic        clk,
  input  logic        rst,
  input  logic        word_load,
  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  input  logic        fifo_transcode,
  output logic        fifo_read,
  output logic        word_ready,
  output logic [64:0] word
);

  localparam logic [63:0] IDLE_PAYLOAD = 64'h0000_0000_0000_001E;

  logic        fill;
  logic [63:0] payload;
  logic        transcode;
  logic [57:0] history;
  logic [63:0] scrambled;
  logic [57:0] history_next;

  assign fill = ~word_ready | word_load;

  // Send the idle control block when the FIFO is empty
  assign payload = fifo_valid ? fifo_data : IDLE_PAYLOAD;
  assign transcode = fifo_valid & fifo_transcode;
  assign fifo_read = fill & fifo_valid;

  // Scramble with x^58 + x^39 + 1
  always_comb begin
    logic [121:0] stream;
    stream = {64'd0, history};
    for (int i = 0; i < 64; i++) begin
      stream[58 + i] = payload[i] ^ stream[19 + i] ^ stream[i];
    end
    scrambled = stream[121:58];
    history_next = stream[121:64];
  end

  // Start from an all-ones history
  always_ff @(posedge clk) begin
    if (rst) begin
      history <= '1;
      word_ready <= 1'b0;
    end else if (fill) begin
      history <= history_next;
      word_ready <= 1'b1;
    end
  end

  // Hold the transcoded word for the gearbox
  always_ff @(posedge clk) begin
    if (fill) begin
      word <= {scrambled, transcode};
    end
  end

endmodule
