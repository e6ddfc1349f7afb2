// Transmit lane FIFO

module pcs_tx_fifo (
  input  logic        scan_en,

  // clk_core side, north edge registers
  input  logic        clk_core,
  input  logic        core_rst,
  input  logic [63:0] core_data,
  input  logic [1:0]  core_header,
  input  logic        core_start,
  input  logic        core_valid,
  output logic        core_ready,

  // rate clock side, show-ahead
  input  logic        rate_clk,
  input  logic        rate_rst,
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
  // through the top's three ready registers, and the controller answers in
  // that cycle. The word passes three data registers in the top (four on a
  // reversed lane that crosses a quad boundary) and the input register here,
  // so it is written at the end of s+7 (s+8) and counted in the fill from s+8
  // (s+9). Ready for t+1 is decided in t only while ready is low in t, so the
  // readies not yet counted lie in t-8 to t-1. There are at most four of them
  // because ready is never high in two cycles in a row, and with the new one
  // five words may still arrive. The fill may therefore be at most 16 - 5.
  localparam int READY_THRESHOLD = 11;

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
    data_in   <= core_data;
    header_in <= core_header;
    start_in  <= core_start;
    valid_in  <= core_valid;
  end

  // Write side. A word never finds the FIFO full while the top keeps to
  // ready, and the guard only keeps the pointers sound if it does not.
  assign full = (write_pointer[POINTER_BITS-2:0] == read_pointer_sync[POINTER_BITS-2:0])
             && (write_pointer[POINTER_BITS-1] != read_pointer_sync[POINTER_BITS-1]);
  assign write_enable = valid_in && !full && !core_rst;
  assign write_entry = {start_in, header_in, data_in};

  pcs_gray_pointer #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer (
    .clk       (clk_core),
    .rst       (core_rst),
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

  // Ready, never in two cycles in a row
  assign fill = write_pointer - read_pointer_sync;
  assign room = (fill <= POINTER_BITS'(READY_THRESHOLD));

  always_ff @(posedge clk_core) begin
    core_ready <= room && !core_ready && !core_rst;
  end

  // Read side
  assign fifo_count = write_pointer_sync - read_pointer;
  assign fifo_valid = (fifo_count != '0) && !rate_rst;
  assign read_enable = fifo_read && fifo_valid;
  assign {fifo_start, fifo_header, fifo_data} = storage[read_pointer[POINTER_BITS-2:0]];

  pcs_gray_pointer #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer (
    .clk       (rate_clk),
    .rst       (rate_rst),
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
