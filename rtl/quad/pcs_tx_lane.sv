// Transmit lane

module pcs_tx_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        kr_mode,
  input  logic        scan_en,
  input  logic [2:0]  seed_index,
  input  logic        fifo_valid,
  input  logic [4:0]  fifo_count,
  input  logic [63:0] fifo_data,
  input  logic [1:0]  fifo_header,
  input  logic        fifo_start,
  output logic        fifo_read,
  output logic [15:0] phy_data
);

  logic         clk_pcie;
  logic         clk_kr;
  logic         pcie_read;
  logic         pcie_ready;
  logic         pcie_load;
  logic [129:0] pcie_block;
  logic         kr_read;
  logic         kr_ready;
  logic         kr_load;
  logic [64:0]  kr_word;
  logic [15:0]  line_word;
  logic         line_message;
  logic         line_parity_high;
  logic         line_parity_low;
  logic         line_first;
  logic [15:0]  kr_phy_word;

  // Gate the logic of the rate not in use
  hankora_clock_gate u_pcie_gate (
    .clk         (clk),
    .enable      (~kr_mode),
    .test_enable (scan_en),
    .gated_clk   (clk_pcie)
  );

  hankora_clock_gate u_kr_gate (
    .clk         (clk),
    .enable      (kr_mode),
    .test_enable (scan_en),
    .gated_clk   (clk_kr)
  );

  pcs_tx_pcie_block u_pcie_block (
    .clk         (clk_pcie),
    .rst         (rst),
    .seed_index  (seed_index),
    .block_load  (pcie_load),
    .fifo_valid  (fifo_valid),
    .fifo_count  (fifo_count),
    .fifo_data   (fifo_data),
    .fifo_header (fifo_header),
    .fifo_start  (fifo_start),
    .fifo_read   (pcie_read),
    .block_ready (pcie_ready),
    .block       (pcie_block)
  );

  pcs_tx_kr_scrambler u_kr_scrambler (
    .clk            (clk_kr),
    .rst            (rst),
    .word_load      (kr_load),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_transcode (fifo_header[1]),
    .fifo_read      (kr_read),
    .word_ready     (kr_ready),
    .word           (kr_word)
  );

  assign fifo_read = kr_mode ? kr_read : pcie_read;

  pcs_tx_gearbox u_gearbox (
    .clk              (clk),
    .rst              (rst),
    .kr_mode          (kr_mode),
    .pcie_ready       (pcie_ready),
    .pcie_block       (pcie_block),
    .kr_ready         (kr_ready),
    .kr_word          (kr_word),
    .pcie_load        (pcie_load),
    .kr_load          (kr_load),
    .line_word        (line_word),
    .line_message     (line_message),
    .line_parity_high (line_parity_high),
    .line_parity_low  (line_parity_low),
    .line_first       (line_first)
  );

  pcs_tx_fec_encoder u_fec_encoder (
    .clk              (clk_kr),
    .line_word        (line_word),
    .line_message     (line_message),
    .line_parity_high (line_parity_high),
    .line_parity_low  (line_parity_low),
    .line_first       (line_first),
    .phy_word         (kr_phy_word)
  );

  // Register the PHY word
  always_ff @(posedge clk) begin
    if (rst) begin
      phy_data <= 16'd0;
    end else if (kr_mode) begin
      phy_data <= (line_message | line_parity_high | line_parity_low) ? kr_phy_word : 16'd0;
    end else begin
      phy_data <= line_message ? line_word : 16'd0;
    end
  end

endmodule
