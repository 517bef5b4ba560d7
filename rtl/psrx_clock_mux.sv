// Scan clock multiplexer of fixed structure built from kit cells.
module psrx_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_select;

  // The kit has no MUX2, so the select is decoded with an inverter and one AO22.
  INVx1_ASAP7_75t_L u_select (
    .A(scan_mode),
    .Y(functional_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1(clk),
    .A2(functional_select),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(clk_out)
  );

endmodule
