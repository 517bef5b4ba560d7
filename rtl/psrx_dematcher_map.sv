// Maps a circular-buffer column and offset to an LLR row and field, with the QPP row of parity 2.
module psrx_dematcher_map (
  input  logic clk,
  input  logic rst,
  input  logic enable,                 // pipeline advance

  input  logic [12:0] size,
  input  logic [10:0] modulus,
  input  logic [12:0] modulus_2,
  input  logic [12:0] modulus_3,
  input  logic [3:0] modulus_bits,
  input  logic [12:0] reciprocal,
  input  logic [10:0] g1,
  input  logic [10:0] g2,
  input  logic [4:0] dummies,

  input  logic in_valid,
  output logic in_ready,
  input  logic in_region,
  input  logic [4:0] in_column,
  input  logic [8:0] in_offset,
  input  logic [5:0] in_value,
  input  logic in_staging,             // target the staging images, else LLR A and B
  input  logic in_tail_set,

  // tail values, four stages after the input, valid for one cycle
  output logic tail_valid,
  output logic [3:0] tail_index,       // 4 stream + bit - K
  output logic [5:0] tail_value,
  output logic tail_set,

  // row updates
  output logic out_valid,
  output logic [1:0] out_engine,       // 0 LLR A or CE, 1 LLR B or IDFT 1, 2 IDFT 0
  output logic out_staging,
  output logic [10:0] out_address,     // LLR row, CE row or IDFT row
  output logic [5:0] out_field,        // 6-bit field of the row
  output logic [5:0] out_value,

  output logic busy
);

  // STAGE 1: ROW OF THE SUB-BLOCK MATRIX
  // Stages 1 to 4 advance with front_enable, which also holds the input; the rest with enable.
  logic front_enable;
  logic tail_pending;

  assign in_ready = front_enable;
  assign tail_valid = tail_pending && front_enable;

  logic [4:0] permuted;
  logic null_first;
  logic null_second;
  logic [8:0] index;
  logic s1_valid;
  logic [7:0] s1_row;
  logic [1:0] s1_stream;
  logic [4:0] s1_permuted;
  logic [5:0] s1_value;
  logic [1:0] s1_side;

  assign permuted = {in_column[0], in_column[1], in_column[2], in_column[3], in_column[4]};
  assign null_first = permuted < dummies;
  assign null_second = {1'b0, permuted} + 6'd1 < {1'b0, dummies};
  assign index = in_offset + {8'd0, null_first} + {8'd0, null_second && in_region};

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (front_enable) begin
      s1_valid <= in_valid;
    end
    if (front_enable) begin
      s1_row <= in_region ? index[8:1] : index[7:0];
      s1_stream <= in_region ? {index[0], !index[0]} : 2'd0;
      s1_permuted <= permuted;
      s1_value <= in_value;
      s1_side <= {in_staging, in_tail_set};
    end
  end

  // STAGE 2: BIT INDEX IN ITS STREAM
  logic s2_valid;
  logic [13:0] s2_bit;
  logic [1:0] s2_stream;
  logic [5:0] s2_value;
  logic [1:0] s2_side;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (front_enable) begin
      s2_valid <= s1_valid;
    end
    if (front_enable) begin
      s2_bit <= {1'b0, s1_row, s1_permuted} + {13'd0, s1_stream == 2'd2} - {9'd0, dummies};
      s2_stream <= s1_stream;
      s2_value <= s1_value;
      s2_side <= s1_side;
    end
  end

  // STAGE 3: QUARTER OF THE CODE BLOCK
  logic s3_valid;
  logic [13:0] s3_bit;
  logic [3:0] s3_above;                // bit >= K, 3M, 2M, M
  logic [1:0] s3_stream;
  logic [5:0] s3_value;
  logic [1:0] s3_side;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else if (front_enable) begin
      s3_valid <= s2_valid;
    end
    if (front_enable) begin
      s3_bit <= s2_bit;
      s3_above <= {s2_bit >= {1'b0, size}, s2_bit >= {1'b0, modulus_3}, s2_bit >= {1'b0, modulus_2},
                   s2_bit >= {3'd0, modulus}};
      s3_stream <= s2_stream;
      s3_value <= s2_value;
      s3_side <= s2_side;
    end
  end

  // STAGE 4: POSITION WITHIN THE QUARTER, TAILS LEAVE
  logic s4_valid;
  logic [10:0] s4_time;
  logic [1:0] s4_quarter;
  logic [1:0] s4_stream;
  logic [5:0] s4_value;
  logic s4_staging;
  logic [13:0] offset;

  always_comb begin
    if (s3_above[2]) begin
      offset = {1'b0, modulus_3};
    end else if (s3_above[1]) begin
      offset = {1'b0, modulus_2};
    end else if (s3_above[0]) begin
      offset = {3'd0, modulus};
    end else begin
      offset = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
      tail_pending <= 1'b0;
    end else if (front_enable) begin
      s4_valid <= s3_valid && !s3_above[3];
      tail_pending <= s3_valid && s3_above[3];
    end
    if (front_enable) begin
      s4_time <= 11'(s3_bit - offset);
      s4_quarter <= {s3_above[2] || s3_above[1], s3_above[2] || (s3_above[0] && !s3_above[1])};
      s4_stream <= s3_stream;
      s4_value <= s3_value;
      s4_staging <= s3_side[1];
      tail_index <= {s3_stream, 2'(s3_bit - {1'b0, size})};
      tail_value <= s3_value;
      tail_set <= s3_side[0];
    end
  end

  // QPP ROW
  // Parity 2 of interleaved time t goes to row (t (g1 + g2 t)) mod M, found by two passes through
  // one modular multiplier: g2 t as the value leaves stage 4, and t (g1 + g2 t) eleven stages
  // later. Parity 2 values come two cycles apart in the interlaced region, and the odd distance
  // keeps their passes apart. When two passes meet anyway, the second wins and the input waits.
  // Other values take their row t past the multiplier.
  localparam int PASS = 11;
  localparam int LATENCY = 9;
  localparam int LAST = PASS + LATENCY;

  typedef struct packed {
    logic valid;
    logic b;                           // memory B, else A
    logic [2:0] field;                 // 4 and 5 for parity 2
    logic [5:0] value;
    logic staging;
    logic [10:0] t;
  } qpp_entry_t;

  qpp_entry_t line [1:LAST];
  qpp_entry_t entry;
  logic [10:0] factor [PASS-1:PASS];
  logic [10:0] product;
  logic [11:0] factor_sum;
  logic first_pass;
  logic second_pass;
  logic conflict;

  assign entry.valid = s4_valid;
  assign entry.b = (s4_stream == 2'd2) ? s4_quarter[1] : (s4_stream == 2'd1);
  assign entry.field = (s4_stream == 2'd2) ? {2'b10, s4_quarter[0]} : {1'b0, s4_quarter};
  assign entry.value = s4_value;
  assign entry.staging = s4_staging;
  assign entry.t = s4_time;

  assign first_pass = s4_valid && (s4_stream == 2'd2);
  assign second_pass = line[PASS].valid && line[PASS].field[2];
  assign conflict = first_pass && second_pass;
  assign front_enable = enable && !conflict;
  assign factor_sum = {1'b0, product} + {1'b0, g1};

  // The operands are chosen a cycle ahead, from the entries that will be in place, so that no
  // multiplexer sits in front of the multiplier.
  logic [10:0] operand_a;
  logic [10:0] operand_b;
  logic second_pass_next;

  assign second_pass_next = line[PASS-1].valid && line[PASS-1].field[2];

  always_ff @(posedge clk) begin
    if (enable) begin
      operand_a <= second_pass_next ? factor[PASS-1] : g2;
      if (second_pass_next) begin
        operand_b <= line[PASS-1].t;
      end else if (front_enable) begin
        operand_b <= 11'(s3_bit - offset);
      end else begin
        operand_b <= s4_time;
      end
    end
  end

  psrx_dematcher_modmul u_modmul (
    .clk(clk),
    .enable(enable),
    .modulus(modulus),
    .modulus_bits(modulus_bits),
    .reciprocal(reciprocal),
    .a(operand_a),
    .b(operand_b),
    .product(product)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= LAST; k++) begin
        line[k].valid <= 1'b0;
      end
    end else if (enable) begin
      line[1] <= conflict ? '0 : entry;
      for (int k = 2; k <= LAST; k++) begin
        line[k] <= line[k - 1];
      end
    end
    if (enable) begin
      if (factor_sum >= {1'b0, modulus}) begin
        factor[PASS-1] <= 11'(factor_sum - {1'b0, modulus});
      end else begin
        factor[PASS-1] <= factor_sum[10:0];
      end
      factor[PASS] <= factor[PASS-1];
    end
  end

  logic [10:0] row;
  logic r_valid;
  logic r_b;
  logic [2:0] r_field;
  logic [5:0] r_value;
  logic r_staging;

  assign row = line[LAST].field[2] ? product : line[LAST].t;
  assign r_valid = line[LAST].valid;
  assign r_b = line[LAST].b;
  assign r_field = line[LAST].field;
  assign r_value = line[LAST].value;
  assign r_staging = line[LAST].staging;

  // STAGING ADDRESS
  // Rows with bit 5 clear go to the CE memory for A and to IDFT 1 for B, the others to IDFT 0 for
  // A and the CE memory for B, so that both images and both transmissions spread over the three
  // macros. A column of the sub-block matrix steps rows by 32 and so alternates between them. The
  // index {row[10:6], row[4:0]} is below 768; index / 7 = (index 2341) >> 14 and index / 3 =
  // (index 683) >> 11 are exact there.

  logic t1_valid;
  logic t1_b;
  logic t1_staging;
  logic [2:0] t1_field;
  logic [5:0] t1_value;
  logic [10:0] t1_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      t1_valid <= 1'b0;
    end else if (enable) begin
      t1_valid <= r_valid;
    end
    if (enable) begin
      t1_b <= r_b;
      t1_staging <= r_staging;
      t1_field <= r_field;
      t1_value <= r_value;
      t1_row <= row;
    end
  end

  logic [9:0] t1_index;
  logic t1_wide;

  assign t1_index = {t1_row[10:6], t1_row[4:0]};
  assign t1_wide = t1_b ? t1_row[5] : !t1_row[5];

  logic t2_valid;
  logic t2_b;
  logic t2_staging;
  logic [2:0] t2_field;
  logic [5:0] t2_value;
  logic [10:0] t2_row;
  logic [21:0] t2_product;

  always_ff @(posedge clk) begin
    if (rst) begin
      t2_valid <= 1'b0;
    end else if (enable) begin
      t2_valid <= t1_valid;
    end
    if (enable) begin
      t2_b <= t1_b;
      t2_staging <= t1_staging;
      t2_field <= t1_field;
      t2_value <= t1_value;
      t2_row <= t1_row;
      if (t1_wide) begin
        t2_product <= {12'd0, t1_index} * 22'd2341;
      end else begin
        t2_product <= {12'd0, t1_index} * 22'd683;
      end
    end
  end

  logic t2_wide;

  assign t2_wide = t2_b ? t2_row[5] : !t2_row[5];

  logic t3_valid;
  logic t3_b;
  logic t3_staging;
  logic [2:0] t3_field;
  logic [5:0] t3_value;
  logic [10:0] t3_row;
  logic [7:0] t3_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      t3_valid <= 1'b0;
    end else if (enable) begin
      t3_valid <= t2_valid;
    end
    if (enable) begin
      t3_b <= t2_b;
      t3_staging <= t2_staging;
      t3_field <= t2_field;
      t3_value <= t2_value;
      t3_row <= t2_row;
      t3_group <= t2_wide ? 8'(t2_product >> 14) : 8'(t2_product >> 11);
    end
  end

  logic [9:0] t3_index;
  logic t3_wide;

  assign t3_index = {t3_row[10:6], t3_row[4:0]};
  assign t3_wide = t3_b ? t3_row[5] : !t3_row[5];

  logic [2:0] member;
  logic [5:0] member_base;

  assign member = t3_wide ? 3'(t3_index - 10'(7 * t3_group)) : 3'(t3_index - 10'(3 * t3_group));
  assign member_base = {member, 2'b00} + {1'b0, member, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (enable) begin
      out_valid <= t3_valid;
    end
    if (enable) begin
      out_staging <= t3_staging;
      out_value <= t3_value;
      if (!t3_staging) begin
        out_engine <= {1'b0, t3_b};
        out_address <= t3_row;
        out_field <= {3'd0, t3_field};
      end else begin
        out_engine <= t3_wide ? 2'd0 : t3_b ? 2'd1 : 2'd2;
        out_address <= (t3_wide && t3_b) ? 11'(t3_group) + 11'd110 : 11'(t3_group);
        out_field <= member_base + {3'd0, t3_field};
      end
    end
  end

  // DRAIN TRACKING
  logic line_busy;

  always_comb begin
    line_busy = 1'b0;
    for (int k = 1; k <= LAST; k++) begin
      line_busy = line_busy || line[k].valid;
    end
  end

  assign busy = s1_valid || s2_valid || s3_valid || s4_valid || tail_pending || line_busy || t1_valid
                || t2_valid || t3_valid || out_valid;

endmodule
