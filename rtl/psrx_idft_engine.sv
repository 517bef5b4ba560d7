// In-place transform of one symbol held in a 256x128 macro: row passes, then the lane pass.
module psrx_idft_engine (
  input  logic clk,
  input  logic rst,
  input  logic start,                  // one cycle, with points valid
  input  logic [9:0] points,
  output logic busy,
  output logic done,                   // one cycle, after the last write
  output logic mem_en,
  output logic mem_we,
  output logic [7:0] mem_addr,
  output logic [127:0] mem_wdata,
  input  logic [127:0] mem_rdata       // two cycles after the read request
);

  // PLAN
  logic [3:0][2:0] plan_radices;
  logic [3:0][7:0] plan_strides;
  logic [7:0] plan_rows;
  logic [24:0] plan_inverse;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] plan_scale;              // applied at readout
  /* verilator lint_on UNUSEDSIGNAL */
  logic plan_supported;

  psrx_idft_plan u_plan (
    .points(points),
    .radices(plan_radices),
    .strides(plan_strides),
    .rows(plan_rows),
    .inverse(plan_inverse),
    .scale(plan_scale),
    .supported(plan_supported)
  );

  logic [3:0][2:0] radices;
  logic [3:0][7:0] strides;
  logic [7:0] rows;
  logic [24:0] inverse;

  always_ff @(posedge clk) begin
    if (start) begin
      radices <= plan_radices;
      strides <= plan_strides;
      rows <= plan_rows;
      inverse <= plan_inverse;
    end
  end

  // PASS SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    ROW_PASS,
    LANE_PASS
  } mode_t;

  mode_t mode;
  logic [1:0] pass;
  logic pass_start;                    // first cycle of a pass
  logic row_pass_done;
  logic lane_pass_done;
  logic last_row_pass;
  logic lane_read;

  assign last_row_pass = (pass == 2'd3) || (radices[pass + 2'd1] == 3'd1);

  always_ff @(posedge clk) begin
    pass_start <= 1'b0;
    done <= 1'b0;
    if (rst) begin
      mode <= IDLE;
      pass <= '0;
    end else begin
      case (mode)
        IDLE: begin
          if (start) begin
            pass <= '0;
            pass_start <= 1'b1;
            mode <= (plan_radices[0] == 3'd1) ? LANE_PASS : ROW_PASS;
          end
        end
        ROW_PASS: begin
          if (row_pass_done) begin
            pass_start <= 1'b1;
            if (last_row_pass) begin
              mode <= LANE_PASS;
            end else begin
              pass <= pass + 2'd1;
            end
          end
        end
        default: begin
          if (lane_pass_done) begin
            mode <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign busy = (mode != IDLE);

  // PASS PARAMETERS
  // Slot length and write offset follow from the butterfly and twiddle latencies
  // (13 cycles from a column to its twiddled row in the output buffer): they are
  // the shortest that keep the reads, the writes and the output buffer apart.
  logic [2:0] radix;
  logic wide;                          // two cycles a lane, radix 4 and 5
  logic [3:0] slot_length;
  logic [4:0] write_offset;
  logic [7:0] stride;
  logic [7:0] block;
  logic [27:0] delta;

  always_ff @(posedge clk) begin
    if (pass_start && mode == ROW_PASS) begin
      radix <= radices[pass];
      wide <= (radices[pass] >= 3'd4);
      stride <= strides[pass];
      block <= (pass == 2'd0) ? rows : strides[pass - 2'd1];
      case (radices[pass])
        3'd2: begin
          slot_length <= 4'd6;
          write_offset <= 5'd20;
        end
        3'd3: begin
          slot_length <= 4'd6;
          write_offset <= 5'd21;
        end
        3'd4: begin
          slot_length <= 4'd10;
          write_offset <= 5'd26;
        end
        default: begin
          slot_length <= 4'd11;
          write_offset <= 5'd27;
        end
      endcase
      if (pass == 2'd0) begin
        delta <= 28'(inverse) <<< 2;
      end else begin
        delta <= delta * 28'(radices[pass - 2'd1]);
      end
    end
  end

  // ROW PASS READS
  // Group g reads rows first + j * stride, j < radix, in the first cycles of its slot.
  logic reading;
  logic [3:0] tau;
  logic [7:0] read_first;              // first row of the group
  logic [7:0] read_base;               // first row of the block
  logic [7:0] read_offset;             // position in the block
  logic [7:0] read_address;
  logic read_request;
  logic last_group;

  assign read_request = reading && (tau < 4'(radix));
  assign last_group = (read_offset == stride - 8'd1) && (read_base + block == rows);

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      tau <= '0;
    end else if (pass_start && mode == ROW_PASS) begin
      reading <= 1'b1;
      tau <= '0;
      read_first <= '0;
      read_base <= '0;
      read_offset <= '0;
      read_address <= '0;
    end else if (reading) begin
      if (read_request) begin
        read_address <= read_address + stride;
      end
      if (tau == slot_length - 4'd1) begin
        tau <= '0;
        if (last_group) begin
          reading <= 1'b0;
        end else if (read_offset == stride - 8'd1) begin
          read_offset <= '0;
          read_base <= read_base + block;
          read_first <= read_base + block;
          read_address <= read_base + block;
        end else begin
          read_offset <= read_offset + 8'd1;
          read_first <= read_first + 8'd1;
          read_address <= read_first + 8'd1;
        end
      end else begin
        tau <= tau + 4'd1;
      end
    end
  end

  // COLLECTED ROWS
  // Read data lands two cycles after its request, in the slot of its row.
  logic [1:0] fetch_valid;
  logic [1:0][2:0] fetch_row;
  logic [4:0][127:0] collect;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= '0;
    end else begin
      fetch_valid <= {fetch_valid[0], read_request || lane_read};
    end
    fetch_row <= {fetch_row[0], (mode == LANE_PASS) ? 3'd0 : tau[2:0]};
    if (fetch_valid[1]) begin
      collect[fetch_row[1]] <= mem_rdata;
    end
  end

  // LANE SEQUENCE
  // Lanes of the group start when its last row arrives, one every cycle (radix 2
  // and 3) or every two cycles (radix 4 and 5). Each stage below sees the lane
  // step delayed by its latency from the column.
  localparam int SEQ_DEPTH = 13;
  logic lane_active;
  logic [2:0] lane_step;
  logic [SEQ_DEPTH-1:0] seq_valid;
  logic [SEQ_DEPTH-1:0][2:0] seq_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_active <= 1'b0;
      lane_step <= '0;
      seq_valid <= '0;
    end else begin
      if (reading && tau == 4'(radix)) begin
        lane_active <= 1'b1;
        lane_step <= '0;
      end else if (lane_active) begin
        lane_step <= lane_step + 3'd1;
        if (lane_step == (wide ? 3'd7 : 3'd3)) begin
          lane_active <= 1'b0;
        end
      end
      seq_valid <= {seq_valid[SEQ_DEPTH-2:0], lane_active};
    end
    seq_step <= {seq_step[SEQ_DEPTH-2:0], lane_step};
  end

  function automatic logic [1:0] lane_of(input logic [2:0] step, input logic two_cycles);
    return two_cycles ? step[2:1] : step[1:0];
  endfunction

  function automatic logic half_of(input logic step_low, input logic two_cycles);
    return two_cycles && step_low;
  endfunction

  // BUTTERFLY INPUT
  // The last row of a radix 2 or 4 group is taken straight from the macro for lane 0.
  logic [4:0][31:0] column;
  logic [4:0][31:0] butterfly_out;
  logic [2:0] butterfly_radix;
  logic [1:0][31:0] lane_hold;
  logic [1:0][31:0] twiddled;
  logic [1:0] lane_lane;

  assign lane_lane = lane_of(lane_step, wide);

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      column[j] = collect[j][32*lane_lane +: 32];
    end
    if (lane_active && lane_step == 3'd0) begin
      column[radix - 3'd1] = mem_rdata[31:0];
    end
    butterfly_radix = radix;
    if (mode == LANE_PASS) begin
      column[0] = lane_hold[0];
      column[1] = lane_hold[1];
      column[2] = twiddled[0];
      column[3] = twiddled[1];
      column[4] = '0;
      butterfly_radix = 3'd4;
    end
  end

  psrx_idft_butterfly u_butterfly (
    .clk(clk),
    .radix(butterfly_radix),
    .x(column),
    .y(butterfly_out)
  );

  // PHASES
  // Twiddle k of a row pass group at block position p is p * k * delta, in 2^-28 turns.
  logic [27:0] group_phase;
  logic [7:0] phase_offset;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] phase_a;                // the generator takes the upper 16 bits
  logic [27:0] phase_b;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [27:0] lane_phase;
  logic [2:0] lane_pipe;               // lane pass read delayed 1 to 3 cycles, bit i for i + 1

  logic seq_phase_valid;
  logic [2:0] seq_phase_step;
  logic seq_phase_half;
  assign seq_phase_valid = seq_valid[3];
  assign seq_phase_step = seq_step[3];
  assign seq_phase_half = half_of(seq_phase_step[0], wide);

  always_comb begin
    if (mode == LANE_PASS) begin
      if (lane_pipe[0]) begin
        phase_a = '0;
        phase_b = lane_phase;
      end else begin
        phase_a = lane_phase <<< 1;
        phase_b = (lane_phase <<< 1) + lane_phase;
      end
    end else if (seq_phase_half) begin
      phase_a = (group_phase <<< 1) + group_phase;
      phase_b = group_phase <<< 2;
    end else begin
      phase_a = group_phase;
      phase_b = group_phase <<< 1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      group_phase <= '0;
      phase_offset <= '0;
    end else if (seq_phase_valid && seq_phase_step == (wide ? 3'd7 : 3'd3)) begin
      if (phase_offset == stride - 8'd1) begin
        phase_offset <= '0;
        group_phase <= '0;
      end else begin
        phase_offset <= phase_offset + 8'd1;
        group_phase <= group_phase + delta;
      end
    end
  end

  // TWIDDLES
  logic [15:0] cos_a, sin_a, cos_b, sin_b;
  logic unused_valid_a, unused_valid_b;

  psrx_sincos u_sincos_a (
    .clk(clk),
    .in_valid(1'b1),
    .phase(phase_a[27:12]),
    .out_valid(unused_valid_a),
    .cos(cos_a),
    .sin(sin_a)
  );

  psrx_sincos u_sincos_b (
    .clk(clk),
    .in_valid(1'b1),
    .phase(phase_b[27:12]),
    .out_valid(unused_valid_b),
    .cos(cos_b),
    .sin(sin_b)
  );

  // SERIALIZER
  // A row pass sends outputs 2h + 1 and 2h + 2 of each lane; the lane pass sends lanes 0 and 1, then 2 and 3.
  logic seq_out_half;
  logic [1:0][31:0] serial;
  assign seq_out_half = half_of(seq_step[5][0], wide);

  always_ff @(posedge clk) begin
    if (mode == LANE_PASS) begin
      if (lane_pipe[2]) begin
        serial[0] <= collect[0][31:0];
        serial[1] <= collect[0][63:32];
      end else begin
        serial[0] <= collect[0][95:64];
        serial[1] <= collect[0][127:96];
      end
    end else if (seq_out_half) begin
      serial[0] <= butterfly_out[3];
      serial[1] <= butterfly_out[4];
    end else begin
      serial[0] <= butterfly_out[1];
      serial[1] <= butterfly_out[2];
    end
  end

  psrx_idft_cmult u_cmult_a (
    .clk(clk),
    .a(serial[0]),
    .cos_w(cos_a),
    .sin_w(sin_a),
    .p(twiddled[0])
  );

  psrx_idft_cmult u_cmult_b (
    .clk(clk),
    .a(serial[1]),
    .cos_w(cos_b),
    .sin_w(sin_b),
    .p(twiddled[1])
  );

  // OUTPUT BUFFER
  // Output 0 skips the twiddle, so it waits as long as the others take.
  localparam int ZERO_DELAY = 7;
  logic [ZERO_DELAY-1:0][31:0] zero_pipe;
  logic [4:0][3:0][31:0] out_rows;
  logic store_valid;
  logic [1:0] store_lane;
  logic store_half;

  assign store_valid = seq_valid[SEQ_DEPTH-1];
  assign store_lane = lane_of(seq_step[SEQ_DEPTH-1], wide);
  assign store_half = half_of(seq_step[SEQ_DEPTH-1][0], wide);

  always_ff @(posedge clk) begin
    zero_pipe <= {zero_pipe[ZERO_DELAY-2:0], butterfly_out[0]};
    if (store_valid && mode == ROW_PASS) begin
      if (store_half) begin
        out_rows[3][store_lane] <= twiddled[0];
        out_rows[4][store_lane] <= twiddled[1];
      end else begin
        out_rows[0][store_lane] <= zero_pipe[ZERO_DELAY-1];
        out_rows[1][store_lane] <= twiddled[0];
        out_rows[2][store_lane] <= twiddled[1];
      end
    end
  end

  // ROW PASS WRITES
  localparam int START_DEPTH = 26;
  logic [START_DEPTH-1:0] group_starts;
  logic writing;
  logic [2:0] write_row;
  logic [7:0] write_first;
  logic [7:0] write_base;
  logic [7:0] write_offset_in_block;
  logic [7:0] write_address;
  logic write_trigger;

  always_comb begin
    case (write_offset)
      5'd20: write_trigger = group_starts[18];
      5'd21: write_trigger = group_starts[19];
      5'd26: write_trigger = group_starts[24];
      default: write_trigger = group_starts[25];
    endcase
  end

  always_ff @(posedge clk) begin
    row_pass_done <= 1'b0;
    if (rst || pass_start) begin
      group_starts <= '0;
      writing <= 1'b0;
      write_first <= '0;
      write_base <= '0;
      write_offset_in_block <= '0;
      write_address <= '0;
    end else begin
      group_starts <= {group_starts[START_DEPTH-2:0], reading && tau == 4'd0};
      if (write_trigger && mode == ROW_PASS) begin
        writing <= 1'b1;
        write_row <= '0;
      end else if (writing) begin
        write_row <= write_row + 3'd1;
        write_address <= write_address + stride;
        if (write_row == radix - 3'd1) begin
          writing <= 1'b0;
          if (write_offset_in_block == stride - 8'd1) begin
            write_offset_in_block <= '0;
            write_base <= write_base + block;
            write_first <= write_base + block;
            write_address <= write_base + block;
            row_pass_done <= (write_base + block == rows);
          end else begin
            write_offset_in_block <= write_offset_in_block + 8'd1;
            write_first <= write_first + 8'd1;
            write_address <= write_first + 8'd1;
          end
        end
      end
    end
  end

  // LANE PASS
  // Row n_b is read at an even cycle, its lanes are twiddled by n_b * k / points
  // turns, and the radix-4 result is written 17 cycles later, at an odd cycle.
  logic lane_toggle;
  logic [7:0] lane_reads;
  logic [7:0] lane_writes;
  logic [16:0] lane_delay;             // bit i: read i + 1 cycles ago
  logic [7:0] lane_read_address;
  logic [7:0] lane_write_address;
  logic lane_write;

  assign lane_read = (mode == LANE_PASS) && !pass_start && !lane_toggle && (lane_reads != rows);
  assign lane_pipe = lane_delay[2:0];
  assign lane_write = lane_delay[16];

  always_ff @(posedge clk) begin
    lane_pass_done <= 1'b0;
    if (rst) begin
      lane_delay <= '0;
      lane_toggle <= 1'b0;
    end else begin
      lane_delay <= {lane_delay[15:0], lane_read};
      if (pass_start) begin
        lane_toggle <= 1'b0;
        lane_reads <= '0;
        lane_writes <= '0;
        lane_phase <= '0;
      end else if (mode == LANE_PASS) begin
        lane_toggle <= !lane_toggle;
        if (lane_read) begin
          lane_reads <= lane_reads + 8'd1;
        end
        if (lane_pipe[1]) begin
          lane_phase <= lane_phase + 28'(inverse);
        end
        if (lane_write) begin
          lane_writes <= lane_writes + 8'd1;
          lane_pass_done <= (lane_writes + 8'd1 == rows);
        end
      end
    end
    if (lane_delay[9]) begin
      lane_hold <= twiddled;
    end
  end

  psrx_idft_digits u_read_digits (
    .clk(clk),
    .rst(rst),
    .clear(pass_start),
    .step(lane_read),
    .radices(radices),
    .strides(strides),
    .rows(rows),
    .address(lane_read_address)
  );

  psrx_idft_digits u_write_digits (
    .clk(clk),
    .rst(rst),
    .clear(pass_start),
    .step(lane_write),
    .radices(radices),
    .strides(strides),
    .rows(rows),
    .address(lane_write_address)
  );

  // MEMORY REQUEST
  always_comb begin
    mem_en = 1'b0;
    mem_we = 1'b0;
    mem_addr = read_address;
    case (write_row)
      3'd0: mem_wdata = out_rows[0];
      3'd1: mem_wdata = out_rows[1];
      3'd2: mem_wdata = out_rows[2];
      3'd3: mem_wdata = out_rows[3];
      default: mem_wdata = out_rows[4];
    endcase
    if (mode == LANE_PASS) begin
      mem_addr = lane_write ? lane_write_address : lane_read_address;
      mem_wdata = butterfly_out[3:0];
      mem_en = lane_read || lane_write;
      mem_we = lane_write;
    end else if (mode == ROW_PASS) begin
      mem_en = read_request || writing;
      mem_we = writing;
      if (writing) begin
        mem_addr = write_address;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_request && writing)) else $error("idft engine: read and write in one cycle");
      assert (!(lane_read && lane_write)) else $error("idft engine: lane pass read and write in one cycle");
      assert (!start || plan_supported) else $error("idft engine: unsupported size");
    end
  end

endmodule
