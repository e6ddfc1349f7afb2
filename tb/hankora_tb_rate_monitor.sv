// Rate clock monitor

module hankora_tb_rate_monitor #(
  parameter int QUAD = 0
) (
  input  logic        armed,
  input  logic        rate_clk,
  input  logic        pcie_leg,
  input  logic        kr_leg,
  input  logic        rst_core_n,
  input  logic        clk_cfg,
  input  logic [11:0] awaddr,
  input  logic        awvalid,
  input  logic        awready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        wvalid,
  input  logic        wready
);

  import hankora_tb_pkg::*;

  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam real KR_PERIOD = 1.5515;
  localparam int PULSE_LIMIT_PS = 500;
  localparam real SWITCH_LIMIT_CYCLES = 100.0;
  localparam int SETTLE_EDGES = 8;

  // Errors that this monitor reported
  int          reported = 0;

  function automatic void fail(string message, string kind);
    reported++;
    report_error(message, kind);
  endfunction

  // Pulses at the switch output
  logic        known = 1'b0;
  logic        have_edge = 1'b0;
  realtime     last_edge = 0.0;
  int          edges = 0;
  int          shortest_high_ps = 0;
  int          shortest_low_ps = 0;
  realtime     shortest_high_at = 0.0;
  realtime     shortest_low_at = 0.0;

  // Pulses from each CONTROL write until eight edges after its switch
  logic        near_switch = 1'b0;
  int          near_edges_left = 0;
  int          near_high_ps = 0;
  int          near_low_ps = 0;

  // Switches, each from the CONTROL write that changes this quad's rate
  logic        requested_kr = 1'b0;
  logic        switching = 1'b0;
  logic        target_kr = 1'b0;
  realtime     written_at = 0.0;
  int          switches = 0;
  real         slowest_cycles = 0.0;

  // Start from the level at arming, so that the first pulse counted is whole
  always @(posedge armed) begin
    known = !$isunknown(rate_clk);
    have_edge = 1'b0;
  end

  always @(rate_clk) begin
    int width;
    if (armed) begin
      if ($isunknown(rate_clk)) begin
        if (known) begin
          fail($sformatf("quad %0d: rate clock unknown at the switch output", QUAD), "rate clock");
        end
        known = 1'b0;
        have_edge = 1'b0;
      end else if (!known) begin
        known = 1'b1;
      end else begin
        if (have_edge) begin
          width = int'(($realtime - last_edge) * 1000.0);
          check_pulse(width, !rate_clk);
        end
        have_edge = 1'b1;
        last_edge = $realtime;
        edges++;
        if (near_switch && near_edges_left > 0) begin
          near_edges_left--;
          near_switch = near_edges_left > 0;
        end
      end
    end
  end

  // Judge rising edges once the leg inputs have settled, since without
  // delays they change in the same time step as the output
  always @(posedge rate_clk) begin
    if (armed && rate_clk === 1'b1) begin
      #0;
      check_new_rate();
    end
  end

  function automatic void check_pulse(int width, logic level);
    if (level && (shortest_high_ps == 0 || width < shortest_high_ps)) begin
      shortest_high_ps = width;
      shortest_high_at = $realtime;
    end
    if (!level && (shortest_low_ps == 0 || width < shortest_low_ps)) begin
      shortest_low_ps = width;
      shortest_low_at = $realtime;
    end
    if (near_switch && level && (near_high_ps == 0 || width < near_high_ps)) begin
      near_high_ps = width;
    end
    if (near_switch && !level && (near_low_ps == 0 || width < near_low_ps)) begin
      near_low_ps = width;
    end
    if (width < PULSE_LIMIT_PS) begin
      fail($sformatf("quad %0d: rate clock %s pulse of %0d ps ending at %0.3f ns, limit %0d ps", QUAD,
                     level ? "high" : "low", width, $realtime, PULSE_LIMIT_PS), "rate clock pulse");
    end
  endfunction

  // A rising edge from the new leg alone ends the switch
  function automatic void check_new_rate();
    real cycles;
    if (!switching) begin
      return;
    end
    if ((target_kr && kr_leg === 1'b1 && pcie_leg === 1'b0) ||
        (!target_kr && pcie_leg === 1'b1 && kr_leg === 1'b0)) begin
      switching = 1'b0;
      near_edges_left = SETTLE_EDGES;
      switches++;
      cycles = ($realtime - written_at) / KR_PERIOD;
      if (cycles > slowest_cycles) begin
        slowest_cycles = cycles;
      end
      $display("%0.3f ns: quad %0d: first %s edge of the rate clock %0.3f ns after the CONTROL write (%0.1f pma_kr cycles)",
               $realtime, QUAD, target_kr ? "KR" : "PCIe", $realtime - written_at, cycles);
      if (cycles > SWITCH_LIMIT_CYCLES) begin
        fail($sformatf("quad %0d: switch to %s took %0.1f pma_kr cycles, limit %0.0f", QUAD,
                       target_kr ? "KR" : "PCIe", cycles, SWITCH_LIMIT_CYCLES), "rate switch time");
      end
    end
  endfunction

  // Find the clk_cfg edge that takes both halves of a CONTROL write
  logic        address_taken = 1'b0;
  logic        data_taken = 1'b0;
  logic        to_control = 1'b0;
  logic [31:0] data_held = '0;
  logic [3:0]  strobes_held = '0;

  always @(posedge clk_cfg) begin
    logic new_kr;
    if (rst_core_n !== 1'b1) begin
      address_taken = 1'b0;
      data_taken = 1'b0;
      requested_kr = 1'b0;
    end else begin
      if (awvalid === 1'b1 && awready === 1'b1) begin
        address_taken = 1'b1;
        to_control = (awaddr == ADDR_CONTROL);
      end
      if (wvalid === 1'b1 && wready === 1'b1) begin
        data_taken = 1'b1;
        data_held = wdata;
        strobes_held = wstrb;
      end
      if (address_taken && data_taken) begin
        address_taken = 1'b0;
        data_taken = 1'b0;
        new_kr = strobes_held[0] ? data_held[QUAD] : requested_kr;
        if (to_control && new_kr != requested_kr) begin
          if (armed && switching) begin
            fail($sformatf("quad %0d: CONTROL changed the rate again before the switch to %s ended", QUAD,
                           target_kr ? "KR" : "PCIe"), "rate switch time");
          end
          requested_kr = new_kr;
          switching = armed;
          near_switch = armed;
          near_edges_left = 0;
          target_kr = new_kr;
          written_at = $realtime;
        end
      end
    end
  end

  // Report the figures of the run, and fail a switch that never ended
  function automatic void report();
    $display("quad %0d: rate clock shortest high %0d ps at %0.3f ns, shortest low %0d ps at %0.3f ns, %0d edges",
             QUAD, shortest_high_ps, shortest_high_at, shortest_low_ps, shortest_low_at, edges);
    if (edges < 2) begin
      fail($sformatf("quad %0d: the rate clock never ran while the monitor was armed", QUAD), "rate clock");
    end
    if (switches > 0) begin
      $display("quad %0d: %0d switches, the slowest %0.1f pma_kr cycles (limit %0.0f), shortest high %0d ps and low %0d ps from each write to %0d edges after its switch",
               QUAD, switches, slowest_cycles, SWITCH_LIMIT_CYCLES, near_high_ps, near_low_ps, SETTLE_EDGES);
    end
    if (switching) begin
      fail($sformatf("quad %0d: the switch to %s written at %0.3f ns never reached the rate clock", QUAD,
                     target_kr ? "KR" : "PCIe", written_at), "rate switch time");
    end
  endfunction

endmodule
