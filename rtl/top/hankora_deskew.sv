// Link deskew control

module hankora_deskew #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [4*LANES-1:0]      lane_clear,
  input  logic [4*LANES-1:0][1:0] lane_link,
  input  logic [3:0]              link_active,
  input  logic [3:0]              link_locked,

  // words entering the rings, by logical lane
  input  logic [4*LANES-1:0]      write_valid,
  input  logic [4*LANES-1:0]      write_eieos,

  // ring heads, by logical lane
  input  logic [4*LANES-1:0]      head_valid,
  input  logic [4*LANES-1:0]      head_skp,
  input  logic [4*LANES-1:0]      overflow,
  output logic [4*LANES-1:0]      pop,
  output logic [4*LANES-1:0]      drop,

  output logic [3:0]              link_deskewed
);

  localparam int LANE_COUNT = 4 * LANES;

  // Cycles after the link is locked in which a lane may still take a newer
  // EIEOS as its start. They must cover the skew between lanes and the
  // difference between the lock and data latencies, and stay short of the
  // time between two EIEOSs less that skew (see the specification).
  localparam int SETTLE_CYCLES = 40;

  // Words a lane may hold from its EIEOS before it gives that EIEOS up, well
  // short of the 128 that fill its ring
  localparam int PARK_LIMIT = 112;

  logic [LANE_COUNT-1:0]      head_valid_q;
  logic [LANE_COUNT-1:0]      head_skp_q;
  logic [LANE_COUNT-1:0]      overflow_q;
  logic [LANE_COUNT-1:0]      head_valid_held;
  logic [LANE_COUNT-1:0]      head_skp_held;
  logic [LANE_COUNT-1:0]      parked;
  logic [LANE_COUNT-1:0]      flushing;
  logic [3:0][LANE_COUNT-1:0] member;
  logic [3:0]                 link_clear;
  logic [3:0]                 link_overflow;
  logic [3:0]                 all_valid;
  logic [3:0]                 all_skp;
  logic [3:0]                 any_skp;
  logic [3:0]                 any_data;
  logic [3:0]                 any_parked;
  logic [3:0]                 all_parked;
  logic [3:0]                 any_flushing;
  logic [3:0]                 link_go;
  logic [3:0]                 link_pop;
  logic [3:0]                 link_drop_data;
  logic [3:0]                 any_parked_q;
  logic [3:0]                 all_parked_q;
  logic [3:0]                 any_flushing_q;
  logic [3:0]                 settling;
  logic [3:0][5:0]            settle_count;
  logic [3:0]                 aligned;
  logic [3:0]                 restart;
  logic [3:0][1:0]            restart_wait;
  logic [3:0]                 pop_q;
  logic [3:0]                 drop_data_q;
  logic [3:0]                 action_1;
  logic [3:0]                 action_2;
  logic [3:0]                 action_3;

  // Sample the ring heads at the lane end, and keep the sample one cycle
  // more for the lane's own part of the decision
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= '0;
      head_skp_q <= '0;
      overflow_q <= '0;
      head_valid_held <= '0;
      head_skp_held <= '0;
    end else begin
      head_valid_q <= head_valid & ~lane_clear;
      head_skp_q <= head_skp & head_valid & ~lane_clear;
      overflow_q <= overflow & ~lane_clear;
      head_valid_held <= head_valid_q;
      head_skp_held <= head_skp_q;
    end
  end

  // Gather the lanes per link, in the centre
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      link_clear[link] = lane_clear[LANES * link];
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        member[link][lane] = link_active[link] && lane_link[lane] == 2'(link);
      end
      all_valid[link] = &(head_valid_q | ~member[link]);
      all_skp[link] = &(head_skp_q | ~member[link]);
      any_skp[link] = |(head_skp_q & member[link]);
      any_data[link] = |(head_valid_q & ~head_skp_q & member[link]);
      any_parked[link] = |(parked & member[link]);
      all_parked[link] = &(parked | ~member[link]);
      any_flushing[link] = |(flushing & member[link]);
      link_overflow[link] = |(overflow_q & member[link]);
    end
  end

  // Find a common start. Until the link is aligned, each lane drops every
  // word except the newest EIEOS and what follows it. The settle time starts
  // once the link is locked and a lane holds an EIEOS. If every lane holds
  // one when it ends, the link is aligned, and pairs SKPs once every lane
  // has dropped the words before its EIEOS. If a lane holds none, the lanes
  // start over, and the next settle time waits until they have let their
  // EIEOSs go.
  always_ff @(posedge clk) begin
    for (int link = 0; link < 4; link++) begin
      if (rst) begin
        any_parked_q[link] <= 1'b0;
        all_parked_q[link] <= 1'b0;
        any_flushing_q[link] <= 1'b0;
      end else begin
        any_parked_q[link] <= any_parked[link];
        all_parked_q[link] <= all_parked[link];
        any_flushing_q[link] <= any_flushing[link];
      end
      if (rst || link_clear[link] || !link_active[link] || !link_locked[link]) begin
        settling[link] <= 1'b0;
        settle_count[link] <= '0;
        aligned[link] <= 1'b0;
        restart[link] <= 1'b0;
        restart_wait[link] <= 2'd0;
      end else begin
        restart[link] <= 1'b0;
        if (restart_wait[link] != 2'd0) begin
          restart_wait[link] <= restart_wait[link] - 2'd1;
        end
        if (!aligned[link] && !settling[link] && any_parked_q[link] && restart_wait[link] == 2'd0) begin
          settling[link] <= 1'b1;
          settle_count[link] <= '0;
        end else if (settling[link]) begin
          settle_count[link] <= settle_count[link] + 6'd1;
          if (settle_count[link] == 6'(SETTLE_CYCLES - 1)) begin
            settling[link] <= 1'b0;
            if (all_parked_q[link]) begin
              aligned[link] <= 1'b1;
            end else begin
              restart[link] <= 1'b1;
              restart_wait[link] <= 2'd3;
            end
          end
        end
      end
    end
  end

  // Pair SKPs once aligned, in the centre
  // A pop or drop reaches the lanes two cycles after the heads it was
  // decided from, and the heads show it two cycles later, so a link acts at
  // most every fourth cycle.
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      link_go[link] = aligned[link] && !link_clear[link] && !link_overflow[link] && !any_flushing_q[link]
                      && !action_1[link] && !action_2[link] && !action_3[link];
      if (link_deskewed[link]) begin
        link_pop[link] = link_go[link] && all_valid[link] && (all_skp[link] || !any_skp[link]);
        link_drop_data[link] = link_go[link] && !link_pop[link] && all_valid[link] && any_data[link];
      end else begin
        link_pop[link] = link_go[link] && all_skp[link];
        link_drop_data[link] = link_go[link] && !link_pop[link] && any_data[link];
      end
    end
  end

  // The heads are stale for three cycles after the link is aligned and after
  // the lanes have dropped the words before their EIEOS
  always_ff @(posedge clk) begin
    if (rst) begin
      pop_q <= 4'd0;
      drop_data_q <= 4'd0;
      action_1 <= 4'd0;
      action_2 <= 4'd0;
      action_3 <= 4'd0;
    end else begin
      pop_q <= link_pop;
      drop_data_q <= link_drop_data;
      action_1 <= link_pop | link_drop_data | ~aligned | any_flushing_q;
      action_2 <= action_1;
      action_3 <= action_2;
    end
  end

  // Lane end. Until its link is aligned a lane drops every word, unless it
  // holds the newest EIEOS. Dropping every cycle keeps the ring empty, so an
  // EIEOS that arrives is the only word in it, and from then on the lane
  // counts its words. A newer EIEOS drops all that it counted. Once the link
  // is aligned, the lane copies the centre's decision, and a drop takes only
  // the head that the decision saw, which is still the head, because
  // nothing but a pop or drop takes a word from a ring.
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    logic       parking;
    logic       parking_next;
    logic       restart_q;
    logic       active;
    logic       write_q;
    logic       eieos_q;
    logic       drop_q;
    logic [6:0] words;
    logic [6:0] flush;
    logic       parked_next;
    logic [6:0] words_next;
    logic [6:0] flush_next;
    logic       take;

    // Register the words entering the ring, one cycle behind the ring. An
    // EIEOS is the ring's head in the cycle it is seen here, so the drop of
    // that cycle is withheld.
    always_ff @(posedge clk) begin
      write_q <= write_valid[lane];
      eieos_q <= write_eieos[lane];
    end

    assign drop[lane] = drop_q && !(parking && eieos_q);
    assign take = drop[lane];
    assign active = link_active[lane_link[lane]];
    assign parking_next = !aligned[lane_link[lane]];

    always_comb begin
      parked_next = parked[lane];
      words_next = words;
      flush_next = flush;
      if (restart_q) begin
        parked_next = 1'b0;
        words_next = '0;
        flush_next = '0;
      end else if (!parking) begin
        parked_next = 1'b0;
        words_next = '0;
        flush_next = flush - 7'(take && flush != '0);
      end else if (eieos_q) begin
        parked_next = 1'b1;
        words_next = parked[lane] ? words + 7'd1 : 7'd1;
        flush_next = parked[lane] ? words : 7'd0;
      end else if (parked[lane] && words >= 7'(PARK_LIMIT)) begin
        parked_next = 1'b0;
        words_next = '0;
        flush_next = '0;
      end else if (parked[lane]) begin
        words_next = words + 7'(write_q) - 7'(take);
        flush_next = flush - 7'(take);
      end
    end

    always_ff @(posedge clk) begin
      if (rst || lane_clear[lane]) begin
        parking <= 1'b1;
        restart_q <= 1'b0;
        parked[lane] <= 1'b0;
        words <= '0;
        flush <= '0;
        pop[lane] <= 1'b0;
        drop_q <= 1'b0;
      end else begin
        parking <= parking_next;
        restart_q <= restart[lane_link[lane]];
        parked[lane] <= parked_next;
        words <= words_next;
        flush <= flush_next;
        if (parking_next) begin
          pop[lane] <= 1'b0;
          drop_q <= active && (!parked_next || flush_next != '0);
        end else if (flush_next != '0) begin
          pop[lane] <= 1'b0;
          drop_q <= active;
        end else begin
          pop[lane] <= active && pop_q[lane_link[lane]];
          drop_q <= active && head_valid_held[lane] && drop_data_q[lane_link[lane]] && !head_skp_held[lane];
        end
      end
    end

    assign flushing[lane] = (flush != '0);
  end

  // deskewed from the first SKP until a clear, an overflow or a loss of lock
  always_ff @(posedge clk) begin
    for (int link = 0; link < 4; link++) begin
      if (rst || link_clear[link] || !link_active[link] || link_overflow[link] || !aligned[link]) begin
        link_deskewed[link] <= 1'b0;
      end else if (link_pop[link]) begin
        link_deskewed[link] <= 1'b1;
      end
    end
  end

endmodule
