// Circular-buffer walker: turns the rate-matched index of each value into a column and offset.
module psrx_dematcher_walker #(
  parameter int SIDE_WIDTH = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic flush,                  // drop all state, the next value seeks

  input  logic [7:0] rows,             // R = ceil((K + 4) / 32)
  input  logic [4:0] dummies,          // 32 R - K - 4
  input  logic [14:0] buffer_values,   // 3 (K + 4), the non-dummy length

  input  logic in_valid,
  output logic in_ready,
  input  logic [14:0] in_e,
  input  logic [1:0] in_rv,
  input  logic [5:0] in_value,
  input  logic [SIDE_WIDTH-1:0] in_side,

  output logic out_valid,
  input  logic out_ready,
  output logic out_region,             // 0 systematic, 1 interlaced parity
  output logic [4:0] out_column,
  output logic [8:0] out_offset,       // rank within the column, dummies skipped
  output logic [5:0] out_value,
  output logic [SIDE_WIDTH-1:0] out_side,

  output logic busy
);

  // INPUT STAGE
  logic staged_valid;
  logic staged_seek;
  logic [5:0] staged_delta;
  logic [5:0] staged_value;
  logic [SIDE_WIDTH-1:0] staged_side;
  logic have_last;
  logic [14:0] last_e;                 // also the index of the staged value
  logic [1:0] last_rv;
  logic [14:0] difference;
  logic take_staged;

  assign difference = in_e - last_e;
  assign in_ready = !staged_valid || take_staged;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      staged_valid <= 1'b0;
      have_last <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        staged_valid <= 1'b1;
        have_last <= 1'b1;
      end else if (take_staged) begin
        staged_valid <= 1'b0;
      end
    end
    if (in_valid && in_ready) begin
      staged_seek <= !have_last || (in_rv != last_rv) || (difference == 15'd0) || (difference >= 15'd64);
      staged_delta <= difference[5:0];
      staged_value <= in_value;
      staged_side <= in_side;
      last_e <= in_e;
      last_rv <= in_rv;
    end
  end

  // COLUMN LENGTHS
  // Column c starts with a dummy in v0 and v1 when P(c) < Nd, and in v2 when P(c) + 1 < Nd;
  // the last entry of column 31 in v2 is always a dummy (Nd is 4, 12, 20 or 28).
  function automatic logic [8:0] column_length(input logic region, input logic [4:0] column,
                                               input logic [7:0] r, input logic [4:0] nd);
    logic [4:0] permuted;
    logic null_first;
    logic null_second;
    permuted = {column[0], column[1], column[2], column[3], column[4]};
    null_first = permuted < nd;
    null_second = {1'b0, permuted} + 6'd1 < {1'b0, nd};
    if (!region) begin
      column_length = {1'b0, r} - {8'd0, null_first};
    end else begin
      column_length = {r, 1'b0} - {8'd0, null_first} - {8'd0, null_second} - {8'd0, (column == 5'd31)};
    end
  endfunction

  // WALK
  typedef enum logic [1:0] {IDLE, DIVIDE, RESOLVE} walk_state_t;

  walk_state_t state;
  logic region;
  logic [4:0] column;
  logic [14:0] position;
  logic [8:0] length;
  logic [2:0] divide_step;
  logic [14:0] remainder;
  logic [7:0] dividend_low;            // index bits still to enter the remainder
  logic [15:0] trial;
  logic trial_fits;
  logic [14:0] trial_remainder;
  logic next_region;
  logic [4:0] next_column;
  logic [5:0] current_value;
  logic [SIDE_WIDTH-1:0] current_side;
  logic fits;
  logic emit;
  logic output_free;
  logic start_region;
  logic [4:0] start_column;

  assign next_region = (column == 5'd31) ? !region : region;
  assign next_column = column + 5'd1;

  // A value taken behind the one leaving is moved on by its delta, and into the next column at
  // once when it passes the end of this one, which saves the crossing cycle in most cases.
  logic [14:0] advanced;
  logic [15:0] advanced_over;          // advanced - length, negative when it still fits
  logic cross_ahead;

  assign advanced = position + {9'd0, staged_delta};
  assign advanced_over = {1'b0, position} + {10'd0, staged_delta} - {7'd0, length};
  assign cross_ahead = !advanced_over[15];
  assign fits = position < {6'd0, length};
  assign output_free = !out_valid || out_ready;
  assign emit = (state == RESOLVE) && fits && output_free;
  assign take_staged = staged_valid && ((state == IDLE) || (emit && !staged_seek));
  // e mod 3 (K + 4) by restoring division, one quotient bit a cycle; the quotient is below 256
  assign trial = {remainder, dividend_low[7]};
  assign trial_fits = trial >= {1'b0, buffer_values};
  assign trial_remainder = trial_fits ? 15'(trial - {1'b0, buffer_values}) : trial[14:0];

  always_comb begin
    case (last_rv)
      2'd0: begin
        start_region = 1'b0;
        start_column = 5'd2;
      end
      2'd1: begin
        start_region = 1'b0;
        start_column = 5'd26;
      end
      2'd2: begin
        start_region = 1'b1;
        start_column = 5'd9;
      end
      default: begin
        start_region = 1'b1;
        start_column = 5'd21;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take_staged) begin
            state <= staged_seek ? DIVIDE : RESOLVE;
          end
        end
        DIVIDE: begin
          if (divide_step == 3'd0) begin
            state <= RESOLVE;
          end
        end
        RESOLVE: begin
          if (emit && !take_staged) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_staged) begin
      current_value <= staged_value;
      current_side <= staged_side;
      remainder <= {8'd0, last_e[14:8]};
      dividend_low <= last_e[7:0];
      divide_step <= 3'd7;
    end
    case (state)
      IDLE: begin
        if (take_staged && !staged_seek) begin
          if (cross_ahead) begin
            position <= advanced_over[14:0];
            region <= next_region;
            column <= next_column;
            length <= column_length(next_region, next_column, rows, dummies);
          end else begin
            position <= advanced;
          end
        end
      end
      DIVIDE: begin
        remainder <= trial_remainder;
        dividend_low <= {dividend_low[6:0], 1'b0};
        divide_step <= divide_step - 3'd1;
        if (divide_step == 3'd0) begin
          region <= start_region;
          column <= start_column;
          length <= column_length(start_region, start_column, rows, dummies);
          position <= trial_remainder;
        end
      end
      RESOLVE: begin
        if (!fits) begin
          position <= position - {6'd0, length};
          region <= next_region;
          column <= next_column;
          length <= column_length(next_region, next_column, rows, dummies);
        end else if (take_staged) begin
          if (cross_ahead) begin
            position <= advanced_over[14:0];
            region <= next_region;
            column <= next_column;
            length <= column_length(next_region, next_column, rows, dummies);
          end else begin
            position <= advanced;
          end
        end
      end
      default: begin
      end
    endcase
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      out_valid <= 1'b0;
    end else if (emit) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
    if (emit) begin
      out_region <= region;
      out_column <= column;
      out_offset <= position[8:0];
      out_value <= current_value;
      out_side <= current_side;
    end
  end

  assign busy = staged_valid || (state != IDLE) || out_valid;

endmodule
