// Quad reset control

module pcs_quad_reset (
  input  logic clk_core,
  input  logic rate_clk,
  input  logic core_rst_n,
  input  logic rst_pma_n,
  input  logic scan_mode,
  input  logic switch_done,
  output logic raise_allow,
  output logic control_rst,
  output logic core_hold,
  output logic core_rst,
  output logic rate_rst,
  output logic fifo_rate_rst,
  output logic rate_busy
);

  // Core cycles from the last ready a lane may give to the last word that
  // ready can bring into its transmit FIFO. The ready passes three registers
  // in the top, the controller answers in the cycle it sees it, and the word
  // passes four data registers on a reversed lane that crosses a quad
  // boundary and the FIFO's input register: a ready in cycle s brings a word
  // that is written at the end of s+8. Ready is low from the first cycle of
  // the drain, so the core side may enter reset after nine drain cycles.
  localparam int DRAIN_CYCLES = 9;

  typedef enum logic [1:0] {
    RUN   = 2'd0,
    DRAIN = 2'd1,
    RESET = 2'd2
  } state_t;

  state_t     state;
  logic [3:0] drain_count;
  logic       core_reset_request;
  logic       pma_seen_n;
  logic       pma_request;
  logic       pma_pending;
  logic       hold;
  logic       rate_release;
  logic       rate_rst_n;
  logic       fifo_rate_rst_n;
  logic       rate_out_seen;

  // Register the core reset on entry
  always_ff @(posedge clk_core) begin
    core_reset_request <= !core_rst_n;
  end

  // Bring rst_pma_n onto clk_core through a plain synchronizer, so that it
  // asserts nothing on clk_core before an edge has sampled it
  hankora_sync u_sync_pma_reset (
    .clk (clk_core),
    .d   (rst_pma_n),
    .q   (pma_seen_n)
  );

  assign pma_request = !pma_seen_n && !scan_mode;

  // Stay in reset while a request lasts or the switch runs
  assign hold = core_reset_request || pma_request || pma_pending || !switch_done;

  // Drain, then reset the core side, then release both sides in turn.
  // A PHY reset or a rate change first closes ready and stops the receive
  // reads, and lets the words already accepted land. A core reset acts at
  // once, because the top's own ports are then in reset. A rate change shows
  // as the switch leaving RUN.
  always_ff @(posedge clk_core) begin
    if (core_reset_request) begin
      state        <= RESET;
      drain_count  <= '0;
      pma_pending  <= 1'b0;
      rate_release <= 1'b0;
    end else begin
      case (state)
        RUN: begin
          drain_count <= '0;
          if (pma_request || !switch_done) begin
            state <= DRAIN;
          end
          if (pma_request) begin
            pma_pending <= 1'b1;
          end
        end

        // Take the rate side into reset on the way in, whatever the cause
        DRAIN: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == 4'(DRAIN_CYCLES - 1)) begin
            state <= RESET;
            rate_release <= 1'b0;
          end
          if (pma_request) begin
            pma_pending <= 1'b1;
          end
        end

        // The rate side is let go only once it has been seen in reset, and
        // the core side only once the rate side has been seen out again
        RESET: begin
          if (pma_pending && !pma_request) begin
            pma_pending <= 1'b0;
          end
          if (pma_request) begin
            pma_pending <= 1'b1;
          end
          if (hold) begin
            rate_release <= 1'b0;
          end else if (!rate_out_seen) begin
            rate_release <= 1'b1;
          end else if (rate_release) begin
            state <= RUN;
          end
        end

        default: begin
          state <= RESET;
        end
      endcase
    end
  end

  assign core_hold = (state == DRAIN);
  assign core_rst = (state == RESET) || core_reset_request;
  assign raise_allow = (state == RESET);

  // Reset the rate control once the core side is in reset. rst_pma_n holds
  // it for at least one cycle there even when the pin has already risen.
  assign control_rst = core_reset_request || ((state == RESET) && pma_pending);

  // Rate side synchronizers. rst_pma_n enters the rate logic directly, but
  // not the FIFO pointers, which are reset only while the core side is in
  // reset and so never change under a clk_core reader.
  hankora_reset_sync u_rst_rate (
    .clk       (rate_clk),
    .rst_n_in  (rst_pma_n && rate_release),
    .scan_mode (scan_mode),
    .rst_n_out (rate_rst_n)
  );

  hankora_reset_sync u_rst_rate_fifo (
    .clk       (rate_clk),
    .rst_n_in  (rate_release),
    .scan_mode (scan_mode),
    .rst_n_out (fifo_rate_rst_n)
  );

  assign rate_rst = !rate_rst_n;
  assign fifo_rate_rst = !fifo_rate_rst_n;

  // Watch the FIFO pointer reset from clk_core
  hankora_sync u_sync_rate_reset (
    .clk (clk_core),
    .d   (fifo_rate_rst_n),
    .q   (rate_out_seen)
  );

  // Busy from the first drain cycle until the core side is out
  always_ff @(posedge clk_core) begin
    rate_busy <= (state != RUN) || core_reset_request;
  end

endmodule
