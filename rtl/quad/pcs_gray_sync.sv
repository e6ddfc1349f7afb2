// Gray pointer synchronizer

module pcs_gray_sync #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  logic [WIDTH-1:0] gray_sync;
  logic [WIDTH-1:0] binary_next;

  hankora_sync #(
    .WIDTH (WIDTH)
  ) u_sync (
    .clk (clk),
    .d   (gray),
    .q   (gray_sync)
  );

  // Convert to binary
  always_comb begin
    binary_next[WIDTH-1] = gray_sync[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      binary_next[i] = binary_next[i+1] ^ gray_sync[i];
    end
  end

  always_ff @(posedge clk) begin
    binary <= binary_next;
  end

endmodule
