// Reference model self-test

module hankora_model_tb;

  import hankora_model_pkg::*;

  int errors = 0;

  task automatic expect_equal(string name, logic [127:0] seen, logic [127:0] wanted);
    if (seen !== wanted) begin
      $display("ERROR %s: 0x%0h, expected 0x%0h", name, seen, wanted);
      errors++;
    end
  endtask

  initial begin
    logic [22:0] state;
    pcie_result_t stream;
    kr_result_t tx_block;
    kr_result_t rx_block;
    logic [FEC_MESSAGE_BITS-1:0] message;
    logic [FEC_MESSAGE_BITS-1:0] decoded;
    logic [FEC_BLOCK_BITS-1:0] line_bits;
    logic [FEC_BLOCK_BITS-1:0] received;
    logic [FEC_BLOCK_BITS-1:0] pn;
    logic [57:0] tx_history;
    logic [57:0] rx_history;
    logic [63:0] data;
    fec_status_t status;
    int start;
    int length;
    int corrected;
    int uncorrectable;

    // Check the field constants against figures worked out by hand
    $display("model: field constants");
    expect_equal("x^42987", gf_power_of_x(42987), 32'h1);
    expect_equal("x^14329", gf_power_of_x(14329), 32'h98C0_0446);
    expect_equal("x^40886", gf_power_of_x(FEC_PREMULTIPLY), 32'hB910_05C8);
    expect_equal("S_PN", fec_pn_syndrome(), 32'h4F71_FAF9);
    pn = pn2112();
    expect_equal("PN-2112 bits 56 to 63", pn[63:56], 8'b0000_0011);
    message = '0;
    message[0] = 1'b1;
    expect_equal("parity of the first bit", fec_parity(message), 32'hA7C0_0D3E);

    // Check the scrambler against the first bits of lane 0
    $display("model: PCIe scrambler");
    state = pcie_seed(0);
    stream = pcie_keystream(state);
    expect_equal("lane 0 keystream", stream.payload[31:0], 32'h9894_BD6C);
    stream = pcie_scramble_block(state, BLOCK_DATA, '0, 0);
    stream = pcie_scramble_block(stream.state, BLOCK_DATA, '0, 0);
    expect_equal("second block keystream", stream.payload[31:0], 32'h06C6_2675);
    state = pcie_seed(9);
    expect_equal("seed of position 9", state, 23'h0607BB);

    // Scramble and descramble KR blocks
    $display("model: KR scrambler");
    tx_history = '1;
    rx_history = '1;
    for (int i = 0; i < 8; i++) begin
      data = mix64(i);
      tx_block = kr_scramble(tx_history, data);
      tx_history = tx_block.history;
      rx_block = kr_descramble(rx_history, tx_block.data);
      rx_history = rx_block.history;
      expect_equal("KR round trip", rx_block.data, data);
    end

    // Decode clean blocks and every burst length at edges and inside
    $display("model: FEC encode and decode");
    for (int i = 0; i < FEC_MESSAGE_BITS / 64 + 1; i++) begin
      message[64*i +: 64] = mix64(i + 100);
    end
    line_bits = fec_encode(message);
    expect_equal("syndrome of a code word", fec_syndrome(line_bits), fec_pn_syndrome());
    status = fec_decode(line_bits, decoded);
    expect_equal("clean status", status, FEC_CLEAN);
    corrected = 0;
    for (int trial = 0; trial < 120; trial++) begin
      length = 1 + trial % FEC_BURST_BITS;
      case (trial % 6)
        0: start = 0;
        1: start = FEC_BLOCK_BITS - length;
        2: start = FEC_MESSAGE_BITS - 1 - length / 2;
        3: start = 65 * (trial % 32) + 64 - length / 2;
        default: start = mix64(trial) % (FEC_BLOCK_BITS - length);
      endcase
      received = line_bits;
      received[start] = ~received[start];
      if (length > 1) begin
        received[start + length - 1] = ~received[start + length - 1];
      end
      for (int k = start + 1; k < start + length - 1; k++) begin
        received[k] ^= mix64(trial * 7 + k) & 1;
      end
      status = fec_decode(received, decoded);
      if (status != FEC_CORRECTED || decoded !== message) begin
        $display("ERROR burst of %0d bits at %0d: status %s", length, start, status.name());
        errors++;
      end else begin
        corrected++;
      end
    end
    $display("model: %0d bursts corrected", corrected);

    // Two distant bursts are not trapped
    uncorrectable = 0;
    for (int trial = 0; trial < 20; trial++) begin
      received = line_bits;
      received[100 + trial] ^= 1'b1;
      received[1500 + 3 * trial] ^= 1'b1;
      status = fec_decode(received, decoded);
      if (status == FEC_UNCORRECTABLE) begin
        uncorrectable++;
      end
    end
    $display("model: %0d of 20 double errors uncorrectable", uncorrectable);
    if (uncorrectable < 18) begin
      $display("ERROR too few double errors found uncorrectable");
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
