// SC-FDMA despreading: unitary mixed-radix inverse DFT on two ping-pong 256x128 macros.
module psrx_idft (
  input  logic clk,
  input  logic rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,                // unused, the unit has no clock gate
  /* verilator lint_on UNUSEDSIGNAL */

  // EQUALIZED SAMPLES
  input  logic eq_valid,
  output logic eq_ready,
  input  logic [31:0] eq_data,
  input  logic eq_first,
  input  logic eq_last,
  input  logic [9:0] eq_points,
  input  logic [3:0] eq_symbol,
  input  logic [15:0] eq_gain,

  // DESPREAD SAMPLES
  output logic td_valid,
  input  logic td_ready,
  output logic [31:0] td_data,
  output logic td_first,
  output logic td_last,
  output logic [9:0] td_points,
  output logic [3:0] td_symbol,
  output logic [15:0] td_gain,

  output logic idft_idle,

  // STAGING
  input  logic staging_own,
  input  logic idft_st0_en,
  input  logic idft_st0_we,
  input  logic [7:0] idft_st0_addr,
  input  logic [127:0] idft_st0_wdata,
  output logic [127:0] idft_st0_rdata,
  input  logic idft_st1_en,
  input  logic idft_st1_we,
  input  logic [7:0] idft_st1_addr,
  input  logic [127:0] idft_st1_wdata,
  output logic [127:0] idft_st1_rdata
);

  // MACRO STATES
  // A symbol moves through its macro as fill, full, then transform and readout.
  typedef enum logic [1:0] {
    EMPTY,
    FILLING,
    FULL,
    BUSY
  } holding_t;

  // One set of symbol fields is enough: the engine keeps its own copy from
  // its start, and only the other macro can be filling or full.
  holding_t [1:0] holding;
  logic [9:0] held_points;
  logic [3:0] held_symbol;
  logic [15:0] held_gain;
  logic fill_select;
  logic engine_select;

  // FILL
  // Four samples make a row, written with the fourth.
  logic beat;
  logic [7:0] fill_row;
  logic [1:0] fill_lane;
  logic fill_write;

  assign eq_ready = !staging_own && (holding[fill_select] == EMPTY || holding[fill_select] == FILLING);
  assign beat = eq_valid && eq_ready;
  assign fill_write = beat && !eq_first && (fill_lane == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_row <= '0;
      fill_lane <= '0;
    end else if (beat) begin
      if (eq_first) begin
        fill_row <= '0;
        fill_lane <= 2'd1;
      end else begin
        fill_lane <= fill_lane + 2'd1;
        if (fill_lane == 2'd3) begin
          fill_row <= fill_row + 8'd1;
        end
      end
    end
  end

  // TRANSFORM AND READOUT
  logic engine_start;
  logic engine_busy;
  logic engine_done;
  logic engine_en;
  logic engine_we;
  logic [7:0] engine_addr;
  logic engine_shift;
  logic [31:0] engine_sample;
  logic [1:0][127:0] macro_rdata;

  assign engine_start = !engine_busy && holding[engine_select] == FULL;

  psrx_idft_engine u_engine (
    .clk(clk),
    .rst(rst),
    .start(engine_start),
    .points(held_points),
    .symbol(held_symbol),
    .gain(held_gain),
    .busy(engine_busy),
    .done(engine_done),
    .mem_en(engine_en),
    .mem_we(engine_we),
    .mem_addr(engine_addr),
    .mem_shift(engine_shift),
    .mem_sample(engine_sample),
    .mem_rdata(macro_rdata[engine_select]),
    .td_valid(td_valid),
    .td_ready(td_ready),
    .td_data(td_data),
    .td_first(td_first),
    .td_last(td_last),
    .td_points(td_points),
    .td_symbol(td_symbol),
    .td_gain(td_gain)
  );

  // STATE UPDATES
  always_ff @(posedge clk) begin
    if (rst) begin
      holding <= {EMPTY, EMPTY};
      fill_select <= 1'b0;
      engine_select <= 1'b0;
    end else begin
      if (beat && eq_first) begin
        holding[fill_select] <= FILLING;
        held_points <= eq_points;
        held_symbol <= eq_symbol;
      end
      if (beat && eq_last) begin
        holding[fill_select] <= FULL;
        held_gain <= eq_gain;
        fill_select <= !fill_select;
      end
      if (engine_start) begin
        holding[engine_select] <= BUSY;
      end
      if (engine_done) begin
        holding[engine_select] <= EMPTY;
        engine_select <= !engine_select;
      end
    end
  end

  assign idft_idle = (holding[0] == EMPTY) && (holding[1] == EMPTY);

  // MACRO PORTS
  // Every request is registered once before its macro, and read data comes
  // from the macro two cycles after the request. The write data register
  // doubles as the row being assembled: fill and engine shift samples in at
  // the top, and the write goes out with the fourth.
  logic [1:0] request_en;
  logic [1:0] request_we;
  logic [1:0][7:0] request_addr;
  logic [1:0][127:0] request_wdata;

  for (genvar m = 0; m < 2; m++) begin : g_macro

    logic engine_owns;
    logic staging_en;
    logic staging_we;
    logic [7:0] staging_addr;
    logic [127:0] staging_wdata;

    if (m == 0) begin : g_client0
      assign staging_en = idft_st0_en;
      assign staging_we = idft_st0_we;
      assign staging_addr = idft_st0_addr;
      assign staging_wdata = idft_st0_wdata;
    end else begin : g_client1
      assign staging_en = idft_st1_en;
      assign staging_we = idft_st1_we;
      assign staging_addr = idft_st1_addr;
      assign staging_wdata = idft_st1_wdata;
    end

    assign engine_owns = engine_busy && (engine_select == 1'(m));

    always_ff @(posedge clk) begin
      if (rst) begin
        request_en[m] <= 1'b0;
      end else if (staging_own) begin
        request_en[m] <= staging_en;
      end else if (engine_owns) begin
        request_en[m] <= engine_en;
      end else begin
        request_en[m] <= fill_write && (fill_select == 1'(m));
      end
      if (staging_own) begin
        request_we[m] <= staging_we;
        request_addr[m] <= staging_addr;
        request_wdata[m] <= staging_wdata;
      end else if (engine_owns) begin
        request_we[m] <= engine_we;
        request_addr[m] <= engine_addr;
        if (engine_shift) begin
          request_wdata[m] <= {engine_sample, request_wdata[m][127:32]};
        end
      end else begin
        request_we[m] <= 1'b1;
        request_addr[m] <= fill_row;
        if (beat && fill_select == 1'(m)) begin
          request_wdata[m] <= {eq_data, request_wdata[m][127:32]};
        end
      end
    end

    psrx_sram_256x128 u_sram (
      .clk(clk),
      .enable(request_en[m]),
      .write(request_we[m]),
      .address(request_addr[m]),
      .write_data(request_wdata[m]),
      .read_data(macro_rdata[m])
    );

  end

  assign idft_st0_rdata = macro_rdata[0];
  assign idft_st1_rdata = macro_rdata[1];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(staging_own && !idft_idle)) else $error("idft: staging taken while a symbol is held");
    end
  end

endmodule
