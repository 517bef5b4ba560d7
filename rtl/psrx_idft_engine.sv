// In-place row passes of one symbol held in a 256x128 macro, then its natural-order readout.
module psrx_idft_engine (
  input  logic clk,
  input  logic rst,
  input  logic start,                  // one cycle, with the symbol's fields valid
  input  logic [9:0] points,
  input  logic [3:0] symbol,
  input  logic [15:0] gain,
  output logic busy,
  output logic done,                   // one cycle, with the last output beat
  output logic mem_en,
  output logic mem_we,
  output logic [7:0] mem_addr,
  output logic mem_shift,              // shift mem_sample into the write row
  output logic [31:0] mem_sample,
  input  logic [127:0] mem_rdata,      // two cycles after the read request
  output logic td_valid,
  input  logic td_ready,
  output logic [31:0] td_data,
  output logic td_first,
  output logic td_last,
  output logic [9:0] td_points,
  output logic [3:0] td_symbol,
  output logic [15:0] td_gain
);

  // SYMBOL
  always_ff @(posedge clk) begin
    if (start) begin
      td_points <= points;
      td_symbol <= symbol;
      td_gain <= gain;
    end
  end

  logic [3:0][1:0] codes;
  logic [1:0] last_pass;
  logic [3:0][2:0] radices;
  logic [3:0][7:0] strides;
  logic [2:0][7:0] carries;
  logic [7:0] rows;
  logic [20:0] inverse;
  logic [9:0] readout_gain;
  logic supported;

  // The plan follows the held size, and the new one in the start cycle.
  psrx_idft_plan u_plan (
    .points(start ? points : td_points),
    .codes(codes),
    .last_pass(last_pass),
    .radices(radices),
    .strides(strides),
    .carries(carries),
    .rows(rows),
    .inverse(inverse),
    .gain(readout_gain),
    .supported(supported)
  );

  // SEQUENCE
  // Times here are those of the read request. A phase is four cycles, one
  // lane each; the read of its row goes out in the first, the butterfly
  // takes lane l three cycles later, and the write of the row emitted in
  // phase f goes out in the third cycle of phase f + 2.
  typedef enum logic [2:0] {
    IDLE,
    PASS,
    FLUSH,
    DRAIN,
    READOUT
  } mode_t;

  mode_t mode;
  logic [1:0] pass;
  logic [1:0] code;
  logic last_row_pass;
  logic [7:0] stride;
  logic [7:0] stride_3;
  logic [7:0] jump;                    // (radix - 1) stride, to the next block
  logic [21:0] step;                   // 1 / block length, in 2^-22 turns, or 1 / points
  logic [2:0] phase;
  logic [1:0] lane;
  logic [2:0] radix_top;               // radix - 1
  logic phase_end;
  logic group_end;

  // GROUPS
  logic [7:0] base;
  logic [7:0] base_previous;
  logic [7:0] offset;                  // group within its block
  logic [21:0] angle;                  // twiddle phase of the group for output 1
  logic [21:0] angle_previous;
  logic first_group;

  // DIGIT-REVERSED ORDER
  logic [3:0][2:0] digit;
  logic [7:0] digit_address;
  logic [3:0] digit_full;
  logic [3:0][2:0] digit_next;
  logic [7:0] digit_address_next;
  logic last_block;

  psrx_idft_digits u_digits (
    .radices(radices),
    .stride(strides[0]),
    .carries(carries),
    .digit(digit),
    .address(digit_address),
    .full(digit_full),
    .digit_next(digit_next),
    .address_next(digit_address_next)
  );

  // The last row pass takes its blocks in natural order of the top digit.
  assign last_block = &(digit_full | (4'b0001 << last_pass));

  assign radix_top = 3'd1 + 3'(code);
  assign phase_end = (lane == 2'd3);
  assign group_end = phase_end && (phase == radix_top);

  function automatic logic [7:0] times_stride(input logic [2:0] j, input logic [7:0] s, input logic [7:0] s3);
    case (j)
      3'd1: return s;
      3'd2: return s << 1;
      3'd3: return s3;
      3'd4: return s << 2;
      default: return '0;
    endcase
  endfunction

  function automatic logic [21:0] times_radix(input logic [21:0] value, input logic [1:0] c);
    case (c)
      2'd0: return value << 1;
      2'd1: return (value << 1) + value;
      2'd2: return value << 2;
      default: return (value << 2) + value;
    endcase
  endfunction

  // Row read in each phase, and output row emitted in each phase.
  logic [2:0] read_j;
  logic [2:0] emit_k;
  logic emit_current;

  always_comb begin
    read_j = 3'd0;
    emit_k = 3'd0;
    case ({code, phase})
      {2'd0, 3'd0}: begin
        emit_k = 3'd1;
      end
      {2'd0, 3'd1}: begin
        read_j = 3'd1;
      end
      {2'd1, 3'd0}: begin
        read_j = 3'd1;
        emit_k = 3'd1;
      end
      {2'd1, 3'd1}: begin
        read_j = 3'd2;
        emit_k = 3'd2;
      end
      {2'd2, 3'd0}: begin
        emit_k = 3'd2;
      end
      {2'd2, 3'd1}: begin
        read_j = 3'd2;
        emit_k = 3'd1;
      end
      {2'd2, 3'd2}: begin
        read_j = 3'd1;
        emit_k = 3'd3;
      end
      {2'd2, 3'd3}: begin
        read_j = 3'd3;
      end
      {2'd3, 3'd0}: begin
        read_j = 3'd1;
        emit_k = 3'd1;
      end
      {2'd3, 3'd1}: begin
        read_j = 3'd4;
        emit_k = 3'd4;
      end
      {2'd3, 3'd2}: begin
        read_j = 3'd2;
        emit_k = 3'd2;
      end
      {2'd3, 3'd3}: begin
        read_j = 3'd3;
        emit_k = 3'd3;
      end
      default: begin
      end
    endcase
  end

  assign emit_current = (phase == radix_top) && (mode == PASS);

  // READOUT STATE
  // The last three stages before the output (delayed sample, product,
  // output) hold and fill their gaps under back-pressure. The stages in
  // front of them cannot hold, because read data comes only once: when the
  // beat at the butterfly output finds the held stages full, it is dropped
  // with every read behind it, and the reads go out again from the sample
  // after the last one taken. That sample's place in the digit-reversed
  // order is kept beside the held stages. A reader at half rate or faster
  // is then never left without a beat.
  logic reading;
  logic [1:0] quarter;
  logic stall;
  logic issue;
  logic [1:0] in_flight;               // read requested one and two cycles ago
  logic [1:0][3:0] flight_flags;       // quarter, first, last
  logic read_first;
  logic read_last;
  logic [1:0] next_quarter;
  logic [3:0][2:0] next_digit;
  logic [7:0] next_address;
  logic [3:0] next_full;
  logic [3:0][2:0] next_digit_next;
  logic [7:0] next_address_next;
  logic row_valid;
  logic [3:0] row_flags;
  logic y_valid;
  logic [1:0] y_flags;
  logic delay_valid;
  logic [1:0] delay_flags;
  logic product_valid;
  logic [1:0] product_flags;
  logic taken;                         // a beat enters the held stages
  logic taken_last;                    // the last one has
  logic drop;

  assign stall = td_valid && !td_ready;
  assign issue = (mode == READOUT) && reading && !drop;
  assign read_first = (quarter == 2'd0) && (digit == '0);
  assign read_last = (quarter == 2'd3) && (&digit_full);

  psrx_idft_digits u_next_digits (
    .radices(radices),
    .stride(strides[0]),
    .carries(carries),
    .digit(next_digit),
    .address(next_address),
    .full(next_full),
    .digit_next(next_digit_next),
    .address_next(next_address_next)
  );

  // PASS CONTROL
  logic pass_start;
  logic [1:0] pass_next;

  assign pass_next = (mode == IDLE) ? 2'd0 : pass + 2'd1;
  assign pass_start = (mode == IDLE && start) || (mode == DRAIN && group_end && pass != last_pass);

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (rst) begin
      mode <= IDLE;
      reading <= 1'b0;
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[0], issue};
      flight_flags <= {flight_flags[0], {quarter, read_first, read_last}};

      if (pass_start) begin
        mode <= PASS;
        pass <= pass_next;
        code <= codes[pass_next];
        last_row_pass <= (pass_next == last_pass);
        stride <= strides[pass_next];
        stride_3 <= (strides[pass_next] << 1) + strides[pass_next];
        jump <= times_stride(3'd1 + 3'(codes[pass_next]), strides[pass_next], (strides[pass_next] << 1) + strides[pass_next]);
        // The last pass steps its block angle by 1 / points instead.
        if (pass_next == last_pass) begin
          step <= 22'(inverse >> 2);
        end else begin
          step <= (mode == IDLE) ? 22'(inverse) : times_radix(step, code);
        end
        phase <= '0;
        lane <= '0;
        base <= '0;
        offset <= '0;
        angle <= '0;
        first_group <= 1'b1;
        digit <= '0;
        digit_address <= '0;
      end else begin
        case (mode)
          PASS: begin
            lane <= lane + 2'd1;
            if (phase_end) begin
              phase <= phase + 3'd1;
            end
            if (group_end) begin
              phase <= '0;
              first_group <= 1'b0;
              base_previous <= base;
              angle_previous <= angle;
              if (last_row_pass) begin
                digit <= digit_next;
                digit_address <= digit_address_next;
                base <= digit_address_next;
                angle <= angle + step;
                if (last_block) begin
                  mode <= FLUSH;
                end
              end else if (offset == stride - 8'd1) begin
                offset <= '0;
                angle <= '0;
                base <= base + 8'd1 + jump;
                if (base + 8'd1 + jump == rows) begin
                  mode <= FLUSH;
                end
              end else begin
                offset <= offset + 8'd1;
                angle <= angle + step;
                base <= base + 8'd1;
              end
            end
          end
          FLUSH: begin
            lane <= lane + 2'd1;
            if (phase_end) begin
              phase <= phase + 3'd1;
              if (phase == radix_top - 3'd1) begin
                mode <= DRAIN;
                phase <= 3'(code);
              end
            end
          end
          DRAIN: begin
            // Two phases, counted up to the group end of the radix.
            lane <= lane + 2'd1;
            if (phase_end) begin
              phase <= phase + 3'd1;
            end
            if (group_end) begin
              mode <= READOUT;
              reading <= 1'b1;
              quarter <= '0;
              digit <= '0;
              digit_address <= '0;
              next_quarter <= '0;
              next_digit <= '0;
              next_address <= '0;
              taken_last <= 1'b0;
            end
          end
          READOUT: begin
            if (issue) begin
              digit <= digit_next;
              digit_address <= digit_address_next;
              if (&digit_full) begin
                quarter <= quarter + 2'd1;
                if (quarter == 2'd3) begin
                  reading <= 1'b0;
                end
              end
            end
            if (taken) begin
              next_digit <= next_digit_next;
              next_address <= next_address_next;
              if (&next_full) begin
                next_quarter <= next_quarter + 2'd1;
              end
              if (y_flags[0]) begin
                taken_last <= 1'b1;
              end
            end
            if (drop) begin
              in_flight <= '0;
              reading <= !taken_last;
              quarter <= next_quarter;
              digit <= next_digit;
              digit_address <= next_address;
            end
            if (td_valid && td_ready && td_last) begin
              mode <= IDLE;
              done <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign busy = (mode != IDLE);

  // MEMORY REQUESTS
  logic [1:0] write_valid;
  logic [1:0][7:0] write_address;
  logic emit_valid;
  logic [7:0] emit_address;

  assign emit_valid = (mode == PASS) ? (emit_current || !first_group) : (mode == FLUSH);
  assign emit_address = (emit_current ? base : base_previous) + times_stride(emit_current ? 3'd0 : emit_k, stride, stride_3);

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      write_valid <= '0;
    end else if (lane == 2'd2) begin
      write_valid <= {write_valid[0], emit_valid};
      write_address <= {write_address[0], emit_address};
    end
  end

  always_comb begin
    mem_en = 1'b0;
    mem_we = 1'b0;
    mem_addr = base + times_stride(read_j, stride, stride_3);
    if (mode == READOUT) begin
      mem_en = issue;
      mem_addr = digit_address;
    end else if (mode == PASS && lane == 2'd0) begin
      mem_en = 1'b1;
    end else if (lane == 2'd2 && write_valid[1]) begin
      mem_en = 1'b1;
      mem_we = 1'b1;
      mem_addr = write_address[1];
    end
  end

  assign mem_shift = (mode == PASS || mode == FLUSH || mode == DRAIN);

  // TWIDDLE PHASE
  // Output k of a group in a row pass turns by k times the group angle; lane l
  // of output row n_b in the last pass by l n_b / points, where n_b is the
  // block's top digit term k / (4 radix) plus the block angle.
  logic [21:0] group_angle;
  logic [21:0] lane_part;
  logic [21:0] twiddle_base;
  logic [2:0] twiddle_multiple;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] twiddle_angle;          // the generator takes the upper 16 bits
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] twiddle_phase;

  assign group_angle = emit_current ? angle : angle_previous;

  always_comb begin
    case ({code, emit_current ? 3'd0 : emit_k})
      {2'd0, 3'd1}: lane_part = 22'd524288;
      {2'd1, 3'd1}: lane_part = 22'd349525;
      {2'd1, 3'd2}: lane_part = 22'd699051;
      {2'd2, 3'd1}: lane_part = 22'd262144;
      {2'd2, 3'd2}: lane_part = 22'd524288;
      {2'd2, 3'd3}: lane_part = 22'd786432;
      {2'd3, 3'd1}: lane_part = 22'd209715;
      {2'd3, 3'd2}: lane_part = 22'd419430;
      {2'd3, 3'd3}: lane_part = 22'd629146;
      {2'd3, 3'd4}: lane_part = 22'd838861;
      default: lane_part = '0;
    endcase
  end

  assign twiddle_base = last_row_pass ? group_angle + lane_part : group_angle;
  assign twiddle_multiple = last_row_pass ? 3'(lane) : (emit_current ? 3'd0 : emit_k);

  always_comb begin
    case (twiddle_multiple)
      3'd1: twiddle_angle = twiddle_base;
      3'd2: twiddle_angle = twiddle_base << 1;
      3'd3: twiddle_angle = (twiddle_base << 1) + twiddle_base;
      3'd4: twiddle_angle = twiddle_base << 2;
      default: twiddle_angle = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    twiddle_phase <= twiddle_angle[21:6];
  end

  // DATAPATH TIMING
  // The butterfly takes its control one cycle behind the sequence and uses
  // it in the third; the twiddle multiplier is five behind. The
  // datapath is not clock-gated while idle: Verilator lets a register behind
  // a gate sample the new value of a register on the plain clock, so every
  // path into a gated datapath would simulate one cycle early.
  logic [1:0] code_delay;
  logic [2:0] phase_delay;
  logic [3:0] transform_delay;

  always_ff @(posedge clk) begin
    code_delay <= code;
    phase_delay <= phase;
    transform_delay <= {transform_delay[2:0], mode != READOUT};
  end

  // ROW REGISTER
  // Lanes leave one a cycle through lane 0. A readout row arrives as the
  // halved pair sums of its radix-4 lane sum, E of lanes 0 and 2 in lane 0
  // and F of lanes 1 and 3 in lane 1, with F already turned by i^q and its
  // negated parts held as complements; the butterfly adds the missing ones
  // as carries, so one plain adder is left behind the register.
  logic [3:0][31:0] row;
  logic [1:0] pass_read;               // row pass read one and two cycles ago
  logic [1:0][31:0] pair;
  logic [31:0] turned;
  logic [1:0] quarter_load;
  logic pair_minus;

  always_ff @(posedge clk) begin
    pass_read <= {pass_read[0], mode == PASS && lane == 2'd0};
  end

  assign quarter_load = flight_flags[1][3:2];
  assign pair_minus = quarter_load[0];

  for (genvar l = 0; l < 2; l++) begin : g_pair
    for (genvar c = 0; c < 2; c++) begin : g_part
      logic signed [15:0] near;
      logic signed [15:0] far;
      /* verilator lint_off UNUSEDSIGNAL */
      logic signed [16:0] total;       // halved, the lowest bit goes
      /* verilator lint_on UNUSEDSIGNAL */
      assign near = mem_rdata[32*l + 16*c +: 16];
      assign far = mem_rdata[32*(l + 2) + 16*c +: 16];
      assign total = pair_minus ? 17'(near) - 17'(far) : 17'(near) + 17'(far);
      assign pair[l][16*c +: 16] = total[16:1];
    end
  end

  always_comb begin
    turned = quarter_load[0] ? {pair[1][15:0], pair[1][31:16]} : pair[1];
    if (quarter_load[0] ^ quarter_load[1]) begin
      turned[15:0] = ~turned[15:0];
    end
    if (quarter_load[1]) begin
      turned[31:16] = ~turned[31:16];
    end
  end

  always_ff @(posedge clk) begin
    row[3] <= mem_rdata[127:96];
    row[2] <= pass_read[1] ? mem_rdata[95:64] : row[3];
    for (int l = 0; l < 2; l++) begin
      if (in_flight[1]) begin
        row[l] <= (l == 1) ? turned : pair[l];
      end else if (pass_read[1]) begin
        row[l] <= mem_rdata[32*l +: 32];
      end else begin
        row[l] <= row[l + 1];
      end
    end
  end

  // READOUT VALIDS

  logic output_load;
  logic product_load;
  logic delay_load;

  assign output_load = !stall;
  assign product_load = !product_valid || output_load;
  assign delay_load = !delay_valid || product_load;
  assign taken = y_valid && delay_load;
  assign drop = y_valid && !delay_load;

  always_ff @(posedge clk) begin
    if (rst || drop) begin
      row_valid <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      row_valid <= in_flight[1] && mode == READOUT;
      y_valid <= row_valid;
    end
    row_flags <= flight_flags[1];
    y_flags <= row_flags[1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= 1'b0;
      product_valid <= 1'b0;
      td_valid <= 1'b0;
    end else begin
      if (delay_load) begin
        delay_valid <= y_valid;
      end
      if (product_load) begin
        product_valid <= delay_valid;
      end
      if (output_load) begin
        td_valid <= product_valid;
      end
    end
    if (delay_load) begin
      delay_flags <= y_flags;
    end
    if (product_load) begin
      product_flags <= delay_flags;
    end
    if (output_load) begin
      {td_first, td_last} <= product_flags;
    end
  end

  // BUTTERFLY
  logic [1:0][15:0] butterfly_y;

  psrx_idft_butterfly u_butterfly (
    .clk(clk),
    .transform(transform_delay[0]),
    .code(code_delay),
    .phase(phase_delay),
    .x(row[0]),
    .pairs(row[1:0]),
    .pair_carry({row_flags[3], row_flags[3] ^ row_flags[2]}),
    .y(butterfly_y)
  );

  // TWIDDLES
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] cos_w;                  // rounded to 10 bits
  logic [15:0] sin_w;
  /* verilator lint_on UNUSEDSIGNAL */
  logic unused_valid;

  psrx_sincos u_sincos (
    .clk(clk),
    .in_valid(1'b1),
    .phase(twiddle_phase),
    .out_valid(unused_valid),
    .cos(cos_w),
    .sin(sin_w)
  );

  // The twiddle is rounded to Q8 in its own register stage, and the sample
  // waits one cycle beside it, held inverted: the flops give their inverted
  // output for free, so a plain copy would cost an inverter a bit.
  logic signed [9:0] multiplier_cos;
  logic signed [9:0] multiplier_sin;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] cos_rounded;
  logic [10:0] sin_rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][15:0] multiplier_a_inverted;

  assign cos_rounded = cos_w[15:5] + 11'd1;
  assign sin_rounded = sin_w[15:5] + 11'd1;

  always_ff @(posedge clk) begin
    if (transform_delay[3]) begin
      multiplier_cos <= cos_rounded[10:1];
      multiplier_sin <= sin_rounded[10:1];
    end else begin
      multiplier_cos <= readout_gain;
      multiplier_sin <= '0;
    end
    if (delay_load) begin
      multiplier_a_inverted <= ~butterfly_y;
    end
  end

  psrx_idft_cmult u_cmult (
    .clk(clk),
    .a(~multiplier_a_inverted),
    .cos_w(multiplier_cos),
    .sin_w(multiplier_sin),
    .sum_load(product_load),
    .p_load(output_load),
    .p(td_data)
  );

  assign mem_sample = td_data;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!start || supported) else $error("idft engine: unsupported size");
      assert (!(start && busy)) else $error("idft engine: start while busy");
    end
  end

endmodule
