// AXI4-Lite master

module hankora_tb_axi_master (
  input  logic        clk,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  import hankora_tb_pkg::*;

  localparam int TIMEOUT = 200;

  // Cycle in which the last address handshakes were seen
  longint cycle = 0;
  longint write_accept_cycle = 0;
  longint read_accept_cycle = 0;
  realtime last_write_done = 0.0;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  always @(negedge clk) begin
    cycle++;
  end

  // Drive noise while the block is held in reset
  always @(negedge clk) begin
    logic [63:0] noise;
    if (axi_scramble) begin
      noise = {$urandom, $urandom};
      awaddr = noise[11:0];
      awvalid = noise[12];
      wdata = noise[63:32];
      wstrb = noise[16:13];
      wvalid = noise[17];
      bready = noise[18];
      araddr = noise[30:19];
      arvalid = noise[31];
      rready = noise[20];
    end
  end

  // Each step drives at the falling edge and reads ready a little later,
  // so that a ready that follows valid combinationally is seen.
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       output logic [1:0] response);
    logic address_pending;
    logic data_pending;
    int waited;
    address_pending = 1'b1;
    data_pending = 1'b1;
    waited = 0;
    bready = 1'b1;
    arvalid = 1'b0;
    while (address_pending || data_pending) begin
      @(negedge clk);
      awvalid = address_pending;
      awaddr = address;
      wvalid = data_pending;
      wdata = data;
      wstrb = strobes;
      #(0.1);
      if (address_pending && awready === 1'b1) begin
        address_pending = 1'b0;
        write_accept_cycle = cycle;
      end
      if (data_pending && wready === 1'b1) begin
        data_pending = 1'b0;
      end
      waited++;
      if (waited > TIMEOUT) begin
        report_error($sformatf("AXI write to 0x%03h not accepted", address));
        break;
      end
    end
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    waited = 0;
    #(0.1);
    while (bvalid !== 1'b1 && waited < TIMEOUT) begin
      @(negedge clk);
      #(0.1);
      waited++;
    end
    response = bresp;
    if (waited >= TIMEOUT) begin
      report_error($sformatf("AXI write to 0x%03h got no response", address));
      response = 2'bxx;
    end
    @(negedge clk);
    bready = 1'b0;
    last_write_done = $realtime;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    logic address_pending;
    address_pending = 1'b1;
    waited = 0;
    rready = 1'b1;
    while (address_pending) begin
      @(negedge clk);
      arvalid = 1'b1;
      araddr = address;
      #(0.1);
      if (arready === 1'b1) begin
        address_pending = 1'b0;
        read_accept_cycle = cycle;
      end
      waited++;
      if (waited > TIMEOUT) begin
        report_error($sformatf("AXI read of 0x%03h not accepted", address));
        break;
      end
    end
    @(negedge clk);
    arvalid = 1'b0;
    waited = 0;
    #(0.1);
    while (rvalid !== 1'b1 && waited < TIMEOUT) begin
      @(negedge clk);
      #(0.1);
      waited++;
    end
    data = rdata;
    response = rresp;
    if (waited >= TIMEOUT) begin
      report_error($sformatf("AXI read of 0x%03h got no data", address));
      response = 2'bxx;
    end
    @(negedge clk);
    rready = 1'b0;
  endtask

  // Write a register and present a read address a given number of cycles
  // after the write response, zero meaning the falling edge right after it.
  // The read's edge is counted from the edge that took the response.
  longint write_responses = 0;

  task automatic write_then_read(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                 input logic [11:0] read_address, input int gap,
                                 output logic [1:0] write_response, output logic [31:0] read_data,
                                 output logic [1:0] read_response, output int read_edge);
    longint response_cycle;
    logic address_pending;
    logic data_pending;
    int waited;

    // Address and data of the write
    address_pending = 1'b1;
    data_pending = 1'b1;
    waited = 0;
    bready = 1'b1;
    arvalid = 1'b0;
    while (address_pending || data_pending) begin
      @(negedge clk);
      awvalid = address_pending;
      awaddr = address;
      wvalid = data_pending;
      wdata = data;
      wstrb = strobes;
      #(0.1);
      if (address_pending && awready === 1'b1) begin
        address_pending = 1'b0;
        write_accept_cycle = cycle;
      end
      if (data_pending && wready === 1'b1) begin
        data_pending = 1'b0;
      end
      waited++;
      if (waited > TIMEOUT) begin
        report_error($sformatf("AXI write to 0x%03h not accepted", address));
        break;
      end
    end

    // Write response
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    waited = 0;
    #(0.1);
    while (bvalid !== 1'b1 && waited < TIMEOUT) begin
      @(negedge clk);
      #(0.1);
      waited++;
    end
    write_response = bresp;
    response_cycle = cycle;
    if (waited >= TIMEOUT) begin
      report_error($sformatf("AXI write to 0x%03h got no response", address));
      write_response = 2'bxx;
    end
    @(negedge clk);
    bready = 1'b0;
    write_responses++;
    last_write_done = $realtime;

    // Read address from the falling edge after the response, or later
    repeat (gap) @(negedge clk);
    rready = 1'b1;
    arvalid = 1'b1;
    araddr = read_address;
    waited = 0;
    #(0.1);
    while (arready !== 1'b1 && waited < TIMEOUT) begin
      @(negedge clk);
      #(0.1);
      waited++;
    end
    read_accept_cycle = cycle;
    read_edge = int'(cycle - response_cycle);
    if (waited >= TIMEOUT) begin
      report_error($sformatf("AXI read of 0x%03h not accepted", read_address));
    end

    // Read data
    @(negedge clk);
    arvalid = 1'b0;
    waited = 0;
    #(0.1);
    while (rvalid !== 1'b1 && waited < TIMEOUT) begin
      @(negedge clk);
      #(0.1);
      waited++;
    end
    read_data = rdata;
    read_response = rresp;
    if (waited >= TIMEOUT) begin
      report_error($sformatf("AXI read of 0x%03h got no data", read_address));
      read_response = 2'bxx;
    end
    @(negedge clk);
    rready = 1'b0;
  endtask

  // Have a write and a read answered and leave both responses waiting,
  // with bready and rready low
  task automatic leave_responses(input logic [11:0] address, input logic [31:0] data,
                                 input logic [11:0] read_address, output logic waiting);
    logic address_pending;
    logic data_pending;
    logic read_pending;
    int waited;
    address_pending = 1'b1;
    data_pending = 1'b1;
    read_pending = 1'b1;
    waited = 0;
    bready = 1'b0;
    rready = 1'b0;
    while (address_pending || data_pending || read_pending) begin
      @(negedge clk);
      awvalid = address_pending;
      awaddr = address;
      wvalid = data_pending;
      wdata = data;
      wstrb = 4'hF;
      arvalid = read_pending;
      araddr = read_address;
      #(0.1);
      if (address_pending && awready === 1'b1) begin
        address_pending = 1'b0;
      end
      if (data_pending && wready === 1'b1) begin
        data_pending = 1'b0;
      end
      if (read_pending && arready === 1'b1) begin
        read_pending = 1'b0;
      end
      waited++;
      if (waited > TIMEOUT) begin
        report_error($sformatf("AXI write to 0x%03h or read of 0x%03h not accepted", address, read_address));
        break;
      end
    end
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    waited = 0;
    #(0.1);
    while ((bvalid !== 1'b1 || rvalid !== 1'b1) && waited < TIMEOUT) begin
      @(negedge clk);
      #(0.1);
      waited++;
    end
    waiting = (bvalid === 1'b1 && rvalid === 1'b1);
  endtask

  // Drive the write channels for one clk_cfg cycle from its falling edge,
  // and return the ready and response that the next rising edge will take
  task automatic write_cycle(input logic address_valid, input logic [11:0] address, input logic data_valid,
                             input logic [31:0] data, input logic [3:0] strobes, input logic response_ready,
                             output logic address_ready, output logic data_ready, output logic response_valid,
                             output logic [1:0] response);
    @(negedge clk);
    awvalid = address_valid;
    awaddr = address;
    wvalid = data_valid;
    wdata = data;
    wstrb = strobes;
    bready = response_ready;
    arvalid = 1'b0;
    #(0.1);
    address_ready = awready;
    data_ready = wready;
    response_valid = bvalid;
    response = bresp;
  endtask

  // Write and read one register with both requests raised in one cycle
  task automatic write_and_read(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                output logic [1:0] write_response, output logic [31:0] read_data,
                                output logic [1:0] read_response, output logic same_cycle);
    fork
      write(address, data, strobes, write_response);
      read(address, read_data, read_response);
    join
    same_cycle = (write_accept_cycle == read_accept_cycle);
  endtask

endmodule
