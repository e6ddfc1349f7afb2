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
  ICGx2_ASAP7_75t_SL u_gate_pcie (
    .CLK  (pma_pcie),
    .ENA  (pcie_gate_enable),
    .SE   (1'b0),
    .GCLK (pcie_clk)
  );

  ICGx2_ASAP7_75t_SL u_gate_kr (
    .CLK  (pma_kr),
    .ENA  (kr_gate_enable),
    .SE   (1'b0),
    .GCLK (kr_clk)
  );

  ICGx2_ASAP7_75t_SL u_gate_scan (
    .CLK  (scan_clk),
    .ENA  (scan_mode),
    .SE   (1'b0),
    .GCLK (scan_leg_clk)
  );

  // Combine the legs
  OR3x1_ASAP7_75t_SL u_or (
    .A (pcie_clk),
    .B (kr_clk),
    .C (scan_leg_clk),
    .Y (rate_clk)
  );

endmodule
