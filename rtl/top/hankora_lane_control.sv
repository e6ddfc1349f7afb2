// Lane clear and transmit start

module hankora_lane_control #(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst,

  // configuration, from clk_cfg registers
  input  logic [2:0]                bifurcation,
  input  logic [3:0]                reverse,

  // quad status, from the first row
  input  logic [3:0]                rate_is_kr,
  input  logic [3:0]                rate_busy,
  input  logic [4*LANES-1:0]        block_lock,

  // words taken by the quads, by physical lane
  input  logic [4*LANES-1:0]        tx_quad_valid,

  output logic [4*LANES-1:0]        lane_clear,
  output logic [4*LANES-1:0][1:0]   steer_select,
  output logic [4*LANES-1:0]        kr_mode,
  output logic [4*LANES-1:0][2:0]   rx_seed_index,
  output logic [4*LANES-1:0][2:0]   tx_seed_index,
  output logic [4*LANES-1:0][1:0]   lane_link,
  output logic [3:0]                link_active,
  output logic [3:0]                link_locked,
  output logic [4*LANES-1:0]        tx_enable,
  output logic [4*LANES-1:0]        tx_kr_mode
);

  localparam int LANE_COUNT = 4 * LANES;

  // Shortest lane clear. A quad lane stops its ready five cycles after the
  // first cycle of a clear (a flush pulse, the quad's input register and
  // the two cycles that tell a pulse from a start), and that ready passes the
  // first row before the steering register. A clear of six cycles therefore
  // meets every ready that the quad gave before it was stopped.
  localparam int CLEAR_CYCLES = 6;

  logic [2:0]      bifurcation_q;
  logic [3:0]      reverse_q;
  logic            config_change;
  logic [3:0][1:0] link_start;
  logic [3:0][1:0] link_span;
  logic [3:0]      link_busy;
  logic [3:0]      quad_clear;
  logic [3:0][2:0] clear_count;
  logic [3:0]      quad_locked;
  logic [3:0]      link_lock_next;
  logic [LANE_COUNT-1:0] lane_full;
  logic [3:0]      link_written;
  logic [3:0]      link_ready;

  // capture configuration on clk_core
  assign config_change = (bifurcation != bifurcation_q) || (reverse != reverse_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      bifurcation_q <= 3'd0;
      reverse_q <= 4'd0;
    end else begin
      bifurcation_q <= bifurcation;
      reverse_q <= reverse;
    end
  end

  // decode links per quad (span 0, 1, 2: one, two, four quads)
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      case (bifurcation_q)
        3'd0: link_span[q] = 2'd2;
        3'd1: link_span[q] = 2'd1;
        3'd2: link_span[q] = (q < 2) ? 2'd1 : 2'd0;
        3'd3: link_span[q] = (q < 2) ? 2'd0 : 2'd1;
        default: link_span[q] = 2'd0;
      endcase
      case (link_span[q])
        2'd2: link_start[q] = 2'd0;
        2'd1: link_start[q] = 2'(q & 2);
        default: link_start[q] = 2'(q);
      endcase
    end
  end

  // clear a quad with its link, and every PCIe quad on a configuration change
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      link_busy[q] = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (link_start[other] == link_start[q]) begin
          link_busy[q] = link_busy[q] | rate_busy[other];
        end
      end
      quad_clear[q] = link_busy[q] | (config_change && !rate_is_kr[q]) | (clear_count[q] != 3'd0);
    end
  end

  // stretch every clear to its shortest length
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (rst) begin
        clear_count[q] <= 3'd0;
      end else if (link_busy[q] || (config_change && !rate_is_kr[q])) begin
        clear_count[q] <= 3'(CLEAR_CYCLES - 1);
      end else if (clear_count[q] != 3'd0) begin
        clear_count[q] <= clear_count[q] - 3'd1;
      end
    end
  end

  // register lane settings in the lane columns
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    localparam int QUAD = lane / LANES;

    logic [1:0] start;
    logic [1:0] span;
    logic       reversed;
    logic [2:0] first_lane;
    logic [2:0] last_lane;
    logic [2:0] position;
    logic [2:0] mirror_position;
    logic [1:0] written;
    logic       clear_q;
    logic       clear_last;
    logic       enable_q;
    logic       enable_next;
    logic       tx_enable_q;

    assign start = link_start[QUAD];
    assign span = link_span[QUAD];
    assign reversed = reverse_q[start] && !rate_is_kr[QUAD];
    // Seeds repeat every eight lanes, so three bits of each lane number do.
    assign first_lane = 3'(LANES * int'(start));
    assign last_lane = first_lane + 3'((LANES << span) - 1);
    assign position = 3'(lane) - first_lane;
    assign mirror_position = last_lane - 3'(lane);

    always_ff @(posedge clk) begin
      if (rst) begin
        clear_q <= 1'b1;
        steer_select[lane] <= 2'd0;
        kr_mode[lane] <= 1'b0;
        tx_kr_mode[lane] <= 1'b0;
        rx_seed_index[lane] <= 3'd0;
        tx_seed_index[lane] <= 3'd0;
        lane_link[lane] <= 2'd0;
      end else begin
        clear_q <= quad_clear[QUAD];
        steer_select[lane] <= reversed ? span + 2'd1 : 2'd0;
        kr_mode[lane] <= rate_is_kr[QUAD] && span == 2'd0;
        tx_kr_mode[lane] <= rate_is_kr[QUAD];
        rx_seed_index[lane] <= position;
        tx_seed_index[lane] <= reversed ? mirror_position : position;
        lane_link[lane] <= start;
      end
    end

    assign lane_clear[lane] = clear_q;

    // Count the first two words that the quad takes after a clear. At PCIe
    // rate the port drops every word before the first block start, so these
    // are always one whole block.
    always_ff @(posedge clk) begin
      if (rst || clear_q) begin
        written <= 2'd0;
      end else if (tx_quad_valid[lane] && !written[1]) begin
        written <= written + 2'd1;
      end
    end

    // Start transmit per lane at KR, per link at PCIe. A clear stops a
    // started lane by dropping tx_enable, and one that has not started by
    // a single-cycle pulse of it, which the quad tells from a start.
    assign enable_next = !clear_q && (enable_q || rate_is_kr[QUAD] || link_ready[lane_link[lane]]);

    always_ff @(posedge clk) begin
      if (rst) begin
        clear_last <= 1'b1;
        enable_q <= 1'b0;
        tx_enable_q <= 1'b0;
      end else begin
        clear_last <= clear_q;
        enable_q <= enable_next;
        tx_enable_q <= enable_next || (clear_q && !clear_last && !enable_q);
      end
    end

    assign tx_enable[lane] = tx_enable_q;
    assign lane_full[lane] = written[1];
  end

  // A link has a whole block on every lane. The decision is registered once
  // more, because the words must be seen by the quads' rate clocks before
  // the start: the start reaches a lane's first block decision at least four
  // core cycles after the write pointer of its second word, more than the
  // two PHY cycles that its synchronizer needs.
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      link_written[link] = 1'b1;
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (lane_link[lane] == 2'(link) && !lane_full[lane]) begin
          link_written[link] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_ready <= 4'd0;
    end else begin
      link_ready <= link_written;
    end
  end

  // a link has block lock on every lane
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quad_locked[q] = &block_lock[LANES*q +: LANES];
    end
    for (int link = 0; link < 4; link++) begin
      link_lock_next[link] = 1'b1;
      for (int q = 0; q < 4; q++) begin
        if (link_start[q] == 2'(link) && !quad_locked[q]) begin
          link_lock_next[link] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_locked <= 4'd0;
    end else begin
      link_locked <= link_lock_next;
    end
  end

  // links that run deskew
  always_ff @(posedge clk) begin
    if (rst) begin
      link_active <= 4'd0;
    end else begin
      for (int link = 0; link < 4; link++) begin
        link_active[link] <= link_start[link] == 2'(link) && !(rate_is_kr[link] && link_span[link] == 2'd0);
      end
    end
  end

endmodule
