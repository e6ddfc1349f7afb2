// PCIe receive descrambler

module hankora_pcie_descrambler (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [2:0]  seed_index,
  input  logic        active,
  input  logic        valid,
  input  logic [63:0] data_in,
  input  logic [1:0]  header,
  input  logic        start,
  input  logic        skp,
  output logic [63:0] data_out
);

  localparam logic [63:0] EIEOS_WORD = 64'hFFFF_0000_FFFF_0000;

  typedef logic [22:0] seed_table_t [8];
  typedef logic [22:0] key_table_t [64];
  typedef logic [22:0] state_table_t [23];

  localparam seed_table_t SEEDS = '{
    23'h1DBFBC, 23'h0607BB, 23'h1EC760, 23'h18C0DB,
    23'h010F12, 23'h19CFC9, 23'h0277CE, 23'h1BB807
  };

  // Run the Galois register over a word on symbolic state
  // Every key bit and every state bit 64 steps on is a fixed sum of the
  // present state bits, so each becomes one balanced XOR tree.
  function automatic state_table_t galois_step(state_table_t register_bits);
    state_table_t shifted;
    shifted[0] = register_bits[22];
    for (int k = 1; k < 23; k++) begin
      if (k == 2 || k == 5 || k == 8 || k == 16 || k == 21) begin
        shifted[k] = register_bits[k - 1] ^ register_bits[22];
      end else begin
        shifted[k] = register_bits[k - 1];
      end
    end
    return shifted;
  endfunction

  function automatic state_table_t unit_state();
    state_table_t register_bits;
    for (int k = 0; k < 23; k++) begin
      register_bits[k] = 23'h1 << k;
    end
    return register_bits;
  endfunction

  function automatic key_table_t key_sums();
    state_table_t register_bits;
    key_table_t   sums;
    register_bits = unit_state();
    for (int step = 0; step < 64; step++) begin
      sums[step] = register_bits[22];
      register_bits = galois_step(register_bits);
    end
    return sums;
  endfunction

  function automatic state_table_t state_sums();
    state_table_t register_bits;
    register_bits = unit_state();
    for (int step = 0; step < 64; step++) begin
      register_bits = galois_step(register_bits);
    end
    return register_bits;
  endfunction

  localparam key_table_t KEY_SUMS = key_sums();
  localparam state_table_t STATE_SUMS = state_sums();

  logic        gated_clk;
  logic [22:0] lfsr;
  logic [63:0] key;
  logic [22:0] next_lfsr;
  logic        advance;
  logic        descramble;
  logic        load;
  logic        seed_pending;
  logic        reload_pending;
  logic        eieos_word;
  logic        eieos_first;
  logic        ts_first;
  logic        set_start;
  logic        ts_identifier;
  logic        data_block;
  logic [7:0]  byte_scrambled;

  // Decode the word on the line
  assign descramble = active & ~skp;
  assign advance = descramble & valid;
  assign data_block = header == 2'b10;
  assign set_start = header == 2'b01 && start;
  assign eieos_word = header == 2'b01 && data_in == EIEOS_WORD;
  assign ts_identifier = data_in[7:0] == 8'h1E || data_in[7:0] == 8'h2D;

  // Pick the symbols to descramble
  // Symbols 14 and 15 of a TS1 or TS2 are compared as they arrive, so a
  // DC balance value passes untouched.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (start) begin
        byte_scrambled[b] = data_block || (b != 0 && set_start && ts_identifier);
      end else if (b >= 6) begin
        byte_scrambled[b] = data_block
                          || (ts_first && data_in[8*b +: 8] != 8'h20 && data_in[8*b +: 8] != 8'hDF);
      end else begin
        byte_scrambled[b] = data_block || ts_first;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      data_out[8*b +: 8] = data_in[8*b +: 8] ^ (key[8*b +: 8] & {8{descramble & byte_scrambled[b]}});
    end
  end

  // Take the word's key and the next state from the register
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      key[i] = ^(lfsr & KEY_SUMS[i]);
    end
    for (int k = 0; k < 23; k++) begin
      next_lfsr[k] = ^(lfsr & STATE_SUMS[k]);
    end
  end

  // Delay the seed loads by a cycle
  // The seed index settles a cycle after a reset ends, and the full match
  // of the second EIEOS word is kept off the state's select. Words come at
  // most every second cycle and never in the first cycle after a clear, so
  // neither load meets a word.
  always_ff @(posedge clk) begin
    seed_pending <= rst;
    reload_pending <= !rst && advance && !start && eieos_first && eieos_word;
  end

  assign load = rst | seed_pending | reload_pending;

  // Clock the state on a load and on every word but SKP
  hankora_clock_gate u_lfsr_gate (
    .clk         (clk),
    .enable      (load | advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (load) begin
      lfsr <= SEEDS[seed_index];
    end else begin
      lfsr <= next_lfsr;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      eieos_first <= 1'b0;
      ts_first <= 1'b0;
    end else if (advance) begin
      eieos_first <= start && eieos_word;
      ts_first <= set_start && ts_identifier;
    end
  end

endmodule
