// Quad reset control

module pcs_quad_reset (
  input  logic clk_core,
  input  logic rate_clk,
  input  logic core_rst_n,
  input  logic rst_pma_n,
  input  logic scan_mode,
  input  logic switch_done,
  output logic control_rst,
  output logic core_rst,
  output logic rate_rst,
  output logic rate_busy
);

  logic core_reset_request;
  logic pma_rst_core_n;
  logic hold;
  logic rate_release;
  logic core_release;
  logic rate_rst_n;
  logic rate_out_seen;
  logic core_side_rst_n;

  // Register the core reset on entry
  always_ff @(posedge clk_core) begin
    core_reset_request <= !core_rst_n;
  end

  // Bring rst_pma_n onto clk_core
  hankora_reset_sync u_rst_pma_core (
    .clk       (clk_core),
    .rst_n_in  (rst_pma_n),
    .scan_mode (scan_mode),
    .rst_n_out (pma_rst_core_n)
  );

  assign control_rst = core_reset_request || !pma_rst_core_n;
  assign hold = control_rst || !switch_done;

  // Watch the rate side reset from clk_core
  hankora_sync u_sync_rate_reset (
    .clk (clk_core),
    .d   (rate_rst_n),
    .q   (rate_out_seen)
  );

  // Release handshake. The rate side is let go only once it has been seen in
  // reset, and the core side only once the rate side has been seen out again.
  always_ff @(posedge clk_core) begin
    if (hold) begin
      rate_release <= 1'b0;
      core_release <= 1'b0;
    end else begin
      if (!rate_out_seen) begin
        rate_release <= 1'b1;
      end
      if (rate_release && rate_out_seen) begin
        core_release <= 1'b1;
      end
    end
  end

  // Side synchronizers. rst_pma_n also enters both directly, so that both
  // sides of every FIFO stop in the same instant when it is asserted.
  hankora_reset_sync u_rst_rate (
    .clk       (rate_clk),
    .rst_n_in  (rst_pma_n && rate_release),
    .scan_mode (scan_mode),
    .rst_n_out (rate_rst_n)
  );

  hankora_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n_in  (rst_pma_n && core_release),
    .scan_mode (scan_mode),
    .rst_n_out (core_side_rst_n)
  );

  // Stop the core side in the cycle that a hold starts, because its
  // synchronizer would assert one cycle later and let ready or valid through
  assign rate_rst = !rate_rst_n;
  assign core_rst = hold || !core_side_rst_n;

  // Busy until the core side is out
  always_ff @(posedge clk_core) begin
    rate_busy <= core_rst;
  end

endmodule
