// PCIe transmit scrambler

module pcs_tx_pcie_scrambler (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  seed_index,
  input  logic        advance,
  input  logic        reload,
  output logic [15:0] keystream
);

  // Feedback of D22 into D0, D2, D5, D8, D16 and D21
  localparam logic [22:0] TAPS = 23'h210125;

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

  // Fold sixteen register steps into sums of state bits
  // Entries 0 to 15 are the key bits and 16 to 38 the next state. Taking them
  // from a table makes every output one balanced XOR tree over the present
  // state rather than a chain of sixteen shifts.
  typedef logic [22:0] sum_table_t [39];

  function automatic sum_table_t state_sums();
    sum_table_t  sums;
    logic [22:0] register [23];
    logic [22:0] feedback;
    for (int k = 0; k < 23; k++) begin
      register[k] = 23'h1 << k;
    end
    for (int i = 0; i < 16; i++) begin
      feedback = register[22];
      sums[i] = feedback;
      for (int k = 22; k > 0; k--) begin
        register[k] = TAPS[k] ? (register[k - 1] ^ feedback) : register[k - 1];
      end
      register[0] = feedback;
    end
    for (int k = 0; k < 23; k++) begin
      sums[16 + k] = register[k];
    end
    return sums;
  endfunction

  localparam sum_table_t STATE_SUMS = state_sums();

  // Run the register sixteen values ahead
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      keystream[i] = ^(state & STATE_SUMS[i]);
    end
    for (int k = 0; k < 23; k++) begin
      state_advanced[k] = ^(state & STATE_SUMS[16 + k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || reload) begin
      state <= seed;
    end else if (advance) begin
      state <= state_advanced;
    end
  end

endmodule
