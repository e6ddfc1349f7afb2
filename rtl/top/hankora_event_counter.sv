// Saturating event counter

module hankora_event_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear_toggle,
  input  logic        event_pulse,
  output logic [15:0] count
);

  logic        rst_q;
  logic        event_q;
  logic        toggle_q;
  logic        toggle_seen;
  logic        clear;
  logic        counter_clk;
  logic [3:0]  nibble_full;
  logic [3:0]  carry_in;
  logic [15:0] count_next;

  // Register the reset, the event and the clear toggle beside the counter
  // The counter sits by the register block, far from its lane, so the lane's
  // signals get a register at this end. The counter enters and leaves reset
  // one cycle after its lane, and an event counts one cycle later. The clear
  // toggle comes from clk_cfg, and its register keeps the clock gate's
  // enable off that crossing.
  always_ff @(posedge clk) begin
    rst_q <= rst;
    toggle_q <= clear_toggle;
    if (rst_q) begin
      event_q <= 1'b0;
    end else begin
      event_q <= event_pulse;
    end
  end

  // Turn each toggle from the register block into a one-cycle clear.
  assign clear = toggle_q ^ toggle_seen;

  // Look ahead over nibbles, so that the increment fits the clk_core period.
  for (genvar nibble = 0; nibble < 4; nibble++) begin : g_nibble
    assign nibble_full[nibble] = &count[4*nibble +: 4];
    assign count_next[4*nibble +: 4] = count[4*nibble +: 4] + {3'd0, carry_in[nibble]};
  end

  assign carry_in[0] = 1'b1;
  assign carry_in[1] = nibble_full[0];
  assign carry_in[2] = &nibble_full[1:0];
  assign carry_in[3] = &nibble_full[2:0];

  hankora_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst_q | clear | event_q),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (rst_q) begin
      toggle_seen <= 1'b0;
      count <= 16'd0;
    end else begin
      toggle_seen <= toggle_q;
      if (clear) begin
        count <= {15'd0, event_q};
      end else if (event_q && !(&nibble_full)) begin
        count <= count_next;
      end
    end
  end

endmodule
