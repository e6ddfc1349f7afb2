// Error-trapping FEC decoder

module hankora_fec_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] syndrome,
  input  logic        release_result,
  output logic        held,
  output logic        ready,
  output logic        found,
  output logic        nonzero,
  output logic [5:0]  burst_word,
  output logic [6:0]  burst_offset,
  output logic [10:0] burst_pattern
);

  localparam logic [31:0] GENERATOR = 32'h00A0_0805;
  localparam logic [7:0]  LAST_STEP = 8'd131;

  function automatic logic [31:0] multiply_x(input logic [31:0] value);
    multiply_x = {value[30:0], 1'b0} ^ (value[31] ? GENERATOR : 32'h0);
  endfunction

  logic        scanning;
  logic        encoding;
  logic        gated_clk;
  logic [7:0]  step;
  logic [31:0] trap_syndrome;
  logic [31:0] window;
  logic [31:0] next_syndrome;
  logic [15:0] window_trap;
  logic [15:0] trap_test;
  logic [25:0] trap_window;
  logic [5:0]  base_word;
  logic [6:0]  base_offset;
  logic [3:0]  first_index;
  logic [10:0] first_pattern;
  logic [3:0]  found_index;
  logic [5:0]  found_word;
  logic [6:0]  found_offset;
  logic [10:0] found_pattern;
  logic [7:0]  offset_sum;
  logic        offset_wrap;

  // Gate the scan registers
  hankora_clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (start | scanning | encoding),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Advance by 16 windows and take the last window of the step
  always_comb begin
    next_syndrome = trap_syndrome;
    window = trap_syndrome;
    for (int i = 0; i < 16; i++) begin
      next_syndrome = multiply_x(next_syndrome);
    end
    for (int i = 0; i < 15; i++) begin
      window = multiply_x(window);
    end
  end

  // Test the 16 windows
  // Window 16c+i traps exactly when the last window of the step, which is
  // x^(15-i) times it, has no bit outside 15-i to 25-i. All 16 tests then
  // read one value, and no test needs a product of its own.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      window_trap[i] = (window & ~(32'h7FF << (15 - i))) == 32'h0;
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      scanning <= 1'b0;
      encoding <= 1'b0;
      held <= 1'b0;
    end else begin
      encoding <= scanning;
      if (start) begin
        scanning <= 1'b1;
        held <= 1'b1;
      end else if (scanning && step == LAST_STEP) begin
        scanning <= 1'b0;
      end
      if (release_result) begin
        held <= 1'b0;
      end
    end
  end

  // Scan step
  always_ff @(posedge gated_clk) begin
    if (start) begin
      trap_syndrome <= syndrome;
      step <= 8'd0;
      nonzero <= |syndrome;
    end else if (scanning) begin
      trap_syndrome <= next_syndrome;
      step <= step + 8'd1;
    end
    if (scanning) begin
      trap_window <= window[25:0];
      if (step == LAST_STEP) begin
        trap_test <= window_trap & 16'h003F;
      end else begin
        trap_test <= window_trap;
      end
    end
  end

  // Pick the first trapping window
  always_comb begin
    first_index = 4'd0;
    first_pattern = 11'd0;
    for (int i = 15; i >= 0; i--) begin
      if (trap_test[i]) begin
        first_index = 4'(i);
        for (int j = 0; j < 11; j++) begin
          first_pattern[j] = trap_window[25 - i - j];
        end
      end
    end
  end

  // Keep the first burst and the line position of its step
  always_ff @(posedge gated_clk) begin
    if (encoding && !found && trap_test != 16'h0) begin
      found_index <= first_index;
      found_word <= base_word;
      found_offset <= base_offset;
      found_pattern <= first_pattern;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      found <= 1'b0;
      base_word <= 6'd0;
      base_offset <= 7'd0;
    end else if (encoding) begin
      if (trap_test != 16'h0) begin
        found <= 1'b1;
      end
      if (base_offset >= 7'd49) begin
        base_offset <= base_offset - 7'd49;
        base_word <= base_word + 6'd1;
      end else begin
        base_offset <= base_offset + 7'd16;
      end
    end
  end

  // Convert the window to word and bit
  assign offset_sum = {1'b0, found_offset} + {4'd0, found_index};
  assign offset_wrap = offset_sum >= 8'd65;
  assign burst_offset = offset_wrap ? 7'(offset_sum - 8'd65) : offset_sum[6:0];
  assign burst_word = found_word + {5'd0, offset_wrap};
  assign burst_pattern = found_pattern;

  // Register the ready flag from the next state, because it starts the
  // block's delivery and the reads that follow in the same cycle. A start
  // needs no term of its own, since it only comes while nothing is held.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else if (release_result) begin
      ready <= 1'b0;
    end else if (scanning) begin
      ready <= held && step >= LAST_STEP - 8'd2;
    end else begin
      ready <= held;
    end
  end

endmodule
