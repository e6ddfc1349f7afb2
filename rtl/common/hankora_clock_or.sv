// Rate switch leg combiner

module hankora_clock_or (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_c,
  output logic clk_out
);

  OR3x1_ASAP7_75t_SL u_or3 (
    .A (clk_a),
    .B (clk_b),
    .C (clk_c),
    .Y (clk_out)
  );

endmodule
