// Back end of the signal path: demapper, descrambler, dematcher and code block scheduler.
module psrx_backend (
  input  logic clk,
  input  logic rst,

  // reception context
  input  logic rx_start,
  input  psrx_pkg::descriptor_t rx_desc,
  input  logic rx_abort,
  input  logic [2:0] rx_abort_cause,

  // despread samples
  input  logic td_valid,
  output logic td_ready,
  input  logic [31:0] td_data,
  input  logic td_first,
  input  logic td_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0] td_points,        // symbols end with td_last
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0] td_symbol,
  input  logic [15:0] td_gain,
  input  logic idft_idle,

  // soft values to the soft-bit output
  output logic sb_valid,
  input  logic sb_ready,
  output logic [31:0] sb_llr,
  output logic sb_qam16,
  output logic [3:0] sb_symbol,
  output logic [1:0] sb_cb,
  output logic [14:0] sb_e,
  output logic sb_first,
  output logic sb_last,
  output logic [7:0] sb_tag,
  output logic sb_tx,
  output logic sb_end,

  // soft-bit input, core side
  input  logic si_valid,
  output logic si_ready,
  input  logic [127:0] si_data,
  input  logic [15:0] si_keep,
  input  logic si_last,
  input  logic [15:0] si_user,

  // staging client ports
  output logic staging_own,
  output logic ce_st_en,
  output logic ce_st_we,
  output logic [7:0] ce_st_addr,
  output logic [255:0] ce_st_wdata,
  input  logic [255:0] ce_st_rdata,
  output logic idft_st0_en,
  output logic idft_st0_we,
  output logic [7:0] idft_st0_addr,
  output logic [127:0] idft_st0_wdata,
  input  logic [127:0] idft_st0_rdata,
  output logic idft_st1_en,
  output logic idft_st1_we,
  output logic [7:0] idft_st1_addr,
  output logic [127:0] idft_st1_wdata,
  input  logic [127:0] idft_st1_rdata,

  // turbo decoder load ports
  output logic llr_a_en,
  output logic llr_a_we,
  output logic [10:0] llr_a_addr,
  output logic [38:0] llr_a_wdata,
  input  logic [38:0] llr_a_rdata,
  output logic llr_b_en,
  output logic llr_b_we,
  output logic [10:0] llr_b_addr,
  output logic [38:0] llr_b_wdata,
  input  logic [38:0] llr_b_rdata,
  input  logic llr_busy,

  // turbo decoder command
  output logic dec_start,
  output logic [12:0] dec_k,
  output logic [1:0] dec_cb,
  output logic dec_first_cb,
  output logic dec_last_cb,
  output logic dec_crc24b,
  output logic [7:0] dec_tag,
  output logic [71:0] dec_tail,
  output logic dec_abort,
  input  logic dec_busy,
  input  logic dec_done,
  input  logic dec_cb_crc_ok,
  input  logic dec_tb_crc_ok,

  // events
  input  logic fab_abort,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic fe_abort,               // the ingress turns it into rx_abort while REs arrive
  /* verilator lint_on UNUSEDSIGNAL */
  output logic ev_tb_done,
  output logic [15:0] ev_tb_status,
  output logic ev_overrun,
  output logic dec_busy_any
);

  // DEMAPPER
  logic dm_valid;
  logic dm_ready;
  logic [31:0] dm_llr;
  logic dm_qam16;
  logic [14:0] dm_e;
  logic end_taken;

  psrx_demapper u_demapper (
    .clk(clk),
    .rst(rst),
    .rx_desc(rx_desc),
    .td_valid(td_valid),
    .td_ready(td_ready),
    .td_data(td_data),
    .td_first(td_first),
    .td_last(td_last),
    .td_symbol(td_symbol),
    .td_gain(td_gain),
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
    .dm_valid(dm_valid),
    .dm_ready(dm_ready),
    .dm_llr(dm_llr),
    .dm_qam16(dm_qam16),
    .dm_e(dm_e),
    .end_taken(end_taken)
  );

  // SCHEDULER
  logic config_start;
  logic [12:0] config_k;
  logic config_ready;
  logic dm_enable;
  logic dm_drop;
  logic [1:0] dm_rv;
  logic copy_start;
  logic copy_done;
  logic clear_ab_start;
  logic clear_ab_done;
  logic clear_staging_start;
  logic clear_staging_done;
  logic [1:0] tail_clear;
  logic tail_select;
  logic dematcher_busy;
  logic open;
  logic [7:0] expect_tag;
  logic expect_tx;
  logic [1:0] expect_cb;
  logic expect_discard;
  logic [14:0] vector_start;
  logic [14:0] vectors;
  logic expect_qam16;
  logic [1:0] expect_rv;
  logic expect_staging;
  logic expect_tail_set;
  logic packet_done;
  logic packet_error;
  logic harq_cancel;
  logic harq_busy;

  psrx_scheduler u_scheduler (
    .clk(clk),
    .rst(rst),
    .rx_start(rx_start),
    .rx_desc(rx_desc),
    .rx_abort(rx_abort),
    .rx_abort_cause(rx_abort_cause),
    .fab_abort(fab_abort),
    .end_taken(end_taken),
    .idft_idle(idft_idle),
    .config_start(config_start),
    .config_k(config_k),
    .config_ready(config_ready),
    .dm_enable(dm_enable),
    .dm_drop(dm_drop),
    .dm_rv(dm_rv),
    .copy_start(copy_start),
    .copy_done(copy_done),
    .clear_ab_start(clear_ab_start),
    .clear_ab_done(clear_ab_done),
    .clear_staging_start(clear_staging_start),
    .clear_staging_done(clear_staging_done),
    .tail_clear(tail_clear),
    .tail_select(tail_select),
    .dematcher_busy(dematcher_busy),
    .open(open),
    .expect_tag(expect_tag),
    .expect_tx(expect_tx),
    .expect_cb(expect_cb),
    .expect_discard(expect_discard),
    .vector_start(vector_start),
    .vectors(vectors),
    .expect_qam16(expect_qam16),
    .expect_rv(expect_rv),
    .expect_staging(expect_staging),
    .expect_tail_set(expect_tail_set),
    .packet_done(packet_done),
    .packet_error(packet_error),
    .harq_cancel(harq_cancel),
    .harq_busy(harq_busy),
    .staging_own(staging_own),
    .llr_busy(llr_busy),
    .dec_start(dec_start),
    .dec_k(dec_k),
    .dec_cb(dec_cb),
    .dec_first_cb(dec_first_cb),
    .dec_last_cb(dec_last_cb),
    .dec_crc24b(dec_crc24b),
    .dec_tag(dec_tag),
    .dec_abort(dec_abort),
    .dec_busy(dec_busy),
    .dec_done(dec_done),
    .dec_cb_crc_ok(dec_cb_crc_ok),
    .dec_tb_crc_ok(dec_tb_crc_ok),
    .ev_tb_done(ev_tb_done),
    .ev_tb_status(ev_tb_status),
    .ev_overrun(ev_overrun),
    .dec_busy_any(dec_busy_any)
  );

  // SOFT-BIT INPUT
  logic hv_valid;
  logic hv_ready;
  logic [7:0] hv_value;
  logic [14:0] hv_e;

  psrx_scheduler_harq u_harq (
    .clk(clk),
    .rst(rst),
    .si_valid(si_valid),
    .si_ready(si_ready),
    .si_data(si_data),
    .si_keep(si_keep),
    .si_last(si_last),
    .si_user(si_user),
    .open(open),
    .expect_tag(expect_tag),
    .expect_tx(expect_tx),
    .expect_cb(expect_cb),
    .expect_discard(expect_discard),
    .vector_start(vector_start),
    .vectors(vectors),
    .qam16(expect_qam16),
    .value_valid(hv_valid),
    .value_ready(hv_ready),
    .value(hv_value),
    .value_e(hv_e),
    .packet_done(packet_done),
    .packet_error(packet_error),
    .cancel(harq_cancel),
    .flush(fab_abort),
    .busy(harq_busy)
  );

  // DEMATCHER
  psrx_dematcher u_dematcher (
    .clk(clk),
    .rst(rst),
    .config_start(config_start),
    .config_k(config_k),
    .config_ready(config_ready),
    .dm_valid(dm_valid),
    .dm_ready(dm_ready),
    .dm_llr(dm_llr),
    .dm_qam16(dm_qam16),
    .dm_e(dm_e),
    .dm_enable(dm_enable),
    .dm_drop(dm_drop),
    .dm_rv(dm_rv),
    .hv_valid(hv_valid),
    .hv_ready(hv_ready),
    .hv_value(hv_value),
    .hv_e(hv_e),
    .hv_rv(expect_rv),
    .hv_staging(expect_staging),
    .hv_tail_set(expect_tail_set),
    .copy_start(copy_start),
    .copy_done(copy_done),
    .clear_ab_start(clear_ab_start),
    .clear_ab_done(clear_ab_done),
    .clear_staging_start(clear_staging_start),
    .clear_staging_done(clear_staging_done),
    .tail_clear(tail_clear),
    .tail_select(tail_select),
    .tail(dec_tail),
    .busy(dematcher_busy),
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
    .llr_b_rdata(llr_b_rdata)
  );

endmodule
