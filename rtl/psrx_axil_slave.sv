// AXI4-Lite slave with registered handshakes, one write and one read at a time.
module psrx_axil_slave (
  input  logic clk,
  input  logic rst,
  input  logic close,               // take no new access

  // AXI4-LITE
  input  logic awvalid,
  output logic awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] awaddr,       // [1:0] unused, word registers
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
  /* verilator lint_on UNUSEDSIGNAL */
  output logic rvalid,
  input  logic rready,
  output logic [31:0] rdata,
  output logic [1:0] rresp,

  // REGISTER ACCESS
  output logic write_enable,
  output logic [11:2] write_address,
  output logic [31:0] write_data,
  output logic [3:0] write_strobe,
  input  logic write_busy,          // hold the answer, for a descriptor push
  output logic [11:2] read_address,
  input  logic [31:0] read_data     // in the cycle that the address is taken
);

  assign bresp = 2'b00;
  assign rresp = 2'b00;

  // WRITE
  // The address is taken first and held, and the data is written in the
  // cycle that it is taken, straight from the port. Once the port closes,
  // only the data of a write whose address was taken is still accepted.
  logic address_held;
  logic address_take;
  logic answer_wait;
  logic address_next;
  logic answer_next;
  logic bvalid_next;

  assign address_take = awvalid & awready;
  assign write_enable = wvalid & wready;
  assign write_data = wdata;
  assign write_strobe = wstrb;
  assign address_next = (address_held | address_take) & ~write_enable;
  assign answer_next = (answer_wait & write_busy) | write_enable;
  assign bvalid_next = (bvalid & ~bready) | (answer_wait & ~write_busy);

  always_ff @(posedge clk) begin
    if (rst) begin
      address_held <= 1'b0;
      answer_wait <= 1'b0;
      bvalid <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
    end else begin
      address_held <= address_next;
      answer_wait <= answer_next;
      bvalid <= bvalid_next;
      awready <= ~address_next & ~answer_next & ~bvalid_next & ~close;
      wready <= address_next;
    end
  end

  always_ff @(posedge clk) begin
    if (address_take) begin
      write_address <= awaddr[11:2];
    end
  end

  // READ
  // The register is read in the cycle that the address is taken.
  assign read_address = araddr[11:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      if (arvalid && arready) begin
        rvalid <= 1'b1;
      end else if (rready) begin
        rvalid <= 1'b0;
      end
      arready <= ~close & ~(arvalid & arready) & ~(rvalid & ~rready);
    end
  end

  always_ff @(posedge clk) begin
    if (arvalid && arready) begin
      rdata <= read_data;
    end
  end

endmodule
