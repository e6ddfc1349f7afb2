// Receive lane

module pcs_rx_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        kr_mode,
  input  logic        scan_en,
  input  logic [15:0] phy_data,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [1:0]  word_header,
  output logic        word_start,
  output logic        word_skp,
  output logic        word_last,
  output logic [31:0] word_syndrome,
  output logic        block_lock
);

  // Register the PHY word and the rate
  logic        kr_rate;
  logic [15:0] phy_word;
  logic [15:0] phy_prev;
  logic [30:0] phy_window;

  always_ff @(posedge clk) begin
    kr_rate <= kr_mode;
    phy_word <= phy_data;
    phy_prev <= phy_word;
  end

  // Every bit offset of a word lies in this window
  assign phy_window = {phy_word[14:0], phy_prev};

  // Gate the logic of the idle rate. Both sides run during reset, so that
  // the side that starts next leaves reset cleared.
  logic pcie_enable;
  logic kr_enable;
  logic pcie_clk;
  logic kr_clk;

  assign pcie_enable = !kr_rate || rst;
  assign kr_enable = kr_rate || rst;

  hankora_clock_gate u_pcie_gate (
    .clk         (clk),
    .enable      (pcie_enable),
    .test_enable (scan_en),
    .gated_clk   (pcie_clk)
  );

  hankora_clock_gate u_kr_gate (
    .clk         (clk),
    .enable      (kr_enable),
    .test_enable (scan_en),
    .gated_clk   (kr_clk)
  );

  // PCIe block sync
  logic        pcie_lock;
  logic        pcie_valid;
  logic [63:0] pcie_data;
  logic [1:0]  pcie_header;
  logic        pcie_start;
  logic        pcie_skp;

  pcs_rx_pcie_sync u_pcie_sync (
    .clk         (pcie_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .phy_window  (phy_window),
    .block_lock  (pcie_lock),
    .word_valid  (pcie_valid),
    .word_data   (pcie_data),
    .word_header (pcie_header),
    .word_start  (pcie_start),
    .word_skp    (pcie_skp)
  );

  // FEC block lock and gearbox
  logic        kr_lock;
  logic [3:0]  kr_offset;
  logic [7:0]  kr_word_index;
  logic        kr_syndrome_valid;
  logic [31:0] kr_block_syndrome;
  logic        kr_valid;
  logic [63:0] kr_data;
  logic [1:0]  kr_header;
  logic        kr_last;
  logic [31:0] kr_syndrome;

  pcs_rx_fec_lock u_fec_lock (
    .clk            (kr_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .phy_window     (phy_window),
    .locked         (kr_lock),
    .offset         (kr_offset),
    .word_index     (kr_word_index),
    .syndrome_valid (kr_syndrome_valid),
    .block_syndrome (kr_block_syndrome)
  );

  pcs_rx_fec_gearbox u_fec_gearbox (
    .clk            (kr_clk),
    .rst            (rst),
    .phy_window     (phy_window),
    .locked         (kr_lock),
    .offset         (kr_offset),
    .word_index     (kr_word_index),
    .syndrome_valid (kr_syndrome_valid),
    .block_syndrome (kr_block_syndrome),
    .word_valid     (kr_valid),
    .word_data      (kr_data),
    .word_header    (kr_header),
    .word_last      (kr_last),
    .word_syndrome  (kr_syndrome)
  );

  // Register the outputs of the running rate
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      block_lock <= 1'b0;
    end else begin
      word_valid <= kr_rate ? kr_valid : pcie_valid;
      block_lock <= kr_rate ? kr_lock : pcie_lock;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= kr_rate ? kr_data : pcie_data;
    word_header <= kr_rate ? kr_header : pcie_header;
    word_start <= kr_rate || pcie_start;
    word_skp <= !kr_rate && pcie_skp;
    word_last <= kr_rate && kr_last;
    word_syndrome <= kr_syndrome;
  end

endmodule
