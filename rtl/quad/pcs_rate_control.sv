// Rate switch sequencer

module pcs_rate_control (
  input  logic clk,
  input  logic rst,
  input  logic rate_kr,
  input  logic raise_allow,
  input  logic pcie_enable_sync,
  input  logic kr_enable_sync,
  output logic pcie_enable,
  output logic kr_enable,
  output logic rate_is_kr,
  output logic switch_done
);

  typedef enum logic [1:0] {
    DROP  = 2'd0,
    RAISE = 2'd1,
    RUN   = 2'd2
  } state_t;

  state_t     state;
  logic       pcie_seen;
  logic       kr_seen;
  logic [2:0] settle_count;

  // Leg enables as seen on clk_core
  hankora_sync #(
    .WIDTH (2)
  ) u_sync_leg_enable (
    .clk (clk),
    .d   ({kr_enable_sync, pcie_enable_sync}),
    .q   ({kr_seen, pcie_seen})
  );

  // Switch sequence. Both legs must be seen low for eight cycles (5.9 ns)
  // before a leg is raised. A reset may drop an enable before it was seen
  // high, and that edge can still be in a PHY-side synchronizer for up to two
  // pma_kr periods (3.1 ns), so seeing it low once would not prove the leg off.
  // The new leg also waits until the quad's clk_core side is in reset, so
  // that the rate changes only while nothing on clk_core uses the rate side.
  // The old leg may stop before that, which only freezes the rate side.
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= DROP;
      pcie_enable  <= 1'b0;
      kr_enable    <= 1'b0;
      rate_is_kr   <= 1'b0;
      settle_count <= '0;
    end else begin
      case (state)
        DROP: begin
          if (pcie_seen || kr_seen) begin
            settle_count <= '0;
          end else if (settle_count != 3'd7) begin
            settle_count <= settle_count + 3'd1;
          end else if (raise_allow) begin
            state       <= RAISE;
            rate_is_kr  <= rate_kr;
            pcie_enable <= !rate_kr;
            kr_enable   <= rate_kr;
          end
        end

        // Finish raising even if the rate changes again, so that every enable
        // is seen high before it is dropped
        RAISE: begin
          if ((pcie_enable && pcie_seen) || (kr_enable && kr_seen)) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (rate_kr != rate_is_kr) begin
            state        <= DROP;
            pcie_enable  <= 1'b0;
            kr_enable    <= 1'b0;
            settle_count <= '0;
          end
        end

        default: begin
          state <= DROP;
        end
      endcase
    end
  end

  assign switch_done = (state == RUN) && (rate_kr == rate_is_kr);

endmodule
