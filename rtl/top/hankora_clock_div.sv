// Configuration clock divider

module hankora_clock_div (
  input  logic clk,
  input  logic rst_n,
  output logic clk_out,
  output logic phase
);

  logic divided;
  logic in_reset;

  // Let the divider run through reset, so that clk_cfg clocks its own reset
  // synchronizer, and set its phase in the cycle after the reset releases.
  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
    if (rst_n && in_reset) begin
      divided <= 1'b0;
    end else begin
      divided <= !divided;
    end
  end

  assign phase = divided;

  // generated clock source point
  BUFx4f_ASAP7_75t_R u_buffer (
    .A (divided),
    .Y (clk_out)
  );

endmodule
