// PCIe transmit scrambler

module pcs_tx_pcie_scrambler (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  seed_index,
  input  logic        advance,
  input  logic        reload,
  output logic [15:0] keystream
);

  logic [22:0] seed;
  logic [22:0] state;
  logic [22:0] state_advanced;

  // Look up the lane seed
  always_comb begin
    case (seed_index)
      3'd0:    seed = 23'h1DBFBC;
      3'd1:    seed = 23'h0607BB;
      3'd2:    seed = 23'h1EC760;
      3'd3:    seed = 23'h18C0DB;
      3'd4:    seed = 23'h010F12;
      3'd5:    seed = 23'h19CFC9;
      3'd6:    seed = 23'h0277CE;
      default: seed = 23'h1BB807;
    endcase
  end

  // Run the sequence sixteen values ahead
  always_comb begin
    logic [22:0] step;
    logic        value;
    step = state;
    for (int i = 0; i < 16; i++) begin
      value = step[21] ^ step[16] ^ step[8] ^ step[5] ^ step[2] ^ step[0];
      keystream[i] = value;
      step = {value, step[22:1]};
    end
    state_advanced = step;
  end

  always_ff @(posedge clk) begin
    if (rst || reload) begin
      state <= seed;
    end else if (advance) begin
      state <= state_advanced;
    end
  end

endmodule
