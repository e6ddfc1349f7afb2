// PCIe transmit block assembly

module pcs_tx_pcie_block (
  input  logic         clk,
  input  logic         rst,
  input  logic [2:0]   seed_index,
  input  logic         block_load,
  input  logic         fifo_valid,
  input  logic [4:0]   fifo_count,
  input  logic [63:0]  fifo_data,
  input  logic [1:0]   fifo_header,
  input  logic         fifo_start,
  output logic         fifo_read,
  output logic         block_ready,
  output logic [129:0] block
);

  logic [2:0]   slice;
  logic         fill;
  logic         first_slice;
  logic         take_head;
  logic         drop_head;
  logic         from_fifo;
  logic         from_fifo_now;
  logic [1:0]   header;
  logic [1:0]   header_now;
  logic         scrambled;
  logic         scrambled_now;
  logic         skp;
  logic         skp_now;
  logic         training;
  logic         training_now;
  logic         low_balance;
  logic         high_balance;
  logic [15:0]  key_mask;
  logic         eieos;
  logic         eieos_now;
  logic         eieos_slice;
  logic [15:0]  raw_slice;
  logic [15:0]  keystream;
  logic [127:0] payload;

  // Fill a block sixteen bits a cycle over eight cycles, so that the
  // scrambler never runs more than sixteen values ahead in one cycle.
  assign fill = ~block_ready | block_load;
  assign first_slice = (slice == 3'd0);

  // Choose the block at its first slice
  assign take_head = fifo_valid & fifo_start & (fifo_count >= 5'd2);
  assign drop_head = fifo_valid & ~fifo_start;

  assign from_fifo_now = first_slice ? take_head : from_fifo;
  assign header_now = first_slice ? (take_head ? fifo_header : 2'b10) : header;
  assign scrambled_now = first_slice ? (header_now == 2'b10) : scrambled;
  assign skp_now = first_slice ? (take_head & (fifo_header != 2'b10) & (fifo_data[7:0] == 8'hAA)) : skp;
  assign training_now = first_slice ? (take_head & (fifo_header == 2'b01) & ((fifo_data[7:0] == 8'h1E) | (fifo_data[7:0] == 8'h2D))) : training;

  // Select the slice of the head word
  always_comb begin
    case (slice[1:0])
      2'd0:    raw_slice = fifo_data[15:0];
      2'd1:    raw_slice = fifo_data[31:16];
      2'd2:    raw_slice = fifo_data[47:32];
      default: raw_slice = fifo_data[63:48];
    endcase
    if (!from_fifo_now) begin
      raw_slice = 16'h0000;
    end
  end

  // Mask the key by block type
  // A TS1 or TS2 sends symbol 0 as given, and symbols 14 and 15 too where
  // they carry DC balance (8'h20 or 8'hDF). The register still advances over
  // all 16 symbols. The balance test reads the head word directly, because it
  // only counts in the last slice, which is fifo_data[63:48].
  assign low_balance = (fifo_data[55:48] == 8'h20) | (fifo_data[55:48] == 8'hDF);
  assign high_balance = (fifo_data[63:56] == 8'h20) | (fifo_data[63:56] == 8'hDF);

  always_comb begin
    if (scrambled_now) begin
      key_mask = 16'hFFFF;
    end else if (!training_now) begin
      key_mask = 16'h0000;
    end else if (first_slice) begin
      key_mask = 16'hFF00;
    end else if (slice == 3'd7) begin
      key_mask = {{8{~high_balance}}, {8{~low_balance}}};
    end else begin
      key_mask = 16'hFFFF;
    end
  end

  // Match the EIEOS pattern slice by slice
  assign eieos_slice = (raw_slice == {16{slice[0]}});
  assign eieos_now = (first_slice ? ~scrambled_now : eieos) & eieos_slice;

  pcs_tx_pcie_scrambler u_scrambler (
    .clk        (clk),
    .rst        (rst),
    .seed_index (seed_index),
    .advance    (fill & ~skp_now),
    .reload     (fill & (slice == 3'd7) & eieos_now),
    .keystream  (keystream)
  );

  // Pop two words for a block, or one word without a block start
  assign fifo_read = fill & ((first_slice & drop_head) | (from_fifo_now & (slice[1:0] == 2'b11)));

  // Count the slices
  always_ff @(posedge clk) begin
    if (rst) begin
      slice <= 3'd0;
      block_ready <= 1'b0;
    end else if (fill) begin
      slice <= slice + 3'd1;
      block_ready <= (slice == 3'd7);
    end
  end

  // Shift the scrambled slice in
  always_ff @(posedge clk) begin
    if (fill) begin
      payload <= {raw_slice ^ (keystream & key_mask), payload[127:16]};
      eieos <= eieos_now;
    end
    if (fill && first_slice) begin
      from_fifo <= take_head;
      header <= header_now;
      scrambled <= scrambled_now;
      skp <= skp_now;
      training <= training_now;
    end
  end

  assign block = {payload, header};

endmodule
