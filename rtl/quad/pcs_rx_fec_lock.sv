// FEC block lock

module pcs_rx_fec_lock (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [30:0] phy_window,
  output logic        locked,
  output logic [3:0]  offset,
  output logic [7:0]  word_index,
  output logic        syndrome_valid,
  output logic [31:0] block_syndrome
);

  // g(x) without its x^32 term
  localparam logic [31:0] POLY = 32'h00A0_0805;
  localparam logic [7:0] LAST_WORD = 8'd131;

  function automatic logic [31:0] times_x(input logic [31:0] value);
    times_x = {value[30:0], 1'b0} ^ (value[31] ? POLY : 32'h0);
  endfunction

  // Row k of the x^16 update lists the state bits that feed bit k. Column j
  // is x^(16+j) mod g(x).
  function automatic logic [31:0][31:0] update_rows();
    logic [31:0] column;
    update_rows = '0;
    for (int j = 0; j < 32; j++) begin
      column = 32'h1 << j;
      for (int i = 0; i < 16; i++) begin
        column = times_x(column);
      end
      for (int k = 0; k < 32; k++) begin
        update_rows[k][j] = column[k];
      end
    end
  endfunction

  // S_PN is the syndrome of PN-2112 itself, taken by Horner's rule in line
  // order. The history holds u[t-58] in bit 0 up to u[t-1] in bit 57.
  function automatic logic [31:0] pn_syndrome();
    logic [57:0] history;
    logic        pn_bit;
    pn_syndrome = '0;
    history = '1;
    for (int t = 0; t < 2112; t++) begin
      pn_bit = (t < 58) ? 1'b1 : (history[19] ^ history[0]);
      pn_syndrome = times_x(pn_syndrome) ^ {31'h0, pn_bit};
      history = {pn_bit, history[57:1]};
    end
  endfunction

  localparam logic [31:0][31:0] UPDATE_ROWS = update_rows();
  localparam logic [31:0]       S_PN        = pn_syndrome();

  // Block window position
  logic [7:0]  position;
  logic        at_block_start;
  logic        window_full;
  logic        restart;
  logic        fresh;

  assign fresh = at_block_start | restart;
  assign word_index = restart ? 8'd0 : position;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 8'd0;
      at_block_start <= 1'b1;
      window_full <= 1'b0;
    end else begin
      if (restart) begin
        position <= 8'd1;
      end else if (position == LAST_WORD) begin
        position <= 8'd0;
      end else begin
        position <= position + 8'd1;
      end
      at_block_start <= !restart && position == LAST_WORD;
      if (position == LAST_WORD) begin
        window_full <= 1'b1;
      end
    end
  end

  // Syndromes at the 16 bit offsets
  logic [31:0] syndrome [16];
  logic [15:0] match;

  for (genvar o = 0; o < 16; o++) begin : g_offset
    logic [15:0] aligned;
    logic [31:0] word_term;
    logic [31:0] shifted;
    logic [31:0] state;

    // Place line bit i at x^(15-i)
    assign aligned = phy_window[o +: 16];
    for (genvar i = 0; i < 16; i++) begin : g_term
      assign word_term[15 - i] = aligned[i];
    end
    assign word_term[31:16] = 16'h0;

    for (genvar k = 0; k < 32; k++) begin : g_row
      assign shifted[k] = ^(state & UPDATE_ROWS[k]);
    end

    // Hold the offsets that lock has ruled out
    logic accumulate;
    logic syndrome_clk;

    assign accumulate = !locked || offset == 4'(o) || restart;

    hankora_clock_gate u_syndrome_gate (
      .clk         (clk),
      .enable      (accumulate),
      .test_enable (scan_en),
      .gated_clk   (syndrome_clk)
    );

    always_ff @(posedge syndrome_clk) begin
      if (fresh) begin
        state <= word_term;
      end else begin
        state <= shifted ^ word_term;
      end
    end

    assign syndrome[o] = state;

    assign match[o] = syndrome[o] == S_PN;
  end

  // Register the block result
  logic        result_valid;
  logic        any_match;
  logic [3:0]  lowest_match;
  logic        offset_match;
  logic [3:0]  hunt_offset;

  always_comb begin
    lowest_match = 4'd0;
    for (int o = 15; o >= 0; o--) begin
      if (match[o]) begin
        lowest_match = 4'(o);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= at_block_start && window_full;
    end
  end

  always_ff @(posedge clk) begin
    any_match <= |match;
    offset_match <= match[offset];
    hunt_offset <= lowest_match;
  end

  // Lock state
  logic        verifying;
  logic [1:0]  good_count;
  logic [2:0]  bad_count;

  // A failed test starts the next window one PHY word later, so the hunt
  // walks through all 132 word positions of a block. The decision is
  // registered with the result, because it steers every syndrome register.
  logic block_failed;

  always_comb begin
    if (locked) begin
      block_failed = !match[offset] && bad_count == 3'd7;
    end else if (verifying) begin
      block_failed = !match[offset];
    end else begin
      block_failed = !(|match);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      restart <= 1'b0;
    end else begin
      restart <= at_block_start && window_full && block_failed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= 1'b0;
      verifying <= 1'b0;
      good_count <= 2'd0;
      bad_count <= 3'd0;
      offset <= 4'd0;
    end else if (result_valid) begin
      if (locked) begin
        if (offset_match) begin
          bad_count <= 3'd0;
        end else if (bad_count == 3'd7) begin
          locked <= 1'b0;
        end else begin
          bad_count <= bad_count + 3'd1;
        end
      end else if (verifying) begin
        if (!offset_match) begin
          verifying <= 1'b0;
        end else if (good_count == 2'd2) begin
          verifying <= 1'b0;
          locked <= 1'b1;
          bad_count <= 3'd0;
        end else begin
          good_count <= good_count + 2'd1;
        end
      end else if (any_match) begin
        verifying <= 1'b1;
        good_count <= 2'd0;
        offset <= hunt_offset;
      end
    end
  end

  // Take the finished block's syndrome and remove PN-2112 from it
  assign syndrome_valid = result_valid;

  always_ff @(posedge clk) begin
    if (at_block_start) begin
      block_syndrome <= syndrome[offset] ^ S_PN;
    end
  end

endmodule
