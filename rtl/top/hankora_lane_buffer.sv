// Lane buffer

module hankora_lane_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [3:0]  write_side,
  input  logic        read_valid,
  input  logic [6:0]  read_address,
  input  logic [6:0]  peek_address,
  output logic        address_skp,
  output logic        peek_skp,
  output logic        data_valid,
  output logic [63:0] read_data,
  output logic [3:0]  read_side
);

  logic [3:0]  side_array [128];
  logic [3:0]  address_side;
  logic        ram_enable;
  logic        ram_write;
  logic [6:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;
  logic        read_pending;
  logic [6:0]  pending_address;
  logic [2:0]  read_stage;
  logic [3:0]  side_stage1;
  logic [3:0]  side_stage2;
  logic        write_data_clk;
  logic        read_data_clk;

  // Sideband registers, one gated group an entry
  for (genvar entry = 0; entry < 128; entry++) begin : g_side
    logic       entry_clk;
    logic [3:0] entry_side;

    hankora_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_valid && write_address == 7'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_side <= write_side;
    end

    assign side_array[entry] = entry_side;
  end

  assign address_side = side_array[read_address];
  assign address_skp = address_side[0];
  assign peek_skp = side_array[peek_address][0];

  // Port access, writes first
  // A read that meets a write waits one cycle. Writes come at most every
  // second cycle, so it never waits longer.
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      ram_enable <= write_valid | read_valid | read_pending;
      read_pending <= write_valid & (read_valid | read_pending);
    end
  end

  always_ff @(posedge clk) begin
    ram_write <= write_valid;
    if (write_valid) begin
      ram_address <= write_address;
    end else if (read_pending) begin
      ram_address <= pending_address;
    end else begin
      ram_address <= read_address;
    end
    // sample the address in every cycle, for the read that waits
    pending_address <= read_address;
  end

  hankora_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    ram_write_data <= write_data;
  end

  hankora_sram u_sram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // Read pipeline of fixed length
  // The output register samples the SRAM three cycles after the request,
  // whether the read waited or not. Read data holds until the next read,
  // which the SRAM cannot take before that edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage <= 3'b000;
      data_valid <= 1'b0;
    end else begin
      read_stage <= {read_stage[1:0], read_valid};
      data_valid <= read_stage[2];
    end
  end

  // Sample the side bits in every cycle, so that the read request only
  // picks them up a cycle later. Reads come at most every second cycle, so
  // each sample holds long enough.
  always_ff @(posedge clk) begin
    side_stage1 <= address_side;
    if (read_stage[0]) begin
      side_stage2 <= side_stage1;
    end
    if (read_stage[2]) begin
      read_side <= side_stage2;
    end
  end

  hankora_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_stage[2]),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= ram_read_data;
  end

endmodule
