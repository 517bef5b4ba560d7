// Receiver front: ingress, channel estimator, CE memory and equalizer.
module psrx_frontend (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // FRONT-END RE STREAM
  input  logic re_valid,
  input  logic [47:0] re_data,
  input  logic re_symbol,
  input  logic re_subframe,
  input  logic re_abort,

  // CONFIGURATION
  input  logic cfg_enable,
  input  logic desc_valid,
  input  logic [255:0] desc_data,
  output logic desc_pop,

  // RECEPTION CONTEXT
  output logic rx_start,
  output psrx_pkg::descriptor_t rx_desc,
  output logic rx_abort,
  output logic [2:0] rx_abort_cause,

  // EQUALIZED SAMPLES
  output logic eq_valid,
  input  logic eq_ready,
  output logic [31:0] eq_data,
  output logic eq_first,
  output logic eq_last,
  output logic [9:0] eq_points,
  output logic [3:0] eq_symbol,
  output logic [15:0] eq_gain,

  // STAGING
  input  logic staging_own,
  input  logic ce_st_en,
  input  logic ce_st_we,
  input  logic [7:0] ce_st_addr,
  input  logic [255:0] ce_st_wdata,
  output logic [255:0] ce_st_rdata,

  // EVENTS
  output logic ev_overrun,
  output logic ev_skipped,
  output logic rx_busy
);

  logic subframe_start;
  logic subframe_flush;
  logic receiving;
  logic [9:0] points;
  logic dmrs_start;
  logic [1:0] dmrs_index;
  logic [6:0] dmrs_rows;
  logic dmrs_complete;
  logic dmrs_write;
  logic [7:0] dmrs_address;
  logic [239:0] row_data;
  logic [3:0] slot_full;
  logic slot_release;
  logic [1:0] slot_release_index;
  logic re_read_request;
  logic [1:0] re_read_slot;
  logic [6:0] re_read_row;
  logic re_read_grant;
  logic [239:0] re_read_data;
  logic equalizer_busy;
  logic [3:0] symbols_read;
  logic estimator_busy;
  logic estimator_request;
  logic estimator_write;
  logic [7:0] estimator_address;
  logic estimate_shift;
  logic [11:0] estimate_value;
  logic estimator_grant;
  logic [3:0] estimate_ready;
  logic [26:0] noise_0;
  logic [26:0] noise_1;
  logic ce_read_request;
  logic [7:0] ce_read_address;
  logic ce_read_grant;
  logic [239:0] ce_read_data;

  psrx_ingress u_ingress (
    .clk(clk),
    .rst(rst),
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
    .ev_overrun(ev_overrun),
    .ev_skipped(ev_skipped),
    .receiving(receiving),
    .staging_own(staging_own),
    .subframe_start(subframe_start),
    .subframe_flush(subframe_flush),
    .points(points),
    .dmrs_start(dmrs_start),
    .dmrs_index(dmrs_index),
    .dmrs_rows(dmrs_rows),
    .dmrs_complete(dmrs_complete),
    .dmrs_write(dmrs_write),
    .dmrs_address(dmrs_address),
    .row_data(row_data),
    .estimator_busy(estimator_busy),
    .slot_full(slot_full),
    .slot_release(slot_release),
    .slot_release_index(slot_release_index),
    .read_request(re_read_request),
    .read_slot(re_read_slot),
    .read_row(re_read_row),
    .read_grant(re_read_grant),
    .read_data(re_read_data),
    .equalizer_busy(equalizer_busy),
    .equalizer_count(symbols_read)
  );

  psrx_chest u_chest (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(subframe_start),
    .flush_subframe(subframe_flush),
    .zc_length(rx_desc.zc_length),
    .cyclic_shift(rx_desc.cyclic_shift),
    .occ(rx_desc.occ),
    .roots({rx_desc.q3, rx_desc.q2, rx_desc.q1, rx_desc.q0}),
    .points(points),
    .dmrs_start(dmrs_start),
    .dmrs_index(dmrs_index),
    .dmrs_rows(dmrs_rows),
    .dmrs_complete(dmrs_complete),
    .ce_request(estimator_request),
    .ce_write(estimator_write),
    .ce_address(estimator_address),
    .estimate_shift(estimate_shift),
    .estimate_value(estimate_value),
    .ce_grant(estimator_grant),
    .ce_read_data(ce_read_data),
    .busy(estimator_busy),
    .estimate_ready(estimate_ready),
    .noise_0(noise_0),
    .noise_1(noise_1)
  );

  psrx_ce_memory u_ce_memory (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .dmrs_write(dmrs_write),
    .dmrs_address(dmrs_address),
    .dmrs_data(row_data),
    .estimator_request(estimator_request),
    .estimator_write(estimator_write),
    .estimator_address(estimator_address),
    .estimate_shift(estimate_shift),
    .estimate_value(estimate_value),
    .estimator_grant(estimator_grant),
    .read_request(ce_read_request),
    .read_address(ce_read_address),
    .read_grant(ce_read_grant),
    .read_data(ce_read_data),
    .staging_own(staging_own),
    .ce_st_en(ce_st_en),
    .ce_st_we(ce_st_we),
    .ce_st_addr(ce_st_addr),
    .ce_st_wdata(ce_st_wdata),
    .ce_st_rdata(ce_st_rdata)
  );

  psrx_equalizer u_equalizer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(subframe_start),
    .flush_subframe(subframe_flush),
    .points(points),
    .estimate_ready(estimate_ready),
    .noise_0(noise_0),
    .noise_1(noise_1),
    .ce_read_request(ce_read_request),
    .ce_read_address(ce_read_address),
    .ce_read_grant(ce_read_grant),
    .ce_read_data(ce_read_data),
    .slot_full(slot_full),
    .slot_release(slot_release),
    .slot_release_index(slot_release_index),
    .re_read_request(re_read_request),
    .re_read_slot(re_read_slot),
    .re_read_row(re_read_row),
    .re_read_grant(re_read_grant),
    .re_read_data(re_read_data),
    .busy(equalizer_busy),
    .symbols_read(symbols_read),
    .eq_valid(eq_valid),
    .eq_ready(eq_ready),
    .eq_data(eq_data),
    .eq_first(eq_first),
    .eq_last(eq_last),
    .eq_points(eq_points),
    .eq_symbol(eq_symbol),
    .eq_gain(eq_gain)
  );

  assign rx_busy = receiving || equalizer_busy || estimator_busy;

endmodule
