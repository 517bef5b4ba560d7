// Code block scheduler: owns A and B and the staging memories over a transport block's life.
module psrx_scheduler (
  input  logic clk,
  input  logic rst,

  input  logic rx_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  psrx_pkg::descriptor_t rx_desc,         // the allocation and DMRS fields pass by
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic rx_abort,
  input  logic [2:0] rx_abort_cause,
  input  logic fab_abort,
  input  logic end_taken,
  input  logic idft_idle,

  // dematcher
  output logic config_start,
  output logic [12:0] config_k,
  input  logic config_ready,
  output logic dm_enable,
  output logic dm_drop,
  output logic [1:0] dm_rv,
  output logic copy_start,
  input  logic copy_done,
  output logic clear_ab_start,
  input  logic clear_ab_done,
  output logic clear_staging_start,
  input  logic clear_staging_done,
  output logic [1:0] tail_clear,
  output logic tail_select,
  input  logic dematcher_busy,

  // soft-bit input expectation
  output logic open,
  output logic [7:0] expect_tag,
  output logic expect_tx,
  output logic [1:0] expect_cb,
  output logic expect_discard,
  output logic [14:0] vector_start,
  output logic [14:0] vectors,
  output logic expect_qam16,
  output logic [1:0] expect_rv,
  output logic expect_staging,
  output logic expect_tail_set,
  input  logic packet_done,
  input  logic packet_error,
  output logic harq_cancel,            // the reception that the soft-bit input serves is dropped
  input  logic harq_busy,

  output logic staging_own,

  // turbo decoder
  input  logic llr_busy,
  output logic dec_start,
  output logic [12:0] dec_k,
  output logic [1:0] dec_cb,
  output logic dec_first_cb,
  output logic dec_last_cb,
  output logic dec_crc24b,
  output logic [7:0] dec_tag,
  output logic dec_abort,
  input  logic dec_busy,
  input  logic dec_done,
  input  logic dec_cb_crc_ok,
  input  logic dec_tb_crc_ok,

  output logic ev_tb_done,
  output logic [15:0] ev_tb_status,
  output logic ev_overrun,
  output logic dec_busy_any
);

  typedef struct packed {
    logic [7:0] tag;
    logic qam16;
    logic [1:0] rv;
    logic [1:0] rv_first;
    logic combine;
    logic [12:0] k;
    logic [1:0] code_blocks;
    logic [14:0] e;
    logic [1:0] gamma;
  } context_t;

  localparam logic [2:0] CAUSE_PACKET = 3'd2;
  localparam logic [2:0] CAUSE_OVERRUN = 3'd3;
  localparam logic [2:0] CAUSE_RESET = 3'd4;

  function automatic logic [14:0] vector_count(input logic qam16, input logic [14:1] e,
                                                input logic [1:0] code_blocks, input logic [1:0] gamma,
                                                input logic [1:0] cb);
    logic [14:0] base_count;
    base_count = qam16 ? {2'b00, e[14:2]} : {1'b0, e};
    vector_count = base_count + {14'd0, ({1'b0, cb} >= {1'b0, code_blocks} - {1'b0, gamma})};
  endfunction

  // RECEPTION CONTEXT
  context_t rx;
  logic rx_busy;
  logic rx_current;                    // the subframe in reception at the ingress is this one
  logic rx_symbols_done;
  logic rx_harq_done;
  logic rx_configured;
  logic rx_config_pending;
  logic rx_error;
  logic [2:0] rx_cause;
  logic rx_finish;
  logic rx_handover;

  // A AND B
  logic ab_clearing;
  logic ab_dirty;

  // DECODING CONTEXT
  typedef enum logic [3:0] {
    D_IDLE, D_WAIT_IDFT, D_CLEAR_STAGING, D_SCATTER, D_WAIT_COPY, D_COPY, D_WAIT_START,
    D_WAIT_LLR, D_CLEAR_AB, D_WAIT_DONE, D_DISCARD
  } dec_state_t;

  dec_state_t state;
  context_t dc;
  logic dec_active;
  logic [1:0] scatter_cb;
  logic [1:0] packets_left;
  logic [2:0] discard_left;
  logic [1:0] done_count;
  logic [2:0] crc_b;
  logic crc_a;
  logic dec_error;
  logic [2:0] dec_cause;
  logic [1:0] start_recent;
  logic llr_free;
  logic ab_free;
  logic dec_finish;
  logic staging_clean;                 // the last clear pass has ended

  assign dec_active = (state != D_IDLE);
  assign ab_free = !dec_active && !ab_clearing;
  assign llr_free = !llr_busy && !dec_start && (start_recent == 2'd0);

  assign rx_handover = rx_busy && !rx_error && rx_symbols_done && rx_harq_done && rx_configured && ab_free
                       && !dematcher_busy && !dec_busy && (start_recent == 2'd0);
  assign rx_finish = rx_busy && rx_error && rx_symbols_done && !(open && !dec_active) && !dematcher_busy && !dec_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_busy <= 1'b0;
      rx_current <= 1'b0;
      rx_symbols_done <= 1'b0;
      rx_harq_done <= 1'b0;
      rx_configured <= 1'b0;
      rx_config_pending <= 1'b0;
      rx_error <= 1'b0;
      rx_cause <= '0;
      ev_overrun <= 1'b0;
    end else begin
      ev_overrun <= rx_start && rx_desc.decode && rx_busy;
      if (rx_start) begin
        rx_current <= rx_desc.decode && !rx_busy;
      end
      if (rx_start && rx_desc.decode && !rx_busy) begin
        rx <= '{rx_desc.tag, rx_desc.qam16, rx_desc.rv, rx_desc.rv_first, rx_desc.combine, rx_desc.k,
                rx_desc.code_blocks, rx_desc.e, rx_desc.gamma};
        rx_busy <= 1'b1;
        rx_symbols_done <= 1'b0;
        rx_harq_done <= !rx_desc.combine;
        rx_configured <= 1'b0;
        rx_config_pending <= 1'b0;
        rx_error <= 1'b0;
      end else begin
        if (end_taken) begin
          rx_symbols_done <= 1'b1;
        end
        if (packet_done && !dec_active && open) begin
          rx_harq_done <= 1'b1;
          if (packet_error && !rx_error) begin
            rx_error <= 1'b1;
            rx_cause <= CAUSE_PACKET;
          end
        end
        if (config_start && !dec_active) begin
          rx_config_pending <= 1'b1;
        end else if (rx_config_pending && config_ready) begin
          rx_config_pending <= 1'b0;
          rx_configured <= 1'b1;
        end
        // A front-end reset reaches the reception as rx_abort from the ingress, and only while
        // the subframe's REs still arrive; after that the transport block goes on. An abort of a
        // later subframe that was refused here, or not decoded, leaves this reception alone.
        // A reception already in error keeps its first cause, but still stops waiting for
        // symbols that will not come.
        if (rx_busy && ((rx_abort && rx_current) || fab_abort)) begin
          if (!rx_error) begin
            rx_error <= 1'b1;
            rx_cause <= (rx_abort && rx_current) ? rx_abort_cause : CAUSE_RESET;
          end
          rx_symbols_done <= 1'b1;
          rx_harq_done <= 1'b1;
        end
        if (rx_handover || rx_finish) begin
          rx_busy <= 1'b0;
        end
      end
    end
  end

  assign harq_cancel = rx_abort && rx_current && rx_busy && !rx_error && !dec_active;

  assign config_start = rx_busy && !rx_configured && !rx_config_pending && ab_free && !dematcher_busy;
  assign config_k = rx.k;
  assign dm_enable = rx_busy && !rx_error && !rx_symbols_done && ab_free && rx_configured;
  assign dm_drop = !rx_busy || rx_error || rx_symbols_done;
  assign dm_rv = rx.rv;

  // A AND B CLEARING
  // A and B start unknown after reset and keep values after an aborted reception, so both
  // cases run the same 2048-row clear as the end of a transport block.
  logic clear_ab_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      ab_clearing <= 1'b1;
      ab_dirty <= 1'b0;
      clear_ab_request <= 1'b1;
    end else begin
      clear_ab_request <= 1'b0;
      if (dm_enable || (open && !dec_active)) begin
        ab_dirty <= 1'b1;
      end
      if (rx_finish && ab_dirty) begin
        ab_clearing <= 1'b1;
        clear_ab_request <= 1'b1;
        ab_dirty <= 1'b0;
      end else if (state == D_WAIT_LLR && llr_free) begin
        ab_clearing <= 1'b1;
        clear_ab_request <= 1'b1;
      end else if (clear_ab_done) begin
        ab_clearing <= 1'b0;
      end
      if (rx_handover) begin
        ab_dirty <= 1'b0;
      end
    end
  end

  assign clear_ab_start = clear_ab_request;
  assign tail_clear = {clear_ab_done, clear_ab_done || (dec_start && dec_cb == 2'd1)};

  // DECODING SEQUENCE
  logic [1:0] last_cb;

  assign last_cb = dc.code_blocks - 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= D_IDLE;
      staging_own <= 1'b0;
      dec_start <= 1'b0;
      dec_abort <= 1'b0;
      start_recent <= '0;
      copy_start <= 1'b0;
      clear_staging_start <= 1'b0;
      dec_error <= 1'b0;
    end else begin
      dec_start <= 1'b0;
      dec_abort <= 1'b0;
      copy_start <= 1'b0;
      clear_staging_start <= 1'b0;
      start_recent <= {start_recent[0], dec_start};

      case (state)
        D_IDLE: begin
          if (rx_handover) begin
            dc <= rx;
            dec_cb <= 2'd0;
            dec_start <= 1'b1;
            done_count <= '0;
            crc_b <= '0;
            crc_a <= 1'b0;
            dec_error <= 1'b0;
            scatter_cb <= 2'd1;
            state <= (rx.code_blocks == 2'd1) ? D_WAIT_LLR : D_WAIT_IDFT;
          end
        end
        D_WAIT_IDFT: begin
          if (idft_idle) begin
            staging_own <= 1'b1;
            clear_staging_start <= 1'b1;
            state <= D_CLEAR_STAGING;
          end
        end
        D_CLEAR_STAGING: begin
          if (staging_clean && !clear_staging_start) begin
            packets_left <= dc.combine ? 2'd2 : 2'd1;
            state <= D_SCATTER;
          end
        end
        D_SCATTER: begin
          if (packet_done) begin
            if (packet_error) begin
              dec_error <= 1'b1;
              dec_cause <= CAUSE_PACKET;
              dec_abort <= 1'b1;
              discard_left <= 3'({1'b0, packets_left} - 3'd1)
                              + ((scatter_cb == last_cb) ? 3'd0 : (dc.combine ? 3'd2 : 3'd1));
              state <= D_DISCARD;
            end else if (packets_left == 2'd1) begin
              state <= D_WAIT_COPY;
            end else begin
              packets_left <= packets_left - 2'd1;
            end
          end
        end
        D_WAIT_COPY: begin
          if (!dematcher_busy && !harq_busy && llr_free) begin
            copy_start <= 1'b1;
            state <= D_COPY;
          end
        end
        D_COPY: begin
          if (copy_done) begin
            clear_staging_start <= (scatter_cb != last_cb);
            state <= D_WAIT_START;
          end
        end
        D_WAIT_START: begin
          if (llr_free && !dec_start) begin
            dec_start <= 1'b1;
            dec_cb <= scatter_cb;
            if (scatter_cb == last_cb) begin
              staging_own <= 1'b0;
              state <= D_WAIT_LLR;
            end else begin
              scatter_cb <= scatter_cb + 2'd1;
              state <= D_CLEAR_STAGING;
            end
          end
        end
        D_WAIT_LLR: begin
          if (llr_free) begin
            state <= D_CLEAR_AB;
          end
        end
        D_CLEAR_AB: begin
          if (clear_ab_done) begin
            state <= D_WAIT_DONE;
          end
        end
        D_WAIT_DONE: begin
          if (dec_error || done_count == dc.code_blocks) begin
            state <= D_IDLE;
          end
        end
        D_DISCARD: begin
          if (discard_left == 3'd0 && !dematcher_busy) begin
            staging_own <= 1'b0;
            state <= D_WAIT_LLR;
          end else if (packet_done) begin
            discard_left <= discard_left - 3'd1;
          end
        end
        default: state <= D_IDLE;
      endcase

      if (fab_abort && dec_active && !dec_error) begin
        dec_error <= 1'b1;
        dec_cause <= CAUSE_RESET;
        dec_abort <= 1'b1;
        discard_left <= '0;
        state <= D_DISCARD;
      end

      if (dec_done && dec_active) begin
        done_count <= done_count + 2'd1;
        crc_b[done_count] <= dec_cb_crc_ok;
        crc_a <= dec_tb_crc_ok;
      end
    end
  end

  // STAGING CLEAR
  always_ff @(posedge clk) begin
    if (rst || clear_staging_start) begin
      staging_clean <= 1'b0;
    end else if (clear_staging_done) begin
      staging_clean <= 1'b1;
    end
  end

  assign dec_finish = (state == D_WAIT_DONE) && (dec_error || done_count == dc.code_blocks);

  // SOFT-BIT INPUT EXPECTATION
  logic [14:0] dc_vectors_0;
  logic [14:0] dc_vectors_1;

  assign dc_vectors_0 = vector_count(dc.qam16, dc.e[14:1], dc.code_blocks, dc.gamma, 2'd0);
  assign dc_vectors_1 = vector_count(dc.qam16, dc.e[14:1], dc.code_blocks, dc.gamma, 2'd1);

  // Registered, so the unpacker sees a new expectation a cycle after the state that makes it.
  // A fabric reset or a cancel closes it at once: the unpacker returns to its closed state in
  // that cycle, and an expectation that lagged by a cycle would reopen it for the next packet.
  always_ff @(posedge clk) begin
    if (rst || fab_abort || harq_cancel) begin
      open <= 1'b0;
    end else begin
      open <= ((state == D_SCATTER) && !packet_done) || ((state == D_DISCARD) && discard_left != 3'd0 && !packet_done)
              || (!dec_active && rx_busy && !rx_harq_done && ab_free && rx_configured && !packet_done);
    end
    if (dec_active) begin
      expect_tag <= dc.tag;
      expect_cb <= scatter_cb;
      expect_tx <= dc.combine && (packets_left == 2'd1);
      expect_rv <= (dc.combine && packets_left == 2'd2) ? dc.rv_first : dc.rv;
      expect_discard <= (state == D_DISCARD);
      vector_start <= (scatter_cb == 2'd2) ? dc_vectors_0 + dc_vectors_1 : dc_vectors_0;
      vectors <= vector_count(dc.qam16, dc.e[14:1], dc.code_blocks, dc.gamma, scatter_cb);
      expect_qam16 <= dc.qam16;
      expect_staging <= 1'b1;
      expect_tail_set <= scatter_cb[0];
    end else begin
      expect_tag <= rx.tag;
      expect_cb <= 2'd0;
      expect_tx <= 1'b0;
      expect_rv <= rx.rv_first;
      expect_discard <= rx_error;
      vector_start <= '0;
      vectors <= vector_count(rx.qam16, rx.e[14:1], rx.code_blocks, rx.gamma, 2'd0);
      expect_qam16 <= rx.qam16;
      expect_staging <= 1'b0;
      expect_tail_set <= 1'b0;
    end
  end

  // DECODER COMMAND
  assign dec_k = dc.k;
  assign dec_first_cb = (dec_cb == 2'd0);
  assign dec_last_cb = (dec_cb == last_cb);
  assign dec_crc24b = (dc.code_blocks != 2'd1);
  assign dec_tag = dc.tag;
  assign tail_select = dec_active ? dec_cb[0] : 1'b0;

  // EVENTS
  // A finished reception, or a subframe dropped for overrun, waits behind a finished decode.
  logic rx_event_pending;
  logic [15:0] rx_event_status;
  logic overrun_pending;
  logic [7:0] overrun_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_tb_done <= 1'b0;
      rx_event_pending <= 1'b0;
      overrun_pending <= 1'b0;
    end else begin
      ev_tb_done <= 1'b0;
      if (rx_finish) begin
        rx_event_pending <= 1'b1;
        rx_event_status <= {rx_cause, 1'b1, 3'b000, 1'b0, rx.tag};
      end
      if (rx_start && rx_desc.decode && rx_busy) begin
        overrun_pending <= 1'b1;
        overrun_tag <= rx_desc.tag;
      end
      if (dec_finish) begin
        ev_tb_done <= 1'b1;
        ev_tb_status <= {dec_error ? dec_cause : 3'd0, dec_error, crc_b, crc_a && !dec_error, dc.tag};
      end else if (rx_event_pending) begin
        ev_tb_done <= 1'b1;
        ev_tb_status <= rx_event_status;
        rx_event_pending <= 1'b0;
      end else if (overrun_pending) begin
        ev_tb_done <= 1'b1;
        ev_tb_status <= {CAUSE_OVERRUN, 1'b1, 3'b000, 1'b0, overrun_tag};
        overrun_pending <= 1'b0;
      end
    end
  end

  assign dec_busy_any = dec_active;

endmodule
