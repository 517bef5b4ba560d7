// Decision readout of one code block, its CRC checks and its output packet.
module psrx_turbo_readout #(
  parameter int WINDOW = psrx_pkg::SISO_WINDOW,
  localparam int INDEX_WIDTH = $clog2(WINDOW)
) (
  input  logic clk,
  input  logic rst,

  input  logic start,
  input  logic abort,
  input  logic [12:0] k,
  input  logic [7:0] windows,
  input  logic [INDEX_WIDTH-1:0] first_last,   // length of window 0, minus 1
  input  logic [1:0] code_block,
  input  logic first_code_block,
  input  logic last_code_block,
  input  logic crc24b,
  input  logic [7:0] tag,
  output logic busy,

  // decision rows
  output logic row_read,
  output logic [10:0] row_address,
  input  logic [WINDOW-1:0] row_data,

  output logic db_valid,
  input  logic db_ready,
  output logic [63:0] db_data,
  output logic [7:0] db_keep,
  output logic db_last,
  output logic [15:0] db_user,

  output logic done,
  output logic cb_crc_ok,
  output logic tb_crc_ok
);

  localparam int GATHER_WIDTH = 64;

  // COMMAND
  logic reading;
  logic [12:0] total_bits;
  logic [12:0] packet_bits;
  logic [7:0] window_count;
  logic [INDEX_WIDTH-1:0] window_first_last;
  logic [1:0] block;
  logic block_last;
  logic several_blocks;
  logic [7:0] block_tag;

  always_ff @(posedge clk) begin
    if (start) begin
      total_bits <= k;
      packet_bits <= crc24b ? k - 13'd24 : k;
      window_count <= windows;
      window_first_last <= first_last;
      block <= code_block;
      block_last <= last_code_block;
      several_blocks <= crc24b;
      block_tag <= tag;
    end
  end

  // ROW READS
  // Rows follow SISO 0 windows 0 to nw - 1, then SISO 1 and so on. Window 0
  // holds L decisions, the others W, from bit 0 in natural order.
  logic [1:0] read_quarter;
  logic [7:0] read_window;
  logic [6:0] committed;     // bits in the gather register and in flight
  logic [4:0] read_length;
  logic [4:0] length_1;
  logic [4:0] length_2;
  logic valid_1;
  logic valid_2;
  logic chunk_take;
  logic [4:0] chunk_bits;

  assign read_length = read_window == 8'd0 ? 5'(window_first_last) + 5'd1 : 5'(WINDOW);
  assign row_read = reading && committed <= 7'(GATHER_WIDTH - WINDOW);

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      reading <= 1'b0;
      read_quarter <= '0;
      read_window <= '0;
      row_address <= '0;
      committed <= '0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        read_quarter <= '0;
        read_window <= '0;
        row_address <= '0;
        committed <= '0;
      end else if (row_read) begin
        row_address <= row_address + 1'b1;
        if (read_window == window_count - 8'd1) begin
          read_window <= '0;
          read_quarter <= read_quarter + 1'b1;
          if (read_quarter == 2'd3) begin
            reading <= 1'b0;
          end
        end else begin
          read_window <= read_window + 1'b1;
        end
      end
      if (!start) begin
        committed <= committed + (row_read ? 7'(read_length) : 7'd0)
                               - (chunk_take ? 7'(chunk_bits) : 7'd0);
      end
      valid_1 <= row_read;
      valid_2 <= valid_1;
    end
    length_1 <= read_length;
    length_2 <= length_1;
  end

  // GATHER
  logic [GATHER_WIDTH-1:0] gather;
  logic [6:0] gathered;
  logic [12:0] chunk_position;     // stream bit of gather[0]
  logic chunk_ready;
  logic chunk_final;
  logic [GATHER_WIDTH-1:0] gather_shifted;
  logic [6:0] gathered_shifted;
  logic [WINDOW-1:0] row_bits;

  assign chunk_final = chunk_position + 13'd16 >= total_bits;
  assign chunk_bits = chunk_final && total_bits[3] ? 5'd8 : 5'd16;
  assign chunk_ready = (gathered >= 7'd16 || (chunk_final && gathered >= 7'(chunk_bits)));
  assign gather_shifted = chunk_take ? gather >> 16 : gather;
  assign gathered_shifted = chunk_take ? gathered - 7'(chunk_bits) : gathered;
  assign row_bits = row_data & ~(WINDOW'({WINDOW{1'b1}}) << length_2);

  always_ff @(posedge clk) begin
    if (rst || abort || start) begin
      gather <= '0;
      gathered <= '0;
      chunk_position <= '0;
    end else begin
      gather <= gather_shifted | (valid_2 ? GATHER_WIDTH'(row_bits) << gathered_shifted : '0);
      gathered <= gathered_shifted + (valid_2 ? 7'(length_2) : 7'd0);
      if (chunk_take) begin
        chunk_position <= chunk_position + 13'd16;
      end
    end
  end

  // CRC CHECKS
  logic [23:0] crc_a;
  logic [23:0] crc_b;
  logic [23:0] crc_a_next;
  logic [23:0] crc_b_next;
  logic [4:0] packet_chunk_bits;
  logic crc_complete;

  assign packet_chunk_bits = chunk_position >= packet_bits ? 5'd0
                           : chunk_position + 13'd8 == packet_bits ? 5'd8 : 5'd16;

  psrx_crc24 #(.POLYNOMIAL(24'h864CFB)) u_crc_a (
    .state(crc_a),
    .data(gather[15:0]),
    .half(packet_chunk_bits == 5'd8),
    .state_next(crc_a_next)
  );

  psrx_crc24 #(.POLYNOMIAL(24'h800063)) u_crc_b (
    .state(crc_b),
    .data(gather[15:0]),
    .half(chunk_bits == 5'd8),
    .state_next(crc_b_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_a <= '0;
      crc_b <= '0;
      crc_complete <= 1'b0;
    end else if (start) begin
      if (first_code_block) begin
        crc_a <= '0;
      end
      crc_b <= '0;
      crc_complete <= 1'b0;
    end else if (chunk_take) begin
      if (packet_chunk_bits != 5'd0) begin
        crc_a <= crc_a_next;
      end
      crc_b <= crc_b_next;
      crc_complete <= chunk_final;
    end
  end

  // BEAT ASSEMBLY
  // Chunks are gathered straight into db_data while it is not offered, so a
  // beat is offered a cycle after its last chunk. Byte j of the packet holds
  // bits 8 j to 8 j + 7, the first in bit 7.
  logic [2:0] beat_bytes;
  logic [2:0] beat_base;
  logic beat_full;
  logic beat_last;
  logic [3:0] beat_keep_count;
  logic output_free;
  logic beat_taken;
  logic beat_offer;
  logic packet_chunk_end;
  logic [15:0] chunk_bytes;

  for (genvar i = 0; i < 8; i++) begin : g_reverse
    assign chunk_bytes[7-i] = gather[i];
    assign chunk_bytes[15-i] = gather[8+i];
  end

  assign output_free = !db_valid || db_ready;
  assign beat_taken = db_valid && db_ready;
  assign beat_offer = beat_full && !db_valid && (!beat_last || crc_complete);
  assign chunk_take = chunk_ready && (packet_chunk_bits == 5'd0 || !beat_full || beat_taken);
  assign beat_base = beat_taken ? 3'd0 : beat_bytes;
  assign packet_chunk_end = chunk_position + 13'd16 >= packet_bits;

  always_ff @(posedge clk) begin
    if (rst || abort || start) begin
      beat_bytes <= '0;
      beat_full <= 1'b0;
      beat_last <= 1'b0;
      beat_keep_count <= '0;
    end else if (chunk_take && packet_chunk_bits != 5'd0) begin
      beat_bytes <= beat_base + 3'd2;
      beat_keep_count <= 4'(beat_base) + 4'(packet_chunk_bits[4:3]);
      beat_last <= packet_chunk_end;
      beat_full <= beat_base == 3'd6 || packet_chunk_end;
    end else if (beat_taken) begin
      beat_bytes <= '0;
      beat_full <= 1'b0;
    end
  end

  // OUTPUT
  logic started;
  logic packet_open;
  logic packet_open_now;
  logic error_pending;

  assign busy = started || error_pending || db_valid;
  assign packet_open_now = beat_taken ? !db_last : packet_open;

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (rst) begin
      db_valid <= 1'b0;
      db_data <= '0;
      db_keep <= '0;
      db_last <= 1'b0;
      db_user <= '0;
      packet_open <= 1'b0;
      error_pending <= 1'b0;
      cb_crc_ok <= 1'b0;
      tb_crc_ok <= 1'b0;
      started <= 1'b0;
    end else begin
      if (start) begin
        started <= 1'b1;
      end
      if (beat_taken) begin
        db_valid <= 1'b0;
        packet_open <= !db_last;
        if (db_last) begin
          started <= 1'b0;
          if (!db_user[psrx_pkg::DB_ERROR_BIT]) begin
            done <= 1'b1;
            cb_crc_ok <= db_user[psrx_pkg::DB_CB_CRC_BIT];
            tb_crc_ok <= db_user[psrx_pkg::DB_TB_CRC_BIT];
          end
        end
      end

      // An offered beat stays as it is; the error beat follows it unless it
      // closes the packet.
      if (abort) begin
        error_pending <= db_valid && !db_ready ? !db_last : packet_open_now;
        started <= 1'b0;
      end else if (beat_offer) begin
        db_valid <= 1'b1;
        db_keep <= beat_last ? 8'((9'd1 << beat_keep_count) - 9'd1) : 8'hFF;
        db_last <= beat_last;
        db_user <= '0;
        db_user[psrx_pkg::DB_TAG_LSB +: 8] <= block_tag;
        db_user[psrx_pkg::DB_CB_LSB +: 2] <= block;
        db_user[psrx_pkg::DB_LAST_CB_BIT] <= block_last;
        if (beat_last) begin
          db_user[psrx_pkg::DB_CB_CRC_BIT] <= several_blocks ? crc_b == 24'd0 : crc_a == 24'd0;
          db_user[psrx_pkg::DB_TB_CRC_BIT] <= block_last && crc_a == 24'd0;
        end
      end else if (error_pending && output_free) begin
        error_pending <= 1'b0;
        db_valid <= 1'b1;
        db_data <= '0;
        db_keep <= 8'h01;
        db_last <= 1'b1;
        db_user <= '0;
        db_user[psrx_pkg::DB_TAG_LSB +: 8] <= block_tag;
        db_user[psrx_pkg::DB_CB_LSB +: 2] <= block;
        db_user[psrx_pkg::DB_LAST_CB_BIT] <= block_last;
        db_user[psrx_pkg::DB_ERROR_BIT] <= 1'b1;
      end

      if (chunk_take && packet_chunk_bits != 5'd0 && !abort) begin
        db_data <= (beat_base == 3'd0 ? 64'd0 : db_data) | (64'(chunk_bytes) << {beat_base, 3'd0});
      end
    end
  end

endmodule
