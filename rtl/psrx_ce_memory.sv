// CE memory: DMRS rows from the ingress, estimator and equalizer accesses, and the staging client while it owns the macro.
module psrx_ce_memory (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // INGRESS DMRS ROWS, ALWAYS SERVED
  input  logic dmrs_write,
  input  logic [7:0] dmrs_address,
  input  logic [239:0] dmrs_data,

  // ESTIMATOR, REFUSED WHILE THE INGRESS WRITES
  input  logic estimator_request,
  input  logic estimator_write,
  input  logic [7:0] estimator_address,
  input  logic estimate_shift,
  input  logic [11:0] estimate_value,
  output logic estimator_grant,

  // EQUALIZER, READS ONLY, LAST IN LINE
  input  logic read_request,
  input  logic [7:0] read_address,
  output logic read_grant,

  output logic [239:0] read_data,      // the cycle after a granted read

  // STAGING CLIENT
  input  logic staging_own,
  input  logic ce_st_en,
  input  logic ce_st_we,
  input  logic [7:0] ce_st_addr,
  input  logic [255:0] ce_st_wdata,
  output logic [255:0] ce_st_rdata
);

  // STAGING REQUEST
  logic own;
  logic staging_enable;
  logic staging_write;
  logic [7:0] staging_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      own <= 1'b0;
      staging_enable <= 1'b0;
    end else begin
      own <= staging_own;
      staging_enable <= ce_st_en && staging_own;
    end
    staging_write <= ce_st_we;
    staging_address <= ce_st_addr;
  end

  // ROW REGISTER
  // Staging write data and the estimator's row of twenty components share
  // one register: staging owns the macro only while no estimate pass runs,
  // since the ingress drops the subframe otherwise. Estimates shift in from
  // the top, so the first lands in bits [11:0] as the row layout wants.
  logic [255:0] row;
  logic row_clk;

  psrx_clock_gate u_row_gate (
    .clk(clk),
    .enable(staging_own || estimate_shift),
    .scan_en(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= staging_own ? ce_st_wdata : {16'd0, estimate_value, row[239:12]};
  end

  // MACRO PORT
  logic enable;
  logic write;
  logic [7:0] address;
  logic [255:0] write_data;
  logic [255:0] macro_data;

  assign estimator_grant = estimator_request && !dmrs_write && !own;
  assign read_grant = read_request && !estimator_request && !dmrs_write && !own;

  always_comb begin
    if (own) begin
      enable = staging_enable;
      write = staging_write;
      address = staging_address;
      write_data = row;
    end else if (dmrs_write) begin
      enable = 1'b1;
      write = 1'b1;
      address = dmrs_address;
      write_data = {16'd0, dmrs_data};
    end else begin
      enable = estimator_request || read_request;
      write = estimator_request && estimator_write;
      address = estimator_request ? estimator_address : read_address;
      write_data = {16'd0, row[239:0]};
    end
  end

  psrx_sram_256x256 u_macro (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(macro_data)
  );

  assign ce_st_rdata = macro_data;
  assign read_data = macro_data[239:0];

endmodule
