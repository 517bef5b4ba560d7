// Rate dematcher: scatters soft values into LLR A and B or the staging images, copies and clears them.
module psrx_dematcher (
  input  logic clk,
  input  logic rst,

  // code block size
  input  logic config_start,
  input  logic [12:0] config_k,
  output logic config_ready,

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
  logic [10:0] modulus;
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
  logic map_ready;                     // the map takes a value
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
    end else if (map_ready && (walk_valid[0] || walk_valid[1])) begin
      last_grant <= grant;
    end
  end

  assign walk_ready[0] = map_ready && !grant;
  assign walk_ready[1] = map_ready && grant;

  // ROW MAPPING
  logic tail_valid;
  logic [3:0] tail_index;
  logic [5:0] tail_value;
  logic tail_set;
  logic map_valid;
  logic [1:0] map_engine;
  logic map_staging;
  logic [10:0] map_address;
  logic [5:0] map_field;
  logic [5:0] map_value;
  logic map_busy;
  logic [2:0] almost_full;

  assign enable = (almost_full == 3'b000);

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
    .in_ready(map_ready),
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
    .out_engine(map_engine),
    .out_staging(map_staging),
    .out_address(map_address),
    .out_field(map_field),
    .out_value(map_value),
    .busy(map_busy)
  );

  // TAIL REGISTERS
  logic [5:0] tails [2][12];
  logic [5:0] tail_old;
  logic signed [6:0] tail_sum;
  logic [5:0] tail_saturated;

  always_comb begin
    tail_old = '0;
    for (int i = 0; i < 12; i++) begin
      if (tail_index == 4'(i)) begin
        tail_old = tails[tail_set][i];
      end
    end
  end

  assign tail_sum = 7'($signed(tail_old)) + 7'($signed(tail_value));
  assign tail_saturated = (tail_sum > 7'sd31) ? 6'd31 : (tail_sum < -7'sd31) ? 6'h21 : tail_sum[5:0];

  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      if (rst || tail_clear[set]) begin
        for (int i = 0; i < 12; i++) begin
          tails[set][i] <= '0;
        end
      end else if (tail_valid && enable && tail_set == 1'(set)) begin
        for (int i = 0; i < 12; i++) begin
          if (tail_index == 4'(i)) begin
            tails[set][i] <= tail_saturated;
          end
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
  // Engine 0 serves LLR A or the CE memory, engine 1 LLR B or IDFT 1, engine 2 IDFT 0.
  localparam int ENGINES = 3;

  logic engine_request [ENGINES];
  logic engine_write [ENGINES];
  logic engine_staging [ENGINES];
  logic [10:0] engine_address [ENGINES];
  logic [255:0] engine_data [ENGINES];
  logic engine_return_staging [ENGINES];
  logic engine_busy [ENGINES];
  logic [127:0] engine_1_data;
  logic [127:0] engine_2_data;
  logic [7:0] engine_2_address;

  psrx_dematcher_rmw #(
    .DATA_WIDTH(256),
    .FIELDS(42)
  ) u_engine_0 (
    .clk(clk),
    .rst(rst),
    .in_valid(map_valid && enable && map_engine == 2'd0),
    .in_staging(map_staging),
    .in_address(map_address),
    .in_field(map_field),
    .in_value(map_value),
    .almost_full(almost_full[0]),
    .request(engine_request[0]),
    .request_write(engine_write[0]),
    .request_staging(engine_staging[0]),
    .request_address(engine_address[0]),
    .request_data(engine_data[0]),
    .return_staging(engine_return_staging[0]),
    .read_data(engine_return_staging[0] ? ce_st_rdata : {217'd0, llr_a_rdata}),
    .busy(engine_busy[0])
  );

  psrx_dematcher_rmw #(
    .DATA_WIDTH(128),
    .FIELDS(18)
  ) u_engine_1 (
    .clk(clk),
    .rst(rst),
    .in_valid(map_valid && enable && map_engine == 2'd1),
    .in_staging(map_staging),
    .in_address(map_address),
    .in_field(map_field),
    .in_value(map_value),
    .almost_full(almost_full[1]),
    .request(engine_request[1]),
    .request_write(engine_write[1]),
    .request_staging(engine_staging[1]),
    .request_address(engine_address[1]),
    .request_data(engine_1_data),
    .return_staging(engine_return_staging[1]),
    .read_data(engine_return_staging[1] ? idft_st1_rdata : {89'd0, llr_b_rdata}),
    .busy(engine_busy[1])
  );

  psrx_dematcher_rmw #(
    .DATA_WIDTH(128),
    .FIELDS(18),
    .ADDRESS_WIDTH(8)
  ) u_engine_2 (
    .clk(clk),
    .rst(rst),
    .in_valid(map_valid && enable && map_engine == 2'd2),
    .in_staging(1'b1),
    .in_address(map_address[7:0]),
    .in_field(map_field),
    .in_value(map_value),
    .almost_full(almost_full[2]),
    .request(engine_request[2]),
    .request_write(engine_write[2]),
    .request_staging(engine_staging[2]),
    .request_address(engine_2_address),
    .request_data(engine_2_data),
    .return_staging(engine_return_staging[2]),
    .read_data(idft_st0_rdata),
    .busy(engine_busy[2])
  );

  assign engine_address[2] = {3'd0, engine_2_address};
  assign engine_data[1] = {128'd0, engine_1_data};
  assign engine_data[2] = {128'd0, engine_2_data};

  // COPY PASS
  // Row x of A and B is read from staging two cycles before it is written to LLR A and B. Rows
  // with bit 5 clear take A from the CE memory and B from IDFT 1, the others A from IDFT 0 and B
  // from the CE memory, at index {x[10:6], x[4:0]} of their kind, so each macro sees one read a
  // cycle. Staging is cleared by the 256-row pass afterwards.
  logic copying;
  logic leading;
  logic [10:0] lead_row;
  logic lead_high;
  logic [2:0] low_slot7;
  logic [6:0] low_group7;
  logic [1:0] low_slot3;
  logic [7:0] low_group3;
  logic [2:0] high_slot7;
  logic [6:0] high_group7;
  logic [1:0] high_slot3;
  logic [7:0] high_group3;
  logic [7:0] lead_ce_address;
  logic [7:0] lead_idft_address;

  assign lead_high = lead_row[5];
  assign lead_ce_address = lead_high ? 8'(high_group7) + 8'd110 : 8'(low_group7);
  assign lead_idft_address = lead_high ? high_group3 : low_group3;

  always_ff @(posedge clk) begin
    if (rst) begin
      leading <= 1'b0;
    end else if (copy_start) begin
      leading <= 1'b1;
    end else if (leading && lead_row == modulus - 11'd1) begin
      leading <= 1'b0;
    end
    if (copy_start) begin
      lead_row <= '0;
      low_slot7 <= '0;
      low_group7 <= '0;
      low_slot3 <= '0;
      low_group3 <= '0;
      high_slot7 <= '0;
      high_group7 <= '0;
      high_slot3 <= '0;
      high_group3 <= '0;
    end else if (leading) begin
      lead_row <= lead_row + 11'd1;
      if (lead_high) begin
        high_slot7 <= (high_slot7 == 3'd6) ? 3'd0 : high_slot7 + 3'd1;
        high_group7 <= (high_slot7 == 3'd6) ? high_group7 + 7'd1 : high_group7;
        high_slot3 <= (high_slot3 == 2'd2) ? 2'd0 : high_slot3 + 2'd1;
        high_group3 <= (high_slot3 == 2'd2) ? high_group3 + 8'd1 : high_group3;
      end else begin
        low_slot7 <= (low_slot7 == 3'd6) ? 3'd0 : low_slot7 + 3'd1;
        low_group7 <= (low_slot7 == 3'd6) ? low_group7 + 7'd1 : low_group7;
        low_slot3 <= (low_slot3 == 2'd2) ? 2'd0 : low_slot3 + 2'd1;
        low_group3 <= (low_slot3 == 2'd2) ? low_group3 + 8'd1 : low_group3;
      end
    end
  end

  // use stage, two cycles behind
  typedef struct packed {
    logic valid;
    logic high;
    logic [10:0] row;
    logic [2:0] slot7;
    logic [1:0] slot3;
  } copy_step_t;

  copy_step_t middle_step;
  copy_step_t use_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      middle_step <= '0;
      use_step <= '0;
    end else begin
      middle_step <= '{leading, lead_high, lead_row, lead_high ? high_slot7 : low_slot7,
                       lead_high ? high_slot3 : low_slot3};
      use_step <= middle_step;
    end
  end

  logic [127:0] idft_words;
  logic [35:0] ce_field;
  logic [35:0] idft_field;

  assign idft_words = use_step.high ? idft_st0_rdata : idft_st1_rdata;

  always_comb begin
    ce_field = ce_st_rdata[35:0];
    for (int j = 1; j < 7; j++) begin
      if (use_step.slot7 == 3'(j)) begin
        ce_field = ce_st_rdata[36*j +: 36];
      end
    end
    idft_field = idft_words[35:0];
    for (int j = 1; j < 3; j++) begin
      if (use_step.slot3 == 2'(j)) begin
        idft_field = idft_words[36*j +: 36];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copying <= 1'b0;
      copy_done <= 1'b0;
    end else begin
      copy_done <= 1'b0;
      if (copy_start) begin
        copying <= 1'b1;
      end else if (copying && !leading && !middle_step.valid && !use_step.valid) begin
        copying <= 1'b0;
        copy_done <= 1'b1;
      end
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

  // MEMORY REQUESTS
  always_comb begin
    llr_a_en = engine_request[0] && !engine_staging[0];
    llr_a_we = engine_write[0];
    llr_a_addr = engine_address[0];
    llr_a_wdata = engine_data[0][38:0];
    llr_b_en = engine_request[1] && !engine_staging[1];
    llr_b_we = engine_write[1];
    llr_b_addr = engine_address[1];
    llr_b_wdata = engine_data[1][38:0];
    ce_st_en = engine_request[0] && engine_staging[0];
    ce_st_we = engine_write[0];
    ce_st_addr = engine_address[0][7:0];
    ce_st_wdata = engine_data[0];
    idft_st0_en = engine_request[2];
    idft_st0_we = engine_write[2];
    idft_st0_addr = engine_address[2][7:0];
    idft_st0_wdata = engine_data[2][127:0];
    idft_st1_en = engine_request[1] && engine_staging[1];
    idft_st1_we = engine_write[1];
    idft_st1_addr = engine_address[1][7:0];
    idft_st1_wdata = engine_data[1][127:0];

    if (copying) begin
      llr_a_en = use_step.valid;
      llr_a_we = 1'b1;
      llr_a_addr = use_step.row;
      llr_a_wdata = {3'd0, use_step.high ? idft_field : ce_field};
      llr_b_en = use_step.valid;
      llr_b_we = 1'b1;
      llr_b_addr = use_step.row;
      llr_b_wdata = {3'd0, use_step.high ? ce_field : idft_field};
      ce_st_en = leading;
      ce_st_we = 1'b0;
      ce_st_addr = lead_ce_address;
      idft_st0_en = leading && lead_high;
      idft_st0_we = 1'b0;
      idft_st0_addr = lead_idft_address;
      idft_st1_en = leading && !lead_high;
      idft_st1_we = 1'b0;
      idft_st1_addr = lead_idft_address;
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

  assign busy = (beat_left != 0) || walk_busy[0] || walk_busy[1] || map_busy || engine_busy[0] || engine_busy[1] || engine_busy[2]
                || copying || clearing_ab || clearing_staging;

endmodule
