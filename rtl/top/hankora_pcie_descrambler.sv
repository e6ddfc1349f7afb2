// PCIe receive descrambler

module hankora_pcie_descrambler (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [2:0]  seed_index,
  input  logic        advance,
  input  logic [63:0] data_in,
  input  logic [1:0]  header,
  input  logic        start,
  input  logic        skp,
  output logic [63:0] data_out
);

  localparam logic [63:0] EIEOS_WORD = 64'hFFFF_0000_FFFF_0000;

  logic        gated_clk;
  logic [22:0] lfsr;
  logic [22:0] seed;
  logic [63:0] keystream;
  logic        data_block;
  logic        eieos_word;
  logic        eieos_first;
  logic        reload;

  // Clock the state on a reset and on every word but SKP
  hankora_clock_gate u_lfsr_gate (
    .clk         (clk),
    .enable      (rst | (advance & ~skp)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Seed by lane position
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

  // Run the sequence 64 values ahead
  // Each value is taken as a fixed sum of state bits from a table, so that
  // it becomes one balanced XOR tree rather than a chain of 32 recurrences.
  typedef logic [22:0] sum_table_t [87];

  function automatic sum_table_t state_sums();
    sum_table_t sums;
    for (int k = 0; k < 23; k++) begin
      sums[k] = 23'h1 << k;
    end
    for (int k = 23; k < 87; k++) begin
      sums[k] = sums[k - 2] ^ sums[k - 7] ^ sums[k - 15] ^ sums[k - 18] ^ sums[k - 21] ^ sums[k - 23];
    end
    return sums;
  endfunction

  localparam sum_table_t STATE_SUMS = state_sums();

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      keystream[i] = ^(lfsr & STATE_SUMS[23 + i]);
    end
  end

  assign data_block = header == 2'b10;
  assign eieos_word = header == 2'b01 && data_in == EIEOS_WORD;
  assign data_out = (data_block && !skp) ? data_in ^ keystream : data_in;

  // Advance, or reload after an EIEOS; SKP leaves the state alone
  // The reset only picks the seed at the end, because it comes from far away.
  assign reload = rst | (!start & eieos_first & eieos_word);

  always_ff @(posedge gated_clk) begin
    eieos_first <= !rst & start & eieos_word;
    lfsr <= reload ? seed : keystream[63:41];
  end

endmodule
