// Rate switch leg gate

module hankora_switch_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  // SLVT, since the switch sits in the rate clock's short insertion budget
  ICGx2_ASAP7_75t_SL u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (gated_clk)
  );

endmodule
