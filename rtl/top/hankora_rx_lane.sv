// Receive lane

module hankora_rx_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        kr_mode,
  input  logic [2:0]  seed_index,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [1:0]  in_header,
  input  logic        in_start,
  input  logic        in_skp,
  input  logic        in_last,
  input  logic [31:0] in_syndrome,
  output logic        head_valid,
  output logic        head_skp,
  input  logic        pop,
  input  logic        drop,
  output logic        overflow,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [1:0]  out_header,
  output logic        out_start,
  output logic        fec_corrected,
  output logic        fec_uncorrectable
);

  logic        flush;
  logic        kr_rate;
  logic        pcie_mode;

  assign flush = rst | clear;

  // Register the rate
  // The rate changes only during a clear, so a copy one cycle late is
  // always right once the clear ends, and keeps the port off the long paths.
  always_ff @(posedge clk) begin
    kr_rate <= kr_mode;
  end

  assign pcie_mode = ~kr_rate;

  // PCIe deskew ring
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [7:0]  step_write_pointer;
  logic [7:0]  step_read_pointer;
  logic [6:0]  peek_pointer;
  logic        ring_empty;
  logic        ring_full;
  logic        ring_write;
  logic        ring_ready;
  logic        ring_take;
  logic        ring_pop;
  logic        written_filled;
  logic        taken_filled;
  logic        held_valid;
  logic        held_skp;
  logic        taken_valid;
  logic        taken_skp;
  logic        address_skp;
  logic        peek_skp;

  assign ring_empty = write_pointer == read_pointer;
  assign ring_full = write_pointer == {~read_pointer[7], read_pointer[6:0]};
  assign ring_write = pcie_mode & in_valid & ~ring_full;
  assign ring_ready = pcie_mode & ~ring_empty;
  assign ring_take = ring_ready & (pop | drop);
  assign ring_pop = ring_ready & pop;
  assign step_write_pointer = write_pointer + 8'd1;
  assign step_read_pointer = read_pointer + 8'd1;
  assign peek_pointer = step_read_pointer[6:0];

  // Work out the next head for each case of write and take
  // The word from the steering register and the take from the deskew both
  // come from far away, so they only pick among the cases at the end.
  assign written_filled = step_write_pointer != read_pointer;
  assign taken_filled = write_pointer != step_read_pointer;
  assign held_valid = pcie_mode & (ring_write ? written_filled : ~ring_empty);
  assign taken_valid = pcie_mode & (ring_write ? ~ring_empty : taken_filled);

  // follow the SKP bit of the next head, bypassing a write to it
  assign held_skp = (ring_write && write_pointer[6:0] == read_pointer[6:0]) ? in_skp : address_skp;
  assign taken_skp = (ring_write && write_pointer[6:0] == peek_pointer) ? in_skp : peek_skp;

  always_ff @(posedge clk) begin
    if (flush) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      head_valid <= 1'b0;
      head_skp <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (ring_write) begin
        write_pointer <= step_write_pointer;
      end
      if (ring_take) begin
        read_pointer <= step_read_pointer;
        head_valid <= taken_valid;
        head_skp <= taken_valid & taken_skp;
      end else begin
        head_valid <= held_valid;
        head_skp <= held_valid & held_skp;
      end
      overflow <= pcie_mode & in_valid & ring_full;
    end
  end

  // KR block receive
  logic [1:0]  receive_slot;
  logic [4:0]  receive_word;
  logic        receive_bad;
  logic        kr_write;
  logic        block_accept;
  logic        decoder_held;
  logic        decoder_ready;
  logic        decoder_found;
  logic        decoder_nonzero;
  logic [5:0]  decoder_word;
  logic [6:0]  decoder_offset;
  logic [10:0] decoder_pattern;
  logic [1:0]  decoder_slot;

  assign kr_write = kr_rate & in_valid;
  assign block_accept = kr_write & in_last & (receive_word == 5'd31) & ~receive_bad & ~decoder_held;

  // A block is taken only as a whole 32 words, and only while the decoder is
  // free. At line rate blocks end 276 cycles apart, and the decoder is free
  // again 135 cycles after a block ends.
  always_ff @(posedge clk) begin
    if (flush) begin
      receive_slot <= 2'd0;
      receive_word <= 5'd0;
      receive_bad <= 1'b0;
      decoder_slot <= 2'd0;
    end else if (kr_write) begin
      if (in_last) begin
        receive_word <= 5'd0;
        receive_bad <= 1'b0;
      end else begin
        receive_word <= receive_word + 5'd1;
        if (receive_word == 5'd31) begin
          receive_bad <= 1'b1;
        end
      end
      if (block_accept) begin
        decoder_slot <= receive_slot;
        receive_slot <= (receive_slot == 2'd2) ? 2'd0 : receive_slot + 2'd1;
      end
    end
  end

  // KR block delivery
  logic        deliver_active;
  logic [5:0]  deliver_count;
  logic        deliver_start;
  logic        deliver_release;
  logic        kr_read;
  logic [6:0]  kr_read_address;
  logic        block_uncorrectable;
  logic [5:0]  block_word;
  logic [3:0]  block_byte;
  logic [17:0] block_bits;

  // Start when the decoder is two steps from the end, so that the first
  // word comes out of the SRAM as the result arrives.
  assign deliver_start = kr_rate & ~deliver_active & decoder_ready;
  assign deliver_release = deliver_active & deliver_count == 6'd3;
  assign kr_read = deliver_start | (deliver_active & ~deliver_count[0]);

  always_ff @(posedge clk) begin
    if (flush) begin
      deliver_active <= 1'b0;
      fec_corrected <= 1'b0;
      fec_uncorrectable <= 1'b0;
    end else begin
      if (deliver_start) begin
        deliver_active <= 1'b1;
      end else if (deliver_count == 6'd63) begin
        deliver_active <= 1'b0;
      end
      fec_corrected <= deliver_release & decoder_found & decoder_nonzero;
      fec_uncorrectable <= deliver_release & ~decoder_found;
    end
  end

  always_ff @(posedge clk) begin
    if (deliver_start) begin
      deliver_count <= 6'd1;
    end else if (deliver_active) begin
      deliver_count <= deliver_count + 6'd1;
    end
    if (kr_read) begin
      kr_read_address <= {kr_read_address[6:5], kr_read_address[4:0] + 5'd1};
    end else if (!deliver_active) begin
      kr_read_address <= {decoder_slot, 5'd0};
    end
    if (deliver_release) begin
      block_uncorrectable <= ~decoder_found;
      block_word <= decoder_word;
      block_byte <= decoder_offset[6:3];
      block_bits <= decoder_found ? 18'(decoder_pattern) << decoder_offset[2:0] : 18'd0;
    end
  end

  hankora_fec_decoder u_decoder (
    .clk            (clk),
    .rst            (flush),
    .scan_en        (scan_en),
    .start          (block_accept),
    .syndrome       (in_syndrome),
    .release_result (deliver_release),
    .held           (decoder_held),
    .ready          (decoder_ready),
    .found          (decoder_found),
    .nonzero        (decoder_nonzero),
    .burst_word     (decoder_word),
    .burst_offset   (decoder_offset),
    .burst_pattern  (decoder_pattern)
  );

  // Descramble PCIe words before they enter the ring
  // Deskew drops words that the far end scrambled, so the state is advanced
  // here on every word the lane receives, a word lost to overflow included.
  // At KR rate the word passes unchanged.
  logic [63:0] write_data;

  hankora_pcie_descrambler u_pcie_descrambler (
    .clk        (clk),
    .rst        (flush),
    .scan_en    (scan_en),
    .seed_index (seed_index),
    .active     (pcie_mode),
    .valid      (in_valid),
    .data_in    (in_data),
    .header     (in_header),
    .start      (in_start),
    .skp        (in_skp),
    .data_out   (write_data)
  );

  // Lane buffer
  logic        buffer_write;
  logic [6:0]  buffer_write_address;
  logic        buffer_read;
  logic [6:0]  buffer_read_address;
  logic        data_valid;
  logic [63:0] read_data;
  logic [3:0]  read_side;

  assign buffer_write = ring_write | kr_write;
  assign buffer_write_address = kr_rate ? {receive_slot, receive_word} : write_pointer[6:0];
  assign buffer_read = kr_rate ? kr_read : ring_pop;
  assign buffer_read_address = kr_rate ? kr_read_address : read_pointer[6:0];

  hankora_lane_buffer u_buffer (
    .clk           (clk),
    .rst           (flush),
    .scan_en       (scan_en),
    .write_valid   (buffer_write),
    .write_address (buffer_write_address),
    .write_data    (write_data),
    .write_side    ({in_header, in_start, in_skp}),
    .read_valid    (buffer_read),
    .read_address  (buffer_read_address),
    .peek_address  (peek_pointer),
    .address_skp   (address_skp),
    .peek_skp      (peek_skp),
    .data_valid    (data_valid),
    .read_data     (read_data),
    .read_side     (read_side)
  );

  // KR correction and descrambling
  logic [4:0]  output_word;
  logic [4:0]  next_output_word;
  logic [5:0]  next_block_word;
  logic        first_burst_word;
  logic        second_burst_word;
  logic [64:0] corrected_word;
  logic [63:0] kr_data;
  logic        marked_word;
  logic [1:0]  kr_header;

  assign next_output_word = (data_valid && kr_rate) ? output_word + 5'd1 : output_word;
  assign next_block_word = deliver_release ? decoder_word : block_word;

  always_ff @(posedge clk) begin
    if (flush) begin
      output_word <= 5'd0;
    end else begin
      output_word <= next_output_word;
    end
  end

  // Match the next word against the burst a cycle ahead, so that the
  // correction of a word from the SRAM takes a single gate. The match skips
  // the clear, because no word leaves the SRAM for three cycles after it.
  always_ff @(posedge clk) begin
    first_burst_word <= {1'b0, next_output_word} == next_block_word;
    second_burst_word <= {1'b0, next_output_word} == next_block_word + 6'd1;
  end

  hankora_fec_correct u_correct (
    .first_word    (first_burst_word),
    .second_word   (second_burst_word),
    .burst_byte    (block_byte),
    .burst_bits    (block_bits),
    .word_in       ({read_data, read_side[3]}),
    .word_out      (corrected_word)
  );

  hankora_kr_descrambler u_kr_descrambler (
    .clk         (clk),
    .rst         (flush),
    .scan_en     (scan_en),
    .advance     (data_valid & kr_rate),
    .scrambled   (corrected_word[64:1]),
    .descrambled (kr_data)
  );

  assign marked_word = block_uncorrectable
                     & (output_word[2:0] == 3'd0 | output_word == 5'd31);
  assign kr_header = marked_word ? 2'b11 : {corrected_word[0], ~corrected_word[0]};

  // Core receive port
  logic output_clk;

  hankora_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Clear the block start with valid, so that it is known after a reset
  // although it is only read beside valid.
  always_ff @(posedge clk) begin
    if (flush) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= data_valid;
      if (data_valid) begin
        out_start <= read_side[1];
      end
    end
  end

  always_ff @(posedge output_clk) begin
    out_data <= kr_rate ? kr_data : read_data;
    out_header <= kr_rate ? kr_header : read_side[3:2];
  end

endmodule
