// AXI4-Lite register block

module hankora_regs #(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     rst_n_sync,
  input  logic                     clk_core,
  input  logic                     cfg_phase,
  input  logic                     scan_en,

  // AXI4-Lite slave
  input  logic [11:0]              s_axi_awaddr,
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  output logic [1:0]               s_axi_bresp,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  input  logic [11:0]              s_axi_araddr,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,

  // CONTROL fields
  output logic [3:0]               control_rate_kr,
  output logic [2:0]               control_bifurcation,
  output logic [3:0]               control_reverse,

  // counter clears, one toggle per counter
  output logic [4*LANES-1:0]       corrected_clear,
  output logic [4*LANES-1:0]       uncorrectable_clear,

  // status and counters, clk_core registers read on clk_core
  input  logic [3:0]               status_rate_kr,
  input  logic [3:0]               status_busy,
  input  logic [3:0]               status_deskewed,
  input  logic [4*LANES-1:0]       status_block_lock,
  input  logic [4*LANES-1:0][15:0] corrected_count,
  input  logic [4*LANES-1:0][15:0] uncorrectable_count
);

  localparam int LANE_COUNT = 4 * LANES;
  localparam logic [31:0] ID_VALUE = 32'h4850_4353;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    REG_ID,
    REG_CONTROL,
    REG_STATUS,
    REG_BLOCK_LOCK,
    REG_CORRECTED,
    REG_UNCORRECTABLE,
    REG_NONE
  } register_t;

  logic            in_reset;
  logic [3:0]      switch_pending;
  logic            aw_held;
  logic            w_held;
  logic            ar_held;
  logic [11:0]     write_address;
  logic [3:0]      write_reverse;
  logic [6:0]      write_low;
  logic [1:0]      write_strobe;
  logic [11:0]     read_address;
  logic            write_go;
  logic            read_go;
  register_t       write_register;
  register_t       read_register;
  logic [3:0]      write_lane;
  logic [3:0]      read_lane;
  logic            write_last;
  logic [31:0]     read_value;
  logic [31:0]     read_snapshot;
  logic            snapshot_clk;

  // decode a byte address
  function automatic register_t decode(input logic [11:0] address);
    logic [5:0] lane;
    lane = {2'd0, address[5:2]};
    if (address == 12'h000) begin
      return REG_ID;
    end else if (address == 12'h004) begin
      return REG_CONTROL;
    end else if (address == 12'h008) begin
      return REG_STATUS;
    end else if (address == 12'h00C) begin
      return REG_BLOCK_LOCK;
    end else if (address[11:6] == 6'h01 && address[1:0] == 2'd0 && lane < 6'(LANE_COUNT)) begin
      return REG_CORRECTED;
    end else if (address[11:6] == 6'h02 && address[1:0] == 2'd0 && lane < 6'(LANE_COUNT)) begin
      return REG_UNCORRECTABLE;
    end
    return REG_NONE;
  endfunction

  // Reset the block from the first edge after the synchronizer asserts, and
  // take no transfer until its register is released too, because the
  // register holds no known value before its first edge.
  assign in_reset = rst || !rst_n_sync;
  assign s_axi_awready = !in_reset && !aw_held && !s_axi_bvalid;
  assign s_axi_wready = !in_reset && !w_held && !s_axi_bvalid;
  assign s_axi_arready = !in_reset && !ar_held && !s_axi_rvalid;

  assign write_register = decode(write_address);
  assign read_register = decode(read_address);
  assign write_lane = write_address[5:2];
  assign read_lane = read_address[5:2];

  // Execute a write in the cycle after both halves are held. A read waits
  // until the sample of its data follows every write before it, so that a
  // read accepted with a write returns the written value.
  assign write_go = aw_held && w_held;
  assign read_go = ar_held && !write_go && !write_last;

  // hold the request channels
  always_ff @(posedge clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_address <= s_axi_awaddr;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_reverse <= s_axi_wdata[11:8];
      write_low <= s_axi_wdata[6:0];
      write_strobe <= s_axi_wstrb[1:0];
    end
    if (s_axi_arvalid && s_axi_arready) begin
      read_address <= s_axi_araddr;
    end
  end

  // write channel
  always_ff @(posedge clk) begin
    if (in_reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      write_last <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      control_rate_kr <= 4'd0;
      control_bifurcation <= 3'd0;
      control_reverse <= 4'd0;
      corrected_clear <= '0;
      uncorrectable_clear <= '0;
    end else begin
      write_last <= write_go;
      if (s_axi_awvalid && s_axi_awready) begin
        aw_held <= 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_held <= 1'b1;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (write_go) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= (write_register == REG_NONE) ? RESP_SLVERR : RESP_OKAY;
        if (write_register == REG_CONTROL) begin
          if (write_strobe[0]) begin
            control_rate_kr <= write_low[3:0];
            control_bifurcation <= write_low[6:4];
          end
          if (write_strobe[1]) begin
            control_reverse <= write_reverse;
          end
        end
        if (write_register == REG_CORRECTED) begin
          corrected_clear[write_lane] <= !corrected_clear[write_lane];
        end
        if (write_register == REG_UNCORRECTABLE) begin
          uncorrectable_clear[write_lane] <= !uncorrectable_clear[write_lane];
        end
      end
    end
  end

  // A rate written to CONTROL comes back as busy from the first row only
  // five clk_core cycles later. Show a quad as switching while its rate in
  // use differs from CONTROL, so that a STATUS read right after the write
  // response never finds the quad settled at its old rate.
  assign switch_pending = status_busy | (status_rate_kr ^ control_rate_kr);

  // select read data on clk_core
  always_comb begin
    read_value = 32'd0;
    case (read_register)
      REG_ID: read_value = ID_VALUE;
      REG_CONTROL: read_value = {20'd0, control_reverse, 1'b0, control_bifurcation, control_rate_kr};
      REG_STATUS: read_value = {20'd0, status_deskewed, switch_pending, status_rate_kr};
      REG_BLOCK_LOCK: read_value = 32'(status_block_lock);
      REG_CORRECTED: read_value = {16'd0, corrected_count[read_lane]};
      REG_UNCORRECTABLE: read_value = {16'd0, uncorrectable_count[read_lane]};
      default: read_value = 32'd0;
    endcase
  end

  // Sample the read data on the clk_core edge between two clk_cfg edges.
  // clk_cfg comes from a register on clk_core, so in simulation it rises after
  // clk_core registers have taken their new values, and cells see the old ones.
  hankora_clock_gate u_snapshot_gate (
    .clk         (clk_core),
    .enable      (cfg_phase),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    read_snapshot <= read_value;
  end

  // read channel
  always_ff @(posedge clk) begin
    if (in_reset) begin
      ar_held <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      if (s_axi_arvalid && s_axi_arready) begin
        ar_held <= 1'b1;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
      if (read_go) begin
        ar_held <= 1'b0;
        s_axi_rvalid <= 1'b1;
        s_axi_rdata <= read_snapshot;
        s_axi_rresp <= (read_register == REG_NONE) ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

endmodule
