// Rate clock switch

module pcs_rate_switch (
  input  logic pma_pcie,
  input  logic pma_kr,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic pcie_enable,
  input  logic kr_enable,
  output logic pcie_enable_sync,
  output logic kr_enable_sync,
  output logic rate_clk
);

  logic pcie_gate_enable;
  logic kr_gate_enable;
  logic pcie_clk;
  logic kr_clk;
  logic scan_leg_clk;

  // Enable synchronizers on the raw PHY clocks
  hankora_sync u_sync_pcie_enable (
    .clk (pma_pcie),
    .d   (pcie_enable),
    .q   (pcie_enable_sync)
  );

  hankora_sync u_sync_kr_enable (
    .clk (pma_kr),
    .d   (kr_enable),
    .q   (kr_enable_sync)
  );

  // Hold both PHY legs off in scan mode
  assign pcie_gate_enable = pcie_enable_sync && !scan_mode;
  assign kr_gate_enable = kr_enable_sync && !scan_mode;

  // Leg gates
  hankora_switch_gate u_gate_pcie (
    .clk       (pma_pcie),
    .enable    (pcie_gate_enable),
    .gated_clk (pcie_clk)
  );

  hankora_switch_gate u_gate_kr (
    .clk       (pma_kr),
    .enable    (kr_gate_enable),
    .gated_clk (kr_clk)
  );

  hankora_switch_gate u_gate_scan (
    .clk       (scan_clk),
    .enable    (scan_mode),
    .gated_clk (scan_leg_clk)
  );

  // Combine the legs
  hankora_clock_or u_or (
    .clk_a   (pcie_clk),
    .clk_b   (kr_clk),
    .clk_c   (scan_leg_clk),
    .clk_out (rate_clk)
  );

endmodule
