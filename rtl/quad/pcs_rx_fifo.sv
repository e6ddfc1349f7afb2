// Receive lane FIFO

module pcs_rx_fifo (
  input  logic        scan_en,

  // rate clock side
  input  logic        rate_clk,
  input  logic        rate_rst,
  input  logic        write_stop,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [1:0]  word_header,
  input  logic        word_start,
  input  logic        word_skp,
  input  logic        word_last,
  input  logic [31:0] word_syndrome,

  // clk_core side, north edge registers
  input  logic        clk_core,
  input  logic        core_rst,
  input  logic        read_stop,
  output logic        core_valid,
  output logic [63:0] core_data,
  output logic [1:0]  core_header,
  output logic        core_start,
  output logic        core_skp,
  output logic        core_last,
  output logic [31:0] core_syndrome
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 4;
  localparam int ENTRY_BITS = 101;

  logic [ENTRY_BITS-1:0]   storage [DEPTH];
  logic [ENTRY_BITS-1:0]   write_entry;
  logic [ENTRY_BITS-1:0]   read_entry;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_pointer_sync;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_pointer_sync;
  logic                    full;
  logic                    empty;
  logic                    write_enable;
  logic                    read_enable;
  logic                    output_clk;

  // Write side
  assign write_entry = {word_syndrome, word_last, word_skp, word_start, word_header, word_data};

  // Drop a word that finds the FIFO full, because the lane cannot stall
  assign full = (write_pointer[POINTER_BITS-2:0] == read_pointer_sync[POINTER_BITS-2:0])
             && (write_pointer[POINTER_BITS-1] != read_pointer_sync[POINTER_BITS-1]);
  assign write_enable = word_valid && !full && !write_stop && !rate_rst;

  pcs_gray_pointer #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer (
    .clk       (rate_clk),
    .rst       (rate_rst),
    .increment (write_enable),
    .binary    (write_pointer),
    .gray      (write_gray)
  );

  pcs_gray_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk    (rate_clk),
    .gray   (read_gray),
    .binary (read_pointer_sync)
  );

  // Storage, one clock gate an entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    hankora_clock_gate u_gate (
      .clk         (rate_clk),
      .enable      (write_enable && (write_pointer[POINTER_BITS-2:0] == i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_entry;
    end

    assign storage[i] = entry;
  end

  // Read side, at most every second cycle
  assign empty = (read_pointer == write_pointer_sync);
  assign read_enable = !empty && !core_valid && !read_stop && !core_rst;

  pcs_gray_pointer #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer (
    .clk       (clk_core),
    .rst       (core_rst),
    .increment (read_enable),
    .binary    (read_pointer),
    .gray      (read_gray)
  );

  pcs_gray_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk    (clk_core),
    .gray   (write_gray),
    .binary (write_pointer_sync)
  );

  // North edge registers
  assign read_entry = storage[read_pointer[POINTER_BITS-2:0]];

  hankora_clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    core_syndrome <= read_entry[100:69];
    core_header <= read_entry[65:64];
    core_data <= read_entry[63:0];
  end

  // Clear the word marks in reset, so that they are known before the first
  // word although the top reads them only beside valid.
  always_ff @(posedge clk_core) begin
    core_valid <= read_enable;
    if (core_rst) begin
      core_last <= 1'b0;
      core_skp <= 1'b0;
      core_start <= 1'b0;
    end else if (read_enable) begin
      core_last <= read_entry[68];
      core_skp <= read_entry[67];
      core_start <= read_entry[66];
    end
  end

endmodule
