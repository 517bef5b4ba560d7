// Soft-bit input unpacker: checks each packet against the expected one and numbers its values.
module psrx_scheduler_harq (
  input  logic clk,
  input  logic rst,

  input  logic si_valid,
  output logic si_ready,
  input  logic [127:0] si_data,
  input  logic [15:0] si_keep,
  input  logic si_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] si_user,         // the data symbol field is not checked
  /* verilator lint_on UNUSEDSIGNAL */

  // expected packet, held while open is high
  input  logic open,
  input  logic [7:0] expect_tag,
  input  logic expect_tx,
  input  logic [1:0] expect_cb,
  input  logic expect_discard,         // take the packet and drop its values
  input  logic [14:0] vector_start,    // first codeword vector of the code block
  input  logic [14:0] vectors,         // vectors of the code block
  input  logic qam16,

  output logic value_valid,
  input  logic value_ready,
  output logic [7:0] value,
  output logic [14:0] value_e,

  output logic packet_done,            // pulse when the last value has been taken
  output logic packet_error,           // pulse with packet_done: wrong packet or length

  input  logic cancel,                 // the expected packet is dropped
  input  logic flush,                  // the fabric side has been reset
  output logic busy
);

  // PACKET START
  // The residue of the code block's first vector modulo 9 gives, for data symbol s, the first
  // vector offset (s - residue) mod 9; it is found bit-serially before the first beat is taken.
  typedef enum logic [1:0] {CLOSED, RESIDUE, TAKE, DRAIN} state_t;

  state_t state;
  logic [14:0] residue;
  logic [3:0] residue_step;
  logic [3:0] lane;                    // next lane of the beat at the input, which stays there until taken
  logic lane_kept;
  logic lane_is_last;                  // no kept lane above this one
  logic beat_present;
  logic in_packet;
  logic bad;
  logic dropping;                      // a cancelled packet runs out
  logic length_bad;
  logic [3:0] symbol;
  logic [14:0] offset;
  logic [1:0] bit_index;
  logic [14:0] taken;
  logic [16:0] values_total;
  logic skipping;
  logic [14:0] first_offset;
  logic advance;
  logic keep_value;
  logic beat_ends;
  logic [3:0] next_symbol;
  logic [14:0] next_first;

  assign values_total = qam16 ? {vectors, 2'b00} : {1'b0, vectors, 1'b0};

  function automatic logic [14:0] first_of(input logic [3:0] s, input logic [3:0] r);
    first_of = (s >= r) ? {11'd0, s - r} : {10'd0, {1'b0, s} + 5'd9 - {1'b0, r}};
  endfunction

  // OUTPUT QUEUE
  // Two entries, so that the last lane of a beat always has room and the next beat is taken in the
  // same cycle, from registered state alone.
  logic [22:0] queue [2];
  logic [1:0] queue_count;
  logic queue_pop;
  logic queue_room;

  assign queue_room = (queue_count != 2'd2);
  assign queue_pop = value_valid && value_ready;
  assign value_valid = (queue_count != 2'd0);
  assign value = queue[0][22:15];
  assign value_e = queue[0][14:0];

  assign first_offset = first_of(symbol, residue[3:0]);
  assign skipping = in_packet && (offset >= vectors) && (symbol < 4'd9);
  assign keep_value = !bad && !expect_discard && !dropping;
  assign lane_kept = si_keep[lane];
  assign lane_is_last = (lane == 4'd15) || !si_keep[lane + 4'd1];
  assign beat_present = (state == TAKE) && in_packet && si_valid;
  assign advance = beat_present && lane_kept && !skipping && (queue_room || !keep_value);
  assign beat_ends = beat_present && (!lane_kept || (advance && lane_is_last));
  assign si_ready = beat_ends;
  assign next_symbol = symbol + 4'd1;
  assign next_first = first_of(next_symbol, residue[3:0]);

  always_ff @(posedge clk) begin
    if (rst || flush || cancel) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, advance && keep_value} - {1'b0, queue_pop};
    end
    if (queue_pop) begin
      queue[0] <= queue[1];
    end
    if (advance && keep_value) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
        queue[0] <= {si_data[8*lane +: 8], qam16 ? {offset[12:0], bit_index} : {offset[13:0], bit_index[0]}};
      end else begin
        queue[1] <= {si_data[8*lane +: 8], qam16 ? {offset[12:0], bit_index} : {offset[13:0], bit_index[0]}};
      end
    end
  end

  // PACKET
  // The last beat waits for the queue to drain before packet_done, so a finished packet has left
  // the unpacker.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      state <= CLOSED;
      dropping <= 1'b0;
      packet_done <= 1'b0;
      packet_error <= 1'b0;
    end else begin
      packet_done <= 1'b0;
      packet_error <= 1'b0;
      if (cancel && (state == RESIDUE || (state == TAKE && !in_packet))) begin
        state <= CLOSED;
      end else begin
        if (cancel) begin
          dropping <= 1'b1;
        end
        case (state)
          CLOSED: begin
            // The scheduler's open lags packet_done by a cycle, so it is ignored in that cycle to
            // avoid taking the next packet against the finished one's expectation.
            dropping <= 1'b0;
            if (open && !packet_done) begin
              state <= RESIDUE;
            end
          end
          RESIDUE: begin
            if (residue_step == 4'd0) begin
              state <= TAKE;
            end
          end
          TAKE: begin
            if (beat_ends && si_last) begin
              state <= DRAIN;
              length_bad <= bad || (advance ? ({2'b00, taken} + 17'd1) : {2'b00, taken}) != values_total;
            end
          end
          DRAIN: begin
            if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
              state <= CLOSED;
              packet_done <= !dropping && !cancel;
              packet_error <= length_bad && !dropping && !cancel;
            end
          end
          default: state <= CLOSED;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      CLOSED: begin
        residue <= vector_start;
        residue_step <= 4'd10;
        in_packet <= 1'b0;
        bad <= 1'b0;
        symbol <= '0;
        offset <= '0;
        bit_index <= '0;
        taken <= '0;
        lane <= '0;
      end
      RESIDUE: begin
        if (residue >= (15'd9 << residue_step)) begin
          residue <= residue - (15'd9 << residue_step);
        end
        residue_step <= residue_step - 4'd1;
      end
      default: begin
      end
    endcase

    // one value a cycle
    if (beat_ends) begin
      lane <= '0;
    end else if (advance) begin
      lane <= lane + 4'd1;
    end
    if (advance) begin
      taken <= taken + 15'd1;
      if ({2'b00, taken} >= values_total) begin
        bad <= 1'b1;
      end
      if ((qam16 && bit_index != 2'd3) || (!qam16 && bit_index != 2'd1)) begin
        bit_index <= bit_index + 2'd1;
      end else begin
        bit_index <= '0;
        if (offset + 15'd9 < vectors) begin
          offset <= offset + 15'd9;
        end else begin
          symbol <= next_symbol;
          offset <= next_first;
        end
      end
    end

    // The first beat's user field is checked a cycle before its first lane moves.
    if (state == TAKE && si_valid && !in_packet) begin
      in_packet <= 1'b1;
      bad <= (si_user[7:0] != expect_tag) || (si_user[9:8] != expect_cb) || (si_user[10] != expect_tx);
      offset <= first_offset;
    end else if (skipping) begin
      symbol <= next_symbol;
      offset <= next_first;
    end
  end

  assign busy = (state != CLOSED) || (queue_count != 2'd0);

endmodule
