// Behavioural models of the kit cells that the RTL instantiates

// The kit ships Verilog models for its RVT cells only, in a form that not
// every simulator reads, so the project's own simulations use these. The
// sign-off command brings its own models and does not read this file.

module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latch;
  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx2_ASAP7_75t_SL (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latch;
  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end
  assign GCLK = CLK & enable_latch;
endmodule

module OR3x1_ASAP7_75t_SL (
  output logic Y,
  input  logic A,
  input  logic B,
  input  logic C
);
  assign Y = A | B | C;
endmodule

module AO22x2_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module INVx2_ASAP7_75t_R (
  output logic Y,
  input  logic A
);
  assign Y = ~A;
endmodule

module BUFx4f_ASAP7_75t_R (
  output logic Y,
  input  logic A
);
  assign Y = A;
endmodule
