// Gray-coded FIFO pointer

module pcs_gray_pointer #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             increment,
  output logic [WIDTH-1:0] binary,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] binary_next;

  assign binary_next = binary + WIDTH'(increment);

  // Keep the Gray copy in its own register, so that the crossing starts at a flip-flop
  always_ff @(posedge clk) begin
    if (rst) begin
      binary <= '0;
      gray   <= '0;
    end else begin
      binary <= binary_next;
      gray   <= binary_next ^ (binary_next >> 1);
    end
  end

endmodule
