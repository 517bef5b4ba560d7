// AXI4-Lite slave with registered handshakes, one write and one read at a time.
module psrx_axil_slave (
  input  logic clk,
  input  logic rst,
  input  logic close,               // take no new access

  // AXI4-LITE
  input  logic awvalid,
  output logic awready,
  input  logic [11:0] awaddr,
  input  logic wvalid,
  output logic wready,
  input  logic [31:0] wdata,
  input  logic [3:0] wstrb,
  output logic bvalid,
  input  logic bready,
  output logic [1:0] bresp,
  input  logic arvalid,
  output logic arready,
  input  logic [11:0] araddr,
  output logic rvalid,
  input  logic rready,
  output logic [31:0] rdata,
  output logic [1:0] rresp,

  // REGISTER ACCESS
  output logic write_enable,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0] write_strobe,
  input  logic write_busy,          // hold the answer, for a descriptor push
  output logic [11:0] read_address,
  input  logic [31:0] read_data     // in the cycle after the address is taken
);

  assign bresp = 2'b00;
  assign rresp = 2'b00;

  // WRITE
  // Address and data may arrive in either order. Once the port closes, only
  // the missing half of a write already begun is still taken.
  logic address_held;
  logic data_held;
  logic answer_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      write_enable <= 1'b0;
      answer_wait <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      write_enable <= 1'b0;
      if (awvalid && awready) begin
        address_held <= 1'b1;
        write_address <= awaddr;
      end
      if (wvalid && wready) begin
        data_held <= 1'b1;
        write_data <= wdata;
        write_strobe <= wstrb;
      end
      if (address_held && data_held && !answer_wait && !bvalid) begin
        write_enable <= 1'b1;
        answer_wait <= 1'b1;
        address_held <= 1'b0;
        data_held <= 1'b0;
      end
      if (answer_wait && !write_enable && !write_busy) begin
        answer_wait <= 1'b0;
        bvalid <= 1'b1;
      end
      if (bvalid && bready) begin
        bvalid <= 1'b0;
      end
      awready <= ~(address_held | (awvalid & awready)) & ~answer_wait & ~bvalid
               & (~close | data_held | (wvalid & wready));
      wready <= ~(data_held | (wvalid & wready)) & ~answer_wait & ~bvalid
              & (~close | address_held | (awvalid & awready));
    end
  end

  // READ
  logic read_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      arready <= 1'b0;
      read_enable <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      read_enable <= arvalid & arready;
      if (arvalid && arready) begin
        read_address <= araddr;
      end
      if (read_enable) begin
        rvalid <= 1'b1;
        rdata <= read_data;
      end else if (rvalid && rready) begin
        rvalid <= 1'b0;
      end
      arready <= ~close & ~(arvalid & arready) & ~read_enable & ~(rvalid & ~rready);
    end
  end

endmodule
