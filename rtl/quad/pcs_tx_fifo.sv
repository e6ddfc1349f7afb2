// Transmit lane FIFO

module pcs_tx_fifo (
  input  logic        scan_en,

  // clk_core side, north edge registers
  input  logic        clk_core,
  input  logic        core_rst,
  input  logic        core_hold,
  input  logic        enable,
  input  logic [63:0] core_data,
  input  logic [1:0]  core_header,
  input  logic        core_start,
  input  logic        core_valid,
  output logic        core_ready,

  // rate clock side, show-ahead
  input  logic        rate_clk,
  input  logic        rate_rst,
  input  logic        rate_stop,
  input  logic        lane_held,
  input  logic        lane_rst,
  output logic        start,
  input  logic        fifo_read,
  output logic        fifo_valid,
  output logic [4:0]  fifo_count,
  output logic [63:0] fifo_data,
  output logic [1:0]  fifo_header,
  output logic        fifo_start
);

  localparam int DEPTH = 16;
  localparam int POINTER_BITS = 5;
  localparam int ENTRY_BITS = 67;

  // Ready threshold. A ready given in cycle s reaches the controller in s+3
  // through the top's three ready registers (s+4 through four on a reversed
  // x16 lane), and the controller answers in that cycle. The word then passes
  // the top's port register, the relays and half word of a lane reversed
  // across quads, the quad boundary register and the input register here.
  // It is counted in the fill from s+7 on a lane of the own quad, from s+9 on
  // a reversed x8 lane and from s+11 on a reversed x16 lane. Ready for t+1 is
  // decided in t only while ready is low in t, so the readies not yet counted
  // lie in t-10 to t-1. There are at most five of them because ready is never
  // high in two cycles in a row, and with the new one six words may still
  // arrive. The fill may therefore be at most 16 - 6.
  localparam int READY_THRESHOLD = 10;

  // A lane waits in ARMED with its FIFO open and its rate side held. Two
  // cycles of enable start it. Enable falling, or a single-cycle pulse of
  // enable in ARMED, stops it and empties both sides of the FIFO.
  typedef enum logic [1:0] {
    ARMED    = 2'd0,
    RUNNING  = 2'd1,
    STOPPING = 2'd2,
    CLEARING = 2'd3
  } state_t;

  state_t                  state;
  state_t                  state_next;
  logic                    enable_prev;
  logic                    request;
  logic                    start_seen;
  logic                    write_rst;
  logic                    read_rst;
  logic                    read_hold;
  logic [ENTRY_BITS-1:0]   storage [DEPTH];
  logic [ENTRY_BITS-1:0]   write_entry;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_pointer_sync;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_pointer_sync;
  logic [POINTER_BITS-1:0] fill;
  logic                    full;
  logic                    room;
  logic                    write_enable;
  logic                    read_enable;
  logic [63:0]             data_in;
  logic [1:0]              header_in;
  logic                    start_in;
  logic                    valid_in;

  // Input registers
  always_ff @(posedge clk_core) begin
    data_in     <= core_data;
    header_in   <= core_header;
    start_in    <= core_start;
    valid_in    <= core_valid;
    enable_prev <= enable;
  end

  // Start and restart handshake with the rate side. RUNNING is left only
  // once the rate side has been seen started, so that a short start never
  // leaves it running unseen, and CLEARING only once the read pointer shows
  // its reset.
  always_comb begin
    state_next = state;
    case (state)
      ARMED: begin
        if (enable && enable_prev) begin
          state_next = RUNNING;
        end else if (!enable && enable_prev) begin
          state_next = STOPPING;
        end
      end

      RUNNING: begin
        if (!enable && start_seen) begin
          state_next = STOPPING;
        end
      end

      STOPPING: begin
        if (!start_seen) begin
          state_next = CLEARING;
        end
      end

      default: begin
        if (read_pointer_sync == '0) begin
          state_next = ARMED;
        end
      end
    endcase
  end

  // Keep the start request in a register of its own, because a decode of
  // the state could pulse while two state bits change
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      state   <= STOPPING;
      request <= 1'b0;
    end else begin
      state   <= state_next;
      request <= (state_next == RUNNING);
    end
  end

  hankora_sync u_sync_start (
    .clk (rate_clk),
    .d   (request),
    .q   (start)
  );

  hankora_sync u_sync_start_seen (
    .clk (clk_core),
    .d   (start),
    .q   (start_seen)
  );

  // Write side. A word never finds the FIFO full while the top keeps to
  // ready, and the guard only keeps the pointers sound if it does not.
  // Words still on their way land until the write side is cleared.
  assign write_rst = core_rst || (state == CLEARING);
  assign full = (write_pointer[POINTER_BITS-2:0] == read_pointer_sync[POINTER_BITS-2:0])
             && (write_pointer[POINTER_BITS-1] != read_pointer_sync[POINTER_BITS-1]);
  assign write_enable = valid_in && !full && !write_rst;
  assign write_entry = {start_in, header_in, data_in};

  pcs_gray_pointer #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer (
    .clk       (clk_core),
    .rst       (write_rst),
    .increment (write_enable),
    .binary    (write_pointer),
    .gray      (write_gray)
  );

  pcs_gray_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk    (clk_core),
    .gray   (read_gray),
    .binary (read_pointer_sync)
  );

  // Storage, one clock gate an entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    hankora_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (write_enable && (write_pointer[POINTER_BITS-2:0] == i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_entry;
    end

    assign storage[i] = entry;
  end

  // Ready, never in two cycles in a row, and only while the lane is open
  assign fill = write_pointer - read_pointer_sync;
  assign room = (fill <= POINTER_BITS'(READY_THRESHOLD));

  always_ff @(posedge clk_core) begin
    core_ready <= room
               && ((state == ARMED) || ((state == RUNNING) && enable))
               && !core_hold
               && !core_ready
               && !core_rst;
  end

  // Read side. The read pointer is reset while the lane is held, but
  // rst_pma_n alone only stops it, so that it never jumps under the
  // clk_core side before that side is in reset too.
  assign read_rst = rate_rst || lane_held;
  assign read_hold = rate_stop || lane_rst;
  assign fifo_count = write_pointer_sync - read_pointer;
  assign fifo_valid = (fifo_count != '0) && !read_hold;
  assign read_enable = fifo_read && fifo_valid;
  assign {fifo_start, fifo_header, fifo_data} = storage[read_pointer[POINTER_BITS-2:0]];

  pcs_gray_pointer #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer (
    .clk       (rate_clk),
    .rst       (read_rst),
    .increment (read_enable),
    .binary    (read_pointer),
    .gray      (read_gray)
  );

  pcs_gray_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk    (rate_clk),
    .gray   (write_gray),
    .binary (write_pointer_sync)
  );

endmodule
