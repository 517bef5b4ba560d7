// Rate dematcher: scatters soft values into LLR A and B or the staging images, copies and clears them.
module psrx_dematcher (
  input  logic clk,
  input  logic rst,

  // code block size
  input  logic config_start,
  input  logic [12:0] config_k,
  output logic config_ready,
  output logic [10:0] modulus,

  // demapper values of code block 0
  input  logic dm_valid,
  output logic dm_ready,
  input  logic [31:0] dm_llr,
  input  logic dm_qam16,
  input  logic [14:0] dm_e,
  input  logic dm_enable,              // A and B belong to the reception
  input  logic dm_drop,                // take and discard
  input  logic [1:0] dm_rv,

  // soft-bit input values
  input  logic hv_valid,
  output logic hv_ready,
  input  logic [7:0] hv_value,
  input  logic [14:0] hv_e,
  input  logic [1:0] hv_rv,
  input  logic hv_staging,
  input  logic hv_tail_set,

  // sequences
  input  logic copy_start,
  output logic copy_done,
  input  logic clear_ab_start,
  output logic clear_ab_done,
  input  logic clear_staging_start,
  output logic clear_staging_done,
  input  logic [1:0] tail_clear,       // per set
  input  logic tail_select,
  output logic [71:0] tail,
  output logic busy,

  // memories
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
  output logic llr_a_en,
  output logic llr_a_we,
  output logic [10:0] llr_a_addr,
  output logic [38:0] llr_a_wdata,
  input  logic [38:0] llr_a_rdata,
  output logic llr_b_en,
  output logic llr_b_we,
  output logic [10:0] llr_b_addr,
  output logic [38:0] llr_b_wdata,
  input  logic [38:0] llr_b_rdata
);

  // CONSTANTS OF THE CODE BLOCK SIZE
  logic [12:0] size;
  logic [12:0] modulus_2;
  logic [12:0] modulus_3;
  logic [3:0] modulus_bits;
  logic [12:0] reciprocal;
  logic [10:0] g1;
  logic [10:0] g2;
  logic [7:0] rows;
  logic [4:0] dummies;
  logic [14:0] buffer_values;

  psrx_dematcher_config u_config (
    .clk(clk),
    .rst(rst),
    .start(config_start),
    .k(config_k),
    .ready(config_ready),
    .size(size),
    .modulus(modulus),
    .modulus_2(modulus_2),
    .modulus_3(modulus_3),
    .modulus_bits(modulus_bits),
    .reciprocal(reciprocal),
    .g1(g1),
    .g2(g2),
    .rows(rows),
    .dummies(dummies),
    .buffer_values(buffer_values)
  );

  // 8 TO 6 BITS
  // Values are rounded by a quarter and clipped to +-31 before they are summed.
  function automatic logic [5:0] narrow(input logic [7:0] value);
    logic signed [8:0] rounded;
    rounded = ($signed({value[7], value}) + 9'sd2) >>> 2;
    if (rounded > 9'sd31) begin
      narrow = 6'd31;
    end else if (rounded < -9'sd31) begin
      narrow = 6'h21;
    end else begin
      narrow = rounded[5:0];
    end
  endfunction

  // DEMAPPER BEATS TO VALUES
  logic [31:0] beat_llr;
  logic [14:0] beat_e;
  logic [2:0] beat_left;
  logic [1:0] beat_lane;
  logic beat_drop;
  logic dm_walker_ready;
  logic dm_walker_valid;

  assign dm_ready = (beat_left == 0) && (dm_enable || dm_drop);
  assign dm_walker_valid = (beat_left != 0) && !beat_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_left <= '0;
    end else if (dm_valid && dm_ready) begin
      beat_left <= dm_qam16 ? 3'd4 : 3'd2;
    end else if (beat_left != 0 && (beat_drop || dm_walker_ready)) begin
      beat_left <= beat_left - 3'd1;
    end
    if (dm_valid && dm_ready) begin
      beat_llr <= dm_llr;
      beat_e <= dm_e;
      beat_lane <= '0;
      beat_drop <= dm_drop;
    end else if (beat_left != 0 && (beat_drop || dm_walker_ready)) begin
      beat_llr <= {8'd0, beat_llr[31:8]};
      beat_lane <= beat_lane + 2'd1;
    end
  end

  // WALKERS
  logic walk_ready [2];
  logic walk_valid [2];
  logic walk_region [2];
  logic [4:0] walk_column [2];
  logic [8:0] walk_offset [2];
  logic [5:0] walk_value [2];
  logic [1:0] walk_side [2];
  logic walk_busy [2];
  logic enable;
  logic grant;                         // 1 for the soft-bit input walker

  psrx_dematcher_walker #(
    .SIDE_WIDTH(2)
  ) u_walk_demapper (
    .clk(clk),
    .rst(rst),
    .flush(config_start),
    .rows(rows),
    .dummies(dummies),
    .buffer_values(buffer_values),
    .in_valid(dm_walker_valid),
    .in_ready(dm_walker_ready),
    .in_e(beat_e + {13'd0, beat_lane}),
    .in_rv(dm_rv),
    .in_value(narrow(beat_llr[7:0])),
    .in_side(2'b00),
    .out_valid(walk_valid[0]),
    .out_ready(walk_ready[0]),
    .out_region(walk_region[0]),
    .out_column(walk_column[0]),
    .out_offset(walk_offset[0]),
    .out_value(walk_value[0]),
    .out_side(walk_side[0]),
    .busy(walk_busy[0])
  );

  psrx_dematcher_walker #(
    .SIDE_WIDTH(2)
  ) u_walk_input (
    .clk(clk),
    .rst(rst),
    .flush(config_start),
    .rows(rows),
    .dummies(dummies),
    .buffer_values(buffer_values),
    .in_valid(hv_valid),
    .in_ready(hv_ready),
    .in_e(hv_e),
    .in_rv(hv_rv),
    .in_value(narrow(hv_value)),
    .in_side({hv_staging, hv_tail_set}),
    .out_valid(walk_valid[1]),
    .out_ready(walk_ready[1]),
    .out_region(walk_region[1]),
    .out_column(walk_column[1]),
    .out_offset(walk_offset[1]),
    .out_value(walk_value[1]),
    .out_side(walk_side[1]),
    .busy(walk_busy[1])
  );

  // Alternate between the walkers when both have a value.
  logic last_grant;
  always_comb begin
    if (walk_valid[0] && walk_valid[1]) begin
      grant = !last_grant;
    end else begin
      grant = walk_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= 1'b0;
    end else if (enable && (walk_valid[0] || walk_valid[1])) begin
      last_grant <= grant;
    end
  end

  assign walk_ready[0] = enable && !grant;
  assign walk_ready[1] = enable && grant;

  // ROW MAPPING
  logic tail_valid;
  logic [3:0] tail_index;
  logic [5:0] tail_value;
  logic tail_set;
  logic map_valid;
  logic map_b;
  logic map_staging;
  logic [10:0] map_address;
  logic [5:0] map_field;
  logic [5:0] map_value;
  logic map_busy;
  logic a_almost_full;
  logic b_almost_full;

  assign enable = !a_almost_full && !b_almost_full;

  psrx_dematcher_map u_map (
    .clk(clk),
    .rst(rst),
    .enable(enable),
    .size(size),
    .modulus(modulus),
    .modulus_2(modulus_2),
    .modulus_3(modulus_3),
    .modulus_bits(modulus_bits),
    .reciprocal(reciprocal),
    .g1(g1),
    .g2(g2),
    .dummies(dummies),
    .in_valid(walk_valid[grant]),
    .in_region(walk_region[grant]),
    .in_column(walk_column[grant]),
    .in_offset(walk_offset[grant]),
    .in_value(walk_value[grant]),
    .in_staging(walk_side[grant][1]),
    .in_tail_set(walk_side[grant][0]),
    .tail_valid(tail_valid),
    .tail_index(tail_index),
    .tail_value(tail_value),
    .tail_set(tail_set),
    .out_valid(map_valid),
    .out_b(map_b),
    .out_staging(map_staging),
    .out_address(map_address),
    .out_field(map_field),
    .out_value(map_value),
    .busy(map_busy)
  );

  // TAIL REGISTERS
  logic [5:0] tails [2][12];
  logic signed [6:0] tail_sum;

  assign tail_sum = 7'($signed(tails[tail_set][tail_index])) + 7'($signed(tail_value));

  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      if (rst || tail_clear[set]) begin
        for (int i = 0; i < 12; i++) begin
          tails[set][i] <= '0;
        end
      end else if (tail_valid && enable && tail_set == 1'(set)) begin
        if (tail_sum > 7'sd31) begin
          tails[set][tail_index] <= 6'd31;
        end else if (tail_sum < -7'sd31) begin
          tails[set][tail_index] <= 6'h21;
        end else begin
          tails[set][tail_index] <= tail_sum[5:0];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      tail[6*i +: 6] = tails[tail_select][i];
    end
  end

  // ENGINES
  logic forget;
  logic a_request;
  logic a_write;
  logic a_staging;
  logic [10:0] a_address;
  logic [255:0] a_data;
  logic a_return_staging;
  logic [10:0] a_return_address;
  logic a_busy;
  logic b_request;
  logic b_write;
  logic b_staging;
  logic [10:0] b_address;
  logic [127:0] b_data;
  logic b_return_staging;
  logic [10:0] b_return_address;
  logic b_busy;

  psrx_dematcher_rmw #(
    .DATA_WIDTH(256),
    .FIELDS(42)
  ) u_engine_a (
    .clk(clk),
    .rst(rst),
    .forget(forget),
    .in_valid(map_valid && enable && !map_b),
    .in_staging(map_staging),
    .in_address(map_address),
    .in_field(map_field),
    .in_value(map_value),
    .almost_full(a_almost_full),
    .request(a_request),
    .request_write(a_write),
    .request_staging(a_staging),
    .request_address(a_address),
    .request_data(a_data),
    .return_staging(a_return_staging),
    .return_address(a_return_address),
    .read_data(a_return_staging ? ce_st_rdata : {217'd0, llr_a_rdata}),
    .busy(a_busy)
  );

  psrx_dematcher_rmw #(
    .DATA_WIDTH(128),
    .FIELDS(18)
  ) u_engine_b (
    .clk(clk),
    .rst(rst),
    .forget(forget),
    .in_valid(map_valid && enable && map_b),
    .in_staging(map_staging),
    .in_address(map_address),
    .in_field(map_field),
    .in_value(map_value),
    .almost_full(b_almost_full),
    .request(b_request),
    .request_write(b_write),
    .request_staging(b_staging),
    .request_address(b_address),
    .request_data(b_data),
    .return_staging(b_return_staging),
    .return_address(b_return_address),
    .read_data(!b_return_staging ? {89'd0, llr_b_rdata} : b_return_address[8] ? idft_st1_rdata : idft_st0_rdata),
    .busy(b_busy)
  );

  // COPY PASS
  // A row r comes from CE row r / 7 and B row r from IDFT row r / 3. Each staging row is read
  // two cycles before its first use and written back to zero in a slot after its last use.
  logic copying;
  logic [1:0] copy_prime;
  logic [10:0] copy_row;
  logic [2:0] sub_a;
  logic [1:0] sub_b;
  logic [7:0] group_a;
  logic [8:0] group_b;
  logic [255:0] buffer_a;
  logic [127:0] buffer_b;
  logic [255:0] data_a;
  logic [127:0] data_b;
  logic last_row;
  logic read_next_a;
  logic read_next_b;
  logic zero_a;
  logic zero_b;
  logic copy_write;

  assign last_row = (copy_row == modulus - 11'd1);
  assign data_a = (sub_a == 3'd0) ? ce_st_rdata : buffer_a;
  assign data_b = (sub_b == 2'd0) ? (group_b[8] ? idft_st1_rdata : idft_st0_rdata) : buffer_b;
  assign copy_write = copying && (copy_prime == 2'd0);
  assign read_next_a = copy_write && (sub_a == 3'd5) && ({group_a + 8'd1, 3'b000} - {3'b000, group_a + 8'd1} < modulus);
  assign read_next_b = copy_write && (sub_b == 2'd1) && ({group_b + 9'd1, 1'b0} + {2'b00, group_b + 9'd1} < modulus);
  assign zero_a = copy_write && ((sub_a == 3'd6) || last_row);
  assign zero_b = copy_write && ((sub_b == 2'd2) || last_row);

  always_ff @(posedge clk) begin
    if (rst) begin
      copying <= 1'b0;
      copy_done <= 1'b0;
    end else begin
      copy_done <= 1'b0;
      if (copy_start) begin
        copying <= 1'b1;
      end else if (copy_write && last_row) begin
        copying <= 1'b0;
        copy_done <= 1'b1;
      end
    end
    if (copy_start) begin
      copy_prime <= 2'd2;
      copy_row <= '0;
      sub_a <= '0;
      sub_b <= '0;
      group_a <= '0;
      group_b <= '0;
    end else if (copying && copy_prime != 2'd0) begin
      copy_prime <= copy_prime - 2'd1;
    end else if (copy_write) begin
      copy_row <= copy_row + 11'd1;
      sub_a <= (sub_a == 3'd6) ? 3'd0 : sub_a + 3'd1;
      group_a <= (sub_a == 3'd6) ? group_a + 8'd1 : group_a;
      sub_b <= (sub_b == 2'd2) ? 2'd0 : sub_b + 2'd1;
      group_b <= (sub_b == 2'd2) ? group_b + 9'd1 : group_b;
    end
    if (copy_write && sub_a == 3'd0) begin
      buffer_a <= ce_st_rdata;
    end
    if (copy_write && sub_b == 2'd0) begin
      buffer_b <= group_b[8] ? idft_st1_rdata : idft_st0_rdata;
    end
  end

  // CLEAR PASSES
  logic clearing_ab;
  logic clearing_staging;
  logic [10:0] clear_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing_ab <= 1'b0;
      clearing_staging <= 1'b0;
      clear_ab_done <= 1'b0;
      clear_staging_done <= 1'b0;
      clear_row <= '0;
    end else begin
      clear_ab_done <= 1'b0;
      clear_staging_done <= 1'b0;
      if (clear_ab_start || clear_staging_start) begin
        clearing_ab <= clear_ab_start;
        clearing_staging <= clear_staging_start;
        clear_row <= '0;
      end else if (clearing_ab || clearing_staging) begin
        clear_row <= clear_row + 11'd1;
        if (clearing_ab && clear_row == 11'd2047) begin
          clearing_ab <= 1'b0;
          clear_ab_done <= 1'b1;
        end
        if (clearing_staging && clear_row == 11'd255) begin
          clearing_staging <= 1'b0;
          clear_staging_done <= 1'b1;
        end
      end
    end
  end

  assign forget = copying || clearing_ab || clearing_staging;

  // MEMORY REQUESTS
  always_comb begin
    llr_a_en = a_request && !a_staging;
    llr_a_we = a_write;
    llr_a_addr = a_address;
    llr_a_wdata = a_data[38:0];
    llr_b_en = b_request && !b_staging;
    llr_b_we = b_write;
    llr_b_addr = b_address;
    llr_b_wdata = b_data[38:0];
    ce_st_en = a_request && a_staging;
    ce_st_we = a_write;
    ce_st_addr = a_address[7:0];
    ce_st_wdata = a_data;
    idft_st0_en = b_request && b_staging && !b_address[8];
    idft_st0_we = b_write;
    idft_st0_addr = b_address[7:0];
    idft_st0_wdata = b_data;
    idft_st1_en = b_request && b_staging && b_address[8];
    idft_st1_we = b_write;
    idft_st1_addr = b_address[7:0];
    idft_st1_wdata = b_data;

    if (copying) begin
      llr_a_en = copy_write;
      llr_a_we = 1'b1;
      llr_a_addr = copy_row;
      llr_a_wdata = {3'd0, data_a[36*sub_a +: 36]};
      llr_b_en = copy_write;
      llr_b_we = 1'b1;
      llr_b_addr = copy_row;
      llr_b_wdata = {3'd0, data_b[36*sub_b +: 36]};
      ce_st_en = (copy_prime == 2'd2) || read_next_a || zero_a;
      ce_st_we = zero_a;
      ce_st_addr = read_next_a ? group_a + 8'd1 : (copy_prime == 2'd2) ? 8'd0 : group_a;
      ce_st_wdata = '0;
      idft_st0_en = ((copy_prime == 2'd2) || ((read_next_b || zero_b) && !(read_next_b ? (group_b + 9'd1) >= 9'd256 : group_b[8])));
      idft_st1_en = (read_next_b || zero_b) && (read_next_b ? (group_b + 9'd1) >= 9'd256 : group_b[8]);
      idft_st0_we = zero_b;
      idft_st1_we = zero_b;
      idft_st0_addr = read_next_b ? 8'(group_b + 9'd1) : (copy_prime == 2'd2) ? 8'd0 : group_b[7:0];
      idft_st1_addr = read_next_b ? 8'(group_b + 9'd1) : group_b[7:0];
      idft_st0_wdata = '0;
      idft_st1_wdata = '0;
    end

    if (clearing_ab) begin
      llr_a_en = 1'b1;
      llr_a_we = 1'b1;
      llr_a_addr = clear_row;
      llr_a_wdata = '0;
      llr_b_en = 1'b1;
      llr_b_we = 1'b1;
      llr_b_addr = clear_row;
      llr_b_wdata = '0;
    end

    if (clearing_staging) begin
      ce_st_en = 1'b1;
      ce_st_we = 1'b1;
      ce_st_addr = clear_row[7:0];
      ce_st_wdata = '0;
      idft_st0_en = 1'b1;
      idft_st0_we = 1'b1;
      idft_st0_addr = clear_row[7:0];
      idft_st0_wdata = '0;
      idft_st1_en = 1'b1;
      idft_st1_we = 1'b1;
      idft_st1_addr = clear_row[7:0];
      idft_st1_wdata = '0;
    end
  end

  assign busy = (beat_left != 0) || walk_busy[0] || walk_busy[1] || map_busy || a_busy || b_busy
                || copying || clearing_ab || clearing_staging;

endmodule
