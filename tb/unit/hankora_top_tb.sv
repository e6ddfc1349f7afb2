// Top-level unit testbench

`timescale 1ps/1ps

module hankora_top_tb;

  localparam int LANES = 4;
  localparam int LANE_COUNT = 4 * LANES;
  localparam int CORE_PERIOD = 740;

  int errors = 0;
  int cycle = 0;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(CORE_PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // harness without quads: lane control, steering, receive lanes, deskew

  logic [2:0]                  bifurcation = 3'd0;
  logic [3:0]                  reverse = 4'd0;
  logic [3:0]                  rate_is_kr = 4'd0;
  logic [3:0]                  rate_busy = 4'd0;
  logic [LANE_COUNT-1:0]       block_lock = '1;

  logic [LANE_COUNT-1:0]       lane_clear;
  logic [LANE_COUNT-1:0][1:0]  steer_select;
  logic [LANE_COUNT-1:0]       kr_mode;
  logic [LANE_COUNT-1:0][2:0]  rx_seed_index;
  logic [LANE_COUNT-1:0][2:0]  tx_seed_index;
  logic [LANE_COUNT-1:0][1:0]  lane_link;
  logic [3:0]                  link_active;
  logic [3:0]                  link_locked;
  logic [3:0]                  link_deskewed;
  logic [LANE_COUNT-1:0]       tx_enable;

  logic [LANE_COUNT-1:0]       first_valid = '0;
  logic [LANE_COUNT-1:0][63:0] first_data;
  logic [LANE_COUNT-1:0][1:0]  first_header;
  logic [LANE_COUNT-1:0]       first_start;
  logic [LANE_COUNT-1:0]       first_skp;
  logic [LANE_COUNT-1:0]       first_last = '0;
  logic [LANE_COUNT-1:0][31:0] first_syndrome = '0;

  logic [LANE_COUNT-1:0]       steer_valid;
  logic [LANE_COUNT-1:0][63:0] steer_data;
  logic [LANE_COUNT-1:0][1:0]  steer_header;
  logic [LANE_COUNT-1:0]       steer_start;
  logic [LANE_COUNT-1:0]       steer_skp;
  logic [LANE_COUNT-1:0]       steer_last;
  logic [LANE_COUNT-1:0][31:0] steer_syndrome;

  logic [LANE_COUNT-1:0]       port_valid = '0;
  logic [LANE_COUNT-1:0][63:0] port_data;
  logic [LANE_COUNT-1:0][1:0]  port_header;
  logic [LANE_COUNT-1:0]       port_start;
  logic [LANE_COUNT-1:0]       quad_ready = '0;
  logic [LANE_COUNT-1:0]       quad_ready_before = '0;
  logic [1:0][LANE_COUNT-1:0]  clear_history = '1;
  logic [LANE_COUNT-1:0]       steer_ready;
  logic [LANE_COUNT-1:0]       quad_valid;
  logic [LANE_COUNT-1:0][63:0] quad_data;
  logic [LANE_COUNT-1:0][1:0]  quad_header;
  logic [LANE_COUNT-1:0]       quad_start;

  logic [LANE_COUNT-1:0]       ring_eieos;
  logic [LANE_COUNT-1:0]       head_valid;
  logic [LANE_COUNT-1:0]       head_skp;
  logic [LANE_COUNT-1:0]       pop;
  logic [LANE_COUNT-1:0]       drop;
  logic [LANE_COUNT-1:0]       overflow;
  logic [LANE_COUNT-1:0]       out_valid;
  logic [LANE_COUNT-1:0][63:0] out_data;
  logic [LANE_COUNT-1:0][1:0]  out_header;
  logic [LANE_COUNT-1:0]       out_start;

  hankora_lane_control #(.LANES(LANES)) u_lane_control (
    .clk           (clk),
    .rst           (rst),
    .bifurcation   (bifurcation),
    .reverse       (reverse),
    .rate_is_kr    (rate_is_kr),
    .rate_busy     (rate_busy),
    .block_lock    (block_lock),
    .tx_quad_valid (quad_valid),
    .lane_clear    (lane_clear),
    .steer_select  (steer_select),
    .kr_mode       (kr_mode),
    .rx_seed_index (rx_seed_index),
    .tx_seed_index (tx_seed_index),
    .lane_link     (lane_link),
    .link_active   (link_active),
    .link_locked   (link_locked),
    .tx_enable     (tx_enable)
  );

  hankora_rx_steering #(.LANES(LANES)) u_rx_steering (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .steer_select (steer_select),
    .lane_clear   (lane_clear),
    .in_valid     (first_valid),
    .in_data      (first_data),
    .in_header    (first_header),
    .in_start     (first_start),
    .in_skp       (first_skp),
    .in_last      (first_last),
    .in_syndrome  (first_syndrome),
    .out_valid    (steer_valid),
    .out_data     (steer_data),
    .out_header   (steer_header),
    .out_start    (steer_start),
    .out_skp      (steer_skp),
    .out_last     (steer_last),
    .out_syndrome (steer_syndrome)
  );

  hankora_tx_steering #(.LANES(LANES)) u_tx_steering (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .steer_select (steer_select),
    .lane_clear   (lane_clear),
    .port_valid   (port_valid),
    .port_data    (port_data),
    .port_header  (port_header),
    .port_start   (port_start),
    .quad_ready   (quad_ready),
    .steer_ready  (steer_ready),
    .quad_valid   (quad_valid),
    .quad_data    (quad_data),
    .quad_header  (quad_header),
    .quad_start   (quad_start)
  );

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    logic corrected;
    logic uncorrectable;

    assign ring_eieos[lane] = steer_valid[lane] && steer_header[lane] == 2'b01 && steer_start[lane]
                           && !steer_skp[lane] && steer_data[lane] == 64'hFFFF_0000_FFFF_0000;

    hankora_rx_lane u_rx_lane (
      .clk               (clk),
      .rst               (rst),
      .clear             (lane_clear[lane]),
      .kr_mode           (kr_mode[lane]),
      .seed_index        (rx_seed_index[lane]),
      .scan_en           (1'b0),
      .in_valid          (steer_valid[lane]),
      .in_data           (steer_data[lane]),
      .in_header         (steer_header[lane]),
      .in_start          (steer_start[lane]),
      .in_skp            (steer_skp[lane]),
      .in_last           (steer_last[lane]),
      .in_syndrome       (steer_syndrome[lane]),
      .head_valid        (head_valid[lane]),
      .head_skp          (head_skp[lane]),
      .pop               (pop[lane]),
      .drop              (drop[lane]),
      .overflow          (overflow[lane]),
      .out_valid         (out_valid[lane]),
      .out_data          (out_data[lane]),
      .out_header        (out_header[lane]),
      .out_start         (out_start[lane]),
      .fec_corrected     (corrected),
      .fec_uncorrectable (uncorrectable)
    );
  end

  hankora_deskew #(.LANES(LANES)) u_deskew (
    .clk           (clk),
    .rst           (rst),
    .lane_clear    (lane_clear),
    .lane_link     (lane_link),
    .link_active   (link_active),
    .link_locked   (link_locked),
    .write_valid   (steer_valid),
    .write_eieos   (ring_eieos),
    .head_valid    (head_valid),
    .head_skp      (head_skp),
    .overflow      (overflow),
    .pop           (pop),
    .drop          (drop),
    .link_deskewed (link_deskewed)
  );

  // reference lane map

  function automatic int quads_in_link(input int code, input int quad);
    case (code)
      0: return 4;
      1: return 2;
      2: return (quad < 2) ? 2 : 1;
      3: return (quad < 2) ? 1 : 2;
      default: return 1;
    endcase
  endfunction

  function automatic int first_quad(input int code, input int quad);
    int span;
    span = quads_in_link(code, quad);
    return (quad / span) * span;
  endfunction

  // physical lane that logical lane carries, and the reverse, are the same map
  function automatic int source_lane(input int lane);
    int quad;
    int first;
    int width;
    quad = lane / LANES;
    if (rate_is_kr[quad]) begin
      return lane;
    end
    first = LANES * first_quad(bifurcation, quad);
    width = LANES * quads_in_link(bifurcation, quad);
    if (reverse[first_quad(bifurcation, quad)]) begin
      return 2 * first + width - 1 - lane;
    end
    return lane;
  endfunction

  function automatic bit crosses_quad(input int lane);
    return (source_lane(lane) / LANES) != (lane / LANES);
  endfunction

  // a reversed x16 lane crosses the middle of the band
  function automatic bit crosses_middle(input int lane);
    return (source_lane(lane) / (2 * LANES)) != (lane / (2 * LANES));
  endfunction

  // receive steering latency: one relay on an x8 leg and two on an x16 leg,
  // then the half word and the steering register
  function automatic int rx_latency(input int lane);
    if (crosses_middle(lane)) begin
      return 4;
    end
    return crosses_quad(lane) ? 3 : 1;
  endfunction

  // transmit steering latency: the quad boundary register, and before it the
  // relays and the half word of a crossing word
  function automatic int tx_latency(input int lane);
    if (crosses_middle(lane)) begin
      return 4;
    end
    return crosses_quad(lane) ? 3 : 1;
  endfunction

  function automatic int link_position(input int lane);
    return lane - LANES * first_quad(bifurcation, lane / LANES);
  endfunction

  // steering traffic and scoreboard

  typedef struct {
    logic [67:0] word;
    int          due;
  } expected_t;

  expected_t rx_expected [LANE_COUNT][$];
  expected_t tx_expected [LANE_COUNT][$];
  int        rx_last_sent [LANE_COUNT];
  int        tx_last_sent [LANE_COUNT];
  int        rx_checked = 0;
  int        tx_checked = 0;
  int        crossing_checked = 0;
  int        ready_checked = 0;
  bit        steering_traffic = 0;
  bit        drive_deskew = 0;
  bit        steering_check = 0;
  int        send_percent = 100;
  int        sequence_number = 0;

  // drive and check on the falling edge
  always @(negedge clk) begin
    if (steering_check) begin
      // receive steering register
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (rx_expected[lane].size() > 0 && rx_expected[lane][0].due == cycle) begin
          if (!steer_valid[lane]) begin
            fail($sformatf("rx lane %0d: word missing", lane));
          end else if ({steer_skp[lane], steer_start[lane], steer_header[lane], steer_data[lane]}
                       != rx_expected[lane][0].word) begin
            fail($sformatf("rx lane %0d: word %h, expected %h", lane,
                           {steer_skp[lane], steer_start[lane], steer_header[lane], steer_data[lane]},
                           rx_expected[lane][0].word));
          end else begin
            rx_checked++;
            if (crosses_quad(lane)) begin
              crossing_checked++;
            end
          end
          void'(rx_expected[lane].pop_front());
        end else if (steer_valid[lane]) begin
          fail($sformatf("rx lane %0d: unexpected word", lane));
        end
      end

      // quad boundary register
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (tx_expected[lane].size() > 0 && tx_expected[lane][0].due == cycle) begin
          if (!quad_valid[lane]) begin
            fail($sformatf("tx lane %0d: word missing", lane));
          end else if ({1'b0, quad_start[lane], quad_header[lane], quad_data[lane]}
                       != tx_expected[lane][0].word) begin
            fail($sformatf("tx lane %0d: word %h, expected %h", lane,
                           {quad_start[lane], quad_header[lane], quad_data[lane]},
                           tx_expected[lane][0].word));
          end else begin
            tx_checked++;
          end
          void'(tx_expected[lane].pop_front());
        end else if (quad_valid[lane]) begin
          fail($sformatf("tx lane %0d: unexpected word", lane));
        end
      end

      // Steered ready, one register after the first row, two on an x16 leg.
      // The x16 leg also sees the end of a clear one cycle later.
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (crosses_middle(lane) && clear_history[1][lane]) begin
          continue;
        end
        if (steer_ready[lane] != (crosses_middle(lane) ? quad_ready_before[source_lane(lane)]
                                                        : quad_ready[source_lane(lane)])) begin
          fail($sformatf("ready of logical lane %0d does not follow physical lane %0d",
                         lane, source_lane(lane)));
        end else begin
          ready_checked++;
        end
      end
    end

    // drive the first row and the port registers
    for (int lane = 0; lane < LANE_COUNT && !drive_deskew; lane++) begin
      first_valid[lane] = 1'b0;
      port_valid[lane] = 1'b0;
      if (steering_traffic) begin
        if (cycle - rx_last_sent[lane] >= 2 && $urandom_range(99) < send_percent) begin
          int target;
          logic [67:0] word;
          target = source_lane(lane);
          word = {$urandom, $urandom, $urandom};
          word[63:48] = 16'(sequence_number++);
          word[47:40] = 8'(lane);
          first_valid[lane] = 1'b1;
          {first_skp[lane], first_start[lane], first_header[lane], first_data[lane]} = word;
          rx_last_sent[lane] = cycle;
          rx_expected[target].push_back('{word, cycle + rx_latency(target)});
        end
        if (cycle - tx_last_sent[lane] >= 2 && $urandom_range(99) < send_percent) begin
          int target;
          logic [67:0] word;
          target = source_lane(lane);
          word = {$urandom, $urandom, $urandom};
          word[67] = 1'b0;
          word[63:48] = 16'(sequence_number++);
          word[47:40] = 8'(lane);
          port_valid[lane] = 1'b1;
          {port_start[lane], port_header[lane], port_data[lane]} = word[66:0];
          tx_last_sent[lane] = cycle;
          tx_expected[target].push_back('{word, cycle + tx_latency(target)});
        end
      end
    end
    quad_ready_before = quad_ready;
    quad_ready = LANE_COUNT'({$urandom, $urandom});
    clear_history = {clear_history[0], lane_clear};
  end

  // check the per-lane settings
  task automatic check_settings(input string label);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      int quad;
      int span;
      int expected_tx;
      quad = lane / LANES;
      span = quads_in_link(bifurcation, quad);
      if (rx_seed_index[lane] != 3'(link_position(lane))) begin
        fail($sformatf("%s: rx seed of lane %0d is %0d", label, lane, rx_seed_index[lane]));
      end
      expected_tx = link_position(source_lane(lane));
      if (tx_seed_index[lane] != 3'(expected_tx)) begin
        fail($sformatf("%s: tx seed of lane %0d is %0d, expected %0d", label, lane,
                       tx_seed_index[lane], expected_tx));
      end
      if (kr_mode[lane] != (rate_is_kr[quad] && span == 1)) begin
        fail($sformatf("%s: kr_mode of lane %0d", label, lane));
      end
    end
  endtask

  // run traffic in one configuration
  task automatic run_steering(input int code, input logic [3:0] reversal, input logic [3:0] kr,
                              input int percent, input int cycles);
    string label;
    label = $sformatf("code %0d reverse %b kr %b", code, reversal, kr);
    bifurcation = 3'(code);
    reverse = reversal;
    rate_is_kr = kr;
    repeat (8) @(negedge clk);
    if (lane_clear != '0) begin
      fail($sformatf("%s: lanes still cleared", label));
    end
    check_settings(label);
    send_percent = percent;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      rx_last_sent[lane] = cycle - $urandom_range(1, 2);
      tx_last_sent[lane] = cycle - $urandom_range(1, 2);
    end
    steering_check = 1;
    steering_traffic = 1;
    repeat (cycles) @(negedge clk);
    steering_traffic = 0;
    repeat (6) @(negedge clk);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (rx_expected[lane].size() != 0 || tx_expected[lane].size() != 0) begin
        fail($sformatf("%s: words left on lane %0d", label, lane));
      end
    end
    steering_check = 0;
  endtask

  // transmit start

  int written_since_clear [LANE_COUNT];
  logic [LANE_COUNT-1:0] clear_last = '1;
  bit start_check = 0;
  int enable_checked = 0;

  always @(negedge clk) begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (lane_clear[lane]) begin
        written_since_clear[lane] = 0;
      end else if (quad_valid[lane]) begin
        written_since_clear[lane]++;
      end
    end
    if (start_check && steering_check) begin
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        int quad;
        int first;
        int width;
        bit all_written;
        quad = lane / LANES;
        first = LANES * first_quad(bifurcation, quad);
        width = LANES * quads_in_link(bifurcation, quad);
        all_written = 1;
        for (int other = first; other < first + width; other++) begin
          if (tx_enable[other] != tx_enable[lane] && !rate_is_kr[quad]) begin
            fail($sformatf("tx_enable of lanes %0d and %0d differ in one link", lane, other));
          end
          if (written_since_clear[other] < 2) begin
            all_written = 0;
          end
        end
        if (!rate_is_kr[quad] && tx_enable[lane] && !all_written) begin
          fail($sformatf("tx_enable of lane %0d before every lane held a block", lane));
        end
        if (rate_is_kr[quad] && !lane_clear[lane] && !clear_last[lane] && !tx_enable[lane]) begin
          fail($sformatf("tx_enable of KR lane %0d low out of clear", lane));
        end
        if (tx_enable[lane]) begin
          enable_checked++;
        end
      end
    end
    clear_last = lane_clear;
  end

  // A clear lasts six cycles at least. In its second cycle tx_enable shows
  // a single-cycle pulse on a lane that had not started, and has dropped on
  // one that had, and it stays low to the end of the clear.
  int   clear_age [LANE_COUNT];
  logic [LANE_COUNT-1:0] enable_at_clear;
  bit   clear_watch = 0;
  int   flush_pulses = 0;
  int   enable_drops = 0;

  always @(negedge clk) begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (!clear_watch || rst) begin
        clear_age[lane] = -1;
      end else if (lane_clear[lane]) begin
        clear_age[lane]++;
        if (clear_age[lane] == 0) begin
          enable_at_clear[lane] = tx_enable[lane];
        end else if (clear_age[lane] == 1) begin
          if (tx_enable[lane] == enable_at_clear[lane]) begin
            fail($sformatf("lane %0d: tx_enable %b in the second cycle of a clear", lane, tx_enable[lane]));
          end else if (tx_enable[lane]) begin
            flush_pulses++;
          end else begin
            enable_drops++;
          end
        end else if (tx_enable[lane]) begin
          fail($sformatf("lane %0d: tx_enable high in cycle %0d of a clear", lane, clear_age[lane]));
        end
      end else begin
        if (clear_age[lane] >= 0 && clear_age[lane] < 5) begin
          fail($sformatf("lane %0d: clear of %0d cycles", lane, clear_age[lane] + 1));
        end
        clear_age[lane] = -1;
      end
    end
  end

  // deskew traffic

  logic [67:0] stream [LANE_COUNT][$];
  logic [67:0] link_expected [4][$];
  int          deskew_delivered [4];
  bit          deskew_check = 0;
  int          gap_min = 2;
  int          gap_max = 7;
  int          deskew_last_sent [LANE_COUNT];
  int          deskew_hold [LANE_COUNT];

  function automatic logic [67:0] block_word(input int lane, input int index);
    logic [67:0] word;
    word = '0;
    word[65:64] = 2'b01;
    word[66] = index[0] == 0;
    word[7:0] = 8'h55;
    word[47:40] = 8'(lane);
    word[63:48] = 16'(index);
    return word;
  endfunction

  function automatic logic [67:0] skp_word(input int length);
    logic [67:0] word;
    word = '0;
    word[67] = 1'b1;
    word[66] = 1'b1;
    word[65:64] = 2'b01;
    word[7:0] = 8'hAA;
    word[15:8] = 8'(length);
    word[39:16] = 24'h1234C0;
    return word;
  endfunction

  function automatic logic [67:0] eieos_word(input bit first);
    logic [67:0] word;
    word = '0;
    word[65:64] = 2'b01;
    word[66] = first;
    word[63:0] = 64'hFFFF_0000_FFFF_0000;
    return word;
  endfunction

  // append an EIEOS to some lanes of a link
  task automatic add_eieos(input int link, input int lanes, input int skip_lane);
    for (int lane = LANES * link; lane < LANES * link + lanes; lane++) begin
      if (lane != skip_lane) begin
        stream[lane].push_back(eieos_word(1'b1));
        stream[lane].push_back(eieos_word(1'b0));
      end
    end
  endtask

  // append a segment to every lane of a link: SKP, then blocks
  task automatic add_segment(input int link, input int lanes, input int first_index,
                             input int blocks, input bit check);
    for (int lane = LANES * link; lane < LANES * link + lanes; lane++) begin
      stream[lane].push_back(skp_word(8 + 4 * $urandom_range(4)));
      for (int index = first_index; index < first_index + 2 * blocks; index++) begin
        stream[lane].push_back(block_word(lane, index));
      end
    end
    if (check) begin
      link_expected[link].push_back(skp_word(0));
      for (int index = first_index; index < first_index + 2 * blocks; index++) begin
        link_expected[link].push_back(block_word(0, index));
      end
    end
  endtask

  // feed each logical lane's stream on its physical lane
  always @(negedge clk) begin
    if (drive_deskew) begin
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        int target;
        target = source_lane(lane);
        first_valid[target] = 1'b0;
        if (stream[lane].size() > 0 && cycle >= deskew_hold[lane]
            && cycle - deskew_last_sent[lane] >= $urandom_range(gap_min, gap_max)) begin
          logic [67:0] word;
          word = stream[lane].pop_front();
          first_valid[target] = 1'b1;
          {first_skp[target], first_start[target], first_header[target], first_data[target]} = word;
          deskew_last_sent[lane] = cycle;
        end
      end
    end
  end

  // every lane of a link delivers the same word in the same cycle
  always @(negedge clk) begin
    if (deskew_check) begin
      for (int link = 0; link < 4; link += 2) begin
        int count;
        int first;
        count = 0;
        first = LANES * link;
        for (int lane = first; lane < first + 2 * LANES; lane++) begin
          count += int'(out_valid[lane]);
        end
        if (count != 0 && count != 2 * LANES) begin
          fail($sformatf("link %0d: %0d of %0d lanes deliver", link, count, 2 * LANES));
        end else if (count != 0) begin
          if (link_expected[link].size() == 0) begin
            fail($sformatf("link %0d: word beyond the expected stream", link));
          end else begin
            logic [67:0] expected;
            expected = link_expected[link].pop_front();
            for (int lane = first; lane < first + 2 * LANES; lane++) begin
              logic [67:0] seen;
              seen = {1'b0, out_start[lane], out_header[lane], out_data[lane]};
              if (expected[67]) begin
                if (seen[7:0] != 8'hAA || seen[65:64] != 2'b01) begin
                  fail($sformatf("link %0d lane %0d: SKP expected, got %h", link, lane, seen));
                end
              end else if (seen[63:48] != expected[63:48] || seen[47:40] != 8'(lane)
                           || seen[66:64] != expected[66:64] || seen[7:0] != 8'h55) begin
                fail($sformatf("link %0d lane %0d: got %h, expected index %0d", link, lane,
                               seen, expected[63:48]));
              end
            end
            deskew_delivered[link]++;
          end
        end
      end
    end
  end

  // top level: resets and the register block

  logic        rst_core_n = 1'b0;
  logic [3:0]  pma_pcie = '0;
  logic [3:0]  pma_kr = '0;
  logic        rst_pma_n = 1'b0;
  logic        clk_cfg;
  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [57:0] scan_out;

  always #500 pma_pcie = ~pma_pcie;
  always #776 pma_kr = ~pma_kr;

  hankora_pcs u_top (
    .clk_core         (clk),
    .rst_core_n       (rst_core_n),
    .pma_pcie_0       (pma_pcie[0]),
    .pma_kr_0         (pma_kr[0]),
    .rst_pma_n_0      (rst_pma_n),
    .pma_pcie_1       (pma_pcie[1]),
    .pma_kr_1         (pma_kr[1]),
    .rst_pma_n_1      (rst_pma_n),
    .pma_pcie_2       (pma_pcie[2]),
    .pma_kr_2         (pma_kr[2]),
    .rst_pma_n_2      (rst_pma_n),
    .pma_pcie_3       (pma_pcie[3]),
    .pma_kr_3         (pma_kr[3]),
    .rst_pma_n_3      (rst_pma_n),
    .phy_rx_data_0    (16'd0), .phy_tx_data_0 (), .core_rx_data_0 (), .core_rx_header_0 (),
    .core_rx_start_0  (), .core_rx_valid_0 (), .core_tx_data_0 (64'd0), .core_tx_header_0 (2'd0),
    .core_tx_start_0  (1'b0), .core_tx_valid_0 (1'b0), .core_tx_ready_0 (),
    .phy_rx_data_1    (16'd0), .phy_tx_data_1 (), .core_rx_data_1 (), .core_rx_header_1 (),
    .core_rx_start_1  (), .core_rx_valid_1 (), .core_tx_data_1 (64'd0), .core_tx_header_1 (2'd0),
    .core_tx_start_1  (1'b0), .core_tx_valid_1 (1'b0), .core_tx_ready_1 (),
    .phy_rx_data_2    (16'd0), .phy_tx_data_2 (), .core_rx_data_2 (), .core_rx_header_2 (),
    .core_rx_start_2  (), .core_rx_valid_2 (), .core_tx_data_2 (64'd0), .core_tx_header_2 (2'd0),
    .core_tx_start_2  (1'b0), .core_tx_valid_2 (1'b0), .core_tx_ready_2 (),
    .phy_rx_data_3    (16'd0), .phy_tx_data_3 (), .core_rx_data_3 (), .core_rx_header_3 (),
    .core_rx_start_3  (), .core_rx_valid_3 (), .core_tx_data_3 (64'd0), .core_tx_header_3 (2'd0),
    .core_tx_start_3  (1'b0), .core_tx_valid_3 (1'b0), .core_tx_ready_3 (),
    .phy_rx_data_4    (16'd0), .phy_tx_data_4 (), .core_rx_data_4 (), .core_rx_header_4 (),
    .core_rx_start_4  (), .core_rx_valid_4 (), .core_tx_data_4 (64'd0), .core_tx_header_4 (2'd0),
    .core_tx_start_4  (1'b0), .core_tx_valid_4 (1'b0), .core_tx_ready_4 (),
    .phy_rx_data_5    (16'd0), .phy_tx_data_5 (), .core_rx_data_5 (), .core_rx_header_5 (),
    .core_rx_start_5  (), .core_rx_valid_5 (), .core_tx_data_5 (64'd0), .core_tx_header_5 (2'd0),
    .core_tx_start_5  (1'b0), .core_tx_valid_5 (1'b0), .core_tx_ready_5 (),
    .phy_rx_data_6    (16'd0), .phy_tx_data_6 (), .core_rx_data_6 (), .core_rx_header_6 (),
    .core_rx_start_6  (), .core_rx_valid_6 (), .core_tx_data_6 (64'd0), .core_tx_header_6 (2'd0),
    .core_tx_start_6  (1'b0), .core_tx_valid_6 (1'b0), .core_tx_ready_6 (),
    .phy_rx_data_7    (16'd0), .phy_tx_data_7 (), .core_rx_data_7 (), .core_rx_header_7 (),
    .core_rx_start_7  (), .core_rx_valid_7 (), .core_tx_data_7 (64'd0), .core_tx_header_7 (2'd0),
    .core_tx_start_7  (1'b0), .core_tx_valid_7 (1'b0), .core_tx_ready_7 (),
    .phy_rx_data_8    (16'd0), .phy_tx_data_8 (), .core_rx_data_8 (), .core_rx_header_8 (),
    .core_rx_start_8  (), .core_rx_valid_8 (), .core_tx_data_8 (64'd0), .core_tx_header_8 (2'd0),
    .core_tx_start_8  (1'b0), .core_tx_valid_8 (1'b0), .core_tx_ready_8 (),
    .phy_rx_data_9    (16'd0), .phy_tx_data_9 (), .core_rx_data_9 (), .core_rx_header_9 (),
    .core_rx_start_9  (), .core_rx_valid_9 (), .core_tx_data_9 (64'd0), .core_tx_header_9 (2'd0),
    .core_tx_start_9  (1'b0), .core_tx_valid_9 (1'b0), .core_tx_ready_9 (),
    .phy_rx_data_10   (16'd0), .phy_tx_data_10 (), .core_rx_data_10 (), .core_rx_header_10 (),
    .core_rx_start_10 (), .core_rx_valid_10 (), .core_tx_data_10 (64'd0), .core_tx_header_10 (2'd0),
    .core_tx_start_10 (1'b0), .core_tx_valid_10 (1'b0), .core_tx_ready_10 (),
    .phy_rx_data_11   (16'd0), .phy_tx_data_11 (), .core_rx_data_11 (), .core_rx_header_11 (),
    .core_rx_start_11 (), .core_rx_valid_11 (), .core_tx_data_11 (64'd0), .core_tx_header_11 (2'd0),
    .core_tx_start_11 (1'b0), .core_tx_valid_11 (1'b0), .core_tx_ready_11 (),
    .phy_rx_data_12   (16'd0), .phy_tx_data_12 (), .core_rx_data_12 (), .core_rx_header_12 (),
    .core_rx_start_12 (), .core_rx_valid_12 (), .core_tx_data_12 (64'd0), .core_tx_header_12 (2'd0),
    .core_tx_start_12 (1'b0), .core_tx_valid_12 (1'b0), .core_tx_ready_12 (),
    .phy_rx_data_13   (16'd0), .phy_tx_data_13 (), .core_rx_data_13 (), .core_rx_header_13 (),
    .core_rx_start_13 (), .core_rx_valid_13 (), .core_tx_data_13 (64'd0), .core_tx_header_13 (2'd0),
    .core_tx_start_13 (1'b0), .core_tx_valid_13 (1'b0), .core_tx_ready_13 (),
    .phy_rx_data_14   (16'd0), .phy_tx_data_14 (), .core_rx_data_14 (), .core_rx_header_14 (),
    .core_rx_start_14 (), .core_rx_valid_14 (), .core_tx_data_14 (64'd0), .core_tx_header_14 (2'd0),
    .core_tx_start_14 (1'b0), .core_tx_valid_14 (1'b0), .core_tx_ready_14 (),
    .phy_rx_data_15   (16'd0), .phy_tx_data_15 (), .core_rx_data_15 (), .core_rx_header_15 (),
    .core_rx_start_15 (), .core_rx_valid_15 (), .core_tx_data_15 (64'd0), .core_tx_header_15 (2'd0),
    .core_tx_start_15 (1'b0), .core_tx_valid_15 (1'b0), .core_tx_ready_15 (),
    .clk_cfg_out      (clk_cfg),
    .s_axi_awaddr     (awaddr),
    .s_axi_awvalid    (awvalid),
    .s_axi_awready    (awready),
    .s_axi_wdata      (wdata),
    .s_axi_wstrb      (wstrb),
    .s_axi_wvalid     (wvalid),
    .s_axi_wready     (wready),
    .s_axi_bresp      (bresp),
    .s_axi_bvalid     (bvalid),
    .s_axi_bready     (bready),
    .s_axi_araddr     (araddr),
    .s_axi_arvalid    (arvalid),
    .s_axi_arready    (arready),
    .s_axi_rdata      (rdata),
    .s_axi_rresp      (rresp),
    .s_axi_rvalid     (rvalid),
    .s_axi_rready     (rready),
    .scan_clk         (1'b0),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in_0 (1'b0), .scan_in_1 (1'b0), .scan_in_2 (1'b0), .scan_in_3 (1'b0),
    .scan_in_4 (1'b0), .scan_in_5 (1'b0), .scan_in_6 (1'b0), .scan_in_7 (1'b0),
    .scan_in_8 (1'b0), .scan_in_9 (1'b0), .scan_in_10 (1'b0), .scan_in_11 (1'b0),
    .scan_in_12 (1'b0), .scan_in_13 (1'b0), .scan_in_14 (1'b0), .scan_in_15 (1'b0),
    .scan_in_16 (1'b0), .scan_in_17 (1'b0), .scan_in_18 (1'b0), .scan_in_19 (1'b0),
    .scan_in_20 (1'b0), .scan_in_21 (1'b0), .scan_in_22 (1'b0), .scan_in_23 (1'b0),
    .scan_in_24 (1'b0), .scan_in_25 (1'b0), .scan_in_26 (1'b0), .scan_in_27 (1'b0),
    .scan_in_28 (1'b0), .scan_in_29 (1'b0), .scan_in_30 (1'b0), .scan_in_31 (1'b0),
    .scan_in_32 (1'b0), .scan_in_33 (1'b0), .scan_in_34 (1'b0), .scan_in_35 (1'b0),
    .scan_in_36 (1'b0), .scan_in_37 (1'b0), .scan_in_38 (1'b0), .scan_in_39 (1'b0),
    .scan_in_40 (1'b0), .scan_in_41 (1'b0), .scan_in_42 (1'b0), .scan_in_43 (1'b0),
    .scan_in_44 (1'b0), .scan_in_45 (1'b0), .scan_in_46 (1'b0), .scan_in_47 (1'b0),
    .scan_in_48 (1'b0), .scan_in_49 (1'b0), .scan_in_50 (1'b0), .scan_in_51 (1'b0),
    .scan_in_52 (1'b0), .scan_in_53 (1'b0), .scan_in_54 (1'b0), .scan_in_55 (1'b0),
    .scan_in_56 (1'b0), .scan_in_57 (1'b0),
    .scan_out_0 (scan_out[0]), .scan_out_1 (scan_out[1]), .scan_out_2 (scan_out[2]),
    .scan_out_3 (scan_out[3]), .scan_out_4 (scan_out[4]), .scan_out_5 (scan_out[5]),
    .scan_out_6 (scan_out[6]), .scan_out_7 (scan_out[7]), .scan_out_8 (scan_out[8]),
    .scan_out_9 (scan_out[9]), .scan_out_10 (scan_out[10]), .scan_out_11 (scan_out[11]),
    .scan_out_12 (scan_out[12]), .scan_out_13 (scan_out[13]), .scan_out_14 (scan_out[14]),
    .scan_out_15 (scan_out[15]), .scan_out_16 (scan_out[16]), .scan_out_17 (scan_out[17]),
    .scan_out_18 (scan_out[18]), .scan_out_19 (scan_out[19]), .scan_out_20 (scan_out[20]),
    .scan_out_21 (scan_out[21]), .scan_out_22 (scan_out[22]), .scan_out_23 (scan_out[23]),
    .scan_out_24 (scan_out[24]), .scan_out_25 (scan_out[25]), .scan_out_26 (scan_out[26]),
    .scan_out_27 (scan_out[27]), .scan_out_28 (scan_out[28]), .scan_out_29 (scan_out[29]),
    .scan_out_30 (scan_out[30]), .scan_out_31 (scan_out[31]), .scan_out_32 (scan_out[32]),
    .scan_out_33 (scan_out[33]), .scan_out_34 (scan_out[34]), .scan_out_35 (scan_out[35]),
    .scan_out_36 (scan_out[36]), .scan_out_37 (scan_out[37]), .scan_out_38 (scan_out[38]),
    .scan_out_39 (scan_out[39]), .scan_out_40 (scan_out[40]), .scan_out_41 (scan_out[41]),
    .scan_out_42 (scan_out[42]), .scan_out_43 (scan_out[43]), .scan_out_44 (scan_out[44]),
    .scan_out_45 (scan_out[45]), .scan_out_46 (scan_out[46]), .scan_out_47 (scan_out[47]),
    .scan_out_48 (scan_out[48]), .scan_out_49 (scan_out[49]), .scan_out_50 (scan_out[50]),
    .scan_out_51 (scan_out[51]), .scan_out_52 (scan_out[52]), .scan_out_53 (scan_out[53]),
    .scan_out_54 (scan_out[54]), .scan_out_55 (scan_out[55]), .scan_out_56 (scan_out[56]),
    .scan_out_57 (scan_out[57])
  );

  // FEC events into one lane's counters
  logic corrected_event = 1'b0;
  logic uncorrectable_event = 1'b0;
  bit   event_on_clear = 0;

  initial begin
    force u_top.fec_corrected[5] = corrected_event;
    force u_top.fec_uncorrectable[5] = uncorrectable_event;
  end

  always @(negedge clk) begin
    if (event_on_clear) begin
      corrected_event = u_top.g_lane[5].u_corrected_counter.clear;
    end
  end

  // AXI4-Lite master on clk_cfg
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    @(negedge clk_cfg);
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    bready = 1'b1;
    do @(posedge clk_cfg); while (!(awready && wready));
    @(negedge clk_cfg);
    awvalid = 1'b0;
    wvalid = 1'b0;
    while (!bvalid) @(negedge clk_cfg);
    response = bresp;
    @(posedge clk_cfg);
    @(negedge clk_cfg);
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    @(negedge clk_cfg);
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    do @(posedge clk_cfg); while (!arready);
    @(negedge clk_cfg);
    arvalid = 1'b0;
    while (!rvalid) @(negedge clk_cfg);
    data = rdata;
    response = rresp;
    @(posedge clk_cfg);
    @(negedge clk_cfg);
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value,
                             input logic [1:0] response);
    logic [31:0] data;
    logic [1:0]  seen;
    axi_read(address, data, seen);
    if (data !== value || seen !== response) begin
      fail($sformatf("read %h: %h resp %0d, expected %h resp %0d", address, data, seen,
                     value, response));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value,
                              input logic [3:0] strobe, input logic [1:0] response);
    logic [1:0] seen;
    axi_write(address, value, strobe, seen);
    if (seen !== response) begin
      fail($sformatf("write %h: resp %0d, expected %0d", address, seen, response));
    end
  endtask

  // pulse the lane 5 counters on clk_core
  task automatic corrected_pulses(input int count);
    repeat (count) begin
      @(negedge clk);
      corrected_event = 1'b1;
      @(negedge clk);
      corrected_event = 1'b0;
    end
    repeat (4) @(negedge clk);
  endtask

  // write and read accepted in one cycle
  task automatic write_with_read(input logic [11:0] address, input logic [31:0] value,
                                 output logic [31:0] data);
    @(negedge clk_cfg);
    awaddr = address;
    awvalid = 1'b1;
    wdata = value;
    wstrb = 4'hF;
    wvalid = 1'b1;
    araddr = address;
    arvalid = 1'b1;
    bready = 1'b1;
    rready = 1'b1;
    @(posedge clk_cfg);
    if (!(awready && wready && arready)) begin
      fail("write and read not accepted together");
    end
    @(negedge clk_cfg);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    while (!rvalid) @(negedge clk_cfg);
    data = rdata;
    repeat (2) @(negedge clk_cfg);
    bready = 1'b0;
    rready = 1'b0;
  endtask

  // sequence

  initial begin
    int cfg_edges;
    logic [31:0] data;

    // harness reset
    $display("reset");
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    if (lane_clear != '0) begin
      fail("lanes cleared after reset");
    end

    // every bifurcation code, with and without reversal
    clear_watch = 1;
    $display("steering: every code, words every second cycle");
    for (int code = 0; code < 5; code++) begin
      run_steering(code, 4'b0000, 4'b0000, 100, 60);
      run_steering(code, 4'b1111, 4'b0000, 100, 60);
      run_steering(code, 4'($urandom), 4'b0000, 50, 80);
    end
    $display("steering: KR quads");
    run_steering(4, 4'b1111, 4'b0101, 100, 60);
    run_steering(4, 4'b1111, 4'b1111, 60, 60);
    $display("steering: %0d receive words (%0d across quads), %0d transmit words, %0d ready samples",
             rx_checked, crossing_checked, tx_checked, ready_checked);
    if (crossing_checked == 0 || tx_checked == 0) begin
      fail("no steering traffic checked");
    end

    // lane clear from a quad's rate_busy follows its link
    $display("lane clear: rate_busy of quad 1 in an x8 link");
    bifurcation = 3'd2;
    reverse = 4'b0000;
    rate_is_kr = 4'b0000;
    repeat (8) @(negedge clk);
    rate_busy[1] = 1'b1;
    repeat (3) @(negedge clk);
    if (lane_clear != LANE_COUNT'(16'h00FF)) begin
      fail($sformatf("rate_busy of quad 1 clears %h", lane_clear));
    end
    rate_busy[1] = 1'b0;
    repeat (7) @(negedge clk);
    if (lane_clear != '0) begin
      fail($sformatf("clear of quad 1's link still %h six cycles after rate_busy", lane_clear));
    end
    rate_busy[3] = 1'b1;
    repeat (3) @(negedge clk);
    if (lane_clear != LANE_COUNT'(16'hF000)) begin
      fail($sformatf("rate_busy of quad 3 clears %h", lane_clear));
    end
    rate_busy[3] = 1'b0;
    repeat (3) @(negedge clk);
    rate_is_kr = 4'b1000;
    repeat (3) @(negedge clk);
    reverse = 4'b0100;
    @(negedge clk);
    @(negedge clk);
    if (lane_clear != LANE_COUNT'(16'h0FFF)) begin
      fail($sformatf("reversal change clears %h", lane_clear));
    end
    repeat (6) @(negedge clk);

    // transmit start
    $display("transmit start: PCIe links and KR lanes");
    start_check = 1;
    for (int code = 0; code < 5; code++) begin
      run_steering(code, 4'b0011, (code == 4) ? 4'b0110 : 4'b0000, 30, 60);
    end
    start_check = 0;
    if (enable_checked == 0) begin
      fail("tx_enable never raised");
    end
    $display("transmit start: %0d flush pulses and %0d drops of tx_enable at a clear", flush_pulses,
             enable_drops);
    if (flush_pulses == 0 || enable_drops == 0) begin
      fail("clears of both started and waiting lanes not seen");
    end

    // deskew of two x8 links, one reversed across its quads
    $display("deskew: two x8 links, skew and SKP of 8 to 24 symbols");
    bifurcation = 3'd1;
    reverse = 4'b0001;
    rate_is_kr = 4'b0000;
    repeat (8) @(negedge clk);
    // The lanes of a link take their EIEOS within the settle time of each
    // other, as skew between the lanes allows.
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      int junk;
      junk = $urandom_range(0, 3);
      for (int index = 0; index < junk; index++) begin
        stream[lane].push_back(block_word(lane, 16'hF000 + index));
      end
      deskew_hold[lane] = cycle + $urandom_range(0, 12);
      deskew_last_sent[lane] = cycle;
    end
    for (int link = 0; link < 4; link += 2) begin
      add_eieos(link, 2 * LANES, -1);
      add_segment(link, 2 * LANES, 0, 30, 1);
      add_segment(link, 2 * LANES, 60, 30, 1);
      add_segment(link, 2 * LANES, 120, 10, 1);
    end
    deskew_check = 1;
    drive_deskew = 1;
    repeat (1200) @(negedge clk);
    for (int link = 0; link < 4; link += 2) begin
      if (link_expected[link].size() != 0) begin
        fail($sformatf("link %0d: %0d words not delivered", link, link_expected[link].size()));
      end
      if (!link_deskewed[link]) begin
        fail($sformatf("link %0d not deskewed", link));
      end
    end
    $display("deskew: %0d and %0d aligned words", deskew_delivered[0], deskew_delivered[2]);

    // overflow restarts deskew at the next SKP
    $display("deskew: overflow of link 0");
    for (int lane = 0; lane < 2 * LANES; lane++) begin
      if (lane != 3) begin
        for (int index = 200; index < 360; index++) begin
          stream[lane].push_back(block_word(lane, index));
        end
      end
    end
    gap_min = 2;
    gap_max = 2;
    repeat (500) @(negedge clk);
    if (link_deskewed[0]) begin
      fail("link 0 still deskewed after an overflow");
    end
    link_expected[0].delete();
    gap_min = 4;
    gap_max = 7;
    for (int lane = 0; lane < 2 * LANES; lane++) begin
      stream[lane].delete();
    end
    add_segment(0, 2 * LANES, 400, 20, 1);
    repeat (1600) @(negedge clk);
    if (!link_deskewed[0] || link_expected[0].size() != 0) begin
      fail($sformatf("link 0 not realigned after the overflow, %0d words left",
                     link_expected[0].size()));
    end

    // A lane that takes block lock after the others joins the link at the
    // first SKP delivered after it locked. The words the others delivered
    // before are dropped, SKP included, rather than paired with later ones.
    $display("deskew: lane 5 of link 0 locks after the other lanes");
    block_lock[source_lane(5)] = 1'b0;
    repeat (8) @(negedge clk);
    if (link_deskewed[0]) begin
      fail("link 0 still deskewed without block lock on lane 5");
    end
    add_eieos(0, 2 * LANES, 5);
    for (int lane = 0; lane < 2 * LANES; lane++) begin
      if (lane != 5) begin
        stream[lane].push_back(skp_word(12));
        for (int index = 500; index < 540; index++) begin
          stream[lane].push_back(block_word(lane, index));
        end
      end
    end
    repeat (600) @(negedge clk);
    block_lock[source_lane(5)] = 1'b1;
    add_eieos(0, 2 * LANES, -1);
    add_segment(0, 2 * LANES, 600, 20, 1);
    repeat (1600) @(negedge clk);
    if (!link_deskewed[0] || link_expected[0].size() != 0) begin
      fail($sformatf("link 0 not aligned after lane 5 locked, %0d words left", link_expected[0].size()));
    end
    $display("deskew: %0d aligned words on link 0 in all", deskew_delivered[0]);
    drive_deskew = 0;
    deskew_check = 0;

    // register block through the top
    $display("registers: reset release");
    rst_core_n = 1'b0;
    rst_pma_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_pma_n = 1'b1;
    awvalid = 1'b1;
    wvalid = 1'b1;
    awaddr = 12'h004;
    wdata = 32'h0000_0030;
    wstrb = 4'hF;
    bready = 1'b1;
    rst_core_n = 1'b1;
    cfg_edges = 0;
    while (1) begin
      @(posedge clk_cfg);
      cfg_edges++;
      if (awready && wready) begin
        break;
      end
      if (cfg_edges > 20) begin
        break;
      end
    end
    // The divider phase at the release decides between the fourth and fifth edge.
    if (cfg_edges != 4 && cfg_edges != 5) begin
      fail($sformatf("first write accepted at clk_cfg edge %0d after reset, expected 4 or 5",
                     cfg_edges));
    end
    $display("registers: first write accepted at clk_cfg edge %0d", cfg_edges);
    @(negedge clk_cfg);
    awvalid = 1'b0;
    wvalid = 1'b0;
    repeat (3) @(negedge clk_cfg);
    bready = 1'b0;
    expect_read(12'h004, 32'h0000_0030, 2'b00);

    $display("registers: map and responses");
    expect_read(12'h000, 32'h4850_4353, 2'b00);
    expect_write(12'h004, 32'hFFFF_FA20, 4'b0001, 2'b00);
    expect_read(12'h004, 32'h0000_0020, 2'b00);
    expect_write(12'h004, 32'hFFFF_FA7F, 4'b0010, 2'b00);
    expect_read(12'h004, 32'h0000_0A20, 2'b00);
    expect_write(12'h004, 32'h0000_0000, 4'b1100, 2'b00);
    expect_read(12'h004, 32'h0000_0A20, 2'b00);
    expect_write(12'h000, 32'h1234_5678, 4'hF, 2'b00);
    expect_read(12'h000, 32'h4850_4353, 2'b00);
    expect_read(12'h010, 32'h0000_0000, 2'b10);
    expect_read(12'h0C0, 32'h0000_0000, 2'b10);
    expect_read(12'h006, 32'h0000_0000, 2'b10);
    expect_write(12'h0FC, 32'h0, 4'hF, 2'b10);
    expect_write(12'h008, 32'h0, 4'hF, 2'b00);
    expect_read(12'h07C, 32'h0000_0000, 2'b00);
    expect_read(12'h0BC, 32'h0000_0000, 2'b00);

    $display("registers: write and read in one cycle");
    write_with_read(12'h004, 32'h0000_0540, data);
    if (data !== 32'h0000_0540) begin
      fail($sformatf("read with a write returned %h", data));
    end

    $display("registers: counters");
    corrected_pulses(5);
    expect_read(12'h054, 32'd5, 2'b00);
    expect_read(12'h094, 32'd0, 2'b00);
    expect_write(12'h054, 32'h0, 4'h0, 2'b00);
    expect_read(12'h054, 32'd0, 2'b00);
    corrected_pulses(3);
    write_with_read(12'h054, 32'h0, data);
    if (data !== 32'd0) begin
      fail($sformatf("counter read with its clear returned %0d", data));
    end
    event_on_clear = 1;
    expect_write(12'h054, 32'h0, 4'hF, 2'b00);
    event_on_clear = 0;
    corrected_event = 1'b0;
    expect_read(12'h054, 32'd1, 2'b00);
    // preload the counter near its limit rather than count 65,535 events
    @(negedge clk);
    force u_top.g_lane[5].u_corrected_counter.count = 16'hFFF0;
    @(negedge clk);
    release u_top.g_lane[5].u_corrected_counter.count;
    corrected_event = 1'b1;
    repeat (40) @(negedge clk);
    corrected_event = 1'b0;
    expect_read(12'h054, 32'd65535, 2'b00);
    @(negedge clk);
    uncorrectable_event = 1'b1;
    @(negedge clk);
    uncorrectable_event = 1'b0;
    repeat (4) @(negedge clk);
    expect_read(12'h094, 32'd1, 2'b00);
    expect_read(12'h054, 32'd65535, 2'b00);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(CORE_PERIOD * 200000);
    $display("timeout");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
