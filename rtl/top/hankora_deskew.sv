// Link deskew control

module hankora_deskew #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [4*LANES-1:0]      lane_clear,
  input  logic [4*LANES-1:0][1:0] lane_link,
  input  logic [3:0]              link_active,

  // ring heads, by logical lane
  input  logic [4*LANES-1:0]      head_valid,
  input  logic [4*LANES-1:0]      head_skp,
  input  logic [4*LANES-1:0]      overflow,
  output logic [4*LANES-1:0]      pop,
  output logic [4*LANES-1:0]      drop,

  output logic [3:0]              link_deskewed
);

  localparam int LANE_COUNT = 4 * LANES;

  logic [LANE_COUNT-1:0]      head_valid_q;
  logic [LANE_COUNT-1:0]      head_skp_q;
  logic [LANE_COUNT-1:0]      overflow_q;
  logic [3:0][LANE_COUNT-1:0] member;
  logic [3:0]                 link_clear;
  logic [3:0]                 link_overflow;
  logic [3:0]                 all_valid;
  logic [3:0]                 all_skp;
  logic [3:0]                 any_skp;
  logic [3:0]                 link_go;
  logic [3:0]                 link_pop;
  logic [3:0][LANE_COUNT-1:0] link_drop;
  logic [3:0]                 action_now;
  logic [3:0]                 action_last;
  logic [LANE_COUNT-1:0]      pop_next;
  logic [LANE_COUNT-1:0]      drop_next;

  // sample the ring heads at the lane end
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= '0;
      head_skp_q <= '0;
      overflow_q <= '0;
    end else begin
      head_valid_q <= head_valid & ~lane_clear;
      head_skp_q <= head_skp & head_valid & ~lane_clear;
      overflow_q <= overflow & ~lane_clear;
    end
  end

  // decide per link
  // A head reflects a pop one cycle after the pop, and the decision takes one
  // more cycle, so a link acts at most every third cycle.
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      link_clear[link] = lane_clear[LANES * link];
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        member[link][lane] = link_active[link] && lane_link[lane] == 2'(link);
      end
      all_valid[link] = &(head_valid_q | ~member[link]);
      all_skp[link] = &(head_skp_q | ~member[link]);
      any_skp[link] = |(head_skp_q & member[link]);
      link_overflow[link] = |(overflow_q & member[link]);
      link_go[link] = link_active[link] && !link_clear[link] && !link_overflow[link]
                      && !action_now[link] && !action_last[link];
      if (link_deskewed[link]) begin
        link_pop[link] = link_go[link] && all_valid[link] && (all_skp[link] || !any_skp[link]);
      end else begin
        link_pop[link] = link_go[link] && all_skp[link];
      end
      if (link_go[link] && !link_pop[link] && (!link_deskewed[link] || all_valid[link])) begin
        link_drop[link] = member[link] & head_valid_q & ~head_skp_q;
      end else begin
        link_drop[link] = '0;
      end
    end
  end

  // fan the decision out to the lanes
  always_comb begin
    pop_next = '0;
    drop_next = '0;
    for (int link = 0; link < 4; link++) begin
      pop_next = pop_next | (member[link] & {LANE_COUNT{link_pop[link]}});
      drop_next = drop_next | link_drop[link];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pop <= '0;
      drop <= '0;
      action_now <= 4'd0;
      action_last <= 4'd0;
    end else begin
      pop <= pop_next;
      drop <= drop_next;
      for (int link = 0; link < 4; link++) begin
        action_now[link] <= link_pop[link] || link_drop[link] != '0;
      end
      action_last <= action_now;
    end
  end

  // deskewed from the first SKP until a clear or an overflow
  always_ff @(posedge clk) begin
    for (int link = 0; link < 4; link++) begin
      if (rst || link_clear[link] || !link_active[link] || link_overflow[link]) begin
        link_deskewed[link] <= 1'b0;
      end else if (link_pop[link]) begin
        link_deskewed[link] <= 1'b1;
      end
    end
  end

endmodule
