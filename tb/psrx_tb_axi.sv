module psrx_tb_axi
  import psrx_tb_pkg::*;
(
  input  logic cfg_clk,
  input  logic core_clk,
  output logic [11:0] awaddr,
  output logic awvalid,
  input  logic awready,
  output logic [31:0] wdata,
  output logic [3:0] wstrb,
  output logic wvalid,
  input  logic wready,
  input  logic bvalid,
  output logic bready,
  input  logic [1:0] bresp,
  output logic [11:0] araddr,
  output logic arvalid,
  input  logic arready,
  input  logic rvalid,
  output logic rready,
  input  logic [31:0] rdata,
  input  logic [1:0] rresp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT_CYCLES = 400;

  // REQUEST QUEUES
  logic [11:0] write_address_queue [$];
  logic [31:0] write_data_queue [$];
  logic [3:0] write_strobe_queue [$];
  logic [11:0] read_address_queue [$];
  int writes_requested = 0;
  int writes_answered = 0;
  int reads_requested = 0;
  int reads_answered = 0;
  logic [31:0] read_results [int];
  bit random_order = 0;
  event answered;

  // CHANNEL STATE
  bit write_active = 0;
  bit address_taken = 0;
  bit data_taken = 0;
  int write_order = 0;
  int write_lag = 0;
  int write_cycles = 0;
  bit read_active = 0;
  bit read_taken = 0;
  int read_cycles = 0;
  int cycle = 0;

  // Last handshake of each channel, for latency checks
  int last_address_cycle = -1;
  int last_read_address_cycle = -1;
  realtime last_address_time = 0;
  realtime last_read_address_time = 0;
  realtime last_response_time = 0;
  realtime last_read_data_time = 0;

  initial begin
    awaddr = '0;
    awvalid = 0;
    wdata = '0;
    wstrb = '0;
    wvalid = 0;
    bready = 0;
    araddr = '0;
    arvalid = 0;
    rready = 0;
  end

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
    int ticket;
    ticket = writes_requested;
    write_address_queue.push_back(address);
    write_data_queue.push_back(data);
    write_strobe_queue.push_back(strobes);
    writes_requested++;
    while (writes_answered <= ticket) begin
      @(answered);
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    int ticket;
    ticket = reads_requested;
    read_address_queue.push_back(address);
    reads_requested++;
    while (reads_answered <= ticket) begin
      @(answered);
    end
    data = read_results[ticket];
    read_results.delete(ticket);
  endtask

  // Gives up an access that a reset has dropped, so that the queue goes on.
  function automatic void abandon(bit write_side, bit read_side);
    if (write_side && write_active) begin
      awvalid = 0;
      wvalid = 0;
      bready = 0;
      write_active = 0;
      writes_answered++;
      ->answered;
    end
    if (read_side && read_active) begin
      arvalid = 0;
      rready = 0;
      read_active = 0;
      read_results[reads_answered] = 'x;
      reads_answered++;
      ->answered;
    end
  endfunction

  // CHANNEL ENGINE
  // Handshakes are judged at the falling edge, where both sides are stable, and the
  // master's next values are driven just after the rising edge that completes them.
  always @(negedge cfg_clk) begin
    bit address_fire;
    bit data_fire;
    bit response_fire;
    bit read_address_fire;
    bit read_data_fire;
    logic [31:0] read_value;
    logic [1:0] read_response;
    logic [1:0] write_response;
    int writes_before;
    int reads_before;

    cycle++;
    address_fire = awvalid && awready;
    data_fire = wvalid && wready;
    response_fire = bvalid && bready;
    read_address_fire = arvalid && arready;
    read_data_fire = rvalid && rready;
    read_value = rdata;
    read_response = rresp;
    write_response = bresp;

    if (judging && cfg_closed && (awready || wready || arready)) begin
      fail("configuration port ready while it must be closed");
    end
    if (judging && bvalid && !(write_active && address_taken && data_taken)) begin
      fail("write response without a complete write");
    end
    if (judging && rvalid && !(read_active && read_taken)) begin
      fail("read data without a read address");
    end

    // The falling core_clk edge in the middle of the cfg_clk cycle serves as drive point.
    @(posedge cfg_clk);
    @(negedge core_clk);
    writes_before = writes_answered;
    reads_before = reads_answered;

    // WRITE CHANNEL
    if (write_active) begin
      write_cycles++;
      if (address_fire) begin
        awvalid = 0;
        address_taken = 1;
        last_address_cycle = cycle;
        last_address_time = $realtime;
      end
      if (data_fire) begin
        wvalid = 0;
        data_taken = 1;
      end

      // The second channel follows after a fixed lag, never after the first one's ready.
      if (write_lag > 0) begin
        write_lag--;
        if (write_lag == 0 && write_order == 1) begin
          wvalid = 1;
        end
        if (write_lag == 0 && write_order == 2) begin
          awvalid = 1;
        end
      end
      if (response_fire) begin
        if (write_response != 2'b00) begin
          fail($sformatf("write to 0x%03h answered %0d, not OKAY", awaddr, write_response));
        end
        bready = 0;
        write_active = 0;
        writes_answered++;
        last_response_time = $realtime;
      end else if (write_cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("write to 0x%03h not answered in %0d cycles", awaddr, TIMEOUT_CYCLES));
        abandon(1, 0);
      end
    end
    if (!write_active && write_address_queue.size() > 0) begin
      awaddr = write_address_queue.pop_front();
      wdata = write_data_queue.pop_front();
      wstrb = write_strobe_queue.pop_front();
      write_order = random_order ? $urandom_range(2) : 0;
      write_lag = (write_order == 0) ? 0 : $urandom_range(1, 3);
      awvalid = (write_order != 2);
      wvalid = (write_order != 1);
      bready = 1;
      address_taken = 0;
      data_taken = 0;
      write_cycles = 0;
      write_active = 1;
    end

    // READ CHANNEL
    if (read_active) begin
      read_cycles++;
      if (read_address_fire) begin
        arvalid = 0;
        read_taken = 1;
        last_read_address_cycle = cycle;
        last_read_address_time = $realtime;
      end
      if (read_data_fire) begin
        if (read_response != 2'b00) begin
          fail($sformatf("read of 0x%03h answered %0d, not OKAY", araddr, read_response));
        end
        read_results[reads_answered] = read_value;
        rready = 0;
        read_active = 0;
        reads_answered++;
        last_read_data_time = $realtime;
      end else if (read_cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("read of 0x%03h not answered in %0d cycles", araddr, TIMEOUT_CYCLES));
        abandon(0, 1);
      end
    end
    if (writes_answered != writes_before || reads_answered != reads_before) begin
      ->answered;
    end

    if (!read_active && read_address_queue.size() > 0) begin
      araddr = read_address_queue.pop_front();
      arvalid = 1;
      rready = 1;
      read_taken = 0;
      read_cycles = 0;
      read_active = 1;
    end
  end

endmodule
