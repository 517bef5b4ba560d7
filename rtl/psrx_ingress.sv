// Core side of the RE ingress: subframe framing, descriptor take, allocation filter and row writes.
module psrx_ingress (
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
  output logic ev_overrun,
  output logic ev_skipped,
  output logic receiving,
  input  logic staging_own,

  // UNIT CONTROL
  output logic subframe_start,         // descriptor taken and the subframe accepted
  output logic subframe_flush,         // accepted subframe dropped
  output logic [9:0] points,

  // DMRS ROWS INTO THE CE MEMORY
  output logic dmrs_start,
  output logic [1:0] dmrs_index,
  output logic [6:0] dmrs_rows,        // rows written in the current DMRS symbol
  output logic dmrs_complete,
  output logic dmrs_write,
  output logic [7:0] dmrs_address,
  output logic [239:0] row_data,       // shared by DMRS and RE buffer writes
  input  logic estimator_busy,

  // RE BUFFER READ SIDE
  output logic [3:0] slot_full,
  input  logic slot_release,
  input  logic [1:0] slot_release_index,
  input  logic read_request,
  input  logic [1:0] read_slot,
  input  logic [6:0] read_row,
  output logic read_grant,
  output logic [239:0] read_data,      // the cycle after a grant
  input  logic equalizer_busy,
  input  logic [3:0] equalizer_count   // data symbols fully read by the equalizer
);

  localparam logic [2:0] CAUSE_MALFORMED = 3'd1;
  localparam logic [2:0] CAUSE_OVERRUN = 3'd3;
  localparam logic [2:0] CAUSE_RESET = 3'd4;

  // INPUT REGISTERS
  logic in_valid;
  logic [47:0] in_data;
  logic in_symbol;
  logic in_subframe;
  logic in_abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_abort <= 1'b0;
    end else begin
      in_valid <= re_valid;
      in_abort <= re_abort;
    end
    in_data <= re_data;
    in_symbol <= re_symbol;
    in_subframe <= re_subframe;
  end

  // SYMBOL KINDS
  function automatic logic is_dmrs(input logic [3:0] symbol);
    return symbol == 4'd2 || symbol == 4'd5 || symbol == 4'd8 || symbol == 4'd11;
  endfunction

  function automatic logic is_data(input logic [3:0] symbol);
    return !is_dmrs(symbol) && symbol != 4'd13;
  endfunction

  // Processing order of a data symbol
  function automatic logic [3:0] data_order(input logic [3:0] symbol);
    case (symbol)
      4'd0: return 4'd0;
      4'd1: return 4'd1;
      4'd3: return 4'd2;
      4'd4: return 4'd3;
      4'd6: return 4'd4;
      4'd7: return 4'd5;
      4'd9: return 4'd6;
      4'd10: return 4'd7;
      default: return 4'd8;
    endcase
  endfunction

  function automatic logic [1:0] dmrs_number(input logic [3:0] symbol);
    case (symbol)
      4'd2: return 2'd0;
      4'd5: return 2'd1;
      4'd8: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  // FRAMING
  psrx_pkg::descriptor_t head;
  logic [3:0] symbol;
  logic [9:0] re_count;
  logic strobe_subframe;
  logic strobe_symbol;
  logic plain_re;
  logic [3:0] next_symbol;
  logic take;
  logic [1:0] next_slot;
  logic dmrs_overrun;
  logic staging_overrun;

  assign head = psrx_pkg::unpack_descriptor(desc_data);
  assign strobe_subframe = in_valid && in_symbol && in_subframe;
  assign strobe_symbol = in_valid && in_symbol && !in_subframe;
  assign plain_re = in_valid && !in_symbol;
  assign next_symbol = symbol + 4'd1;
  assign take = cfg_enable && desc_valid;
  assign next_slot = data_order(next_symbol)[1:0];
  assign dmrs_overrun = staging_own || estimator_busy
                        || (next_symbol == 4'd8 && equalizer_count < 4'd4)
                        || (next_symbol == 4'd11 && equalizer_count < 4'd6);

  // The CE memory holds this subframe's DMRS rows and estimates while the
  // estimator works on them, so staging may not take it then.
  assign staging_overrun = staging_own && (estimator_busy || (in_valid && is_dmrs(symbol)));

  logic abort_event;
  logic [2:0] abort_cause;
  logic accept_event;
  logic take_event;
  logic skip_event;
  logic late_overrun_event;
  logic pass;                           // the RE belongs to an accepted subframe
  logic [9:0] pass_index;
  logic [3:0] pass_symbol;
  logic symbol_begins;

  always_comb begin
    abort_event = 1'b0;
    abort_cause = CAUSE_MALFORMED;
    accept_event = 1'b0;
    take_event = 1'b0;
    skip_event = 1'b0;
    late_overrun_event = 1'b0;
    pass = 1'b0;
    pass_index = re_count;
    pass_symbol = symbol;
    symbol_begins = 1'b0;
    if (in_abort && receiving) begin
      abort_event = 1'b1;
      abort_cause = CAUSE_RESET;
    end else if (strobe_subframe) begin
      abort_event = receiving;
      if (take) begin
        take_event = 1'b1;
        if (equalizer_busy && !receiving) begin
          late_overrun_event = 1'b1;
        end else begin
          accept_event = 1'b1;
          pass = 1'b1;
          pass_index = '0;
          pass_symbol = '0;
          symbol_begins = 1'b1;
        end
      end else begin
        skip_event = 1'b1;
      end
    end else if (receiving && staging_overrun && !strobe_symbol) begin
      abort_event = 1'b1;
      abort_cause = CAUSE_OVERRUN;
    end else if (strobe_symbol && receiving) begin
      if (re_count != 10'd600) begin
        abort_event = 1'b1;
      end else if ((is_data(next_symbol) && slot_full[next_slot])
                   || (is_dmrs(next_symbol) && dmrs_overrun)) begin
        abort_event = 1'b1;
        abort_cause = CAUSE_OVERRUN;
      end else begin
        pass = 1'b1;
        pass_index = '0;
        pass_symbol = next_symbol;
        symbol_begins = 1'b1;
      end
    end else if (plain_re && receiving) begin
      if (re_count == 10'd600) begin
        abort_event = 1'b1;
      end else begin
        pass = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      receiving <= 1'b0;
      symbol <= '0;
      re_count <= '0;
    end else begin
      if (accept_event) begin
        receiving <= 1'b1;
      end else if (abort_event || late_overrun_event || skip_event) begin
        receiving <= 1'b0;
      end else if (pass && symbol == 4'd13 && re_count == 10'd599) begin
        receiving <= 1'b0;
      end
      if (pass) begin
        symbol <= pass_symbol;
        re_count <= pass_index + 10'd1;
      end
    end
  end

  // EVENTS AND CONTEXT
  // The start of a new subframe follows the abort of a malformed one by a
  // cycle, and an overrun found at the strobe is reported a cycle after the start.
  logic take_pending;
  logic late_overrun_pending;
  logic late_overrun_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_pending <= 1'b0;
      late_overrun_pending <= 1'b0;
      late_overrun_now <= 1'b0;
      rx_start <= 1'b0;
      desc_pop <= 1'b0;
      rx_abort <= 1'b0;
      ev_overrun <= 1'b0;
      ev_skipped <= 1'b0;
      subframe_start <= 1'b0;
      subframe_flush <= 1'b0;
    end else begin
      take_pending <= take_event;
      late_overrun_pending <= late_overrun_event;
      late_overrun_now <= late_overrun_pending;
      rx_start <= take_pending;
      desc_pop <= take_pending;
      rx_abort <= abort_event || late_overrun_now;
      ev_overrun <= (abort_event && abort_cause == CAUSE_OVERRUN) || late_overrun_now;
      ev_skipped <= skip_event;
      subframe_start <= accept_event;
      subframe_flush <= abort_event;
    end
    if (abort_event) begin
      rx_abort_cause <= abort_cause;
    end else if (late_overrun_now) begin
      rx_abort_cause <= CAUSE_OVERRUN;
    end
  end

  // The descriptor and its bounds load only at a take, on a clock gate of their own.
  logic take_clk;

  psrx_clock_gate u_take_gate (
    .clk(clk),
    .enable(take_event),
    .scan_en(scan_en),
    .gated_clk(take_clk)
  );

  always_ff @(posedge take_clk) begin
    rx_desc <= head;
  end

  // ALLOCATION
  // Bounds are taken with the descriptor, so they hold for the strobe RE itself.
  logic [9:0] head_low;
  logic [9:0] head_points;
  logic [9:0] allocation_low;
  logic [9:0] allocation_high;
  logic [9:0] allocation_last;

  assign head_low = {head.first_prb, 3'd0} + {1'b0, head.first_prb, 2'd0};
  assign head_points = {head.prb_count, 3'd0} + {1'b0, head.prb_count, 2'd0};
  assign points = {rx_desc.prb_count, 3'd0} + {1'b0, rx_desc.prb_count, 2'd0};

  always_ff @(posedge take_clk) begin
    allocation_low <= head_low;
    allocation_high <= head_low + head_points;
    allocation_last <= head_low + head_points - 10'd1;
  end

  // STAGE 2: ALLOCATION TEST AND ROW WRITE
  // A flush one cycle after the abort finds the first RE of the next
  // subframe here, so it cancels nothing; the writes of a dropped subframe
  // land in slots that the flush has freed.
  logic pass_2;
  logic [9:0] index_2;
  logic [3:0] symbol_2;
  logic [47:0] data_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_2 <= 1'b0;
    end else begin
      pass_2 <= pass;
    end
    index_2 <= pass_index;
    symbol_2 <= pass_symbol;
    data_2 <= in_data;
  end

  logic keep_2;
  logic first_2;
  logic last_2;
  logic dmrs_2;
  logic data_2_kind;
  logic [1:0] slot_2;
  logic [2:0] row_position;
  logic [6:0] row_index;
  logic [2:0] position_2;
  logic [6:0] row_2;
  logic row_write;

  assign keep_2 = pass_2 && index_2 >= allocation_low && index_2 < allocation_high;
  assign first_2 = index_2 == allocation_low;
  assign last_2 = index_2 == allocation_last;
  assign dmrs_2 = is_dmrs(symbol_2);
  assign data_2_kind = is_data(symbol_2);
  assign slot_2 = data_order(symbol_2)[1:0];
  assign position_2 = first_2 ? 3'd0 : row_position;
  assign row_2 = first_2 ? 7'd0 : row_index;
  assign row_write = keep_2 && (position_2 == 3'd4 || last_2);

  always_ff @(posedge clk) begin
    if (keep_2) begin
      if (position_2 == 3'd4) begin
        row_position <= '0;
        row_index <= row_2 + 7'd1;
      end else begin
        row_position <= position_2 + 3'd1;
        row_index <= row_2;
      end
    end
  end

  // ROW REGISTERS
  // Four held REs, each group on its own clock gate; the fifth goes to the
  // macro straight from stage 2.
  logic [47:0] row [4];

  for (genvar j = 0; j < 4; j++) begin : g_row
    logic row_clk;
    logic [47:0] value;

    psrx_clock_gate u_gate (
      .clk(clk),
      .enable(keep_2 && position_2 == 3'(j)),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      value <= data_2;
    end

    assign row[j] = value;
  end

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      row_data[48 * j +: 48] = (j == 4 || 3'(j) == position_2) ? data_2 : row[j];
    end
  end

  // DMRS ROWS
  logic dmrs_slot;

  assign dmrs_slot = dmrs_index[0];
  assign dmrs_write = row_write && dmrs_2;
  assign dmrs_address = dmrs_slot ? 8'd120 + {1'b0, row_2} : {1'b0, row_2};

  always_ff @(posedge clk) begin
    if (rst || subframe_flush) begin
      dmrs_start <= 1'b0;
      dmrs_complete <= 1'b0;
      dmrs_rows <= '0;
    end else begin
      dmrs_start <= symbol_begins && is_dmrs(pass_symbol);
      if (dmrs_start) begin
        dmrs_complete <= 1'b0;
        dmrs_rows <= '0;
      end else if (dmrs_write) begin
        dmrs_rows <= row_2 + 7'd1;
        if (last_2) begin
          dmrs_complete <= 1'b1;
        end
      end
    end
    if (symbol_begins) begin
      dmrs_index <= dmrs_number(pass_symbol);
    end
  end

  // SLOT STATE
  logic fill_slot;
  logic [1:0] fill_slot_index;

  always_ff @(posedge clk) begin
    if (rst || subframe_flush) begin
      fill_slot <= 1'b0;
    end else begin
      fill_slot <= keep_2 && data_2_kind && last_2;
    end
    fill_slot_index <= slot_2;
  end

  always_ff @(posedge clk) begin
    if (rst || subframe_flush || subframe_start) begin
      slot_full <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (fill_slot && fill_slot_index == 2'(s)) begin
          slot_full[s] <= 1'b1;
        end else if (slot_release && slot_release_index == 2'(s)) begin
          slot_full[s] <= 1'b0;
        end
      end
    end
  end

  // RE BUFFER MACROS
  // Slots 0 and 1 in macro 0, 2 and 3 in macro 1, 120 rows each.
  logic buffer_write;
  logic [7:0] write_address;
  logic [7:0] read_address;
  logic read_macro;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] macro_data [2];         // 240 bits used
  /* verilator lint_on UNUSEDSIGNAL */

  assign buffer_write = row_write && data_2_kind;
  assign write_address = slot_2[0] ? 8'd120 + {1'b0, row_2} : {1'b0, row_2};
  assign read_address = read_slot[0] ? 8'd120 + {1'b0, read_row} : {1'b0, read_row};
  assign read_grant = read_request && !buffer_write;

  for (genvar m = 0; m < 2; m++) begin : g_buffer
    logic write_here;
    logic read_here;

    assign write_here = buffer_write && slot_2[1] == 1'(m);
    assign read_here = read_grant && read_slot[1] == 1'(m);

    psrx_sram_256x256 u_buffer (
      .clk(clk),
      .enable(write_here || read_here),
      .write(write_here),
      .address(write_here ? write_address : read_address),
      .write_data({16'd0, row_data}),
      .read_data(macro_data[m])
    );
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      read_macro <= read_slot[1];
    end
  end

  assign read_data = read_macro ? macro_data[1][239:0] : macro_data[0][239:0];

endmodule
