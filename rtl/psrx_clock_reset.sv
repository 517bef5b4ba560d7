// Domain clocks with their scan multiplexers, the cfg_clk divider and the reset sequencing of every domain.
module psrx_clock_reset (
  // CLOCKS AND MODE
  input  logic core_clk,
  input  logic fe_clk,
  input  logic fab_clk,
  input  logic scan_clk,
  input  logic scan_mode,

  // RESET INPUTS
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic fe_rst_n,
  input  logic fab_rst_n,

  // DOMAIN CLOCKS
  output logic core_clock,
  output logic cfg_clock,
  output logic fe_clock,
  output logic fab_clock,
  output logic cfg_clk_out,

  // DOMAIN RESETS
  output logic core_rst,
  output logic cfg_rst,
  output logic cfg_close,          // cfg_clk: the AXI4-Lite port takes no new access
  output logic cfg_core_rst,       // cfg_clk: the part of cfg_rst that the core reset causes
  output logic fe_rst,
  output logic fab_rst
);

  // CLOCK MULTIPLEXERS
  logic cfg_divided;

  psrx_clock_mux u_core_mux (
    .clk(core_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(core_clock)
  );

  psrx_clock_mux u_cfg_mux (
    .clk(cfg_divided),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(cfg_clock)
  );

  psrx_clock_mux u_fe_mux (
    .clk(fe_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(fe_clock)
  );

  psrx_clock_mux u_fab_mux (
    .clk(fab_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(fab_clock)
  );

  // The divider has a multiplexer of its own, so that the flow can clock it
  // near the core_clk port in functional operation and with the other
  // registers in shift.
  logic divider_clock;

  psrx_clock_mux u_divider_mux (
    .clk(core_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(divider_clock)
  );

  psrx_clock_buffer u_cfg_out_buffer (
    .clk_in(cfg_clock),
    .clk_out(cfg_clk_out)
  );

  // RESET SYNCHRONIZERS
  // cfg_rst_n is taken in on core_clk, which keeps running while the divider
  // is held, and reaches the cfg domain as a timed 2:1 path.
  logic core_request;
  logic cfg_request;

  psrx_reset_sync u_core_reset_sync (
    .clk(core_clock),
    .reset_n(core_rst_n),
    .rst(core_request)
  );

  psrx_reset_sync u_cfg_reset_sync (
    .clk(core_clock),
    .reset_n(cfg_rst_n),
    .rst(cfg_request)
  );

  psrx_reset_sync u_fe_reset_sync (
    .clk(fe_clock),
    .reset_n(fe_rst_n),
    .rst(fe_rst)
  );

  psrx_reset_sync u_fab_reset_sync (
    .clk(fab_clock),
    .reset_n(fab_rst_n),
    .rst(fab_rst)
  );

  assign core_rst = core_request;

  // CORE RESET SEQUENCE
  // Thermometer codes that fill with a constant while the request holds, so
  // that every tap is known once the reset has acted, even from an unknown
  // power-up state. Taps in core_clk cycles of request: 32 for the cfg
  // reset, after 16 cfg_clk cycles for answers, and 48 for the divider hold,
  // after 8 cfg_clk cycles of cfg reset on a running clock.
  localparam int DRAIN_CYCLES = 32;
  localparam int STOP_CYCLES = 48;
  localparam int RESTART_CYCLES = 14;  // 8 cfg_clk edges of cfg reset after the restart

  logic [STOP_CYCLES-1:0] assert_sequence;
  logic [RESTART_CYCLES-1:0] release_sequence;
  logic divider_hold;
  logic cfg_reset_core;

  always_ff @(posedge core_clock) begin
    if (core_request) begin
      assert_sequence <= {assert_sequence[STOP_CYCLES-2:0], 1'b1};
      release_sequence <= '0;
    end else begin
      assert_sequence <= '0;
      release_sequence <= {release_sequence[RESTART_CYCLES-2:0], 1'b1};
    end
  end

  always_ff @(posedge core_clock) begin
    divider_hold <= assert_sequence[STOP_CYCLES-1];
    cfg_reset_core <= assert_sequence[DRAIN_CYCLES-1]
                    | (~core_request & ~release_sequence[RESTART_CYCLES-1]);
  end

  // CFG_CLK DIVIDER
  // The buffer after the register gives the generated clock a cell output to
  // be defined on, away from the register's own pin.
  logic divider;

  always_ff @(posedge divider_clock) begin
    if (divider_hold) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  psrx_clock_buffer u_divider_buffer (
    .clk_in(divider),
    .clk_out(cfg_divided)
  );

  // CFG DOMAIN RESET
  // The port closes one cfg_clk cycle before the domain enters reset.
  always_ff @(posedge cfg_clock) begin
    cfg_close <= core_request | cfg_request | cfg_reset_core;
    cfg_rst <= (cfg_request | cfg_reset_core) & cfg_close;
    cfg_core_rst <= cfg_reset_core & cfg_close;
  end

endmodule
