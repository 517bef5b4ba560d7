// PSSCH receiver of one 10 MHz sidelink carrier with two receive antennas.
module psrx (
  // CLOCKS AND RESETS
  input  logic core_clk,
  input  logic fe_clk,
  input  logic fab_clk,
  input  logic scan_clk,
  output logic cfg_clk_out,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic fe_rst_n,
  input  logic fab_rst_n,

  // SCAN
  input  logic scan_mode,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,          // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  // FRONT END
  input  logic fe_re_valid,
  input  logic [47:0] fe_re_data,
  input  logic fe_re_symbol,
  input  logic fe_re_subframe,

  // SOFT BITS OUT
  output logic fab_so_tvalid,
  input  logic fab_so_tready,
  output logic [127:0] fab_so_tdata,
  output logic [15:0] fab_so_tkeep,
  output logic fab_so_tlast,
  output logic [15:0] fab_so_tuser,

  // SOFT BITS IN
  input  logic fab_si_tvalid,
  output logic fab_si_tready,
  input  logic [127:0] fab_si_tdata,
  input  logic [15:0] fab_si_tkeep,
  input  logic fab_si_tlast,
  input  logic [15:0] fab_si_tuser,

  // DECODED BLOCKS
  output logic fab_db_tvalid,
  input  logic fab_db_tready,
  output logic [63:0] fab_db_tdata,
  output logic [7:0] fab_db_tkeep,
  output logic fab_db_tlast,
  output logic [15:0] fab_db_tuser,

  // CONFIGURATION
  input  logic cfg_axi_awvalid,
  output logic cfg_axi_awready,
  input  logic [11:0] cfg_axi_awaddr,
  input  logic cfg_axi_wvalid,
  output logic cfg_axi_wready,
  input  logic [31:0] cfg_axi_wdata,
  input  logic [3:0] cfg_axi_wstrb,
  output logic cfg_axi_bvalid,
  input  logic cfg_axi_bready,
  output logic [1:0] cfg_axi_bresp,
  input  logic cfg_axi_arvalid,
  output logic cfg_axi_arready,
  input  logic [11:0] cfg_axi_araddr,
  output logic cfg_axi_rvalid,
  input  logic cfg_axi_rready,
  output logic [31:0] cfg_axi_rdata,
  output logic [1:0] cfg_axi_rresp,
  output logic cfg_irq
);

  // CLOCKS AND RESETS
  logic core_clock;
  logic cfg_clock;
  logic fe_clock;
  logic fab_clock;
  logic core_rst;
  logic cfg_rst;
  logic cfg_close;
  logic cfg_core_rst;
  logic fe_rst;
  logic fab_rst;

  psrx_clock_reset u_clock_reset (
    .core_clk(core_clk),
    .fe_clk(fe_clk),
    .fab_clk(fab_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .fe_rst_n(fe_rst_n),
    .fab_rst_n(fab_rst_n),
    .core_clock(core_clock),
    .cfg_clock(cfg_clock),
    .fe_clock(fe_clock),
    .fab_clock(fab_clock),
    .cfg_clk_out(cfg_clk_out),
    .core_rst(core_rst),
    .cfg_rst(cfg_rst),
    .cfg_close(cfg_close),
    .cfg_core_rst(cfg_core_rst),
    .fe_rst(fe_rst),
    .fab_rst(fab_rst)
  );

  // Scan outputs are driven by the chains, which are stitched after placement.
  assign scan_out = '0;

  // CONFIGURATION
  logic cfg_enable;
  logic desc_valid;
  logic [255:0] desc_data;
  logic desc_pop;
  logic ev_tb_done;
  logic [15:0] ev_tb_status;
  logic ev_overrun;
  logic ev_overrun_frontend;
  logic ev_overrun_backend;
  logic ev_skipped;
  logic rx_busy;
  logic dec_busy_any;
  logic ev_dropped;

  assign ev_overrun = ev_overrun_frontend | ev_overrun_backend;

  psrx_config u_config (
    .cfg_clk(cfg_clock),
    .cfg_rst(cfg_rst),
    .cfg_close(cfg_close),
    .cfg_core_rst(cfg_core_rst),
    .cfg_axi_awvalid(cfg_axi_awvalid),
    .cfg_axi_awready(cfg_axi_awready),
    .cfg_axi_awaddr(cfg_axi_awaddr),
    .cfg_axi_wvalid(cfg_axi_wvalid),
    .cfg_axi_wready(cfg_axi_wready),
    .cfg_axi_wdata(cfg_axi_wdata),
    .cfg_axi_wstrb(cfg_axi_wstrb),
    .cfg_axi_bvalid(cfg_axi_bvalid),
    .cfg_axi_bready(cfg_axi_bready),
    .cfg_axi_bresp(cfg_axi_bresp),
    .cfg_axi_arvalid(cfg_axi_arvalid),
    .cfg_axi_arready(cfg_axi_arready),
    .cfg_axi_araddr(cfg_axi_araddr),
    .cfg_axi_rvalid(cfg_axi_rvalid),
    .cfg_axi_rready(cfg_axi_rready),
    .cfg_axi_rdata(cfg_axi_rdata),
    .cfg_axi_rresp(cfg_axi_rresp),
    .cfg_irq(cfg_irq),
    .clk(core_clock),
    .rst(core_rst),
    .cfg_enable(cfg_enable),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_pop(desc_pop),
    .ev_tb_done(ev_tb_done),
    .ev_tb_status(ev_tb_status),
    .ev_overrun(ev_overrun),
    .ev_skipped(ev_skipped),
    .rx_busy(rx_busy),
    .dec_busy_any(dec_busy_any),
    .fe_clk(fe_clock),
    .fe_rst(fe_rst),
    .ev_dropped(ev_dropped)
  );

  // FRONT-END PORT
  logic re_valid;
  logic [47:0] re_data;
  logic re_symbol;
  logic re_subframe;
  logic re_abort;
  logic fe_abort;

  psrx_fe_port u_fe_port (
    .fe_clk(fe_clock),
    .fe_rst(fe_rst),
    .fe_re_valid(fe_re_valid),
    .fe_re_data(fe_re_data),
    .fe_re_symbol(fe_re_symbol),
    .fe_re_subframe(fe_re_subframe),
    .ev_dropped(ev_dropped),
    .clk(core_clock),
    .rst(core_rst),
    .re_valid(re_valid),
    .re_data(re_data),
    .re_symbol(re_symbol),
    .re_subframe(re_subframe),
    .re_abort(re_abort),
    .fe_abort(fe_abort)
  );

  // INGRESS, ESTIMATOR AND EQUALIZER
  logic rx_start;
  psrx_pkg::descriptor_t rx_desc;
  logic rx_abort;
  logic [2:0] rx_abort_cause;
  logic eq_valid;
  logic eq_ready;
  logic [31:0] eq_data;
  logic eq_first;
  logic eq_last;
  logic [9:0] eq_points;
  logic [3:0] eq_symbol;
  logic [15:0] eq_gain;
  logic staging_own;
  logic ce_st_en;
  logic ce_st_we;
  logic [7:0] ce_st_addr;
  logic [255:0] ce_st_wdata;
  logic [255:0] ce_st_rdata;

  psrx_frontend u_frontend (
    .clk(core_clock),
    .rst(core_rst),
    .scan_en(scan_en),
    .re_valid(re_valid),
    .re_data(re_data),
    .re_symbol(re_symbol),
    .re_subframe(re_subframe),
    .re_abort(re_abort),
    .cfg_enable(cfg_enable),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_pop(desc_pop),
    .rx_start(rx_start),
    .rx_desc(rx_desc),
    .rx_abort(rx_abort),
    .rx_abort_cause(rx_abort_cause),
    .eq_valid(eq_valid),
    .eq_ready(eq_ready),
    .eq_data(eq_data),
    .eq_first(eq_first),
    .eq_last(eq_last),
    .eq_points(eq_points),
    .eq_symbol(eq_symbol),
    .eq_gain(eq_gain),
    .staging_own(staging_own),
    .ce_st_en(ce_st_en),
    .ce_st_we(ce_st_we),
    .ce_st_addr(ce_st_addr),
    .ce_st_wdata(ce_st_wdata),
    .ce_st_rdata(ce_st_rdata),
    .ev_overrun(ev_overrun_frontend),
    .ev_skipped(ev_skipped),
    .rx_busy(rx_busy)
  );

  // IDFT
  logic td_valid;
  logic td_ready;
  logic [31:0] td_data;
  logic td_first;
  logic td_last;
  logic [9:0] td_points;
  logic [3:0] td_symbol;
  logic [15:0] td_gain;
  logic idft_idle;
  logic idft_st0_en;
  logic idft_st0_we;
  logic [7:0] idft_st0_addr;
  logic [127:0] idft_st0_wdata;
  logic [127:0] idft_st0_rdata;
  logic idft_st1_en;
  logic idft_st1_we;
  logic [7:0] idft_st1_addr;
  logic [127:0] idft_st1_wdata;
  logic [127:0] idft_st1_rdata;

  psrx_idft u_idft (
    .clk(core_clock),
    .rst(core_rst),
    .scan_en(scan_en),
    .eq_valid(eq_valid),
    .eq_ready(eq_ready),
    .eq_data(eq_data),
    .eq_first(eq_first),
    .eq_last(eq_last),
    .eq_points(eq_points),
    .eq_symbol(eq_symbol),
    .eq_gain(eq_gain),
    .td_valid(td_valid),
    .td_ready(td_ready),
    .td_data(td_data),
    .td_first(td_first),
    .td_last(td_last),
    .td_points(td_points),
    .td_symbol(td_symbol),
    .td_gain(td_gain),
    .idft_idle(idft_idle),
    .staging_own(staging_own),
    .idft_st0_en(idft_st0_en),
    .idft_st0_we(idft_st0_we),
    .idft_st0_addr(idft_st0_addr),
    .idft_st0_wdata(idft_st0_wdata),
    .idft_st0_rdata(idft_st0_rdata),
    .idft_st1_en(idft_st1_en),
    .idft_st1_we(idft_st1_we),
    .idft_st1_addr(idft_st1_addr),
    .idft_st1_wdata(idft_st1_wdata),
    .idft_st1_rdata(idft_st1_rdata)
  );

  // DEMAPPER, DEMATCHER AND SCHEDULER
  logic sb_valid;
  logic sb_ready;
  logic [31:0] sb_llr;
  logic sb_qam16;
  logic [3:0] sb_symbol;
  logic [1:0] sb_cb;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] sb_e;                    // the soft-bit output needs no position
  logic sb_end;
  /* verilator lint_on UNUSEDSIGNAL */
  logic sb_first;
  logic sb_last;
  logic [7:0] sb_tag;
  logic sb_tx;
  logic si_valid;
  logic si_ready;
  logic [127:0] si_data;
  logic [15:0] si_keep;
  logic si_last;
  logic [15:0] si_user;
  logic llr_a_en;
  logic llr_a_we;
  logic [10:0] llr_a_addr;
  logic [38:0] llr_a_wdata;
  logic [38:0] llr_a_rdata;
  logic llr_b_en;
  logic llr_b_we;
  logic [10:0] llr_b_addr;
  logic [38:0] llr_b_wdata;
  logic [38:0] llr_b_rdata;
  logic llr_busy;
  logic dec_start;
  logic [12:0] dec_k;
  logic [1:0] dec_cb;
  logic dec_first_cb;
  logic dec_last_cb;
  logic dec_crc24b;
  logic [7:0] dec_tag;
  logic [71:0] dec_tail;
  logic dec_abort;
  logic dec_busy;
  logic dec_done;
  logic dec_cb_crc_ok;
  logic dec_tb_crc_ok;
  logic fab_abort;
  logic fab_abort_out;
  logic fab_abort_in;
  logic fab_abort_decoded;

  assign fab_abort = fab_abort_out | fab_abort_in | fab_abort_decoded;

  psrx_backend u_backend (
    .clk(core_clock),
    .rst(core_rst),
    .rx_start(rx_start),
    .rx_desc(rx_desc),
    .rx_abort(rx_abort),
    .rx_abort_cause(rx_abort_cause),
    .td_valid(td_valid),
    .td_ready(td_ready),
    .td_data(td_data),
    .td_first(td_first),
    .td_last(td_last),
    .td_points(td_points),
    .td_symbol(td_symbol),
    .td_gain(td_gain),
    .idft_idle(idft_idle),
    .sb_valid(sb_valid),
    .sb_ready(sb_ready),
    .sb_llr(sb_llr),
    .sb_qam16(sb_qam16),
    .sb_symbol(sb_symbol),
    .sb_cb(sb_cb),
    .sb_e(sb_e),
    .sb_first(sb_first),
    .sb_last(sb_last),
    .sb_tag(sb_tag),
    .sb_tx(sb_tx),
    .sb_end(sb_end),
    .si_valid(si_valid),
    .si_ready(si_ready),
    .si_data(si_data),
    .si_keep(si_keep),
    .si_last(si_last),
    .si_user(si_user),
    .staging_own(staging_own),
    .ce_st_en(ce_st_en),
    .ce_st_we(ce_st_we),
    .ce_st_addr(ce_st_addr),
    .ce_st_wdata(ce_st_wdata),
    .ce_st_rdata(ce_st_rdata),
    .idft_st0_en(idft_st0_en),
    .idft_st0_we(idft_st0_we),
    .idft_st0_addr(idft_st0_addr),
    .idft_st0_wdata(idft_st0_wdata),
    .idft_st0_rdata(idft_st0_rdata),
    .idft_st1_en(idft_st1_en),
    .idft_st1_we(idft_st1_we),
    .idft_st1_addr(idft_st1_addr),
    .idft_st1_wdata(idft_st1_wdata),
    .idft_st1_rdata(idft_st1_rdata),
    .llr_a_en(llr_a_en),
    .llr_a_we(llr_a_we),
    .llr_a_addr(llr_a_addr),
    .llr_a_wdata(llr_a_wdata),
    .llr_a_rdata(llr_a_rdata),
    .llr_b_en(llr_b_en),
    .llr_b_we(llr_b_we),
    .llr_b_addr(llr_b_addr),
    .llr_b_wdata(llr_b_wdata),
    .llr_b_rdata(llr_b_rdata),
    .llr_busy(llr_busy),
    .dec_start(dec_start),
    .dec_k(dec_k),
    .dec_cb(dec_cb),
    .dec_first_cb(dec_first_cb),
    .dec_last_cb(dec_last_cb),
    .dec_crc24b(dec_crc24b),
    .dec_tag(dec_tag),
    .dec_tail(dec_tail),
    .dec_abort(dec_abort),
    .dec_busy(dec_busy),
    .dec_done(dec_done),
    .dec_cb_crc_ok(dec_cb_crc_ok),
    .dec_tb_crc_ok(dec_tb_crc_ok),
    .fab_abort(fab_abort),
    .fe_abort(fe_abort),
    .ev_tb_done(ev_tb_done),
    .ev_tb_status(ev_tb_status),
    .ev_overrun(ev_overrun_backend),
    .dec_busy_any(dec_busy_any)
  );

  // TURBO DECODER
  logic db_valid;
  logic db_ready;
  logic [63:0] db_data;
  logic [7:0] db_keep;
  logic db_last;
  logic [15:0] db_user;

  psrx_turbo_decoder u_turbo_decoder (
    .clk(core_clock),
    .rst(core_rst),
    .scan_en(scan_en),
    .dec_start(dec_start),
    .dec_k(dec_k),
    .dec_cb(dec_cb),
    .dec_first_cb(dec_first_cb),
    .dec_last_cb(dec_last_cb),
    .dec_crc24b(dec_crc24b),
    .dec_tag(dec_tag),
    .dec_tail(dec_tail),
    .dec_abort(dec_abort),
    .llr_busy(llr_busy),
    .dec_busy(dec_busy),
    .dec_done(dec_done),
    .dec_cb_crc_ok(dec_cb_crc_ok),
    .dec_tb_crc_ok(dec_tb_crc_ok),
    .llr_a_en(llr_a_en),
    .llr_a_we(llr_a_we),
    .llr_a_addr(llr_a_addr),
    .llr_a_wdata(llr_a_wdata),
    .llr_a_rdata(llr_a_rdata),
    .llr_b_en(llr_b_en),
    .llr_b_we(llr_b_we),
    .llr_b_addr(llr_b_addr),
    .llr_b_wdata(llr_b_wdata),
    .llr_b_rdata(llr_b_rdata),
    .db_valid(db_valid),
    .db_ready(db_ready),
    .db_data(db_data),
    .db_keep(db_keep),
    .db_last(db_last),
    .db_user(db_user)
  );

  // FABRIC PORTS
  psrx_softbit_out u_softbit_out (
    .clk(core_clock),
    .rst(core_rst),
    .sb_valid(sb_valid),
    .sb_ready(sb_ready),
    .sb_llr(sb_llr),
    .sb_qam16(sb_qam16),
    .sb_symbol(sb_symbol),
    .sb_cb(sb_cb),
    .sb_first(sb_first),
    .sb_last(sb_last),
    .sb_tag(sb_tag),
    .sb_tx(sb_tx),
    .fab_abort(fab_abort_out),
    .fab_clk(fab_clock),
    .fab_rst(fab_rst),
    .fab_so_tvalid(fab_so_tvalid),
    .fab_so_tready(fab_so_tready),
    .fab_so_tdata(fab_so_tdata),
    .fab_so_tkeep(fab_so_tkeep),
    .fab_so_tlast(fab_so_tlast),
    .fab_so_tuser(fab_so_tuser)
  );

  psrx_softbit_in u_softbit_in (
    .fab_clk(fab_clock),
    .fab_rst(fab_rst),
    .fab_si_tvalid(fab_si_tvalid),
    .fab_si_tready(fab_si_tready),
    .fab_si_tdata(fab_si_tdata),
    .fab_si_tkeep(fab_si_tkeep),
    .fab_si_tlast(fab_si_tlast),
    .fab_si_tuser(fab_si_tuser),
    .clk(core_clock),
    .rst(core_rst),
    .si_valid(si_valid),
    .si_ready(si_ready),
    .si_data(si_data),
    .si_keep(si_keep),
    .si_last(si_last),
    .si_user(si_user),
    .fab_abort(fab_abort_in)
  );

  psrx_decoded_out u_decoded_out (
    .clk(core_clock),
    .rst(core_rst),
    .db_valid(db_valid),
    .db_ready(db_ready),
    .db_data(db_data),
    .db_keep(db_keep),
    .db_last(db_last),
    .db_user(db_user),
    .fab_abort(fab_abort_decoded),
    .fab_clk(fab_clock),
    .fab_rst(fab_rst),
    .fab_db_tvalid(fab_db_tvalid),
    .fab_db_tready(fab_db_tready),
    .fab_db_tdata(fab_db_tdata),
    .fab_db_tkeep(fab_db_tkeep),
    .fab_db_tlast(fab_db_tlast),
    .fab_db_tuser(fab_db_tuser)
  );

endmodule
